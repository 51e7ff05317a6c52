# a layout in which the first lockup latch also drives a functional pin: the D input of the flop
# whose SCD it feeds is moved onto the latch's output net
read_db $::env(BAD_DB)
set block [ord::get_db_block]

set latch [$block findInst scan_lockup_0_0]
if {$latch eq "NULL"} { error "lockup case: no scan_lockup_0_0" }
set net [[$latch findITerm Q] getNet]

# the flop at the end of the latch's net, through the cells that the repairs put on it
set flop NULL
set queue [list $net]
while {[llength $queue] && $flop eq "NULL"} {
    set here [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$here getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "SCD"} { set flop [$iterm getInst]; break }
        set output [[$iterm getInst] findITerm X]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
    }
}
if {$flop eq "NULL"} { error "lockup case: scan_lockup_0_0 feeds no SCD pin" }

set data [$flop findITerm D]
$data disconnect
$data connect $net
puts "lockup case: [$flop getName]/D now on [$net getName]"

write_db $::env(BAD_OUT)
