# the compact derivative's outline: the start tables turned in columns at the ends

# core of 606 rows and 5783 sites, with the block's margins: die 2697.90 x 1686.36 um, 1.6:1
set row_height 2.72
set site_width 0.46
set core_width [expr {5783 * $site_width}]
set rows 606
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

# utilization by the block's definition, the derivative's written deviation from 46%
set utilization [expr {100.0 * ($cell_area + $sram_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.0f um2, srams %.0f um2, die %.2f x %.2f um, core %.2f x %.2f um (%d rows), utilization %.1f%%" \
    $cell_area $sram_area $die_ux $die_uy $core_width $core_height $rows $utilization]
if {$utilization < 56.7 || $utilization > 58.7} {
    error [format "floorplan: the netlist fills %.1f%% of the compact core, outside 56.7 to 58.7%%" $utilization]
}
if {$die_ux > 2700.0 || $die_uy > 1687.5 || abs($die_ux / $die_uy / 1.6 - 1.0) > 0.01} {
    error [format "floorplan: die %.2f x %.2f um is outside the 2700.0 x 1687.5 um slot at 1.6:1" $die_ux $die_uy]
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

proc place_sram {name x y orient} {
    set inst [sram_of $name]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    return $inst
}

# centre of a macro's pins of one group, as placed
proc pin_centre {inst pattern} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        if {![string match $pattern [[$iterm getMTerm] getName]]} continue
        set box [$iterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2000.0}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2000.0}]
    }
    if {![llength $xs]} { error "no pins $pattern on [$inst getName]" }
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# face of a macro that a pin group sits on
proc pin_face {inst pattern} {
    lassign [pin_centre $inst $pattern] x y
    set box [$inst getBBox]
    set distances [list west [expr {$x - [$box xMin] / 1000.0}] east [expr {[$box xMax] / 1000.0 - $x}] \
        south [expr {$y - [$box yMin] / 1000.0}] north [expr {[$box yMax] / 1000.0 - $y}]]
    set face ""
    foreach {name distance} $distances {
        if {$face eq "" || $distance < $best} { set face $name; set best $distance }
    }
    return $face
}

set halo_x 20.0
set halo_y 10.0
# die-side strip of a column: rows for the port 1 ties and diodes outside the halo
set strip 16.1
set end_gap [expr {$halo_x + $strip}]
set channel 60.0

# start table columns, turned: data edge to the band, port 0 address and control to the window
# between the two macros of a column, port 1 to the die side
set column_w [um [[$db findMaster sky130_sram_2kbyte_1rw1r_32x512_8] getHeight]]
set column_h [um [[$db findMaster sky130_sram_2kbyte_1rw1r_32x512_8] getWidth]]
set west_x [expr {$core_lx + $end_gap}]
set east_x [expr {$core_ux - $end_gap - $column_w}]
set columns [list \
    u_start_phase_a $west_x [expr {$core_uy - $column_h}] R90 east south \
    u_start_rate_a $west_x $core_ly MYR90 east north \
    u_start_phase_b $east_x [expr {$core_uy - $column_h}] MXR90 west south \
    u_start_rate_b $east_x $core_ly R270 west north]
foreach {name x y orient data_face control_face} $columns {
    set inst [place_sram $name $x $y $orient]
    if {[pin_face $inst dout0*] ne $data_face || [pin_face $inst addr0*] ne $control_face} {
        error "floorplan: $name in $orient has its data on the [pin_face $inst dout0*] and its address on the [pin_face $inst addr0*]"
    }
}
set west_column_ux [expr {$west_x + $column_w}]

# north row: the run tables either side of the AHB gap; south row: the curvature tables either
# side of the scan and clock gap; every data edge faces the band
set row_lx [expr {$west_column_ux + $channel}]
set row_ux [expr {$east_x - $channel}]
proc place_pair {west east orient flush} {
    upvar core_ly core_ly core_uy core_uy row_lx row_lx row_ux row_ux
    set west_inst [sram_of $west]
    set east_inst [sram_of $east]
    set height [um [[$west_inst getMaster] getHeight]]
    set y [expr {$flush eq "north" ? $core_uy - $height : $core_ly}]
    place_sram $west $row_lx $y $orient
    set east_lx [expr {$row_ux - [um [[$east_inst getMaster] getWidth]]}]
    place_sram $east $east_lx $y $orient
    return [list [expr {$row_lx + [um [[$west_inst getMaster] getWidth]]}] $east_lx]
}
set ahb_gap [place_pair u_run_phase u_run_rate R0 north]
set scan_gap [place_pair u_curv_a u_curv_b MX south]
foreach name {u_run_phase u_run_rate u_curv_a u_curv_b} {
    set inst [sram_of $name]
    set face [pin_face $inst dout0*]
    if {$face ne ([string match u_run* $name] ? "south" : "north")} { error "floorplan: $name has its data on the $face" }
}
foreach gap [list $ahb_gap $scan_gap] {
    lassign $gap lx ux
    if {$ux - $lx < 200.0} { error [format "floorplan: a pin gap of %.1f um" [expr {$ux - $lx}]] }
}

# rows stop short of the memories' pin edges
tapcell -distance 14 -tapcell_master $tap_master -halo_width_x $halo_x -halo_width_y $halo_y

# channels between memories take no logic; repair buffers may still go there
proc soft_blockage {lx ly ux uy} {
    set box [list [expr {round($lx * 1000)}] [expr {round($ly * 1000)}] [expr {round($ux * 1000)}] [expr {round($uy * 1000)}]]
    set blockage [odb::dbBlockage_create [ord::get_db_block] {*}$box]
    $blockage setSoft
}

proc box_of {name} {
    set box [[sram_of $name] getBBox]
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# column to row channels
foreach {column row} {u_start_phase_a u_run_phase u_start_rate_a u_curv_a u_run_rate u_start_phase_b u_curv_b u_start_rate_b} {
    lassign [box_of $column] c_lx c_ly c_ux c_uy
    lassign [box_of $row] r_lx r_ly r_ux r_uy
    set low [expr {max($core_ly, $r_ly - $halo_y)}]
    set high [expr {min($core_uy, $r_uy + $halo_y)}]
    if {$c_ux < $r_lx} { soft_blockage $c_ux $low $r_lx $high } else { soft_blockage $r_ux $low $c_lx $high }
}

# die-side strips take only ties, diodes and repair buffers
foreach name {u_start_phase_a u_start_rate_a} {
    lassign [box_of $name] lx ly ux uy
    soft_blockage $core_lx $ly [expr {$lx - $halo_x}] $uy
}
foreach name {u_start_phase_b u_start_rate_b} {
    lassign [box_of $name] lx ly ux uy
    soft_blockage [expr {$ux + $halo_x}] $ly $core_ux $uy
}

# pin windows between the two macros of each column
set window_ly [expr {$core_ly + $column_h}]
set window_uy [expr {$core_uy - $column_h}]
set window_mid [expr {($window_ly + $window_uy) / 2}]
if {$window_uy - $window_ly < 200.0} { error [format "floorplan: a column window of %.1f um" [expr {$window_uy - $window_ly}]] }

# pins: west and east in the column windows, ahb in the north gap, scan and clk_core in the south gap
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
puts [format "floorplan: %d west pins, %d east pins and east_clk, column windows %.2f to %.2f um" \
    [llength $west_pins] [expr {[llength $east_low] + [llength $east_high]}] $window_ly $window_uy]

# windows keep 4 um beside east_clk free and the pins 5 um inside the column windows
set reach [expr {($window_uy - $window_ly) / 2 - 5}]
set_io_pin_constraint -pin_names $west_pins -region left:[expr {$window_mid - 100}]-[expr {$window_mid + 100}]
set_io_pin_constraint -pin_names $east_low -region right:[expr {$window_mid - $reach}]-[expr {$window_mid - 4}]
set_io_pin_constraint -pin_names $east_high -region right:[expr {$window_mid + 4}]-[expr {$window_mid + $reach}]
lassign $ahb_gap ahb_lx ahb_ux
set_io_pin_constraint -pin_names $ahb_pins -region top:[expr {$ahb_lx + 20}]-[expr {$ahb_ux - 20}]
lassign $scan_gap scan_lx scan_ux
set scan_mid [expr {($scan_lx + $scan_ux) / 2}]
set_io_pin_constraint -pin_names $south_pins -region bottom:[expr {$scan_lx + 8}]-[expr {$scan_ux - 8}]

# clocks at fixed places on the met2 and met3 tracks: clk_core and scan_clk mid-gap, east_clk mid-window
place_pin -pin_name clk_core -layer met2 -location [list [expr {round(($scan_mid - 2) / 0.46) * 0.46 + 0.23}] 0.5]
place_pin -pin_name scan_clk -layer met2 -location [list [expr {round(($scan_mid + 2) / 0.46) * 0.46 + 0.23}] 0.5]
place_pin -pin_name east_clk -layer met3 -location [list [expr {$die_ux - 0.5}] [expr {round($window_mid / 0.68) * 0.68 + 0.34}]] -force_to_die_boundary

place_pins -hor_layers met3 -ver_layers met2 -min_distance 2 -min_distance_in_tracks -corner_avoidance 20
