source flow/setup.tcl
read_db $::env(CHECK_DB)
set mode $::env(CHECK_MODE)
if {[info exists ::env(CHECK_SDC)]} {
    read_sdc $::env(CHECK_SDC)
} else {
    read_sdc constraints/bsync_$mode.sdc
}

set block [ord::get_db_block]
set failures 0
proc fail {message} {
    global failures
    puts "CHECK FAIL: $message"
    incr failures
}

# endpoints without a constraint; a port that carries a generated clock is a clock pin, not an
# endpoint, and a pin that a max delay alone bounds counts as constrained
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        if {[get_property $source is_port]} { lappend clock_ports [get_full_name $source] }
    }
}
with_output_to_variable text { check_setup -unconstrained_endpoints -verbose }
foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Warning* $name] || $name in $clock_ports} continue
    set objects [get_pins -quiet $name]
    if {![llength $objects]} { set objects [get_ports -quiet $name] }
    with_output_to_variable paths { report_checks -to $objects -format end }
    if {[regexp {\((MET|VIOLATED)\)} $paths]} continue
    fail "$mode: unconstrained endpoint $name"
}

# macros: placed and fixed, inside the core, on the manufacturing grid, apart
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "macro $name is [$inst getPlacementStatus]" }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { fail "macro $name is off the manufacturing grid" }
    # the block's rows take N and FS; the compact outline turns the start tables, which the
    # macro's R90 symmetry allows
    set turns [expr {$outline eq "compact" && [string match u_start_* $name] ? {R90 R270 MXR90 MYR90} : {}}]
    if {[$inst getOrient] ni [concat {R0 MX} $turns]} { fail "macro $name has orientation [$inst getOrient]" }
    if {[$inst getOrient] in $turns && ![[$inst getMaster] getSymmetryR90]} {
        fail "macro $name is turned, which its LEF does not allow"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}

# supply pins: every one on the net of its kind
set supply {POWER vccd1 GROUND vssd1}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {![dict exists $supply $type]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        } elseif {[$net getName] ne [dict get $supply $type]} {
            fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
        }
    }
}
foreach net {vccd1 vssd1} {
    if {[catch {check_power_grid -net $net} message]} { fail "grid $net: $message" }
}

if {$failures} { error "$failures checks failed" }
puts "checks: $mode clean"
