set pdk $::env(PDK_ROOT)/sky130A
set cell_lib $pdk/libs.ref/sky130_fd_sc_hd
set views build/views
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/bsync"}]
set outline [expr {[info exists ::env(OUTLINE)] ? $::env(OUTLINE) : "block"}]
source flow/outline_margin.tcl
set sram_masters {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}

# one corner in the session, so that a divided clock and the timing views take this corner's
# delays alone
read_liberty $cell_lib/lib/sky130_fd_sc_hd__$corner.lib
foreach master $sram_masters {
    read_liberty $views/${master}_TT_1p8V_25C.lib
}
read_lef $cell_lib/techlef/sky130_fd_sc_hd__nom.tlef
# the platform's cell LEF, which the sign-off reads: it draws the cells' own cuts, which the
# router must keep its vias clear of, and gives the diode no gate area, as the antenna rule counts
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
foreach master $sram_masters {
    read_lef $views/$master.lef
}

array set rc_rule_file [list \
    ss_100C_1v60 $pdk/libs.tech/openlane/rules.openrcx.sky130A.max.calibre \
    ff_n40C_1v95 $pdk/libs.tech/openlane/rules.openrcx.sky130A.min.calibre \
    tt_025C_1v80 $pdk/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre]
