read_db $::env(LOCKUP_DB)
set block [ord::get_db_block]

# cells that pass a latch's data on unchanged or inverted: the repairs' buffers, hold cells and
# inverters
set passing {^sky130_fd_sc_hd__(buf|bufbuf|clkbuf|inv|clkinv|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+|dlybuf4s[0-9]+)_[0-9]+$}

# every pin and port that a net reaches, through passing cells; antenna diodes and gates that
# only load the net (no output in use) reach nothing
proc reached {net} {
    global passing
    set ends {}
    foreach bterm [$net getBTerms] { lappend ends [list port [$bterm getName] -] }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match *diode* $master]} continue
        set outputs {}
        foreach other [$inst getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { lappend outputs [$other getNet] }
        }
        if {[regexp $passing $master]} {
            foreach output $outputs { lappend ends {*}[reached $output] }
        } elseif {[llength $outputs]} {
            lappend ends [list pin [$inst getName]/[[$iterm getMTerm] getName] $master]
        }
    }
    return $ends
}

set latches {}
foreach inst [$block getInsts] {
    if {[string match scan_lockup_* [$inst getName]]} { lappend latches [$inst getName] }
}
if {![llength $latches]} { error "lockup fanout: no scan_lockup_* latch in [file tail $::env(LOCKUP_DB)]" }

set out [open $::env(LOCKUP_OUT).new w]
puts $out "lockup fanout [file normalize $::env(LOCKUP_DB)]"
set faults {}
foreach name [lsort $latches] {
    set latch [$block findInst $name]
    set output [$latch findITerm Q]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        lappend faults "[$latch getName] has no connected Q"
        continue
    }
    set ends [reached [$output getNet]]
    if {![llength $ends]} { lappend faults "[$latch getName] reaches nothing" }
    foreach end $ends {
        lassign $end kind name master
        if {$kind eq "port" && [string match {scan_out\[*\]} $name]} {
            puts $out "latch [$latch getName] port $name"
        } elseif {$kind eq "pin" && [file tail $name] eq "SCD" && [regexp {^sky130_fd_sc_hd__s(e)?df} $master]} {
            puts $out "latch [$latch getName] pin $name $master"
        } else {
            lappend faults "[$latch getName] reaches $kind $name $master, which is not a scan data pin"
        }
    }
}
puts $out "end"
close $out

foreach fault $faults { puts "lockup fanout: $fault" }
if {[llength $faults]} {
    file delete $::env(LOCKUP_OUT).new
    error "lockup fanout: [llength $faults] loads of the lockup latches are not scan data pins"
}
file rename -force $::env(LOCKUP_OUT).new $::env(LOCKUP_OUT)
puts "lockup fanout: [llength $latches] latches, each reaches only scan data pins"
