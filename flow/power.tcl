source flow/setup.tcl

# two rounds after a survey of func hold: shift takes back and repairs hold on its own
# constraints, then func recovers power and repairs on its own, last, so that nothing after it
# takes from the setup that it keeps
set mode $::env(POWER_MODE)
set from [dict get {shift 5_3_eco func 5_4_power_shift} $mode]
set stage [dict get {shift 5_4_power_shift func 5_4_power} $mode]
set other [dict get {shift func func shift} $mode]
read_db $::build/$from.odb
set_routing_layers -signal met1-met4 -clock met3-met4
set block [ord::get_db_block]
source flow/clock_procs.tcl
source flow/power_procs.tcl
set corner_names {ss_100C_1v60 ss ff_n40C_1v95 ff tt_025C_1v80 tt}

extract_corners $stage.before
read_constraints $mode

# The power figures take the timer's default switching activity, the same before and after,
# so only their ratio means anything; the workload's power is sign-off's.
puts "power: activity is the timer's default, for the change within this stage only"
set power_before [total_power]
set worst_before {}
foreach corner [dict keys $corner_names] {
    dict set worst_before $corner [list [worst_slack max $corner] [worst_slack min $corner]]
}

set before [all_sizes]
set earlier_hold [read_names $::build/$from.hold_cells.txt]
set hold_names {}
foreach name $earlier_hold { dict set hold_names $name 1 }
global_route -start_incremental

# hold cells that later stages left with slack
# The clock stage and the routed rounds repair hold on their own wires and clocks, and the east
# outputs, for one, keep about 0.7 ns more than they need at ff once the layout is extracted. A
# hold cell goes where the worst hold through it, less its own delay, stays 0.2 ns or more at
# every corner in both modes. Each round judges on its own timing and on the other mode's hold
# from the round or survey before it, less the cells already taken from the same chain. The
# estimate leaves out the wires that the removal changes, and the other mode is not repaired
# again in this round, so the figure keeps room over the hold margin for that (Closure of the
# known risks, section Power recovery).
set keep_hold 0.2
set other_hold {}
set survey [open $::build/5_4_power.${other}_hold.txt]
foreach {name slack delay} [read $survey] { dict set other_hold $name $slack }
close $survey
set candidates {}
foreach name $earlier_hold {
    if {![dict exists $other_hold $name]} continue
    set slack [get_property [get_pins $name/X] slack_min]
    if {$slack eq "INF" || $slack > 1e6} continue
    lappend candidates [list $name $slack]
}
set taken_back {}
# RECOVERY=off builds the stage without take-back and downsizing, to tell what they buy
if {$::env(RECOVERY) eq "off"} { set candidates {} }
foreach candidate [lsort -real -decreasing -index 1 $candidates] {
    set name [lindex $candidate 0]
    set output [get_pins $name/X]
    set input [get_pins $name/A]
    set delay [expr {min([get_property $output arrival_min_rise] - [get_property $input arrival_min_rise],
                         [get_property $output arrival_min_fall] - [get_property $input arrival_min_fall])}]
    if {[get_property $output slack_min] - $delay < $keep_hold} continue
    set other_slack [dict get $other_hold $name]
    if {$other_slack ne "INF" && $other_slack - $delay < $keep_hold} continue
    foreach chained [hold_chain [$block findInst $name] $hold_names] {
        if {[dict exists $other_hold $chained] && [dict get $other_hold $chained] ne "INF"} {
            dict set other_hold $chained [expr {[dict get $other_hold $chained] - $delay}]
        }
    }
    remove_buffers [list [get_cells $name]]
    if {[$block findInst $name] eq "NULL"} { lappend taken_back $name }
}
puts "power: [llength $taken_back] hold cells taken back in $mode"

# cells that keep their size
# Every cell that drives part of a clock's network, the root muxes, the divider and its buffer,
# the cells on a port's net and those on an SRAM pin's net are set dont_touch, so that insertion,
# skew, port timing and the macros' input slew stay as the earlier stages left them. Hold cells
# are kept to the end of the round, since the smallest buffer counts as a smaller delay cell and a
# setup repair would take out what shift needs.
set kept {}
set lowest none
if {$mode eq "func"} {
    set clock_cells {}
    foreach inst [list [clock_mux core] [clock_mux half] [clock_mux hclk] {*}[clock_divider]] {
        dict set clock_cells [$inst getName] 1
    }
    foreach inst [$block getInsts] {
        if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock]} continue
        set keep [expr {[dict exists $clock_cells [$inst getName]] || [dict exists $hold_names [$inst getName]]
                        || [string match *dly* [[$inst getMaster] getName]]}]
        foreach iterm [$inst getITerms] {
            if {$keep} break
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            if {[$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} { set keep 1 }
            if {[llength [$net getBTerms]]} { set keep 1 }
            foreach other [$net getITerms] {
                if {[[[$other getInst] getMaster] isBlock]} { set keep 1; break }
            }
        }
        if {$keep} {
            $inst setDoNotTouch 1
            lappend kept $inst
        }
    }

    # The cell ahead of an SRAM pin's driver sets that driver's input slew, so it stays too: a
    # smaller one there took a write enable 0.01 ns over the views' 0.20 ns limit.
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} continue
        foreach pin [$macro getITerms] {
            if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} continue
            set driver [driver_of [$pin getNet]]
            if {$driver eq "NULL"} continue
            foreach input [[$driver getInst] getITerms] {
                if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
                set ahead [driver_of [$input getNet]]
                if {$ahead eq "NULL" || [[$ahead getInst] isDoNotTouch]} continue
                [$ahead getInst] setDoNotTouch 1
                lappend kept [$ahead getInst]
            }
        }
    }
    puts "power: [llength $kept] more cells kept at their size"

    # setup at the margins first: the macros' paths at 1.90, then every path at the constraints'
    # 1.10. Every setup repair from here to the last routes does the same, so that what the new
    # routes take stays over the margins on the paths through the macros too.
    repair_setup_margins

    # cells on the paths into and out of the macros
    # At 1.90 the table read-back into u_engine sits at the margin after the repair, and the
    # layout tool then took back every recovery call, at any margin, with those cells held too.
    # The recovery therefore times the macros at the constraints' 1.10 and holds every cell on a
    # path into or out of a macro at its size, so that those paths keep what they have at 1.90.
    set memories [get_cells -filter "ref_name =~ sky130_sram_*" *]
    set memory_paths [concat \
        [get_fanout -from [get_pins -of_objects $memories -filter "direction == output"] -only_cells] \
        [get_fanin -to [get_pins -of_objects $memories -filter "direction == input && name !~ clk*"] -only_cells]]
    set held {}
    foreach cell $memory_paths {
        set inst [$block findInst [get_full_name $cell]]
        if {$inst eq "NULL" || [$inst isDoNotTouch] || [[$inst getMaster] isBlock]} continue
        $inst setDoNotTouch 1
        lappend held $inst
    }
    puts "power: [llength $held] cells on the macros' paths held through the recovery"
    memory_derate 1.10

    # downsizing
    # The repair takes a call back whole where it leaves more ends under the call's margin than
    # it found, which its estimates of the resized cells let happen by up to 0.08 ns, so it is
    # called at margins 0.05 ns apart down to the setup margin, and each call that stands is
    # kept. The calls start at 0.65 ns, or at the round's worst at ss if that is higher, since
    # calls far over the worst end stood on the layouts of release 1.4 (Closure of the known
    # risks, section Power recovery).
    set start [expr {max(0.65, [worst_slack max ss_100C_1v60])}]
    set floors {}
    for {set floor [expr {floor($start / 0.05 + 1e-6) * 0.05}]} {$floor > $setup_margin + 1e-6} {set floor [expr {$floor - 0.05}]} {
        lappend floors $floor
    }
    lappend floors $setup_margin
    if {$::env(RECOVERY) eq "off"} { set floors {} }
    foreach floor $floors {
        set sizes [all_sizes]
        repair_timing -recover_power 100 -setup_margin $floor {*}$::env(RECOVERY_OPTIONS)
        set resized 0
        foreach inst [$block getInsts] {
            if {[dict get $sizes [$inst getName]] ne [[$inst getMaster] getName]} { incr resized }
        }
        puts [format "power: floor %.2f ns, %d cells resized" $floor $resized]
        if {$resized} { set lowest $floor }
    }
    foreach inst $held { $inst setDoNotTouch 0 }
    puts [format "power: worst setup at ss %.3f ns after the recovery, %.3f with the macros at %.2f" \
        [worst_slack max ss_100C_1v60] [memory_worst] $memory_late_derate]

    # slew and load limits, also where the routed wires of the rounds before broke one; then
    # setup at the margin again, should the recovery or the limits have left a path under it
    repair_design -slew_margin 30 -cap_margin 30
    foreach inst $kept {
        if {![dict exists $hold_names [$inst getName]]} { $inst setDoNotTouch 0 }
    }
    repair_setup_margins
}

# hold at the margin, at ends that miss it
set before_hold {}
foreach inst [$block getInsts] { dict set before_hold [$inst getName] 1 }
repair_timing -hold -hold_margin $hold_margin -hold_missed_only -max_buffer_percent 8
set hold_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $before_hold [$inst getName]]} {
        lappend hold_cells [$inst getName]
        dict set hold_names [$inst getName] 1
    }
}

route_changes $before $stage

# SRAM inputs at the end of long met4 runs
# The SRAM views give each input 0.06 um2 of gate, so sign-off's side-area rule on met4 allows
# only about 100 um of it behind a small driver and 140 um behind a strong one, and each diode
# raises the allowed ratio by only about 170: an address pin with two diodes on about 164 um read
# 4624.27 against 4016.96. A net that brings more than 90 um of met4 to an SRAM input therefore
# gets a buf_2 beside the pin, and the long run ends at the buffer's input. The buffers are kept
# from later repairs, which would take them out again.
if {$mode eq "func"} {
    set sizes [all_sizes]
    global_route -start_incremental
    set long_pins {}
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} continue
        foreach iterm [$macro getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            if {![regexp {^(addr|din|wmask|csb|web)[01]} [[$iterm getMTerm] getName]]} continue
            if {[met4_length [$iterm getNet]] <= 90} continue
            set box [$iterm getBBox]
            lappend long_pins [$macro getName]/[[$iterm getMTerm] getName] \
                [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
        }
    }
    set sram_buffers {}
    foreach {name location} $long_pins {
        lappend sram_buffers [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -load_pins [get_pins $name] \
            -location $location -buffer_name sram_antenna -net_name sram_antenna]
    }
    puts "power: [llength $sram_buffers] buffers beside SRAM inputs at the end of long met4 runs"
    route_changes $sizes $stage
    foreach buffer $sram_buffers { [$block findInst [get_full_name $buffer]] setDoNotTouch 1 }
}
extract_corners $stage
read_constraints $mode

# The new routes and diodes cost up to 0.17 ns on the SRAM read paths, so setup is repaired to
# the margin again, with the macros at 1.90, where a path came out under it, and the changes are
# routed once more, at most three times. Hold cells stay as they are. The repair aims 0.01 ns over
# the margin, since aimed at the margin itself it left a path a fraction of a picosecond under it
# on every pass, which the recheck then failed.
if {$mode eq "func"} {
    foreach inst [$block getInsts] {
        if {[dict exists $hold_names [$inst getName]] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend kept $inst
        }
    }
    for {set pass 0} {1} {incr pass} {
        memory_derate $memory_late_derate
        set memory_worst [worst_slack max ss_100C_1v60]
        memory_derate 1.10
        set worst [worst_slack max ss_100C_1v60]
        puts [format "power: worst setup at ss %.3f ns on the new routes, %.3f with the macros at %.2f" \
            $worst $memory_worst $memory_late_derate]
        if {($worst >= $setup_margin && $memory_worst >= $memory_setup_margin) || $pass == 3} break
        set sizes [all_sizes]
        global_route -start_incremental
        repair_setup_margins 0.01
        route_changes $sizes $stage
        extract_corners $stage
        read_constraints $mode
    }
}
foreach inst $kept { $inst setDoNotTouch 0 }

# changed cells and area against the stage's start
set changed 0
set area_before 0.0
set area_after 0.0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} continue
    incr changed
    set area_after [expr {$area_after + [cell_area $inst]}]
    if {[dict exists $before $name]} {
        set old [[ord::get_db] findMaster [dict get $before $name]]
        set area_before [expr {$area_before + [$old getWidth] * [$old getHeight] / 1e6}]
    }
}
set removed {}
dict for {name master} $before {
    if {[$block findInst $name] eq "NULL"} {
        lappend removed $name
        set old [[ord::get_db] findMaster $master]
        set area_before [expr {$area_before + [$old getWidth] * [$old getHeight] / 1e6}]
    }
}

# timing and power on the new wires
set power_after [total_power]

set summary [open $::build/$stage.power.txt w]
puts $summary "round $mode"
puts $summary [format "cells changed %d (hold cells %d new, %d taken back, %d removed in all)" \
    $changed [llength $hold_cells] [llength $taken_back] [llength $removed]]
puts $summary [format "cell area of the changed and removed cells %.1f um2 before, %.1f after, %+.1f" \
    $area_before $area_after [expr {$area_after - $area_before}]]
puts $summary [format "power at tt, default activity: %.2f mW before, %.2f after, %+.2f%%" \
    [expr {$power_before * 1e3}] [expr {$power_after * 1e3}] [expr {($power_after / $power_before - 1) * 100}]]
if {$mode eq "func"} {
    puts $summary "setup margin $setup_margin ns at ss, $memory_setup_margin ns with the macros at $memory_late_derate, recovery at 1.10 with [llength $held] cells held, lowest step kept $lowest"
}
dict for {corner short} $corner_names {
    lassign [dict get $worst_before $corner] setup hold
    puts $summary [format "%s worst setup at %s: %.3f ns before, %.3f after" $mode $short $setup [worst_slack max $corner]]
    puts $summary [format "%s worst hold at %s: %.3f ns before, %.3f after" $mode $short $hold [worst_slack min $corner]]
}
close $summary
puts [read [open $::build/$stage.power.txt]]

set hold_list [open $::build/$stage.hold_cells.txt w]
foreach name [concat $earlier_hold $hold_cells] {
    if {[$block findInst $name] ne "NULL"} { puts $hold_list $name }
}
close $hold_list

# shift hold after this round, for the func round that follows
if {$mode eq "shift"} { hold_survey [read_names $::build/$stage.hold_cells.txt] $::build/5_4_power.shift_hold.txt }

save_stage $stage
