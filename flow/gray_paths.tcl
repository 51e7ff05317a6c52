# each launching register of a Gray pointer bit and the first synchronizer stage of that bit
set pointer_registers [get_cells {u_*_fifo.write_pointer_gray* u_*_fifo.read_pointer_gray*}]
puts $out "gray_paths [llength $pointer_registers]"

foreach register $pointer_registers {
    set register_name [get_full_name $register]
    if {![regexp {^(u_\w+)\.(write|read)_pointer_gray\[(\d+)\]} $register_name -> fifo pointer bit]} {
        error "cannot read the pointer bit of $register_name"
    }
    set capture {}
    foreach pin [get_pins $fifo.u_sync_${pointer}_pointer.stage1*/D] {
        if {[string first "stage1\[$bit\]" [get_full_name $pin]] >= 0} { lappend capture $pin }
    }
    if {[llength $capture] != 1} continue

    # the bound ignores clock latency, so the arrival counts from the launching edge
    set path [lindex [find_timing_paths -from $register -to [lindex $capture 0] -path_delay max] 0]
    if {$path eq ""} continue
    set launch_latency [get_property [get_pins $register_name/CLK] arrival_max_rise]
    set capture_latency [get_property [get_property $path endpoint_clock_pin] arrival_max_rise]
    puts $out "gray $fifo $pointer $bit [get_name [get_property $path startpoint_clock]]\
        [get_name [get_property $path endpoint_clock]] [ns $launch_latency] [ns $capture_latency]\
        [ns [get_property $path arrival]] [ns [get_property $path slack]]"
}
