# west port margin
# The west bus runs from its pins to the rotators' first registers on long parallel wires, which
# the sign-off's extraction reads heavier than the flow's. On the compact outline it leaves through
# the 282 um window between the two turned macros of the west column: 0.184 ns under the flow's
# own timing on west_data_v[23] in the first compact build (Release 1.7 run record, section Setup
# between the stage and the sign-off). On the block's first build from the constraints of release
# 1.9 the sign-off read 0.065 to 0.135 ns under the flow on the five worst west inputs, and
# 0.327 ns on west_data_v[0] against the 0.35 ns kept (Release 1.9 run record). The stages that
# repair or judge setup therefore time the west inputs 0.20 ns later than the constraints do, on
# both outlines.
set west_port_margin 0.20

proc read_outline_margin {} {
    if {$::west_port_margin == 0.0} return
    if {![info exists ::west_inputs] || ![info exists ::core_outside]} {
        error "outline margin: the constraints set no west inputs"
    }
    set_input_delay {*}$::core_outside -max [expr {4.8 + $::west_port_margin}] $::west_inputs
}
