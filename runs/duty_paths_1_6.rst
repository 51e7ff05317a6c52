Duty-cycle listing and hand-off SDC, release 1.6
================================================

The constraints add the duty-cycle loss, 2% of the period, to clk_core's setup uncertainty between
opposite edges. ``make duty-paths`` listed the worst SRAM read path and the worst path between
rising edges at ss, but its session only counted the lines that name an uncertainty. Constraints
without the loss still give such a line on each path (``clock uncertainty`` in place of
``inter-clock uncertainty``), so the listing passed on them. The base of 0.36 ns was also written
twice, in ``constraints/bsync_common.sdc`` and in ``flow/views.tcl``, which appended both edge
pairs to the hand-off SDC because the timer's SDC writer was taken to drop them.

Every session below reads copies of the release build's ``6_final.odb`` and hand-off SDC in a
build folder of its own (``DUMP_DB``, ``REPORTS`` and ``HANDOFF_SDC`` on the command line), at 4
threads.

The SDC writer
--------------

A fresh session on the routed database with the func constraints, then ``write_sdc`` alone,
writes for clk_core::

    set_clock_uncertainty -setup 0.3600 clk_core
    set_clock_uncertainty -hold 0.0500 clk_core
    set_clock_uncertainty -rise_from [get_clocks {clk_core}] -fall_to [get_clocks {clk_core}]  -setup 0.5600
    set_clock_uncertainty -fall_from [get_clocks {clk_core}] -rise_to [get_clocks {clk_core}]  -setup 0.5600

The release's ``handoff/bsync_func.sdc`` holds the same two edge pairs at lines 42 and 43 and the
appended copies at its end. The writer keeps them, so the views session now checks that both pairs
stand in the written file at the constraints' base plus loss and appends nothing. The views
session at tt on the release database gives the same Liberty and LEF as the release, and an SDC
that differs only by the two appended lines.

Fix
---

``clk_core_setup_uncertainty`` (0.36) is stated once in the constraints and feeds the clock's own
uncertainty and both edge pairs. The timer writes byte for byte the same SDC from the old and the
new constraints in func, shift and flow, and the synthesis (at 4 threads, both runs) gives the same
netlist, which is also the release build's.

The listing now starts with the figures that the constraints state and has a third section, rise
to fall, which says ``no path`` where ``find_timing_paths -rise_from clk_core -fall_to clk_core``
finds none. ``scripts/duty_report.py`` holds every path to those figures. ``make duty-paths`` runs
the listing once with the constraints and once, in a session of its own, with the hand-off SDC::

    constraints/bsync_func.sdc at ss_100C_1v60: clk_core setup uncertainty 0.360 ns, duty-cycle loss 0.200 ns, 0.560 ns between opposite edges

    constraints                 edges         uncertainty  wanted   slack  path
    constraints/bsync_func.sdc  fall to rise        0.560   0.560   0.772  u_curv_a.u_macro to u_engine.table_read_data[11]$_DFFE_PP_
    constraints/bsync_func.sdc  rise to rise        0.360   0.360   0.432  west_data_h[26] to u_rot_h.data_e0[26]$_DFF_P_
    constraints/bsync_func.sdc  rise to fall      no path
    handoff/bsync_func.sdc      fall to rise        0.560   0.560   0.757  u_curv_a.u_macro to u_engine.table_read_data[11]$_DFFE_PP_
    handoff/bsync_func.sdc      rise to rise        0.360   0.360   0.440  u_rot_v.sample_delay[8][0]$_DFF_P_ to u_rot_v.quadrature_cos_high_e9[22]$_DFF_P_
    handoff/bsync_func.sdc      rise to fall      no path

    every edge pair of clk_core takes the stated setup uncertainty

The hand-off rows are those of the SDC that the changed views session wrote (folder names
shortened here), and the release's own hand-off SDC gives the same. The hand-off SDC has no driving cell on the inputs, so clk_core
enters the root mux with a sharper edge (0.697 ns through the mux against 0.717 ns at the falling
edge) and the read path keeps 0.015 ns less slack. The rising-edge path differs for the same
reason, since the west inputs lose their driver.

========================================  ====================  ====================
case                                      before                after
========================================  ====================  ====================
release constraints                       pass                  pass, 0.560 / 0.360
constraints without the loss              pass                  exit 1
hand-off SDC without its edge pairs       not read              exit 1
listing cut short                         not read              exit 2
========================================  ====================  ====================

``make duty-paths-bad`` gives::

    duty_no_loss: exit 1, FAIL tests/cases/duty_no_loss.sdc: fall to rise setup uncertainty 0.360 ns against 0.560 ns
    duty_handoff_no_loss: exit 1, FAIL .../bad/duty_handoff_no_loss.sdc: fall to rise setup uncertainty 0.360 ns against 0.560 ns
    duty_cut_short: exit 2, error: .../bad/duty_paths_cut_short.txt: no end line, the session was cut short

On the first case the read path takes ``clock uncertainty`` of 0.360 ns and keeps 0.972 ns, and
both paths still list an uncertainty line, which the old count accepted. ``make signoff`` now runs
both targets with the other project checks.

Not run
-------

No flow stage, no ``make signoff`` and no sign-off command ran. The views session ran at tt alone,
where the hand-off SDC is written. The views session's check was seen to pass on the release
database. Its pattern was tried in a Tcl shell on copies of the written SDC with one edge pair
removed and with 0.36 ns in place of 0.56 ns, where it finds the pairs missing, but no views run
was made to fail.
