# the scan reorder on the database that the ECO's shift round starts from, with a chain list whose
# order does not match the routed links: it must stop rather than rewire a link it cannot trace
set root [pwd]
read_db $::env(BAD_DB)
set block [ord::get_db_block]
source flow/clock_procs.tcl

# the reorder reads and writes its lists under the build folder, in the working folder
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/bsync"}]
cd $::env(BAD_DIR)
source $root/flow/scan_reorder.tcl
