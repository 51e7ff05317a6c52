# setup and hold per clock at the slow corner, and hold at the fast one, with the worst paths
proc group_slacks {text} {
    set result {}
    set group ""
    foreach line [split $text \n] {
        if {[regexp {group (\S+)} $line -> name]} { set group $name; continue }
        if {$group ne "" && [regexp {(-?[0-9.]+) \((VIOLATED|MET)\)\s*$} $line -> slack]} {
            dict lappend result $group $slack
        }
    }
    return $result
}

proc report_stage_timing {prefix} {
    set summary [open $prefix.timing.txt w]
    foreach {delay corner} {max ss_100C_1v60 min ss_100C_1v60 min ff_n40C_1v95} {
        with_output_to_variable text {
            report_checks -path_delay $delay -corner $corner -format end -group_path_count 1000000 -endpoint_path_count 1
        }
        dict for {group slacks} [group_slacks $text] {
            set worst [tcl::mathfunc::min {*}$slacks]
            set total 0.0
            foreach slack $slacks { if {$slack < 0} { set total [expr {$total + $slack}] } }
            puts $summary [format "%-4s %-14s %-10s worst %8.3f total %10.3f endpoints %d" \
                $delay $corner $group $worst $total [llength $slacks]]
        }
    }
    set cells 0
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
        incr cells
        set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    }
    puts $summary [format "cells %d area %.0f" $cells $area]
    close $summary
    puts [read [open $prefix.timing.txt]]

    set paths [open $prefix.paths.txt w]
    with_output_to_variable text {
        report_checks -path_delay max -corner ss_100C_1v60 -group_path_count 10 -fields {slew cap fanout} -digits 3
        report_checks -path_delay min -corner ff_n40C_1v95 -group_path_count 3 -digits 3
    }
    puts $paths $text
    close $paths
}
