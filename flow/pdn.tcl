source flow/setup.tcl
read_db $::build/2_1_floorplan.odb

# supplies
add_global_connection -net vccd1 -inst_pattern .* -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net vssd1 -inst_pattern .* -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name Core -power vccd1 -ground vssd1

# cell grid: met1 rails, met4 up, met5 across; the met5 straps are the block's supply pins and
# run to the west and east die edges, where the chip feeds them
define_pdn_grid -name cells -voltage_domains Core -pins met5
add_pdn_stripe -grid cells -layer met1 -width 0.48 -followpins
# the two nets alternate every 27.2 um, so each 60 um channel between memories holds both
add_pdn_stripe -grid cells -layer met4 -width 1.6 -pitch 54.4 -offset 27.2
add_pdn_stripe -grid cells -layer met5 -width 3.2 -pitch 60.0 -offset 30.0 -extend_to_boundary

# strips of rows beside the memories
# A strip of rows between a memory and the core edge is narrower than the strap pitch, so a net
# whose regular strap misses it gets one strap of its own there, 4 um or more from the other net's.
set block [ord::get_db_block]
set core_lx [expr {[[$block getCoreArea] xMin] / 1000.0}]
set core_ly [expr {[[$block getCoreArea] yMin] / 1000.0}]

proc strip_straps {strip_lx strip_ux where} {
    upvar core_lx core_lx
    # regular strap centres near the strip, ground first
    set centres {}
    foreach {net first} {vssd1 27.2 vccd1 54.4} {
        dict set centres $net {}
        for {set x [expr {$core_lx + $first}]} {$x < $strip_ux + 54.4} {set x [expr {$x + 54.4}]} {
            if {$x > $strip_lx - 27.2} { dict lappend centres $net $x }
        }
    }

    set candidates [list [expr {round(($strip_lx + $strip_ux) * 10) / 20.0}] \
        [expr {round($strip_lx * 20) / 20.0 + 2}] [expr {round($strip_ux * 20) / 20.0 - 2}]]
    foreach {net other} {vssd1 vccd1 vccd1 vssd1} {
        if {$strip_ux <= $strip_lx} break
        set inside 0
        foreach x [dict get $centres $net] {
            if {$x - 0.8 >= $strip_lx && $x + 0.8 <= $strip_ux} { set inside 1 }
        }
        if {$inside} continue
        foreach x $candidates {
            set clear 1
            foreach other_x [dict get $centres $other] {
                if {abs($x - $other_x) < 4.0} { set clear 0 }
            }
            if {$clear} break
        }
        add_pdn_stripe -grid cells -layer met4 -width 1.6 -pitch 54.4 -offset [expr {$x - $core_lx}] \
            -number_of_straps 1 -nets $net
        dict lappend centres $net $x
        puts [format "pdn: %s strap at %.2f um in the %s strip" $net $x $where]
    }
}

# rows wholly east, or wholly west, of every memory
proc strip_span {side} {
    set block [ord::get_db_block]
    set sram_lx 1e9
    set sram_ux 0.0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set sram_lx [expr {min($sram_lx, [[$inst getBBox] xMin] / 1000.0)}]
        set sram_ux [expr {max($sram_ux, [[$inst getBBox] xMax] / 1000.0)}]
    }
    set strip_lx 1e9
    set strip_ux 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$side eq "east" && [$box xMin] / 1000.0 < $sram_ux} continue
        if {$side eq "west" && [$box xMax] / 1000.0 > $sram_lx} continue
        set strip_lx [expr {min($strip_lx, [$box xMin] / 1000.0)}]
        set strip_ux [expr {max($strip_ux, [$box xMax] / 1000.0)}]
    }
    list $strip_lx $strip_ux
}

if {$outline eq "compact"} {
    strip_straps {*}[strip_span west] west
}
strip_straps {*}[strip_span east] east

# turned memories
# A memory turned 90 degrees has the met4 sides of its ring running west to east, beside the met5
# straps rather than across them, so each such side gets a met5 strap of its own along it, with
# via4 along their overlap, run out to the die edges
set turned {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [$inst getOrient] ni {R90 R270 MXR90 MYR90}} continue
    foreach net {vccd1 vssd1} {
        foreach mpin [[[$inst getMaster] findMTerm $net] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "met4"} continue
                set shape [odb::Rect]
                $shape init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                [$inst getTransform] apply $shape
                if {[$shape dx] <= [$shape dy]} continue
                set y [expr {([$shape yMin] + [$shape yMax]) / 2000.0}]
                if {![dict exists $turned $net] || $y ni [dict get $turned $net]} { dict lappend turned $net $y }
            }
        }
    }
}
# each pair of neighbouring sides, one of each net, is one call, since a strap added alone beside
# the other net's is dropped
set sides {}
dict for {net centres} $turned {
    foreach y $centres { lappend sides [list $y $net] }
}
set sides [lsort -real -index 0 $sides]
if {$outline eq "compact" && [llength $sides] != 8} { error "pdn: [llength $sides] ring sides found on the turned memories, not 8" }
foreach {first second} $sides {
    lassign $first y first_net
    lassign $second y2 second_net
    if {$first_net eq $second_net || $y2 - $y > 5.0} { error "pdn: turned ring sides at $y and $y2 are not a pair" }
    add_pdn_stripe -grid cells -layer met5 -width 1.6 -pitch 60.0 -offset [expr {$y - $core_ly}] \
        -spacing [expr {$y2 - $y - 1.6}] -number_of_straps 1 -nets [list $first_net $second_net] -extend_to_boundary
    puts [format "pdn: met5 straps of %s at %.3f um and %s at %.3f um over a turned memory's ring" $first_net $y $second_net $y2]
}

add_pdn_connect -grid cells -layers {met1 met4}
add_pdn_connect -grid cells -layers {met4 met5}

# memory rings: the cell grid's met5 straps cross each ring's met4 sides
define_pdn_grid -name srams -voltage_domains Core -macro -cells $sram_masters \
    -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid srams -layers {met4 met5}

pdngen
check_power_grid -net vccd1
check_power_grid -net vssd1

save_stage 2_2_pdn
