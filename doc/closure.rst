Closure of the known risks
==========================

Each risk that the requirements name is answered below by a figure of the final layout. The
figures come from ``make reports risk-paths`` on the layout that ``make final`` builds with the
flow of commit ``a539a08`` (runs/clock_trees_1_2.rst), except where a section names release 1.1's
layout: the hold and clock reports of doc/reports.rst, and the worst
paths of ``flow/closure_paths.tcl``, each mode and corner in a session of its own with extracted
wires and the constraints' derates. Slacks are in ns. Paths that touch an SRAM rest on its
typical-only view, derated by 10%, and are estimates.

clk_half behind clk_core
------------------------

clk_half is divided on the block, so its tree starts a divider delay behind clk_core. The divider
register sits on the clk_core root beside the root mux, and clk_half's tree has three stages fewer
than clk_core's below its root, which the divider's delay takes up, so clk_half ends with
clk_core's registers. Of the 179 clk_core registers that exchange data with clk_half, the seven
without a bus index have a branch of their own, aimed at the mean clk_half sink (Clocks, section
Balance). 162 of the 179 reach their root mux through a first-level pad or an ECO cell, in 1.2 as
on the 1.3 base, which the crossing check of ``make reports`` fails. The worst hold at ff in each
direction:

==============================  ========  ==========================================  ===============
direction                       slack ff  path                                        clock arrivals
==============================  ========  ==========================================  ===============
clk_core to clk_half, gearbox   0.249      ``beat_data`` to ``east_data``               1.190, 1.197
clk_core to clk_half, reset     0.343      ``stopped_clear`` to a reset pin            1.183, 1.145
clk_half to clk_core, tags      0.304      ``out_line_count`` to ``response_data``      1.136, 1.201
==============================  ========  ==========================================  ===============

Clock arrivals are at the launching and capturing register, at ff. The skew between the two
trees over every register pair that exchanges data is 0.266 ns at ss (0.088 ns the other way)
and 0.064 ns at ff, against 0.6 ns, with the derates; release 1.1 had 0.551 ns at ss.

SRAM views and input slew
-------------------------

The macros are timed with the kit's typical view at every corner, with the margins of the
specification (section Memory timing), and their input slew is held to 0.20 ns by the run-time
Liberty copies (section Input slew of the macros). The kit's tables stop at 0.04 ns, so every
SRAM setup, hold and clock-to-output figure below is extrapolated from flat tables and is an
estimate.

Worst slew at the macro inputs of the extracted final layout, in ns, from ``make reports``
(``scripts/sram_report.py``, func): before, the flow of commit ``56a6757`` rebuilt in the same
checkout, with no limit on those pins; after, the flow of commit ``7d19542``:

================  ===========  ===========  ===============================================
corner            before       after        worst pin after
================  ===========  ===========  ===============================================
``ss_100C_1v60``  0.607 (csb)  0.254 (addr) ``u_start_phase_a.u_macro/addr0[6]``, over 0.20
``tt_025C_1v80``  0.352 (csb)  0.154 (addr) the same pin
``ff_n40C_1v95``  0.253 (csb)  0.114 (addr) the same pin
================  ===========  ===========  ===============================================

Of the 342 data and control pins, 90 were over 0.20 ns at ss before and one is after. The
repairs buffer every such net, but the antenna repair of the shift ECO round then adds a
clkinv_8 as gate area on the net of ``addr0[6]``, so that pin ends at 0.254 ns. The report fails
on it. Each kind at ss after: ``addr`` 0.254, ``din`` 0.148, ``csb`` 0.115, ``web`` 0.127 ns; the
mask pins are tied, and the clock pins reach 0.183 ns.

On the final layout of 1.1 (commit ``0217bdd``) no pin is over the limit: the worst at ss are
``addr`` 0.128, ``din`` 0.161, ``csb`` 0.130 and ``web`` 0.119 ns, at ff 0.067 ns, and the clock pins
reach 0.084 ns.

On the two layouts of the limit's change, each read with the constraints of the specification's
margins and the hold uncertainty raised to 0.075 ns, the worst slacks at the macros, in ns:

===================================================  ========  ========
path                                                 before    after
===================================================  ========  ========
read data to its register, setup at ss               1.152     0.929
the same with a late derate of 1.90 on the macros    0.823     0.604
into the macro inputs, setup at ss                   1.480     1.135
the same with a late derate of 1.90 on the macros    1.398     1.052
into the macro inputs, hold at ff                    0.189     0.206
===================================================  ========  ========

On the final layout of 1.1, whose trees put the macros' clock pins level with the registers
(``make risk-paths``, and the same paths with the macros' late derate at 1.90 in a copy of the
constraints):

===================================================  ========
path                                                 1.1
===================================================  ========
read data to its register, setup at ss               0.587
the same with a late derate of 1.90 on the macros    0.256
into the macro inputs, setup at ss                   0.283
the same with a late derate of 1.90 on the macros    0.201
into the macro inputs, hold at ff                    0.187
===================================================  ========

Elsewhere the after layout moved by the noise of a new placement: worst clk_core setup at ss
0.910 to 0.858 ns (at ``scan_out[7]``), worst hold at ff 0.111 to 0.151 ns in func and 0.050 to
0.094 ns in shift, and hold buffers 4.98% to 3.92% of the cell area.

Line-start notice
-----------------

A line start leads its first sample by exactly 8 cycles. The specification's table (section
"Line-start notice") spends them on the scheduler's decision (T+1), the entry fields (T+2), the
pin registers (T+3), two table reads with their data registered half a cycle after the macros'
falling edge (T+4 to T+6), the first phase P(0) (T+6) and the slope D(0) (T+8), with one cycle to
spare before the slope is first used. Every testbench run drives the notice at exactly 8 cycles,
and ``+test=workload`` does so for every line at full rate. The worst setup slack of each stage at
ss:

============================================  ========
stage (endpoints)                             slack ss
============================================  ========
scheduler decision (``u_sched``)              0.821
pin registers (address, chip select)          1.382
table read data                               0.587
first phase (``node_phase``, ``start_node``)  0.760
slope (``slope``)                             5.381
============================================  ========

Scan chains across three trees
------------------------------

In shift mode scan_clk drives all three trees through their root muxes, and a chain passes from
one tree to another through a lockup latch. Two chains cross trees:

===================  =========================  ============  =============
latch                crossing                   into it, ff   out of it, ff
===================  =========================  ============  =============
``scan_lockup_0_0``  hclk tree to clk_core      0.764         25.137
``scan_lockup_7_1``  clk_core tree to clk_half  1.259         25.188
===================  =========================  ============  =============

The worst scan-shift hold of all at ff is 0.066 ns in the hold report, at the ``east_clk`` port,
while the sign-off's slack check gives +0.108 ns in shift at ff. The report is lower because it
times the ``east_clk`` output against the late arrival of scan_clk's reference register where the
sign-off takes the early one (Layout reports, section Differences from the sign-off). scan_clk's
skew over the three trees is 0.410 ns at ss. ``make sim-scan`` shifts a pattern through every chain of
the final netlist in the simulator and compares it at the scan outputs: all eight chains (1,291
to 1,292 flops) pass in both the two-state and the four-state run, and a copy with chain 3 broken
fails (``make sim-scan-bad``).

Fixed latency
-------------

The specification's stage budget (section "Pipeline and latency") takes 14 clk_core cycles from
the west input register to the clk_half edge that launches the beat, against the limit of 16. A
stage added anywhere costs two cycles, since slot 0 is loaded and launched on clk_half edges, so
exactly one such pair is spare. The workload run of the testbench measures a latency of 14
cycles with a spread of 0 over every sample of three bursts (``FIGURE latency_cycles 14``,
``FIGURE latency_spread_cycles 0``), and the gate-level run of the routed netlist prints the same
figures (``make gate-sim``).

Power recovery
--------------

Once the ECO rounds have closed timing, the stage ``5_4_power`` (``flow/power.tcl``) takes back
hold cells that neither mode needs and gives spare setup slack back as smaller cells. It runs in
three sessions on the routed database, each with the wires extracted at ss, tt and ff by each
corner's own rules:

1. Survey. The func hold through every hold cell, with the cell's own delay, is written down on
   the ECO's layout with the func constraints (``flow/power_survey.tcl``).
2. Shift round, on the shift constraints. A hold cell is taken back where the worst hold through
   it, less its own delay, stays 0.2 ns or more in shift and in the survey's func timing, less the
   cells already taken from the same chain. Hold is then repaired where it misses 0.14 ns, the
   changes are routed, and the shift hold through every hold cell is surveyed for the func round.
3. Func round, last, on the sign-off's func constraints, so that no later repair takes from func
   setup. It takes back hold cells as the shift round does, against the shift survey. Cells that
   drive any part of a clock's network, the root muxes, the divider and its buffer, the cells on a
   port's or an SRAM pin's net, the cell ahead of each SRAM input's driver, the hold cells and the
   delay cells keep their size. Setup is repaired to the recovery floor of 0.45 ns at ss, power is
   recovered in steps at 0.85, 0.75, 0.70, 0.65, 0.60, 0.55, 0.50 and 0.45 ns, and each step that
   resizes cells is kept, since the layout tool withdraws a step whole where an end finishes under
   its start. The macros' late derate is 1.90 in place of 1.10 meanwhile, so that paths through
   the typical-only SRAM views keep the margin that the risk paths above are judged with. Slew and
   load limits and setup to the floor are repaired once more, then hold where it misses 0.13 ns.
   A net that brings more than 90 um of met4 to an SRAM input gets two more diodes. Where the new
   routes leave setup at ss under 0.42 ns, setup is repaired to the floor and routed again, up to
   three times, with the hold cells fixed.

Each mode is then rechecked at ss, tt and ff (``flow/power_check.tcl``), one session for each mode
and corner, on that corner's own extraction and the sign-off's constraints. A setup slack under
0.06 ns, a hold slack under 0.015 ns, or any pin over its slew or load limit fails the stage and
removes its database. The margins cover the differences between the stage's timing and the
sign-off's (Layout reports, section Power recovery). Power is compared at tt with the timer's
default switching activity, the same before and after, so only the relative change is
meaningful, and sign-off's workload figure judges the absolute power.

On the base of release 1.3 (release commit ``68f08ec``) the shift round took back 506 hold cells
and added 43, and the func round took back 4 and added 2. The func round started from a worst
setup of -0.237 ns at ss and a worst hold of -0.097 ns at ff on the sign-off's constraints, where
the ECO repairs on the flow's own, and ended at +0.441 and +0.141 ns. No recovery step resized a cell. The
layout ends with 2,096 hold cells of 10,429 um2, 1.83% of the standard-cell area (2,828 and
2.57% in release 1.2), and the sign-off's power check reads 119.82 mW on the workload (clock
16.46, sequential 13.49, combinational 15.72 and macros 74.15 mW) against the goal of 119.0 mW.
Every recheck passed, the closest being shift hold at ff, 0.017 ns at the ``east_clk`` output.
