set corner ss_100C_1v60
set mode $::env(SRAM_PATHS_MODE)
source flow/one_corner.tcl
source flow/power_procs.tcl
read_db $::env(SRAM_PATHS_DB)
set block [ord::get_db_block]

# the slacks are those of the routed wires, so a layout without them stops the report
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL" && ![$net isSpecial]} { set routed 1; break }
}
if {!$routed} { error "sram paths: [file normalize $::env(SRAM_PATHS_DB)] is not routed" }

set_routing_layers -signal met1-met4 -clock met3-met4
extract_parasitics -ext_model_file $rc_rule_file($corner)
write_spef /tmp/sram_paths_[pid].spef
read_spef /tmp/sram_paths_[pid].spef
file delete /tmp/sram_paths_[pid].spef
set ::clock_tree_built 1
read_sdc constraints/bsync_$mode.sdc
set_propagated_clock [all_clocks]

# the macros at the specification's late derate for their supply and temperature spread, the
# figure that the power stage recovers and rechecks against
memory_derate $memory_late_derate
if {[info exists ::env(SRAM_PATHS_SDC)]} { read_sdc $::env(SRAM_PATHS_SDC) }

set inputs {}
set outputs {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set read_data {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} continue
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        if {[$iterm isOutputSignal]} {
            lappend read_data $pin
        } elseif {![string match clk* [[$iterm getMTerm] getName]]} {
            lappend inputs $pin
        }
    }
    if {[llength $read_data]} { lappend outputs $read_data }
}
if {![llength $inputs] || ![llength $outputs]} { error "sram paths: no macro pins in [file tail $::env(SRAM_PATHS_DB)]" }

set out [open $::env(SRAM_PATHS_OUT) w]
puts $out "sram_paths $mode $corner $memory_late_derate extracted"
puts $out "layout [file normalize $::env(SRAM_PATHS_DB)]"

# the worst setup path to each macro input, and from each macro's read data to each end they reach
proc write_paths {out kind option pins} {
    foreach path [find_timing_paths -path_delay max $option $pins -group_path_count 100000 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$slack eq "INF" || abs($slack) > 1e6} continue
        puts $out [format "%s %s %s %.4f" $kind [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]] $slack]
    }
}
write_paths $out into -to $inputs
foreach read_data $outputs { write_paths $out out -through $read_data }
puts $out "end"
close $out
