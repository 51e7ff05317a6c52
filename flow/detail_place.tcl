source flow/setup.tcl
read_db $::build/3_2_scan_stitch.odb
read_sdc constraints/bsync_flow.sdc
read_sdc constraints/bsync_lockups.sdc
read_outline_margin

set_routing_layers -signal met1-met4 -clock met3-met4
estimate_parasitics -placement

# slew, load and fanout; the fanout bound gives scan_en and the other wide nets a buffer tree
set_max_fanout 24 [current_design]
repair_design
repair_tie_fanout -separation 5 $tie_master/LO
repair_tie_fanout -separation 5 $tie_master/HI

set_placement_padding -masters $npc_edge_masters -left 1 -right 1

# ties of the turned memories' port 1
# Port 1 of a memory turned 90 degrees has its clock and two address pins on the die-side face
# and its select on the core edge beside it. Their ties go to the die-side strip at the pins'
# height, are legalized there and then fixed, so that no tie wire runs round the memory.
set block [ord::get_db_block]
set strip_ties {}
if {$outline eq "compact"} {
    set core [$block getCoreArea]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || [$inst getOrient] ni {R90 R270 MXR90 MYR90}} continue
        set box [$inst getBBox]
        set west_side [expr {[$box xMin] - [$core xMin] < [$core xMax] - [$box xMax]}]
        set strip_x [expr {$west_side ? [$core xMin] + 4000 : [$core xMax] - 8000}]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            if {![regexp {^(clk1|csb1|addr1\[\d+\])$} [[$iterm getMTerm] getName]]} continue
            set pin [$iterm getBBox]
            set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
            set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
            # die-side face, or the core edge within 60 um of the die-side corner
            if {$west_side ? $pin_x - [$box xMin] > 60000 : [$box xMax] - $pin_x > 60000} continue
            foreach other [[$iterm getNet] getITerms] {
                set driver [$other getInst]
                if {![$other isOutputSignal] || [[$driver getMaster] getName] ne $tie_master} continue
                set y [expr {min(max($pin_y, [$box yMin] + 2720), [$box yMax] - 2720)}]
                $driver setLocation $strip_x $y
                lappend strip_ties $driver
            }
        }
    }
    puts "detail place: [llength $strip_ties] port 1 ties of the turned memories set in the die-side strips"
}

detailed_placement
foreach tie $strip_ties {
    set box [$tie getBBox]
    if {[$box xMin] > [[$block getCoreArea] xMin] + 16100 && [$box xMax] < [[$block getCoreArea] xMax] - 16100} {
        error "detail place: tie [$tie getName] left the die-side strip"
    }
    $tie setPlacementStatus FIRM
}

# setup repair on placed wires; hold waits for the clock tree
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
source flow/report_timing.tcl
report_stage_timing $::build/3_3_place

# worst setup at ss of the paths that the unit regions shorten
set memories [get_cells {*u_macro}]
set unit_paths [open $::build/3_3_place.unit_paths.txt w]
foreach {name from to} [list \
    west_ports [get_ports west_*] {} \
    east_ports {} [get_ports east_*] \
    sram_inputs {} $memories \
    sram_read [get_pins {*u_macro/clk0}] {} \
    seq_table [get_cells {u_seq_table.*}] {} \
    core_to_half [get_clocks clk_core] [get_clocks clk_half] \
    half_to_core [get_clocks clk_half] [get_clocks clk_core] \
    clk_core [get_clocks clk_core] [get_clocks clk_core]] {
    set options {}
    if {$from ne ""} { lappend options -from $from }
    if {$to ne ""} { lappend options -to $to }
    set path ""
    foreach candidate [find_timing_paths -path_delay max -corner ss_100C_1v60 -group_path_count 1 {*}$options] {
        if {$path eq "" || [get_property $candidate slack] < [get_property $path slack]} { set path $candidate }
    }
    if {$path eq ""} { error "unit paths: no $name path" }
    puts $unit_paths [format "%-13s %7.3f  %s -> %s" $name [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $unit_paths
puts [read [open $::build/3_3_place.unit_paths.txt]]

save_stage 3_3_place
