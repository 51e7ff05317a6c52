set corner $::env(PATHS_CORNER)
set mode $::env(PATHS_MODE)
source flow/one_corner.tcl
read_db $::env(PATHS_DB)
set_routing_layers -signal met1-met4 -clock met3-met4
set block [ord::get_db_block]

extract_parasitics -ext_model_file $rc_rule_file($corner)
write_spef /tmp/spare_eco_paths_[pid].spef
read_spef /tmp/spare_eco_paths_[pid].spef
file delete /tmp/spare_eco_paths_[pid].spef
set ::clock_tree_built 1
read_sdc constraints/bsync_$mode.sdc
set_propagated_clock [all_clocks]

# the outputs of the taken spares
set pins {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [string match *_tie_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend pins [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
}
if {![llength $pins]} { error "spare_eco_paths: no spare cell is taken in $::env(PATHS_DB)" }

set out [open $::env(PATHS_OUT) w]
puts $out "spare_eco paths $mode $corner, [llength $pins] spare outputs"
foreach delay {max min} {
    set check [dict get {max setup min hold} $delay]
    set paths [find_timing_paths -through [get_pins $pins] -path_delay $delay -group_path_count 1000 -endpoint_path_count 1]
    set worst {}
    foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
    }
    if {$worst eq ""} {
        puts $out "$check none"
    } else {
        puts $out [format "%s %.3f ns, %d endpoints, worst from %s to %s" $check [lindex $worst 0] [llength $paths] \
            [lindex $worst 1] [lindex $worst 2]]
    }
}
with_output_to_variable text { report_checks -through [get_pins $pins] -path_delay max -fields {slew cap fanout} -digits 3 }
puts $out $text
with_output_to_variable text { report_checks -through [get_pins $pins] -path_delay min -fields {slew cap fanout} -digits 3 }
puts $out $text
puts $out end
close $out
