source flow/setup.tcl
read_db $::build/2_2_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# each flop becomes its scan twin under the same name; the scan input waits for stitching and
# meanwhile takes the flop's own output, so that no input floats
set swapped 0
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $scan_twin $plain]} continue
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { dict set pins [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $plain]] $name]
    dict for {pin net} $pins { [$inst findITerm $pin] connect $net }
    [$inst findITerm SCE] connect $scan_enable
    if {[dict exists $pins Q]} { [$inst findITerm SCD] connect [dict get $pins Q] }
    incr swapped
}
puts "scan: $swapped flops replaced"

global_connect

save_stage 2_3_scan
