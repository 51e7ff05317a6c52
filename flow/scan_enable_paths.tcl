set corner ss_100C_1v60

source flow/one_corner.tcl
read_db $::env(SCAN_ENABLE_DB)
set block [ord::get_db_block]

# the arrivals are those of the routed wires, so a layout without them stops the report
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL" && ![$net isSpecial]} { set routed 1; break }
}
if {!$routed} { error "[file normalize $::env(SCAN_ENABLE_DB)] is not routed" }

# parasitics come before the constraints, whose port budgets take the mean clock arrival when read
set_routing_layers -signal met1-met4 -clock met3-met4
extract_parasitics -ext_model_file $rc_rule_file($corner)
write_spef /tmp/scan_enable_[pid].spef
read_spef /tmp/scan_enable_[pid].spef
file delete /tmp/scan_enable_[pid].spef
set ::clock_tree_built 1
read_sdc constraints/bsync_shift.sdc
set_propagated_clock [all_clocks]

# Shift holds scan_en at 1 and func at 0, so neither mode times its network. The case is taken
# off here and the port keeps the scan ports' budget and driver.
unset_case_analysis [get_ports scan_en]
if {[info exists ::env(SCAN_ENABLE_SDC)]} {
    read_sdc $::env(SCAN_ENABLE_SDC)
}

set out [open $::env(SCAN_ENABLE_OUT) w]
puts $out "scan_enable shift $corner extracted"
puts $out "layout [file normalize $::env(SCAN_ENABLE_DB)]"

proc ns {value} { format %.4f [expr {$value}] }

# the port's arrivals count from the reference register's clock arrival plus the input budget
set port [get_ports scan_en]
set origin [get_property $port arrival_max_rise]
lassign [at_mean_arrival scan_clk] - - - reference
if {$reference eq ""} { error "scan_clk has no reference register for the port budgets" }
set latency [get_property $reference arrival_max_rise]
puts $out "port scan_en [ns $origin] [get_full_name $reference] [ns $latency] [ns [expr {$origin - $latency}]]"

proc pin_arrival {pin} {
    set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    if {$arrival < -1e6 || $arrival > 1e6} { return "" }
    return [expr {$arrival - $::origin}]
}

proc pin_slew {pin} {
    expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
}

# network: from the port through buffers and inverters to every scan enable pin
set buffer_master {^sky130_fd_sc_hd__(clk)?(buf|inv|clkinv|bufinv|dlygate|dlymetal|clkdlybuf|dlybuf)\w*_\d+$}
set queue [list [list [[$block findBTerm scan_en] getNet] 0]]
set seen {}
set loads {}
while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net depth
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set name [$inst getName]/[[$iterm getMTerm] getName]
        if {[[$iterm getMTerm] getName] eq "SCE"} {
            set kind [expr {[string match *sdlclkp* $master] ? "gate" : "flop"}]
            dict set loads [$inst getName] [list $kind $name $depth]
            continue
        }
        if {[string match *__diode_* $master]} continue
        if {![regexp $buffer_master $master]} {
            error "the scan_en network reaches $name ($master), which is neither a buffer nor a scan enable"
        }
        puts $out "stage $name $master [expr {$depth + 1}] [ns [pin_slew [get_pins $name]]]"
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend queue [list [$output getNet] [expr {$depth + 1}]]
            }
        }
    }
}

# every scan enable pin of the layout, on the network or not
foreach inst [$block getInsts] {
    set iterm [$inst findITerm SCE]
    if {$iterm eq "NULL"} continue
    set master [[$inst getMaster] getName]
    if {![dict exists $loads [$inst getName]]} {
        set net [$iterm getNet]
        set driver -
        if {$net ne "NULL"} {
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} { set driver [[[$other getInst] getMaster] getName] }
            }
        }
        if {[string match spare_* [$inst getName]] && [string match *conb* $driver]} {
            puts $out "spare [$inst getName]/SCE $master"
        } else {
            puts $out "unreached [$inst getName]/SCE $master [expr {$net eq "NULL" ? "-" : [$net getName]}] $driver"
        }
        continue
    }
    lassign [dict get $loads [$inst getName]] kind name depth
    set pin [get_pins $name]
    set arrival [pin_arrival $pin]
    set slack [get_property $pin slack_max]
    if {$arrival eq "" || abs($slack) > 1e6} {
        puts $out "untimed $name $master"
        continue
    }
    puts $out "pin $kind $name $master $depth [ns $arrival] [ns [pin_slew $pin]] [ns $slack]"
}
puts $out end
close $out

# the latest pin's path, for the log
set latest ""
dict for {instance load} $loads {
    set arrival [pin_arrival [get_pins [lindex $load 1]]]
    if {$arrival ne "" && ($latest eq "" || $arrival > [lindex $latest 0])} { set latest [list $arrival [lindex $load 1]] }
}
if {$latest ne ""} {
    report_checks -to [get_pins [lindex $latest 1]] -format full_clock_expanded -fields {slew cap fanout} -digits 3
}
