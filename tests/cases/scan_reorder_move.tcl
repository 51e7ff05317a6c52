# the scan reorder on a stitched copy of the database that the ECO's shift round starts from, in
# which a synchronizer's first stage ends its run just ahead of a lockup latch, links and chain list
# alike: the reorder must move a flop in behind the first stage, and the links it leaves must be
# the list it writes
set root [pwd]
read_db $::env(BAD_DB)
set block [ord::get_db_block]
source flow/clock_procs.tcl

proc case_first_stage {name} { string match *.stage1* $name }
proc case_lockup {name} { string match scan_lockup_* $name }
proc case_repeater {inst} {
    regexp {__(buf|inv|clkbuf|clkinv|dlygate|dlymetal|clkdlybuf)[a-z0-9]*_[0-9]+$} [[$inst getMaster] getName]
}
proc case_pin {name pin} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "scan reorder move: no instance $name" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "scan reorder move: $name has no connected $pin" }
    return $iterm
}
proc case_scan_input {name} { case_pin $name [expr {[case_lockup $name] ? "D" : "SCD"}] }

# the scan inputs and scan_out ports that a net reaches through repeaters
proc case_next {net} {
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found port:[$bterm getName] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set name [$inst getName]
            if {$pin eq "SCD" || ($pin eq "D" && [case_lockup $name])} {
                lappend found $name
            } elseif {$pin eq "A" && [case_repeater $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            }
        }
    }
    return $found
}

# every chain as the links have it, from scan_in[N] to scan_out[N]
proc case_trace {} {
    set block [ord::get_db_block]
    set chains {}
    for {set index 0} {[set port [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {incr index} {
        set chain {}
        set net [$port getNet]
        while 1 {
            set next [case_next $net]
            if {[llength $next] != 1} {
                error "scan reorder move: the link after [expr {[llength $chain] ? [lindex $chain end] : "scan_in\[$index\]"}] reaches [llength $next] scan inputs ([join [lrange $next 0 3] {, }])"
            }
            set next [lindex $next 0]
            if {$next eq "port:scan_out\[$index\]"} break
            if {[string match port:* $next] || [llength $chain] > 100000} {
                error "scan reorder move: chain $index runs into $next"
            }
            lappend chain $next
            set net [[case_pin $next Q] getNet]
        }
        lappend chains $chain
    }
    if {![llength $chains]} { error "scan reorder move: no scan_in port" }
    return $chains
}

# the head of the link into a member's scan input, walked back to its predecessor's output net
proc case_link_head {member predecessor} {
    set iterm [case_scan_input $member]
    set source [[case_pin $predecessor Q] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[[$iterm getNet] getName] eq [$source getName]} { return $iterm }
        set driver [driver_of [$iterm getNet]]
        if {$driver eq "NULL" || ![case_repeater [$driver getInst]]} {
            error "scan reorder move: the link from $predecessor to $member passes no repeater alone"
        }
        set iterm [[$driver getInst] findITerm A]
    }
    error "scan reorder move: the link into $member is longer than 64 cells"
}

proc case_write {chains path} {
    set file [open $path w]
    set index 0
    foreach chain $chains {
        puts $file "chain $index [llength $chain] [join $chain { }]"
        incr index
    }
    close $file
}

proc case_read {path} {
    set file [open $path]
    set chains {}
    foreach line [split [string trim [read $file]] "\n"] {
        lappend chains [lrange [split $line " "] 3 end]
    }
    close $file
    return $chains
}

# first stages that end their run ahead of a latch, as chain, first stage and latch
proc case_ends {chains} {
    set ends {}
    set number 0
    foreach chain $chains {
        for {set index 0} {$index < [llength $chain] - 1} {incr index} {
            set member [lindex $chain $index]
            set next [lindex $chain [expr {$index + 1}]]
            if {[case_first_stage $member] && [case_lockup $next]} { lappend ends [list $number $member $next] }
        }
        incr number
    }
    return $ends
}

proc case_same {one other} {
    if {[llength $one] != [llength $other]} { return 0 }
    foreach a $one b $other {
        if {[llength $a] != [llength $b]} { return 0 }
        foreach x $a y $b { if {$x ne $y} { return 0 } }
    }
    return 1
}

# the stitched copy: of the first stages in runs that end at a lockup latch, the one nearest its
# latch moves in just ahead of it, each link keeping its own repeaters and only their heads
# changing driver
set case_chains [case_trace]
case_write $case_chains $::env(BAD_DIR)/stitched_chains.txt
set choice {}
set number 0
foreach chain $case_chains {
    set run_start 1
    for {set index 0} {$index < [llength $chain]} {incr index} {
        if {![case_lockup [lindex $chain $index]]} continue
        for {set stage [expr {$index - 1}]} {$stage >= $run_start} {incr stage -1} {
            if {[case_first_stage [lindex $chain $stage]]} break
        }
        if {$stage >= $run_start && ($choice eq "" || [lindex $choice 1] - [lindex $choice 2] > $index - $stage)} {
            set choice [list $number $index $stage]
        }
        set run_start [expr {$index + 1}]
    }
    incr number
}
if {$choice eq ""} { error "scan reorder move: no run that ends at a lockup latch holds a synchronizer first stage" }
lassign $choice case_number latch stage
set chain [lindex $case_chains $case_number]
set case_first [lindex $chain $stage]
set case_latch [lindex $chain $latch]
if {$stage < $latch - 1} {
    set moved [linsert [lreplace $chain $stage $stage] [expr {$latch - 1}] $case_first]
    set heads {}
    for {set index 1} {$index < [llength $moved]} {incr index} {
        set member [lindex $moved $index]
        set old [lindex $chain [expr {[lsearch -exact $chain $member] - 1}]]
        set new [lindex $moved [expr {$index - 1}]]
        if {$old ne $new} { lappend heads [list [case_link_head $member $old] $new] }
    }
    foreach entry $heads {
        lassign $entry head new
        $head disconnect
        $head connect [[case_pin $new Q] getNet]
    }
    lset case_chains $case_number $moved
    puts "scan reorder move: $case_first moved from place $stage to [expr {$latch - 1}] of chain $case_number, ahead of $case_latch, [llength $heads] links with a new driver"
}
if {![case_same [case_trace] $case_chains]} { error "scan reorder move: the stitched copy's links are not its chain list" }
if {[lsearch -exact [case_ends $case_chains] [list $case_number $case_first $case_latch]] < 0} {
    error "scan reorder move: $case_first does not end its run ahead of $case_latch"
}

# the round's reorder reads and writes its lists under the build folder, in the working folder
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/bsync"}]
cd $::env(BAD_DIR)
case_write $case_chains $build/scan_chains.txt
source $root/flow/scan_reorder.tcl

set case_traced [case_trace]
if {![case_same $case_traced [case_read $build/5_3_eco.scan_chains.txt]]} {
    error "scan reorder move: the links after the reorder are not the chain list it wrote"
}
set case_left [case_ends $case_traced]
if {[llength $case_left]} {
    error "scan reorder move: [lindex $case_left 0 1] still ends its run ahead of [lindex $case_left 0 2] in chain [lindex $case_left 0 0] ([llength $case_left] first stages in all)"
}
set chain [lindex $case_traced $case_number]
puts "scan reorder move: $case_first no longer ends its run, [lindex $chain [expr {[lsearch -exact $chain $case_latch] - 1}]] stands between it and $case_latch, and the links of all [llength $case_traced] chains are the list"
