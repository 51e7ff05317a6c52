set pdk $::env(PDK_ROOT)/sky130A
set cell_lib $pdk/libs.ref/sky130_fd_sc_hd
set rc_rules $pdk/libs.tech/openlane
set views build/views
# build folder and outline of the run: the block's own die or the compact derivative's slot
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/bsync"}]
set outline [expr {[info exists ::env(OUTLINE)] ? $::env(OUTLINE) : "block"}]
if {$outline ni {block compact}} { error "setup: outline $outline is neither block nor compact" }
source flow/outline_margin.tcl
set sram_masters {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}

# corners
set corners {ss_100C_1v60 ff_n40C_1v95 tt_025C_1v80}
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner $cell_lib/lib/sky130_fd_sc_hd__$corner.lib
    # the memories have a typical view only; the constraints derate it at every corner
    foreach master $sram_masters {
        read_liberty -corner $corner $views/${master}_TT_1p8V_25C.lib
    }
}

# layers and cells
read_lef $cell_lib/techlef/sky130_fd_sc_hd__nom.tlef
# the platform's cell LEF, which the sign-off reads: it draws the cells' own cuts, which the
# router must keep its vias clear of, and gives the diode no gate area, as the antenna rule counts
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
foreach master $sram_masters {
    read_lef $views/$master.lef
}

# parasitics; estimates follow the slow corner's rules until the layout is extracted
array set rc_rule_file [list \
    ss_100C_1v60 $rc_rules/rules.openrcx.sky130A.max.calibre \
    ff_n40C_1v95 $rc_rules/rules.openrcx.sky130A.min.calibre \
    tt_025C_1v80 $rc_rules/rules.openrcx.sky130A.nom.calibre]
set_extraction_rules_file $rc_rule_file(ss_100C_1v60)

set_dont_use {
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
}

# flops and their scan twins
set scan_twin {}
foreach {plain scan} {
    dfxtp sdfxtp dfrtp sdfrtp dfstp sdfstp dfxbp sdfxbp dfrbp sdfrbp
    dfsbp sdfsbp dfbbp sdfbbp dfbbn sdfbbn dfrtn sdfrtn edfxtp sedfxtp edfxbp sedfxbp
} {
    foreach size {1 2 4} {
        set name sky130_fd_sc_hd__${plain}_$size
        if {[sta::find_liberty_cell $name] ne "" && [sta::find_liberty_cell sky130_fd_sc_hd__${scan}_$size] ne ""} {
            dict set scan_twin $name sky130_fd_sc_hd__${scan}_$size
        }
    }
}

set site unithd
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_master sky130_fd_sc_hd__conb_1
# The NPC shapes of these cells end 0.16 um inside the cell edge, beside neighbours whose NPC
# reaches the edge, which breaks npc.2 where they abut. A free site on each side keeps them apart.
set npc_edge_masters [list $tie_master sky130_fd_sc_hd__and2_0]
set lockup_master sky130_fd_sc_hd__dlxtn_1
set buffer_master sky130_fd_sc_hd__buf_4
set fill_masters {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}

proc save_stage {name} {
    write_db $::build/$name.odb
    write_def $::build/$name.def
}
