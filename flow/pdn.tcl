source flow/setup.tcl
read_db build/bsync/2_1_floorplan.odb

# supplies
add_global_connection -net vccd1 -inst_pattern .* -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net vssd1 -inst_pattern .* -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name Core -power vccd1 -ground vssd1

# cell grid: met1 rails, met4 up, met5 across; the met5 straps are the block's supply pins and
# run to the west and east die edges, where the chip feeds them
define_pdn_grid -name cells -voltage_domains Core -pins met5
add_pdn_stripe -grid cells -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid cells -layer met4 -width 1.6 -pitch 54.4 -offset 27.2
add_pdn_stripe -grid cells -layer met5 -width 3.2 -pitch 60.0 -offset 30.0 -extend_to_boundary
add_pdn_connect -grid cells -layers {met1 met4}
add_pdn_connect -grid cells -layers {met4 met5}

# memory rings: the cell grid's met5 straps cross each ring's met4 sides
define_pdn_grid -name srams -voltage_domains Core -macro -cells $sram_masters \
    -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid srams -layers {met4 met5}

pdngen
check_power_grid -net vccd1
check_power_grid -net vssd1

save_stage 2_2_pdn
