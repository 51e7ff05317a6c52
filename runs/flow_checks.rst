Checks of the flow through placement
====================================

``make ci-flow`` runs ``flow/checks.tcl`` on the placed database in each sign-off mode and then
``scripts/check_floorplan.py`` on the placed DEF. Each was run once on a bad input kept in
``tests/cases/``, and each failed as intended.

Constraint that matches nothing
-------------------------------

``tests/cases/bsync_func_unmatched.sdc`` is the func constraints plus a false path to a
synchronizer stage that the design lacks. Run with
``CHECK_SDC=tests/cases/bsync_func_unmatched.sdc make ci-flow``, the timer warns that the pin
``u_cmd_fifo.u_sync_write_pointer.stage3*/D`` is not found and that the false path does nothing,
and the search of the log that follows the func checks stops the target. The two log lines are
quoted in the tool notes.

Spoiled layout
--------------

``tests/cases/bad_layout.tcl`` reads the placed database, moves ``u_start_rate_a`` 700 um east
onto its neighbour, and cuts the supply and clock pins of one scan flop. The checks on the result
(``CHECK_MODE=func CHECK_DB=build/bsync/bad_layout.odb``) end with an error after 10 faults, such as::

    CHECK FAIL: func: unconstrained endpoint u_ahb.address[0]$_DFFE_PP_/D
    CHECK FAIL: macros u_curv_a.u_macro and u_start_rate_a.u_macro overlap
    CHECK FAIL: supply pin u_ahb.address\[0\]$_DFFE_PP_/VPWR is unconnected

Floorplan and scan targets
--------------------------

``tests/cases/floorplan_bad.def`` holds the eight SRAMs of a placed layout with ``u_curv_a``
turned to N in the south row and ``u_curv_b`` pushed to 15 um from it, a west pin on the north
edge and ``east_clk`` on met5, and no supply wires. With a chain list that does not exist the
script ends with ``0 passed, 1 failed`` and exit 1 after these faults::

    FAIL u_curv_a in the south row has orientation N, not FS
    FAIL u_curv_a and u_curv_b stand 14.94 um apart, under 60.0
    FAIL pin west_valid (west) on the north edge, not west
    FAIL pin east_clk on met5
    FAIL no supply wires
    FAIL no chain list tests/cases/no_such_chains.txt

Since the outline was fixed (commit ``1c880f3``) the script holds each SRAM to its row, its place
west to east and its row's orientation, and the bad layout has ``u_run_rate`` and ``u_curv_b``
swapped between the rows. It then also reports::

    FAIL core 2962.40 x 1865.92 differs from the floorplan's 2974.36 x 1852.32
    FAIL u_curv_b stands in the north row
    FAIL u_run_rate stands in the south row
    FAIL north row holds u_start_phase_a u_run_phase u_curv_b u_start_phase_b west to east, not u_start_phase_a u_run_phase u_run_rate u_start_phase_b

While it was written, the script also failed on the good layout twice, on findings that were
the script's own: vias of the supply stacks counted as met2 and met3 wires, and inverter pairs
that setup repair put into the chains read as breaks. It now skips via stacks and follows
buffers and inverters with their parity.
