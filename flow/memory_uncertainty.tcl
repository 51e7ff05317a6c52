# Clock uncertainty at the SRAMs' clock pins, read in the stand-alone timer, which takes a kind of
# uncertainty that a pin is not given as zero there (the layout tool's timer falls back to the
# clock's, and so cannot show a pin that lacks one). The constraints give the pins an uncertainty
# of their own, which replaces the clock's there. Its setup value, memory_setup_uncertainty, must
# be no less than the setup uncertainty of any clock of the mode (clk_core, clk_half and east_clk,
# hclk in func; scan_clk and east_clk in shift), and the worst setup check into port 0 of each
# macro must take it (or, between opposite edges of clk_core, base and duty-cycle loss); the worst
# hold check must take the memories' 0.075 ns (Specification, section Memory timing), and the
# capturing clock must be the mode's (clk_core in func, scan_clk in shift). Port 1, the second
# read port, is tied off with its clock held low, so it must have no check; should one appear,
# it is held to the same figures.
#   MEMORY_MODE func or shift, MEMORY_NETLIST a netlist of the design, MEMORY_SDC the mode's
#   constraints unless given, MEMORY_OUT the listing
set mode $::env(MEMORY_MODE)
set constraints [expr {[info exists ::env(MEMORY_SDC)] ? $::env(MEMORY_SDC) : "constraints/bsync_$mode.sdc"}]
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $cell_lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach master {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
    read_liberty build/views/${master}_TT_1p8V_25C.lib
}
read_verilog $::env(MEMORY_NETLIST)
link_design bsync
read_sdc $constraints

set out [open $::env(MEMORY_OUT) w]
puts $out "memory_uncertainty $mode $constraints $::env(MEMORY_NETLIST)"
set failures 0
proc fail {message} {
    global failures out
    puts $out "FAIL $message"
    incr failures
}

set clock [dict get {func clk_core shift scan_clk} $mode]
set clocks [dict get {
    func {clk_core_setup_uncertainty clk_half_setup_uncertainty hclk_setup_uncertainty}
    shift {scan_clk_setup_uncertainty}
} $mode]
set hold 0.075
set macros {}
set missing [lmap name [concat memory_setup_uncertainty $clocks] { if {[info exists ::$name]} continue; set name }]
if {$mode eq "func" && ![info exists ::duty_cycle_loss]} { lappend missing duty_cycle_loss }
if {[llength $missing]} {
    fail "$mode: the constraints state no [join $missing {, }]"
} else {
    set setup $::memory_setup_uncertainty
    set base [set ::[lindex $clocks 0]]
    set loss [expr {$mode eq "func" ? $::duty_cycle_loss : 0.0}]
    puts $out [format "stated %s setup uncertainty %.3f duty-cycle loss %.3f; at the macros setup %.3f hold %.3f" \
        $clock $base $loss $setup $hold]
    foreach name $clocks {
        if {$setup < [set ::$name] - 0.0005} {
            fail [format "%s: setup uncertainty at the macros %.3f ns under %s %.3f ns" $mode $setup $name [set ::$name]]
        }
    }
    set macros [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*" *]
}
if {![llength $missing] && [llength $macros] != 8} { fail "$mode: [llength $macros] macros in the netlist, not 8" }
set count 0
foreach inst $macros {
    foreach port {0 1} {
        set inputs {}
        foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
            if {[regexp "^(csb|web|wmask|addr|din)$port" [get_property $pin lib_pin_name]]} { lappend inputs $pin }
        }
        set where "[get_full_name $inst]/clk$port"
        if {![llength $inputs]} { fail "$mode: $where captures no input"; continue }
        foreach {kind path_delay} {setup max hold min} {
            sta::redirect_string_begin
            report_checks -path_delay $path_delay -to $inputs -format full_clock_expanded -digits 3
            set text [sta::redirect_string_end]
            set edges [regexp -all -inline -line {clock (\S+) \((rise|fall) edge\)$} $text]
            if {$port == 1 && ![llength $edges] && [string match "*No paths found*" $text]} {
                puts $out "$where $kind no check"
                continue
            }
            if {[llength $edges] != 6 || ![regexp {\((MET|VIOLATED)\)} $text]} {
                fail "$mode: no $kind check into the inputs of $where"
                continue
            }
            lassign $edges - launch_clock launch_edge - capture_clock capture_edge
            set uncertainty 0.0
            regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+(?:inter-clock |clock )?uncertainty$} $text - uncertainty
            set uncertainty [expr {abs($uncertainty)}]
            set wanted [expr {$kind eq "hold" ? $hold : ($launch_edge ne $capture_edge ? $base + $loss : $setup)}]
            puts $out [format "%s %s %s %s to %s %s uncertainty %.3f wanted %.3f" $where $kind \
                $launch_clock $launch_edge $capture_clock $capture_edge $uncertainty $wanted]
            if {$capture_clock ne $clock} {
                fail "$mode: $where captures on $capture_clock, not $clock"
            } elseif {abs($uncertainty - $wanted) > 0.0005} {
                fail [format "%s: %s %s uncertainty %.3f ns against %.3f ns" $mode $where $kind $uncertainty $wanted]
            }
            incr count
        }
    }
}
if {![llength $missing] && $count < 16} { fail "$mode: $count checks into the SRAM ports, not 16 or more" }
puts $out "checks read $count failures $failures"
puts $out "end"
close $out
if {$failures} { exit 1 }
