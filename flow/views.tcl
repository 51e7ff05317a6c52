set corner $::env(VIEW_CORNER)
source flow/one_corner.tcl
set build [expr {[info exists ::env(VIEW_BUILD)] ? $::env(VIEW_BUILD) : $::build}]
read_db $build/6_final.odb
set mode $::env(VIEW_MODE)
set handoff [expr {[info exists ::env(VIEW_HANDOFF)] ? $::env(VIEW_HANDOFF) : "$build/handoff"}]
file mkdir $handoff

# parasitics of this corner alone, so that the model takes this corner's clock-to-output; they
# come before the constraints, whose port budgets take the mean clock arrival when they are read
extract_parasitics -ext_model_file $rc_rule_file($corner)
write_spef $handoff/bsync_${mode}_$corner.spef
read_spef $handoff/bsync_${mode}_$corner.spef

# The views carry no driving cell on the inputs, since the chip gives its own drivers and one
# named here would be counted into every arc of the timing model.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc constraints/bsync_$mode.sdc
set_propagated_clock [all_clocks]

if {$mode eq "shift"} {
    write_sdc $handoff/bsync_shift.sdc
    file delete $handoff/bsync_${mode}_$corner.spef
    exit
}
file rename -force $handoff/bsync_${mode}_$corner.spef $handoff/bsync_$corner.spef
write_timing_model -library_name bsync_$corner $handoff/bsync_$corner.lib
write_sdf {*}$::env(SDF_OPTIONS) $handoff/bsync_$corner.sdf

if {$corner eq "tt_025C_1v80"} {
    write_sdc $handoff/bsync_func.sdc
    # The writer keeps the uncertainty between opposite edges of clk_core, as in
    #   set_clock_uncertainty -fall_from [get_clocks {clk_core}] -rise_to [get_clocks {clk_core}]  -setup 0.5600
    # so nothing is appended. The session stops if either edge pair is missing or differs from the
    # constraints.
    if {![info exists ::clk_core_setup_uncertainty] || ![info exists ::duty_cycle_loss]} {
        error "views: the constraints state no setup uncertainty or duty-cycle loss for clk_core"
    }
    set edge_uncertainty [format %.4f [expr {$::clk_core_setup_uncertainty + $::duty_cycle_loss}]]
    set file [open $handoff/bsync_func.sdc]
    set written [read $file]
    close $file
    set clock {\[get_clocks \{?clk_core\}?\]}
    foreach {from to} {fall_from rise_to rise_from fall_to} {
        set line "^set_clock_uncertainty .*-$from $clock -$to $clock .*-setup [string map {. \\.} $edge_uncertainty]\$"
        if {![regexp -line $line $written]} {
            error "views: $handoff/bsync_func.sdc has no setup uncertainty of $edge_uncertainty ns -$from clk_core -$to clk_core"
        }
    }
    write_abstract_lef -bloat_occupied_layers $handoff/bsync.lef
}

# clock insertion for the log, without the derates, as the timing model carries it; the derates
# go only after every view is written, because the SDC above keeps them
unset_timing_derate
puts "clock insertion $corner"
report_clock_latency -clock {clk_core clk_half hclk} -digits 4
puts "east_clk leaves at [format %.4f [get_property [get_ports east_clk] arrival_max_rise]] ns"

# east_clk arc
# The timing model gives the forwarded clock no arc, so one from the rising edge of clk_core is
# added to the view, with this corner's arrival and slew at the port. Both edges of east_clk follow
# a rising edge of clk_core through the divider, so that the chip can time the east interface.
set port [get_ports east_clk]
set values {}
foreach kind {arrival_max_rise arrival_max_fall slew_max_rise slew_max_fall} {
    lappend values [format %.4f [get_property $port $kind]]
}
lassign $values rise fall rise_slew fall_slew
# the falling edge comes a clk_core period after the rising one, each from its own clk_core edge
set period [get_property [get_clocks clk_core] period]
set fall [format %.4f [expr {$fall - $period * floor($fall / $period)}]]
set arc [join [list \
    "      timing () \{" \
    "        related_pin : \"clk_core\";" \
    "        timing_type : rising_edge;" \
    "        timing_sense : non_unate;" \
    "        cell_rise (scalar) \{ values (\"$rise\"); \}" \
    "        rise_transition (scalar) \{ values (\"$rise_slew\"); \}" \
    "        cell_fall (scalar) \{ values (\"$fall\"); \}" \
    "        fall_transition (scalar) \{ values (\"$fall_slew\"); \}" \
    "      \}"] \n]
set file [open $handoff/bsync_$corner.lib]
set text [read $file]
close $file
set start [string first "pin(\"east_clk\") \{" $text]
set end [string first "\n    \}\n" $text $start]
if {$start < 0 || $end < 0} { error "views: no east_clk pin in $handoff/bsync_$corner.lib" }
set file [open $handoff/bsync_$corner.lib w]
puts -nonewline $file "[string range $text 0 $end]$arc[string range $text $end end]"
close $file
puts "east_clk arc: rise $rise ns, fall $fall ns, slews $rise_slew and $fall_slew ns"

# clk_core pulse width
# The SRAMs launch read data at the falling edge of clk0 and the engine takes it at the next rising
# edge, a half-cycle path that the timing model keeps nothing of. The view therefore holds each
# phase of clk_core at the pin to 48% of the period (design.json's, through the constraints), high
# and low, in place of the model's own pulse widths, which come from the cells alone and are far
# shorter. Both the pin attributes and the min_pulse_width arc carry it, since chip timers differ
# in which of the two they read.
set width [format %.4f [expr {0.48 * $period}]]
set file [open $handoff/bsync_$corner.lib]
set text [read $file]
close $file
set start [string first "pin(\"clk_core\") \{" $text]
set end [string first "\n    \}\n" $text $start]
if {$start < 0 || $end < 0} { error "views: no clk_core pin in $handoff/bsync_$corner.lib" }
set pin [string range $text $start $end]
set arc [join [list \
    "      timing() \{" \
    "        related_pin : \"clk_core\";" \
    "        timing_type : min_pulse_width;" \
    "        rise_constraint (scalar) \{ values (\"$width\"); \}" \
    "        fall_constraint (scalar) \{ values (\"$width\"); \}" \
    "      \}" ""] \n]
set type [string first "timing_type : min_pulse_width;" $pin]
if {$type >= 0} {
    set group_start [string last "\n      timing() \{" $pin $type]
    set group_end [string first "\n      \}\n" $pin $type]
    if {$group_start < 0 || $group_end < 0} { error "views: unreadable min_pulse_width arc at clk_core" }
    foreach {- values} [regexp -all -inline {values\s*\("([^"]*)"\)} [string range $pin $group_start $group_end]] {
        foreach value [split $values ,] {
            if {$value > $width} { error "views: the cells' own pulse width at clk_core, $value ns, exceeds $width ns" }
        }
    }
    set pin [string replace $pin [expr {$group_start + 1}] [expr {$group_end + 8}] $arc]
} else {
    set pin [string replace $pin end end "\n$arc"]
}
set clock_line "      clock : true;\n"
set insert [string first $clock_line $pin]
if {$insert < 0} { error "views: clk_core is no clock pin in $handoff/bsync_$corner.lib" }
set insert [expr {$insert + [string length $clock_line]}]
set pin [string cat [string range $pin 0 [expr {$insert - 1}]] \
    "      min_pulse_width_high : $width;\n      min_pulse_width_low : $width;\n" [string range $pin $insert end]]
set file [open $handoff/bsync_$corner.lib w]
puts -nonewline $file [string replace $text $start $end $pin]
close $file
puts "clk_core pulse width: $width ns high and low"
