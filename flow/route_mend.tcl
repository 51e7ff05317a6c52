source flow/setup.tcl
read_db build/bsync/5_4_power.odb
set_routing_layers -signal met1-met4 -clock met3-met4
set block [ord::get_db_block]

# Antennas once more on the detailed routes that the power stage left.
# The layout tool's antenna check divides a wire's area by the gate area of every pin on it, the
# diode's listed gate area (0.4347 um2 for diode_2) included, where the rule divides by the gates
# alone and lets a diode only raise the allowed ratio; behind an inv_1 (0.2475 um2) with one
# diode it reads 2.76 times below the rule. The repairs of the earlier stages hold their routes
# 75% under the tool's ratio, which covers up to four times that, but the last detailed route of
# each stage can carry a net past it after its repair (a met4 net into an inv_1 read 1114 against
# 2952 here, 3072 by the rule). Each pass repairs what the tool finds over 25% of the allowed ratio
# and routes the changes, until a pass finds nothing to add, at most three times.
set kept_nets {}
foreach net [$block getNets] {
    if {[$net isDoNotTouch] && [$net getSigType] eq "CLOCK"} {
        $net setDoNotTouch 0
        lappend kept_nets $net
    }
}
for {set pass 0} {$pass < 3} {incr pass} {
    set before [llength [$block getInsts]]
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 75
    set added [expr {[llength [$block getInsts]] - $before}]
    puts "route mend: pass $pass, $added diodes and load gates"
    if {!$added} break
    detailed_route -output_drc build/bsync/5_5_mend.drc.rpt -verbose 1
}

# Nets that the sign-off's layout checks still found on this flow's layout, each with its remedy
# (flow/route_mend.txt): a diode beside a gate pin, where the antenna ratio by the rule is over its
# limit, or the net routed again with a cut layer kept clear of a box, where the router's access to
# one pin came too close to a cut inside the cell.
set remedies {}
set mend_file [open flow/route_mend.txt]
foreach line [split [read $mend_file] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend remedies [split [regsub -all { +} $line " "] " "]
}
close $mend_file
set dbu [$block getDbUnitsPerMicron]
set touched {}
set keepouts {}
set new_cells {}
global_route -start_incremental
foreach remedy $remedies {
    set kind [lindex $remedy 0]
    set net [$block findNet [lindex $remedy 1]]
    if {$net eq "NULL"} { error "route mend: no net [lindex $remedy 1]" }
    switch -- $kind {
        diode {
            set pin [lindex $remedy 2]
            set inst [$block findInst [file dirname $pin]]
            if {$inst eq "NULL"} { error "route mend: no instance [file dirname $pin]" }
            set iterm [$inst findITerm [file tail $pin]]
            if {$iterm eq "NULL" || [$iterm getNet] ne $net} { error "route mend: $pin is not on [$net getName]" }
            set diode [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2] mend_diode_[llength $new_cells]]
            $diode setLocation {*}[$inst getLocation]
            $diode setPlacementStatus PLACED
            [$diode findITerm DIODE] connect $net
            lappend new_cells $diode
            puts "route mend: a diode beside $pin on [$net getName]"
        }
        keepout {
            lassign [lrange $remedy 2 end] layer x1 y1 x2 y2
            set tech_layer [[ord::get_db_tech] findLayer $layer]
            if {$tech_layer eq "NULL"} { error "route mend: no layer $layer" }
            lappend keepouts [odb::dbObstruction_create $block $tech_layer \
                [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
            puts "route mend: [$net getName] routed again with $layer clear of $x1 $y1 $x2 $y2 um"
        }
        default { error "route mend: unknown remedy $kind" }
    }
    lappend touched $net
}
if {[llength $new_cells]} {
    set locked {}
    foreach inst [$block getInsts] {
        if {$inst in $new_cells || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
}
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
if {[llength $touched]} {
    detailed_route -output_drc build/bsync/5_5_mend.drc.rpt -verbose 1
}
foreach obstruction $keepouts { odb::dbObstruction_destroy $obstruction }

foreach net $kept_nets { $net setDoNotTouch 1 }
check_antennas -report_file build/bsync/5_5_mend.antenna.rpt

save_stage 5_5_mend
