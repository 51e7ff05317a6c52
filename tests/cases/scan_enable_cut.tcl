# a layout with a scan flop whose enable is tied low, off the scan_en network
# The flop is a spare under a plain name, because the extraction refuses a routed layout whose
# connections change without new routes.
set corner ss_100C_1v60
source flow/one_corner.tcl
read_db $::env(BAD_DB)
set block [ord::get_db_block]

set flop NULL
foreach inst [$block getInsts] {
    if {[string match spare_*_sdff_* [$inst getName]]} { set flop $inst; break }
}
if {$flop eq "NULL"} { error "scan enable cut case: no spare flop" }
$flop rename bad_scan_enable_flop

write_db $::env(BAD_OUT)
