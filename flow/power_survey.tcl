source flow/setup.tcl
source flow/power_procs.tcl

# func hold through each hold cell before the power stage changes anything, for the shift round,
# which takes hold cells back on its own timing and must not take from func what func needs
read_db $::build/5_3_eco.odb
set_routing_layers -signal met1-met4 -clock met3-met4
set corner_names {ss_100C_1v60 ss ff_n40C_1v95 ff tt_025C_1v80 tt}
extract_corners 5_4_power.survey
read_constraints func
hold_survey [read_names $::build/5_3_eco.hold_cells.txt] $::build/5_4_power.func_hold.txt
