# a layout whose crossing branch waits twice: a clkdlybuf4s25_1 under a plain name ahead of one
# clk_core crossing register, and a clkbuf_1 named as a delay cell ahead of another
set corner ss_100C_1v60
source flow/one_corner.tcl
read_db $::env(BAD_DB)
source flow/clock_procs.tcl
read_sdc constraints/bsync_func.sdc

set block [ord::get_db_block]
set pins [crossing_registers]
if {[llength $pins] < 2} { error "crossing delay case: fewer than two crossing registers" }

foreach pin [lrange $pins 0 1] {cell name} {clkdlybuf4s25_1 bad_crossing_cell clkbuf_1 bad_crossing_delay} {
    set iterm [[$block findInst [file dirname $pin]] findITerm [file tail $pin]]
    set clock [$iterm getNet]
    lassign [[$iterm getInst] getLocation] x y
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__$cell] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block net_$name]
    $net setSigType CLOCK
    # the built tree is kept, so the case frees the net it cuts
    $clock setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    [$inst findITerm X] connect $net
    [$inst findITerm A] connect $clock
}

write_db $::env(BAD_OUT)
