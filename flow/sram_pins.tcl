set corner $::env(SRAM_CORNER)

source flow/one_corner.tcl
read_db $::env(SRAM_DB)
set block [ord::get_db_block]

# the slews are those of the routed wires, so a layout without them stops the report
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL" && ![$net isSpecial]} { set routed 1; break }
}
if {!$routed} { error "[file normalize $::env(SRAM_DB)] is not routed" }

# parasitics come before the constraints, whose port budgets take the mean clock arrival when read
set_routing_layers -signal met1-met4 -clock met3-met4
extract_parasitics -ext_model_file $rc_rule_file($corner)
write_spef /tmp/sram_pins_[pid].spef
read_spef /tmp/sram_pins_[pid].spef
file delete /tmp/sram_pins_[pid].spef
set ::clock_tree_built 1
read_sdc constraints/bsync_func.sdc
set_propagated_clock [all_clocks]

set out [open $::env(SRAM_OUT) w]
puts $out "sram_pins func $corner extracted"
puts $out "layout [file normalize $::env(SRAM_DB)]"

# every connected input of every macro, with its late rise and fall slew and its driver
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    puts $out "macro [$inst getName] [$master getName]"
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        set driver -
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} { set driver [[[$other getInst] getMaster] getName] }
        }
        if {$driver eq "-" && [llength [[$iterm getNet] getBTerms]]} { set driver port }
        puts $out [format "pin %s %.4f %.4f %s" [get_full_name $pin] \
            [get_property $pin slew_max_rise] [get_property $pin slew_max_fall] $driver]
    }
}
puts $out "end"
close $out
