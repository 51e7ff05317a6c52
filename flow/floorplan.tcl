source flow/setup.tcl

read_verilog build/bsync/synth/bsync.v
link_design bsync
read_sdc constraints/bsync_flow.sdc

set block [ord::get_db_block]
set db [ord::get_db]
proc um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }
proc master_area {master} { expr {[um [$master getWidth]] * [um [$master getHeight]]} }

# area of the scan-inserted netlist
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set sram_area [expr {$sram_area + [master_area $master]}]
        continue
    }
    set name [$master getName]
    if {[dict exists $scan_twin $name]} {
        set master [$db findMaster [dict get $scan_twin $name]]
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
}

# outline, memories, rows and pins of the run's outline
source flow/floorplan_$outline.tcl

save_stage 2_1_floorplan
