# scan reorder on the routed layout, sourced by the shift round of flow/eco.tcl

proc reorder_first_stage {name} { string match *.stage1* $name }
proc reorder_lockup {name} { string match scan_lockup_* $name }

# the chain list, by spaces, since the names hold backslashes that a Tcl list would read
set reorder_chains {}
set chain_file [open $::build/scan_chains.txt]
foreach line [split [string trim [read $chain_file]] "\n"] {
    set fields [split $line " "]
    if {[lindex $fields 0] ne "chain" || [llength $fields] != [lindex $fields 2] + 3} {
        error "scan reorder: unreadable chain line [string range $line 0 60]"
    }
    lappend reorder_chains [lrange $fields 3 end]
}
close $chain_file

# new order: a first stage right before a lockup latch gets the nearest earlier flop of its run
# that is no first stage after it
# A first stage ahead of a latch would load the latch too, which the sign-off's crossing check
# refuses. The stitch keeps its order because a change there moves every later clock tree.
set reordered {}
set moves {}
foreach chain $reorder_chains {
    for {set index 0} {$index < [llength $chain] - 1} {incr index} {
        set member [lindex $chain $index]
        if {![reorder_first_stage $member] || ![reorder_lockup [lindex $chain [expr {$index + 1}]]]} continue
        set other [expr {$index - 1}]
        while {$other >= 0} {
            set candidate [lindex $chain $other]
            if {[reorder_lockup $candidate]} { set other -1; break }
            if {![reorder_first_stage $candidate]} break
            incr other -1
        }
        if {$other < 1} {
            error "scan reorder: $member ends its run before [lindex $chain [expr {$index + 1}]] with no other flop of the run to take its place"
        }
        set chain [linsert [lreplace $chain $other $other] $index $candidate]
        lappend moves "$candidate after $member"
    }
    lappend reordered $chain
}

proc reorder_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "scan reorder: no instance $name" }
    return $inst
}
proc reorder_scan_input {name} {
    set pin [expr {[reorder_lockup $name] ? "D" : "SCD"}]
    set iterm [[reorder_inst $name] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "scan reorder: $name has no connected $pin" }
    return $iterm
}
proc reorder_output {name} {
    set iterm [[reorder_inst $name] findITerm Q]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "scan reorder: $name has no connected Q" }
    return $iterm
}

# a load is live when its cell drives a net; antenna load gates and diodes drive none
proc reorder_live {iterm} {
    foreach other [[$iterm getInst] getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { return 1 }
    }
    return 0
}

# the head of the link into a member's scan input, walked back to its predecessor's output net
# Only the head changes driver, so each scan input keeps its repeaters and hold cells. A link
# through any other cell, or one that shares a net with a live load, stops the stage.
proc reorder_link_head {member predecessor} {
    set iterm [reorder_scan_input $member]
    set source [[reorder_output $predecessor] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {[$net getName] eq [$source getName]} { return $iterm }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { error "scan reorder: the link into $member has an undriven net [$net getName]" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {__(buf|inv|clkbuf|clkinv|dlygate|dlymetal|clkdlybuf)[a-z0-9]*_[0-9]+$} $master]} {
            error "scan reorder: the link from $predecessor to $member passes [$inst getName] ($master)"
        }
        foreach load [$net getITerms] {
            if {![$load isInputSignal] || [$load getInst] eq [$iterm getInst]} continue
            if {[reorder_live $load]} {
                error "scan reorder: the link from $predecessor to $member shares [$net getName] with [[$load getInst] getName]"
            }
        }
        set iterm [$inst findITerm A]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "scan reorder: [$inst getName] on the link into $member has no connected input A"
        }
    }
    error "scan reorder: the link into $member is longer than 64 cells"
}

# every head is found on the stitched links before any of them changes
set reorder_nets {}
set heads {}
foreach old $reorder_chains new $reordered {
    if {[lindex $new 0] ne [lindex $old 0] || [lindex $new end] ne [lindex $old end]} {
        error "scan reorder: a chain's head or tail would change"
    }
    for {set index 1} {$index < [llength $new]} {incr index} {
        set member [lindex $new $index]
        set predecessor [lindex $new [expr {$index - 1}]]
        set old_index [lsearch -exact $old $member]
        if {$old_index < 1} { error "scan reorder: $member lost its place at the head of its chain" }
        set old_predecessor [lindex $old [expr {$old_index - 1}]]
        if {$old_predecessor eq $predecessor} continue
        lappend heads [list [reorder_link_head $member $old_predecessor] $member $predecessor]
    }
}
foreach entry $heads {
    lassign $entry head member predecessor
    set old_net [$head getNet]
    set new_net [[reorder_output $predecessor] getNet]
    $head disconnect
    $head connect $new_net
    lappend reorder_nets [$old_net getName] [$new_net getName]
    puts "scan reorder: the link into $member ([[$head getInst] getName]/[[$head getMTerm] getName]) now leaves $predecessor"
}
set reorder_nets [lsort -unique $reorder_nets]

# chains as the layout now has them
set chain_file [open $::build/5_3_eco.scan_chains.txt w]
set index 0
foreach chain $reordered {
    puts $chain_file "chain $index [llength $chain] [join $chain { }]"
    incr index
}
close $chain_file
puts "scan reorder: [llength $moves] flops moved ([join $moves {; }]), [llength $heads] links with a new driver, [llength $reorder_nets] nets to route again"
