# the block's own outline, release 1.6's layout

# outline fixed at RTL freeze
# The core was sized once, from the frozen RTL's synthesis at 46% utilization and 1.6:1, and is
# now a constant: 6466 sites by 681 rows, seven rows above the die's south edge.
set row_height 2.72
set site_width 0.46
set core_width [expr {6466 * $site_width}]
set rows 681
set core_height [expr {$rows * $row_height}]
set margin_bottom [expr {7 * $row_height}]
set margin_side [expr {41 * $site_width}]
set margin_top 19.0
set core_lx $margin_side
set core_ly $margin_bottom
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set die_ux [expr {$core_ux + $margin_side}]
set die_uy [expr {$core_uy + $margin_top}]
set tall_sram [um [[$db findMaster sky130_sram_2kbyte_1rw1r_32x512_8] getHeight]]

set utilization [expr {100.0 * ($cell_area + $sram_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.0f um2, srams %.0f um2, die %.2f x %.2f um, core %.2f x %.2f um (%d rows), utilization %.1f%%" \
    $cell_area $sram_area $die_ux $die_uy $core_width $core_height $rows $utilization]
if {$utilization < 45.0 || $utilization > 47.0} {
    error [format "floorplan: the netlist fills %.1f%% of the frozen core, outside 45 to 47%%" $utilization]
}

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_ux $die_uy] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy]
make_tracks

# memories
proc sram_of {name} {
    set inst [[ord::get_db_block] findInst $name.u_macro]
    if {$inst eq "NULL"} { error "no memory $name.u_macro" }
    return $inst
}

proc row_width {names} {
    set total 0.0
    foreach name $names { set total [expr {$total + [um [[[sram_of $name] getMaster] getWidth]]}] }
    return $total
}

# The port 1 pins of the two east SRAMs face the core's east edge, so the east end gap also holds
# a strip of rows outside the halo for their ties and diodes. Without it the ties stood 400 um
# away in the band, on met4 wires over the antenna ratio.
set halo_x 20.0
set halo_y 10.0
set end_gap 20.0
set east_strip 16.1
set east_gap [expr {$halo_x + $east_strip}]
# a channel is two side halos with 20 um of rows between them for repair buffers
set channel 60.0
set least_pin_gap 60.0

# west to east: start tables at the ends, run and curvature tables in the middle beside the engine
set north_row {u_start_phase_a u_run_phase u_run_rate u_start_phase_b}
set south_row {u_start_rate_a u_curv_a u_curv_b u_start_rate_b}

# each row: end gap, macro, channel, macro, pin gap, macro, channel, macro, east gap
proc place_row {names orients flush pin_gap_name} {
    upvar core_lx core_lx core_ux core_ux core_ly core_ly core_uy core_uy
    upvar end_gap end_gap east_gap east_gap channel channel least_pin_gap least_pin_gap
    set free [expr {$core_ux - $core_lx - [row_width $names] - $end_gap - $east_gap - 2 * $channel}]
    if {$free < $least_pin_gap} { error "row [join $names] leaves $free um for its pins" }
    upvar $pin_gap_name pin_gap
    set x [expr {$core_lx + $end_gap}]
    set index 0
    foreach name $names orient $orients {
        set inst [sram_of $name]
        set height [um [[$inst getMaster] getHeight]]
        set y [expr {$flush eq "north" ? $core_uy - $height : $core_ly}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
        $inst setPlacementStatus FIRM
        set x [expr {$x + [um [[$inst getMaster] getWidth]]}]
        incr index
        if {$index == 2} {
            set pin_gap [list $x [expr {$x + $free}]]
            set x [expr {$x + $free}]
        } elseif {$index < 4} {
            set x [expr {$x + $channel}]
        }
    }
}

# every data edge faces the band; the port 1 pins of the western macros then face their east
# channel, whose rows take the ties and diodes of those pins
place_row $north_row {R0 R0 R0 R0} north ahb_gap
place_row $south_row {MX MX MX MX} south scan_gap

# rows stop short of the memories' pin edges
tapcell -distance 14 -tapcell_master $tap_master -halo_width_x $halo_x -halo_width_y $halo_y

# channels between memories take no logic; repair buffers may still go there
proc soft_blockage {lx ly ux uy} {
    set box [list [expr {round($lx * 1000)}] [expr {round($ly * 1000)}] [expr {round($ux * 1000)}] [expr {round($uy * 1000)}]]
    set blockage [odb::dbBlockage_create [ord::get_db_block] {*}$box]
    $blockage setSoft
}

foreach row [list $north_row $south_row] {
    set spans {}
    foreach name $row {
        set box [[sram_of $name] getBBox]
        lappend spans [list [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]]]
    }
    foreach i {0 2} {
        lassign [lindex $spans $i] - west_ux west_ly west_uy
        lassign [lindex $spans [expr {$i + 1}]] east_lx - east_ly east_uy
        set low [expr {max($core_ly, min($west_ly, $east_ly) - $halo_y)}]
        set high [expr {min($core_uy, max($west_uy, $east_uy) + $halo_y)}]
        soft_blockage $west_ux $low $east_lx $high
    }
}

# the east strip takes only ties, diodes and repair buffers
foreach name [list [lindex $north_row end] [lindex $south_row end]] {
    set box [[sram_of $name] getBBox]
    soft_blockage [expr {[um [$box xMax]] + $halo_x}] [um [$box yMin]] $core_ux [um [$box yMax]]
}

# central band between the rows
set band_ly [expr {$core_ly + $tall_sram}]
set band_uy [expr {$core_uy - $tall_sram}]
set band_mid [expr {($band_ly + $band_uy) / 2}]

# pins: west and east on the band, ahb in the north gap, scan and clk_core in the south gap
proc ports_named {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} { lappend names $name; break }
        }
    }
    return $names
}

set west_pins [ports_named {west_*}]
# east data in two halves, slot 0 below east_clk and slot 1 above it
set east_low {}
set east_high {}
foreach name [ports_named {east_data* east_valid* east_tag*}] {
    regexp {\[(\d+)\]} $name -> bit
    set width [dict get {east_data 128 east_valid 2 east_tag 8} [lindex [split $name \[] 0]]
    if {$bit < $width / 2} { lappend east_low $name } else { lappend east_high $name }
}
set ahb_pins [ports_named {hclk hresetn hsel hwrite hready haddr* htrans* hsize* hburst* hprot* hwdata* hreadyout hresp hrdata*}]
set south_pins [ports_named {scan_in* scan_out* scan_en test_mode core_rst_n}]

# windows keep 4 um beside east_clk free and the ahb pins clear of the memories' halos
set_io_pin_constraint -pin_names $west_pins -region left:[expr {$band_mid - 200}]-[expr {$band_mid + 200}]
set_io_pin_constraint -pin_names $east_low -region right:[expr {$band_mid - 360}]-[expr {$band_mid - 4}]
set_io_pin_constraint -pin_names $east_high -region right:[expr {$band_mid + 4}]-[expr {$band_mid + 360}]
lassign $ahb_gap ahb_lx ahb_ux
set_io_pin_constraint -pin_names $ahb_pins -region top:[expr {$ahb_lx + 20}]-[expr {$ahb_ux - 20}]
lassign $scan_gap scan_lx scan_ux
set scan_mid [expr {($scan_lx + $scan_ux) / 2}]
set_io_pin_constraint -pin_names $south_pins -region bottom:[expr {$scan_lx + 8}]-[expr {$scan_ux - 8}]

# clocks at fixed places on the met2 and met3 tracks: clk_core and scan_clk mid-gap, east_clk mid-data
place_pin -pin_name clk_core -layer met2 -location [list [expr {round(($scan_mid - 2) / 0.46) * 0.46 + 0.23}] 0.5]
place_pin -pin_name scan_clk -layer met2 -location [list [expr {round(($scan_mid + 2) / 0.46) * 0.46 + 0.23}] 0.5]
place_pin -pin_name east_clk -layer met3 -location [list [expr {$die_ux - 0.5}] [expr {round($band_mid / 0.68) * 0.68 + 0.34}]] -force_to_die_boundary

place_pins -hor_layers met3 -ver_layers met2 -min_distance 2 -min_distance_in_tracks -corner_avoidance 20
