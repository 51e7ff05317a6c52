# a placed layout spoiled three ways, for the flow checks: one memory pushed onto its neighbour,
# one supply pin cut loose, and one flop's clock left open
source flow/setup.tcl
read_db $::build/3_3_place.odb

set block [ord::get_db_block]
set memory [$block findInst u_start_rate_a.u_macro]
lassign [$memory getLocation] x y
$memory setPlacementStatus PLACED
$memory setLocation [expr {$x + 700000}] $y
$memory setPlacementStatus FIRM

foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    [$inst findITerm VPWR] disconnect
    [$inst findITerm CLK] disconnect
    break
}

write_db $::build/bad_layout.odb
