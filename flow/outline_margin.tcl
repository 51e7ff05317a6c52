# west port margin of the compact outline
# There the west bus leaves its pins through the 282 um window between the two turned macros of
# the west column, and the sign-off's extraction reads its long parallel wires heavier than the
# flow's: 0.184 ns under the flow's own timing on west_data_v[23] in the first compact build,
# against 0.080 ns on the block's release build (Release 1.7 run record, section Setup between
# the stage and the sign-off). The stages that repair or judge setup therefore time the west
# inputs 0.20 ns later than the constraints do. The block's outline takes no margin: its flow
# stays release 1.6's, whose builds keep the setup target by the sign-off.
set west_port_margin [dict get {block 0.0 compact 0.20} $outline]

proc read_outline_margin {} {
    if {$::west_port_margin == 0.0} return
    if {![info exists ::west_inputs] || ![info exists ::core_outside]} {
        error "outline margin: the constraints set no west inputs"
    }
    set_input_delay {*}$::core_outside -max [expr {4.8 + $::west_port_margin}] $::west_inputs
}
