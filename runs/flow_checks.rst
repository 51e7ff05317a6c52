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

Two outlines
------------

The core size moved from ``flow/floorplan.tcl`` into ``flow/floorplan_block.tcl`` and
``flow/floorplan_compact.tcl``, so the script failed on the block's layout on its own settings,
and on the compact layout it stopped with a traceback, because the last ``floorplan:`` line of
that log is the pin line and not the area line::

    FAIL setting 'set core_width \[expr \{6466 \* \$site_width\}\]' not found in flow/floorplan.tcl
    FAIL setting 'set rows 681\b' not found in flow/floorplan.tcl
    AttributeError: 'NoneType' object has no attribute 'groups'

The script now takes ``--outline block|compact`` (``ci-flow`` passes ``OUTLINE``) and reads the
area line by name. The block keeps its figures. The compact outline is held to its core of 606
rows by 5783 sites, its die within the 2700.0 x 1687.5 um slot at 1.6:1 within 1%, 58.3 +- 0.4%
utilization, the turned start tables in two columns with their data pins toward the band and
their port 0 address toward the window, pin gaps and column windows of 200 um or more, the west
and east pins within the column windows, and 16.1 um strips of rows at both ends. The pin faces
are found from the SRAM LEF's pin shapes and each macro's orientation, on both outlines.

Both layouts were checked from copies of their placed DEF, floorplan log and chain list:

===============================  =========================  =========================
figure                           block                      compact
===============================  =========================  =========================
before                           exit 1, two settings       exit 1, traceback
after                            exit 0, ``1 passed``       exit 0, ``1 passed``
core                             681 rows of 6466 sites     606 rows of 5783 sites
die, aspect                      3012.08 x 1890.36 um       2697.90 x 1686.36 um, 1.5998
utilization                      46.36%                     58.26%
west and east pin windows        435.58 to 1454.82 um       702.14 to 984.26 um
``east_clk``, window middle      945.54, 945.20 um          843.54, 843.20 um
strip rows beside each column    east only, 153             both ends, 251
===============================  =========================  =========================

``make floorplan-check-bad``, with ``FLOORPLAN_BAD_FROM`` set to the compact copies, exited 0,
the check having stopped with exit 1 on exactly the four faults listed in Test vectors, section
Floorplan check. With the orientation fault taken out of the script by hand, the target stopped
at its first search, and on the block's layout the case script refused to write a copy. Each
outline was also checked as the other: the block's layout fails the compact targets with 20
faults and the compact layout the block's with 12.

``make ci-flow`` was not run, since the placed databases were not built here, so the checks of
``flow/checks.tcl`` that come before the script in that target were not repeated.
