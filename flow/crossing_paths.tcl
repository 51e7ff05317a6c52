set corner ss_100C_1v60
source flow/one_corner.tcl
read_db $::env(CROSSING_DB)
source flow/clock_procs.tcl

set ::clock_tree_built 1
read_sdc constraints/bsync_func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set out [open $::env(CROSSING_OUT) w]
puts $out "crossing paths [file normalize $::env(CROSSING_DB)]"

# every cell on the clock path of each clk_core crossing register, from the register up to the
# clk_core root mux
set root_mux [clock_mux core]
set pins [crossing_registers]
if {![llength $pins]} { error "crossing paths: no clk_core register exchanges data with clk_half" }
foreach pin $pins {
    set iterm [[$block findInst [file dirname $pin]] findITerm [file tail $pin]]
    set cells {}
    while {1} {
        set driver [driver_of [$iterm getNet]]
        if {$driver eq "NULL"} { error "crossing paths: $pin reaches no driver before the clk_core root mux" }
        set inst [$driver getInst]
        if {$inst eq $root_mux} break
        lappend cells [$inst getName] [string map {sky130_fd_sc_hd__ {}} [[$inst getMaster] getName]]
        set iterm [$inst findITerm [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "A"}]]
        if {$iterm eq "NULL" || [llength $cells] > 64} {
            error "crossing paths: $pin passes [$inst getName], which has no clock input, on the way to the root mux"
        }
    }
    puts $out "path $pin [join $cells]"
}
puts $out end
close $out
