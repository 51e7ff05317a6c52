Release 1.3 ECO on the base with spares
=======================================

The change of release 1.3 is made by ``make eco-final`` on the final database of the base, which
``make final`` builds with the spare islands of stage ``3_4_spares``. The page "Release 1.3
metal-only change" describes the change.

Release build (68f08ec)
-----------------------

The base and the change were built by ``make final eco-final`` at 8 threads in one build folder
with the flow of the release commit ``68f08ec``. On that build the whole ``signoff run
signoff/bsync_eco.toml --record`` was run, and then ``make eco-checks eco-bad``.

The edits took 11 spares, all from island ``regs``, and moved 64 pins of base cells. The entry
pins are those of the earlier build, but the power stage of the release base gave some of them
other buffers, so three entry nets have new names ("Release 1.3 metal-only change", section
Mapping onto the layout).
The incremental route of the 32 changed nets first left overflow on a few edges, so the router
routed them again with the nets around the congestion, and it bridged one antenna fault with a
jumper. The repair round then found the same NOR as in the earlier build over the slew limit at
ss, and gave its farther 5 loads a ``buf_4`` of island ``n3``. The second round found nothing to
repair. The stage ends with no antenna fault or router violation.

From ``edits.txt`` and the stage's log::

    spares taken 11, pins moved 64
    spare_eco: round 0, 32 nets changed in all
    spare_eco: spare_n3_buf_1 (sky130_fd_sc_hd__buf_4) takes 5 loads of eco_line_burst_3_n_0
    spare_eco: spare_n3_buf_1 (sky130_fd_sc_hd__buf_4) drives eco_repair_1 from eco_line_burst_3_n_0
    spare_eco: round 1, 34 nets changed in all

The rechecks of the base's power stage (``5_4_power``) and of the change (``6_final``), worst
slack in ns, each mode and corner in a session of its own:

===========  ======  ======  ======  ======
check        func    func    shift   shift
             ss      ff      ss      ff
===========  ======  ======  ======  ======
setup, base  0.441   3.779   12.292  13.106
setup, ECO   0.428   3.778   12.293  13.106
hold, base   0.566   0.141   0.141   0.017
hold, ECO    0.571   0.141   0.140   0.016
===========  ======  ======  ======  ======

No pin is over a slew or load limit in either layout. The worst setup path in func at ss, from
``u_start_rate_b.u_macro`` (``dout0[16]``) to ``u_engine.table_read_data[16]``, is the same in
both. It passes no net of the change and lost 13 ps to wires that the router moved beside it,
while the sign-off reads +0.452 ns on both layouts. Shift hold at ff keeps 1 ps over the
recheck's 15 ps margin. Through the taken spares alone (``make eco-paths``, 97 endpoints), the
worst setup is +0.628 ns in func at ss, from ``u_regs.command_address[7]`` to
``u_regs.line_count[28]``, and the worst hold +0.335 ns at ff, from the request register to its
own input through the spare mux.

The project's reports on the two layouts differ where the change adds a register: clk_core has
9,903 sinks against 9,902, the crossing from clk_core to clk_half 956 register pairs against 924,
and the crossing back to clk_core reads -0.139 against -0.137 ns at ss. Skews, insertion delays
and the hold cells' share (1.83%) are the base's.

Sign-off of the release build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every check passed but goals, and rebuilt, levels, faults and record had nothing to judge. The
verdict is SIGNOFF FAIL with 29 checks passed, on the power goal alone, and its row
``bsync_eco:goals:power_mw`` stands in signoff/pending. The checks that bear on the change:

================  ========  ==================================================================
check             verdict   figures
================  ========  ==================================================================
frozen            PASS      9 of 9 items; ``cells_added``, ``cells_removed``,
                            ``cells_resized`` and ``cells_moved`` 0, ``nets_rerouted`` 71;
                            via4 and met5 unchanged, the only layers held; one clock tree
                            change, allowed by ``except`` (``spare_*_sdff_*``, all 32 spare
                            flops)
equiv             PASS      10,331 of 10,331 registers and 173 of 173 outputs proved equal to
                            the patched synthesis
rtl               PASS      7 of 7 items, against the patched RTL
slack             PASS      48 of 48 items; setup +0.452 ns (func, ss), hold +0.116 ns
                            (shift, ff, the ``east_clk`` output)
power             PASS      119.85 mW on the workload; clocks 16.46, registers 13.51,
                            combinational 15.72, macros 74.15 mW
lvs               PASS      209 of 209 items
drc               PASS      3 of 3 items, no marker
goals             FAIL      5 of 6 items; ``power_mw`` 119.85 against at most 119.0
================  ========  ==================================================================

``frozen`` counts 71 rerouted nets where the stage changed 34. The router moved wires of
neighbouring nets, on met1 to met4, to clear the congestion of the first route. The workload
power is the base's 119.82 mW with the ECO's spares switching, so the ECO layout can meet the
goal only once the base does.

Project checks of the release build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco-checks`` passed everything but the new crossing check of ``make reports``, so it ended
with a failure. The crossing check fails on the ECO layout as on the base: 163 of 180 crossing
registers wait on a delay cell, the base's 162 of 179 and the request register, whose spare flop
joins leaf 1263 below ``clock_delay21012``. The row ``crossing_delay_cells`` of signoff/pending
lists it. The rest passed:

* the clock, hold, Gray pointer and SRAM reports (clock targets met, every Gray pointer bit timed,
  every SRAM pin within its limit),
* the paths through the spares above,
* scan shift through all eight chains of 1,291 to 1,292 flops, in both simulator runs,
* the proof of the routed netlist against the patched RTL (EQUIVALENT),
* the gate-level runs of workload, ahb, core_reset and both restart runs, with the same FIGURE
  lines as the patched RTL,
* the hand-off check, with no failure.

``make eco-bad``: each bad input failed as intended. The edits stopped on a netlist without spares
(exit 2, no free spare cells), the stage on a pin that is not on the net its edit names
(``u_regs.restart`` D, not on ``u_regs.run``) and on a cell that is no spare, and the patched
bench's restart run failed on the base's routed netlist, which read LINE_COUNT, BURST_COUNT and
OUT_LINE_COUNT as 5, 2 and 5 after a restart where the model gives 0.

``make signoff`` in a fresh clone of ``68f08ec`` is not part of this record (run record "Release
1.3 base and ECO layout", section Release run).

Limits of the change
~~~~~~~~~~~~~~~~~~~~

The frozen check held no layer but via4 and met5, so li1, mcon, met1 to met4 and via to via3
went uncompared, and its ``except`` allowed a clock change at any of the 32 spare flops where one
was meant. The request register is ``spare_regs_sdff_2``, its scan inputs tied low. The ECO
layout's ``scan_chains.txt``, copied from the base by ``make eco-final``, lists 10,330 flops in
eight chains, none of them that flop, against the 10,331 registers that ``equiv`` proved, so the
scan test reaches neither the register nor the spare mux and OR ahead of it. Its clock pin is on
``clknet_clk_core_tree_leaf_1263`` behind ``clock_delay21012`` (``edits.txt``, and the crossing
check above).

The spares' distances come from ``edits.txt``. The nets' figures come from a timing session of
the layout tool on this build's database, func constraints and ss extraction, with commands that
no script of the flow holds::

    read_liberty sky130_fd_sc_hd__ss_100C_1v60.lib (and the SRAMs' run-time views)
    read_db build/bsync_eco/6_final.odb
    read_sdc constraints/bsync_func.sdc
    read_spef build/bsync_eco/handoff/bsync_ss_100C_1v60.spef
    report_net -digits 4 eco_out_line_0_1
    report_check_types -max_slew -max_capacitance -verbose -net eco_out_line_0_1

and the routed lengths from the wires of the ECO layout's DEF.

=================================  ========  =====  ======  ===========  =========  ========
net                                spare     loads  routed  farthest     load at    slew at
                                                    (um)    load (um)    most (pF)  ss (ns)
=================================  ========  =====  ======  ===========  =========  ========
``eco_out_line_0_1``               or2_2     1      777.6   727          0.166      1.32
``eco_line_burst_0_0``             or2_2     12     278.1   113          0.096      0.76
``eco_line_burst_2_0``             or2_2     15     264.6   116          0.093      0.74
``eco_line_burst_3_n_0``           nor2_2    7      262.0   109          0.073      1.26
``eco_repair_1``                   buf_4     5      179.1   154          0.052      0.25
``eco_line_burst_1_n_0``           nor2_2    7      161.5   88           0.051      0.89
``eco_out_line_0_0``               or2_2     12     132.3   96           0.062      0.50
``eco_out_line_1_n_0``             nor2_2    6      118.3   85           0.042      0.75
``u_gearbox.count_clear_request``  sdfxtp_2  4      77.5    41           0.028      0.23
``eco_decode``                     nor2_2    5      63.8    34           0.031      0.56
=================================  ========  =====  ======  ===========  =========  ========

Every net meets the 1.5 ns limit and its driver's load limit. ``eco_out_line_0_1`` keeps 0.18 ns
of slew and 0.02 pF of ``or2_2``'s 0.19 pF, on 0.164 pF of wire, 0.211 fF per um. No ``xor2_2``
or ``nor2_2`` of the islands could have driven it (0.081 and 0.086 pF). The NOR behind
``eco_repair_1`` is at 1.26 ns with the seven loads that the repair left it.

The frozen table held the ports, the base's cells and fill in their places, the clock tree, the
pins, their order and the outline, and its ``except`` named the spare flops by the pattern
``spare_*_sdff_*``. That the change stayed on met1 to met4 and their vias, with pin-access shapes
on li1 and mcon, rests on the router's layer settings and not on the check. ``spare_regs_or2_2``
drives the clear into ``out_line_count[0]``'s adder gate 726.6 um away in x plus y (``edits.txt``),
over twice the 300 um reach that the spare cells now derive (Floorplan and power grid, section
Spare cells). Island ``s5`` stood about 260 um from the gate, but an OR there would have needed the
east clear and the request register's output on wires as long. Release 1.4 makes the request
register an ordinary scan register.

Earlier build (ee65a1c, history)
--------------------------------

This section records the build with the flow of commit ``ee65a1c``, before the release base. Its
base had the power stage of that time, so its figures differ from the release build's. The
sign-off of ``signoff/bsync_eco.toml`` was run by groups (logic, then layout and decks, then
timing), and ``make eco-checks`` and ``make eco-bad`` on the same build.

Before the real base existed, the stage was written on a scratch base: a copy of the 1.2 build with
a few islands placed by hand on its power stage database and finished as a final one. Two things
that it taught are in the flow. The decode is taken by a copy of its gate on a spare rather than
from the gate's output: with five spare inputs and their wires on it, the ``nor3_1`` that loads
``restart`` took 2.03 ns at ss and missed its slew limit, and a setup path through the counters
missed by 1.13 ns. And the clear of ``out_line_count`` comes from a register next to the pins it
drives, as the patched RTL now has it, so that the decode no longer crosses to the gearbox.

Result
~~~~~~

``scripts/spare_eco.py`` took 11 spares, all from island ``regs``, and moved 64 pins of base
cells. The first route left one changed net over the slew limit at ss, the NOR that drives 11 of
the line and burst counters' pins, and the repair round gave its farther 5 loads a ``buf_4`` of
island ``n3``. The second round found nothing to repair. The stage ends with no antenna fault or
router violation, and with every cell of the base, fill and unused spares included, of the same
master in the same place. Built again with the flow of commit ``655abe8``, where the routing option
moved to the back-end options, the change is byte for byte the same netlist and DEF.

The router bridged two antenna faults with jumpers in the first round, and the final antenna
check found none. From the stage's log::

    spare_eco: round 0, 31 nets changed in all
    spare_eco: spare_n3_buf_1 (sky130_fd_sc_hd__buf_4) takes 5 loads of eco_line_burst_3_n_0
    spare_eco: round 1, 33 nets changed in all

The rechecks of the base's power stage and of the change, worst slack in ns, each mode and corner
in a session of its own:

===========  ======  ======  ======  ======
check        func    func    shift   shift
             ss      ff      ss      ff
===========  ======  ======  ======  ======
setup, base  0.538   3.924   12.194  13.072
setup, ECO   0.535   3.923   12.195  13.072
hold, base   0.537   0.113   0.203   0.037
hold, ECO    0.537   0.113   0.202   0.037
===========  ======  ======  ======  ======

The worst setup path in func at ss, from ``u_regs.command_address[15]`` to the enable of a
clock-gate copy, is the base's; it passes no net of the change and lost 3 ps to wires that the
router moved beside it. Through the taken spares alone
(``make eco-paths``), the worst setup is +0.951 ns at ss in func, from ``u_regs.command_data[3]``
to ``line_count[31]`` through the decode copy, and the worst hold +0.296 ns at ff in shift, from
the request register to ``out_line_count[20]``. Pins over a slew or load limit: none, in either
mode at ss or ff.

The project's reports on the two layouts (``make reports``) differ only where the change adds a
register: clk_core has 9,903 sinks against 9,902, the crossing from clk_core to clk_half 956
register pairs against 924, and the scan shift hold at ff reads 0.036 against 0.037 ns. Skews,
insertion delays and the hold cells' share (2.83%) are the base's.

Sign-off
~~~~~~~~

================  ========  ==================================================================
group             verdict   figures
================  ========  ==================================================================
logic             PASS      size, structure, crossings, equiv, frozen and rtl; 10,331 of 10,331
                            registers proved equal to the patched synthesis; ``cells_added``,
                            ``cells_removed``, ``cells_resized`` and ``cells_moved`` 0,
                            ``nets_rerouted`` 67
layout, decks     PASS      placement, grid, macros, antenna, routing, power, ir, lvs (218
                            items) and drc; 583,020 um2 of cells, 120.83 mW on the workload
timing            PASS      parasitics, corners, electrical, slack (48 items), clocks,
                            constrained, exceptions and sdc; setup +0.506 ns, hold +0.111 ns
================  ========  ==================================================================

``frozen`` counts 67 rerouted nets where the stage changed 33: the router moved wires of
neighbouring nets to make way, on met1 to met4, and no via4 or met5 shape changed. Its clock tree
item sees the request register's spare flop join ``clknet_clk_core_tree_leaf_1263``, which the
configuration's ``except`` allows; without it the item failed with that one change.

Project checks
~~~~~~~~~~~~~~

``make eco-checks``: the reports passed (clock targets met, every Gray pointer bit timed, every
SRAM pin within its limit), scan shift passed all eight chains of 1,291 to 1,292 flops in both
simulators, and the gate-level runs of workload, ahb, core_reset and both restart runs passed on
the routed netlist with the same FIGURE lines as the patched RTL. The hand-off check found no
failure. The proof of the routed netlist against the patched RTL first stopped in the gate-copy
merge, on a copy whose enable the base's repair had rebuilt as a NAND and an inverter; once the
merge took the inverting twin of the gate's driver (commit ``cb33370``), the proof ended EQUIVALENT.

``make eco-bad``: the edits stop on a netlist without spares (exit 2), the stage on a pin that is
not on the net its edit names and on a cell that is no spare, and the patched bench's restart run
fails on the base's routed netlist, which reads non-zero counters after a restart.

Not checked
~~~~~~~~~~~

The whole sign-off of the ECO in one run, and ``make signoff`` from a clean checkout, were not run
here, so the lock, design, bench, coverage, mutants, gatesim, goals and record checks of
``bsync_eco`` were left out. The workload power of 120.83 mW is over the configuration's goal of
119.0 mW; the base with its spares reads 120.81 mW by the same check (``signoff/bsync.toml``,
``--only power``), so the change adds 0.02 mW, and the goals check will fail until the base meets
the goal. The base's own sign-off and checks on the
base with spares were not run either.
