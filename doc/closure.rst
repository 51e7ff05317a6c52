Closure of the known risks
==========================

Each risk that the requirements name is answered below by figures of the final layouts of the
release builds of 1.8, at the 10.0 ns grade:

* the block build (``make final THREADS=8`` in ``build/bsync``, the default placement seed), and
* the compact build (``make final OUTLINE=compact THREADS=4`` in ``build/compact``, placement
  seed 2, Floorplan and power grid, section Compact outline), whose final stage reads the root
  trunk stage (section Route mend).

Unless a section names another run, the figures come from ``make reports`` on each build (the hold,
clock, crossing, SRAM slew, SRAM path and lockup reports of "Layout reports"), from ``make
risk-paths`` (the worst paths of ``flow/closure_paths.tcl``), ``make duty-paths``, ``make
clock-figures`` and ``make run-figures`` on each, from each build's stage logs and from each
build's whole sign-off run. The reports read each mode and corner in a session of their own, with
extracted wires and the constraints' derates. ``make reports-bad``, ``make final-checks`` and
``make sim-scan`` ran on both builds as well. ``make setup-classes`` was not run on the 1.8 builds,
so the figures that only it gives are marked as not read on 1.8. Slacks are in ns. Paths that
touch an SRAM rest on its typical-only view, derated by 10%, and are estimates.

clk_half behind clk_core
------------------------

clk_half is divided on the block, so its tree starts a divider delay behind clk_core. The divider
register sits on the clk_core root beside the root mux, and clk_half's tree has three stages fewer
than clk_core's below its root, which the divider's delay takes up, so clk_half ends with
clk_core's registers. The 180 clk_core registers that exchange data with clk_half hang on a branch
of their own, tapped from the clk_core root beside the divider. Two taps there feed a trunk for
each region of crossing leaves, and the trunk drives a repeater at the region's centroid, which
drives the region's leaves of up to 16 registers within 300 um. A crossing register thus passes
five cells below the root mux, as a clk_half register passes the divider, its buffer, the clk_half
root mux, a trunk and a leaf, and the two track over the corners (Clocks, section Crossing
branch). The branch is sized toward the mean clk_half sink and never gets a delay cell, which the
crossing check of ``make reports`` holds.

The hold report of ``make reports`` gives the worst cross-domain hold of each build at each corner:

=======  ======  =====  ================================================  ====================
build    corner  slack  end                                               clocks
=======  ======  =====  ================================================  ====================
block    ss      1.026  ``u_regs.response_data[14]``, data pin            clk_half to clk_core
block    ff      0.165  ``east_data[10]`` port                            clk_half to east_clk
compact  ss      0.592  ``u_gearbox.out_line_count[0]``, reset pin        clk_core to clk_half
compact  ff      0.157  ``east_data[65]`` port                            clk_half to east_clk
=======  ======  =====  ================================================  ====================

The worst hold at ff of each direction between the register pairs (``make risk-paths``,
``paths_func_ff_n40C_1v95.txt``), with the clock arrivals at the launching and the capturing
register:

==============================  =======  ================================================  ========  ============
direction                       build    path                                              slack ff  arrivals
==============================  =======  ================================================  ========  ============
clk_core to clk_half, gearbox   block    ``beat_data[83]`` to ``east_data[83]``            0.320     1.126, 1.130
clk_core to clk_half, reset     block    ``stopped_clear`` to a reset pin                  0.396     1.116, 1.088
clk_half to clk_core, count     block    ``out_line_count[14]`` to ``response_data[14]``   0.227     1.069, 1.131
clk_core to clk_half, gearbox   compact  ``beat_data[125]`` to ``east_data[125]``          0.196     1.102, 1.196
clk_core to clk_half, reset     compact  ``stopped_clear`` to a reset pin                  0.220     1.121, 1.091
clk_half to clk_core, count     compact  ``out_line_count[15]`` to ``response_data[15]``   0.290     1.099, 1.114
==============================  =======  ================================================  ========  ============

The clock report gives the skew between the two trees over every register pair that exchanges
data, with the derates, the skew of largest size with its sign over the 956 pairs from clk_core to
clk_half and over the 32 pairs back, against 0.6 ns:

===============================  =============  =============  =============  =============
crossing                         block, ss      block, ff      compact, ss    compact, ff
===============================  =============  =============  =============  =============
clk_core to clk_half             -0.251         -0.136         0.342          0.105
clk_half to clk_core             0.312          0.144          0.103          0.021
===============================  =============  =============  =============  =============

Every other skew of the clock report is within 0.5 ns at ss and ff in both modes on both builds.
At ss clk_core's is 0.387 ns on the block and 0.408 ns on the compact build in both modes, and
scan_clk's over the three trees 0.475 and 0.414 ns. The crossing check finds each of the 180
crossing registers 5 cells below the root mux and none behind a delay cell on both builds.

On the block build the branch has four regions, whose repeaters are four clkbuf_16, and both taps
are clkbuf_1 (``make run-figures``). Without the derates the 180 crossing registers end at 2.931
to 3.109 ns at ss and the clk_half sinks at 2.785 to 3.057 ns, a skew bound of 0.324 ns (``make
clock-figures``). On the compact build the branch has three regions, whose repeaters are two
clkbuf_8 and a clkbuf_4, and both taps are clkbuf_1. There the crossing registers end at 2.947
to 3.096 ns at ss without the derates and the clk_half sinks at 2.984 to 3.273 ns, a bound of
0.327 ns. clk_core's insertion at ss is 3.176 ns without the derates and 3.335 ns with them on the
block, and 3.222 and 3.383 ns on the compact build. The specification's 3.5 ns is set without the
derate, so both are within it, by 0.324 and 0.278 ns, and the clock report passes on both. The
run record "Crossing by construction in release 1.4" describes the earlier forms of the branch.

SRAM views and input slew
-------------------------

The macros are timed with the kit's typical view at every corner, with the margins of the
specification (section Memory timing), and their input slew is held to 0.20 ns by the run-time
Liberty copies (specification, section Input slew of the macros). The kit's tables stop at 0.04 ns, so every
SRAM setup, hold and clock-to-output figure below is extrapolated from flat tables and is an
estimate.

Worst slew at the macro inputs of the extracted final layouts, in ns, from the SRAM slew report of
``make reports`` (``scripts/sram_report.py``, func, ``sram_pins_<corner>.txt``):

=======  ================  ============  =======================================  ==========
build    corner            worst         pin                                      clock pins
=======  ================  ============  =======================================  ==========
block    ``ss_100C_1v60``  0.169 (addr)  ``u_start_phase_a.u_macro/addr0[8]``     0.126
block    ``tt_025C_1v80``  0.099 (addr)  ``u_start_phase_a.u_macro/addr0[8]``     0.074
block    ``ff_n40C_1v95``  0.070 (addr)  ``u_start_phase_a.u_macro/addr0[8]``     0.053
compact  ``ss_100C_1v60``  0.170 (din)   ``u_start_phase_b.u_macro/din0[15]``     0.099
compact  ``tt_025C_1v80``  0.097 (din)   ``u_start_phase_b.u_macro/din0[15]``     0.058
compact  ``ff_n40C_1v95``  0.069 (din)   ``u_start_phase_b.u_macro/din0[15]``     0.041
=======  ================  ============  =======================================  ==========

No data or control pin is over 0.20 ns at any corner, and the report passes on both builds. Each
kind at ss is ``addr`` 0.169, ``din`` 0.157, ``csb`` 0.125 and ``web`` 0.118 ns on the block, and
0.165, 0.170, 0.135 and 0.123 ns on the compact build. The mask pins are tied. On the block the
power stage's mend step found three address pins of ``u_start_phase_a`` and ``u_start_rate_a``
over the limit, up to 0.37 ns at ``u_start_phase_a.u_macro/addr0[8]`` and
``u_start_rate_a.u_macro/addr0[6]``, and buffered their nets (``5_4_power.mend.log``), and the
same stage put 3 buffers beside SRAM inputs at the end of long met4 runs (section Route mend). On
the compact build the mend step found no pin over a limit and the stage put no such buffer.

The worst slacks at the macros, in ns, with the constraints of the specification's margins (the
SRAM clock pins' setup uncertainty of 0.72 ns and hold uncertainty of 0.075 ns among them), on the
1.9 release builds, which are 1.8's layouts. The read data rows at the constraints' derate are
the duty-cycle listing of ``make duty-paths`` (``duty_report.txt``, fall to rise at ss). The rows
at a late derate of 1.90 on the macros are the SRAM path report of ``make reports``
(``sram_paths_func.txt``), which reads every path into and out of the macros at ss, and the hold
row is the hold report's class of macro pins:

==================================================  =====  =======  ============================================
path                                                block  compact  worst path, block and compact
==================================================  =====  =======  ============================================
read data to its register, setup at ss              0.498  0.624    ``u_start_rate_a.u_macro`` to
                                                                    ``u_engine.table_read_data[11]`` and ``[20]``
the same with a late derate of 1.90 on the macros   0.183  0.301    ``u_start_rate_a.u_macro`` to
                                                                    ``table_read_data[11]`` and ``[20]``
into the macro inputs, setup at ss, macros at 1.90  1.594  2.694    into ``u_start_phase_a.u_macro`` and
                                                                    ``u_start_rate_b.u_macro``
into the macro inputs, hold at ff                   0.235  0.240    ``u_run_rate.u_macro/din0[8]`` and
                                                                    ``din0[9]``
==================================================  =====  =======  ============================================

The read paths are half-cycle paths, so the 10.0 ns grade leaves them 1.0 ns less than 12.0 ns.
clk_core may reach its pin with a duty cycle of 48 to 52% (Interface, section Ports), which
shortens the low phase by up to 0.2 ns. The constraints time that phase at 5.0 ns and add the
0.2 ns to the setup uncertainty between opposite edges of clk_core, 0.56 ns in all, so every
figure above allows for the short phase. The duty-cycle listing finds that uncertainty on the
read paths of both builds, in the constraints and in each hand-off SDC, which reads 0.484 ns on
the block's read path and 0.609 ns on the compact one. Every path into and out of the macros keeps
positive slack at 1.90, in func and in shift, and the report passes on both builds.

Elsewhere the worst clk_core setup at ss between rising edges is 0.418 ns on the block, from
``u_engine.angle_e1[13]`` to ``u_sincos.angle_e2[17]``, and 0.412 ns on the compact build, from
``u_sincos.cos_h_e8[3]`` to ``u_rot_h.in_phase_cos_low_e9[23]`` (duty-cycle listing). The
worst hold at ff is 0.152 ns on the block in func and in shift, at
``u_rot_v.sample_delay[3][3]``. On the compact build it is 0.149 ns in func, at
``u_rot_v.sample_delay[5][13]``, and 0.120 ns in shift, at the data pin of
``u_gearbox.east_data[125]``. Hold cells take 3.74% of the standard-cell
area on the block (4,760 cells of 22,326.4 um2) and 3.43% on the compact build (4,340 cells of
20,504.7 um2), against the limit of 8% (hold report).

Line-start notice
-----------------

A line start leads its first sample by exactly 8 cycles. The specification's table (section
"Line-start notice") spends them on the scheduler's decision (T+1), the entry fields (T+2), the line
attributes and the pin registers (T+3), two table reads with their data registered half a cycle
after the macros' falling edge (T+4 to T+6), the first phase P(0) (T+6) and the slope D(0) (T+8),
with one cycle to spare before the slope is first used. Every testbench run drives the notice at
exactly 8 cycles, and ``+test=workload`` does so for every line at full rate.

The worst setup slack of each stage at ss on the final layout (``make risk-paths``,
``paths_func_ss_100C_1v60.txt``):

============================================  =====  =======
stage (endpoints)                             block  compact
============================================  =====  =======
scheduler decision (``u_sched``)              0.982  1.044
pin registers (address, chip select)          0.981  1.387
table read data                               0.498  0.624
first phase (``node_phase``)                  0.999  1.116
slope                                         2.777  3.818
============================================  =====  =======

Every stage keeps positive slack. The slope row is the slope register's enable. The same stages on
placed wires before the placement's repair and at the clock stage are figures of ``make
setup-classes`` and were not read on 1.8.

Scan chains across three trees
------------------------------

In shift mode scan_clk drives all three trees through their root muxes, and a chain passes from
one tree to another through a lockup latch. Two chains cross trees on both builds, and the stitch,
which follows the placement, puts different flops ahead of the latches (chain list of the ECO's
shift round, ``5_3_eco.scan_chains.txt``):

===================  =========================  ==============================  ==============================
latch                crossing                   flop into it, block             flop into it, compact
===================  =========================  ==============================  ==============================
``scan_lockup_0_0``  hclk tree to clk_core      ``u_ahb.hrdata[26]``            ``u_ahb.hrdata[25]``
``scan_lockup_7_1``  clk_core tree to clk_half  ``u_gearbox.slot0_e12[0]``      ``u_gearbox.slot0_e12[33]``
===================  =========================  ==============================  ==============================

The hold slacks into and out of the latches at ff (``make risk-paths``,
``paths_shift_ff_n40C_1v95.txt``):

===================  ============  =============  ==============  ===============
latch                into, block   out of, block  into, compact   out of, compact
===================  ============  =============  ==============  ===============
``scan_lockup_0_0``  1.110         25.179         0.939           25.240
``scan_lockup_7_1``  0.949         25.072         0.865           25.089
===================  ============  =============  ==============  ===============

The sign-off's worst shift setup at ss is a path into a lockup latch on both builds, into
``scan_lockup_0_0`` on the block (18.755 ns) and into ``scan_lockup_7_1`` on the compact build
(19.042 ns).

A synchronizer's first stage that ends its tree's run just ahead of a lockup latch would load the
latch beside its second stage, which the sign-off's crossings check refuses, and the stitch orders
the chains by place before the trees are built. The ECO's shift round therefore reorders the
routed chains (``flow/scan_reorder.tcl``): the nearest earlier flop of the same run moves to
just after the first stage, between it and the latch, by moving the heads of the scan links
alone, so that the placement and every clock tree stay as built. On the 1.4 release build it
moved ``u_rsp_fifo.u_sync_write_pointer.stage2[2]`` after ``stage1[0]``, ahead of
``scan_lockup_0_0``. On both 1.8 builds no first stage ends a run ahead of a latch, and the round
moved nothing (``5_3_eco.log``: ``scan reorder: 0 flops moved``).

``make scan-reorder-bad`` runs the reorder on the database that the round starts from, in two cases.
In the first it traces the chains from the links, rewires a copy so that the first stage nearest a
lockup latch ends its run just ahead of it, and writes a chain list that agrees with the copy's
links. The case passes only when the reorder has moved a flop in behind that first stage, no first
stage ends a run ahead of a latch, and the links are the list that the reorder writes. With the move
taken out of the reorder the case must fail, since the first stage still ends its run ahead of the
latch, and with the links left as they were it must fail because the links after the reorder are not
the chain list it wrote. In the second case the chain list, made from the chains as the first case
traced them, puts a first stage ahead of a latch where the links do not. The reorder must stop on
the first link that does not match the list and write no list. The target is part of ``make
reports-bad``. On the block build the first case's copy ended a run with
``u_rsp_fifo.u_sync_write_pointer.stage1[2]``, and the reorder put ``u_ahb.hrdata[26]`` between it
and ``scan_lockup_0_0``, with the links of all eight chains as its list. The second case stopped at
the link from ``u_ahb.hrdata[26]`` to ``u_cmd_fifo.u_sync_read_pointer.stage1[2]``, which passes
``u_ahb.bus_reset``. On the compact build the copy ended a run with
``u_cmd_fifo.u_sync_read_pointer.stage1[0]``, and the reorder put ``u_ahb.hrdata[25]`` between it
and the latch. The second case stopped at the link from ``u_ahb.hrdata[25]`` to
``u_rsp_fifo.u_sync_write_pointer.stage1[2]``, which passes ``u_cmd_fifo.storage[2][27]``.

In func the paths from the functional clocks into the latches are false
(``constraints/bsync_lockups.sdc``). A latch is transparent while its clock is low, so a path from
the flop before it is a half-cycle path of that clock: release 1.1's worst setup path of the
sign-off was one, 0.1216 ns at ``scan_lockup_7_1/D`` at 12.0 ns, which half of 10.0 ns would leave
about 0.9 ns short. On the layout of the run record "Constraints and reports of the 10.0 ns grade",
read at 10.0 ns without the false path, the path from ``u_gearbox.beat_data[37]`` over six repeaters
reaches the latch 0.481 ns after it opens. The latch's value matters only in shift, since it feeds
nothing but the scan data input of the next flop, which scan_en at 0 leaves unread. ``make
lockup-proof`` (``flow/lockup_fanout.tcl``, run by ``make reports``) proves that on the layout: it
follows each latch's output through buffers and hold cells and fails on any load that is not an
SCD pin or a ``scan_out`` port, which ``make lockup-proof-bad`` shows on a copy with one latch
wired to a flop's D input as well. On both 1.8 builds each latch loads one SCD pin alone:

===================  ========================================  ========================================
latch                load, block                               load, compact
===================  ========================================  ========================================
``scan_lockup_0_0``  ``u_curv_a.selected_last``                ``u_seq_table.entries[12].fields[112]``
``scan_lockup_7_1``  ``u_gearbox.out_line_count[11]``          ``u_gearbox.out_line_count[4]``
===================  ========================================  ========================================

The bad copy is part of ``make reports-bad``. On both builds the copy whose ``scan_lockup_0_0`` also
drives the D input of its load (``u_curv_a.selected_last`` on the block,
``u_seq_table.entries[12].fields[112]`` on the compact build) failed the proof as intended. The
sign-off's equivalence proof with scan_en at 0 covers the latches too, on both builds. The paths out
of the latches keep their one-period bound, and scan_clk's paths into them stay timed in shift.

The worst hold in shift at ff in the hold report is 0.152 ns on the block, at the data pin of
``u_rot_v.sample_delay[3][3]``, and 0.120 ns on the compact build, at the data pin of
``u_gearbox.east_data[125]``. ``east_clk`` is a clock in shift as in func, so the report does not
time the port as an output. The sign-off's worst shift hold at ff is 0.145 ns on the block, from
``u_gearbox.beat_data[83]`` to ``u_gearbox.east_data[83]``, and 0.118 ns on the compact build, on
the path into the hold report's ``u_gearbox.east_data[125]`` from ``u_gearbox.beat_data[125]``.
scan_clk's skew over the three trees is 0.475 ns at ss on the block and 0.414 ns on the compact
build. ``make sim-scan`` shifts a pattern through every chain of the final netlist in the simulator,
in the order that the ECO's shift round leaves, and compares it at the scan outputs, and ``make
sim-scan-bad`` breaks chain 3. On both builds all eight chains of 1,355 flops passed in the
two-state and the four-state run, and the broken copy failed in both, its chain 3 one cycle short.

Fixed latency
-------------

The specification's stage budget (section "Pipeline and latency") takes 14 clk_core cycles from
the west input register to the clk_half edge that launches the beat, against the limit of 16. A
stage added anywhere costs two cycles, since slot 0 is loaded and launched on clk_half edges, so
exactly one such pair is spare. The workload run of the testbench measures a latency of 14
cycles with a spread of 0 over every sample of three bursts (``FIGURE latency_cycles 14``,
``FIGURE latency_spread_cycles 0``). The retiming of release 1.5 spreads the converter over seven
stages and the rotator's multiply over two without adding a cycle. The sign-off's bench check
reads the same figures on both 1.8 runs, and its gate-level check passes the workload run, among
its 12 runs, on the routed netlist of each build at 10.0 ns, from four starting states. ``make
gate-sim`` runs the workload on the routed netlist of each build and finds its six FIGURE lines
alike with those of the RTL.

Power recovery
--------------

Once the ECO rounds have closed timing, the stage ``5_4_power`` (``flow/power.tcl``) takes back
hold cells that neither mode needs and gives spare setup slack back as smaller cells. It runs in
four sessions on the routed database, each with the wires extracted at ss, tt and ff by each
corner's own rules:

1. Survey. The func hold through every hold cell, with the cell's own delay, is written down on
   the ECO's layout with the func constraints (``flow/power_survey.tcl``).
2. Shift round, on the shift constraints. A hold cell is taken back where the worst hold through
   it, less its own delay, stays 0.2 ns or more in shift and in the survey's func timing, less the
   cells already taken from the same chain. Hold is then repaired where it misses the hold margin
   of 0.12 ns, the changes are routed, and the shift hold through every hold cell is surveyed for
   the func round.
3. Func round, last, on the sign-off's func constraints, so that no later repair takes from func
   setup. It takes back hold cells as the shift round does, against the shift survey. Cells that
   drive any part of a clock's network, the root muxes, the divider and its buffer, the cells on a
   port's or an SRAM pin's net, the cell ahead of each SRAM input's driver, the hold cells and the
   delay cells keep their size. Setup is repaired at ss to the memory margin of 0.18 ns with the
   macros' late derate at 1.90, then to the setup margin of 0.41 ns at the constraints' 1.10. For
   the recovery the macros are timed at 1.10, and every cell on a path into or out of a macro keeps
   its size. Power is recovered by calls at margins 0.05 ns apart, from 0.65 ns, or the round's
   worst setup at ss if that is higher, down to 0.41 ns. The layout tool takes a call back whole
   where it leaves more ends under its margin than it found, so each call that stands is kept. The
   macros' paths' cells are then freed. Slew and load limits and setup at both margins are repaired
   once more, then hold where it misses 0.12 ns. A net that brings more than 90 um of met4 to an
   SRAM input gets a buf_2 beside the pin. Where the new routes leave setup at ss under either
   margin, setup is repaired and routed again, up to three times, with the hold cells fixed.
   ``RECOVERY=off`` builds the stage without take-back and downsizing, so that a build of each
   kind from one ECO database tells what they buy.
4. Mend, on the shift constraints, which carry the same slew and load limits as func's
   (``flow/power_mend.tcl``). The func round's downsizing and its new antenna diodes and loads can
   leave a weak driver on a long net over a slew or load limit, and its take-back and resizing can
   take a shift path under the hold margin, which it judges only by the survey made before it.
   Where either is found, the design's rules are repaired, hold is repaired at the ends under
   0.12 ns, and the changes are routed. On the 1.4 netlist the func round took the divider's scan
   path from 0.088 to 0.025 ns of hold at ff, and one hold cell brought it to 0.081 ns (``make
   final`` at ``b763e81``).

Each mode is then rechecked at ss, tt and ff (``flow/power_check.tcl``), one session for each mode
and corner, on that corner's own extraction and the sign-off's constraints. A setup slack under
0.41 ns (under 0.18 ns at ss with the macros at 1.90), a hold slack under 0.12 ns, or any pin over its
slew or load limit fails the stage and removes its database. Every end is held to the same
margins, since the forwarded ``east_clk`` port is a clock in shift as in func (Clocks, section
clk_half and east_clk) and no longer an output that the recheck reads against the late arrival of
scan_clk's reference register. Power is compared at tt with the
timer's default switching activity, the same before and after, so only the relative change is
meaningful, and sign-off's workload figure judges the absolute power.

Margins
~~~~~~~

The stage times the layout with the layout tool on its own extraction, and the sign-off with
OpenROAD on its own, after fill. Their worst slacks on the same layout, each mode and corner, are
compared below as the sign-off's less the stage's recheck. A negative figure is what the sign-off
read under the stage, and the stage's margins must cover the largest of those. The tables keep
the history of the layouts whose readings set or checked the margins, and their last rows are the
two release builds of 1.8.

.. table:: setup, sign-off less the stage's recheck, ns

   ========================================  =======  =======  =======  ========  ========  ========
   layout (commit)                           func ss  func tt  func ff  shift ss  shift tt  shift ff
   ========================================  =======  =======  =======  ========  ========  ========
   1.1 with the first stage (``04ed0da``)    -0.053   -        -        -         -         -
   450 um repeaters (``c4e495a``)            -0.171   -        -        -         -         -
   spare islands (``7d10f26``)               -0.029   -        -        -         -         -
   1.3 base (``68f08ec``)                    +0.011   -0.053   -0.058   +0.431    +0.242    +0.158
   1.4, stage of 1.3 (``a1d8502``)           +0.148   +0.010   +0.006   +0.406    +0.218    +0.141
   1.4, this stage (``70e31df``)             +0.267   +0.013   +0.008   +0.408    +0.219    +0.142
   1.4 release build (``21f9e5f``)           +0.178   +0.000   -0.015   +0.384    +0.214    +0.139
   1.5 retimed at 10.0 ns (``e2b5eb5``)      +0.045   +0.032   +0.002   +0.003    -0.039    -0.031
   1.5 release build (``36a76a4``)           +0.045   +0.032   +0.002   +0.003    -0.039    -0.031
   1.6 release build (``5ec4fce``)           -0.080   -0.069   -0.038   +0.049    -0.022    -0.017
   1.7 block build                           -0.080   -0.069   -0.038   +0.049    -0.022    -0.017
   1.7 compact build, seed 2                 +0.068   +0.015   +0.008   +0.061    -0.002    -0.006
   1.8 block build                           +0.049   -0.045   -0.029   +0.120    +0.020    +0.006
   1.8 compact build, root trunk stage       +0.143   -0.060   -0.042   -0.011    -0.059    -0.042
   ========================================  =======  =======  =======  ========  ========  ========

.. table:: hold, sign-off less the stage's recheck, ns

   ========================================  =======  =======  =======  ========  ========  ========
   layout (commit)                           func ss  func tt  func ff  shift ss  shift tt  shift ff
   ========================================  =======  =======  =======  ========  ========  ========
   1.1 with the first stage (``04ed0da``)    -        -        -        -         -         +0.041
   1.3 base (``68f08ec``)                    -0.039   -0.014   -0.007   +0.289    +0.150    +0.099
   1.4, stage of 1.3 (``a1d8502``)           -0.020   -0.008   -0.006   +0.213    +0.092    +0.060
   1.4, this stage (``70e31df``)             -0.025   +0.004   +0.011   +0.204    +0.093    +0.055
   1.4 release build (``21f9e5f``)           +0.016   +0.008   +0.005   +0.001    +0.007    +0.002
   1.5 retimed at 10.0 ns (``e2b5eb5``)      -0.032   -0.021   -0.005   -0.026    -0.021    -0.014
   1.5 release build (``36a76a4``)           -0.032   -0.021   -0.005   -0.026    -0.021    -0.014
   1.6 release build (``5ec4fce``)           +0.004   -0.002   -0.002   -0.040    -0.027    -0.014
   1.7 block build                           +0.004   -0.002   -0.002   -0.040    -0.027    -0.014
   1.7 compact build, seed 2                 +0.001   -0.001   -0.001   -0.034    -0.022    -0.009
   1.8 block build                           -0.012   -0.003   -0.003   -0.016    -0.009    -0.007
   1.8 compact build, root trunk stage       +0.006   -0.010   -0.002   -0.034    -0.011    -0.002
   ========================================  =======  =======  =======  ========  ========  ========

The figures come from the run records "Power recovery on the 1.1 layout" (``04ed0da``), "Data-path
power and the power stage (release 1.3)", section Runs, run 6 (``c4e495a``, the flow's 0.492 ns
against the sign-off's 0.321 ns), "Spare cells in the base layout" (``7d10f26``) and "Power stage
margins (release 1.4)" (``a1d8502`` and ``70e31df``, each built by ``make final`` and read by the
sign-off's slack check), from Layout reports, section Power recovery (``68f08ec``), and from the
release build (flow of ``21f9e5f``, ``make final`` at 8 threads), whose rechecks
(``5_4_power.MODE.CORNER.log``) are set against its whole sign-off. A dash marks a figure that
the run did not record. On the 1.4 release build the sign-off reads the layout after the route mend
stage (section Route mend), and the recheck's shift hold leaves out the ``east_clk`` output,
which it judges on its own against zero, so that row compares register paths in shift. The 1.5 row
is the build of the run record "Power recovery at 10.0 ns (release 1.5)", its rechecks set against
the sign-off's slack check (``--only slack``). The last row is the release build of 1.5 (``make
final THREADS=8`` from ``36a76a4``), its rechecks set against its whole sign-off run. Its final DEF
is that of the row above byte for byte, and the whole run's slack check read the same figures as
the slack check alone. Both modes' rechecks and the sign-off judge every end there, ports
included, since ``east_clk`` is a clock in shift too. The sign-off read at most 0.039 ns under the
stage in setup (shift tt) and 0.032 ns in hold (func ss), within both margins.

On the 1.6 release build (``make final`` at 8 threads from ``5ec4fce``, against its whole sign-off)
the sign-off read 0.080 ns under the stage at func ss, on the west port ``west_data_h[24]`` (0.366
ns), more than the 0.06 ns that the setup margin allows for, so that release kept 0.016 ns over its
0.35 ns. In hold it read at most 0.014 ns under the stage at ff, within the margin. The run record
"Release 1.7", section Setup between the stage and the sign-off, traces the 0.080 ns to the
sign-off's extraction of the west port wires, which it reads with more coupling than the flow's.
The compact outline's repairing stages therefore time the west inputs 0.20 ns later than the
constraints do (``flow/outline_margin.tcl``). The block outline takes no such margin.

On the 1.8 block build (its power stage's rechecks against its whole sign-off) the sign-off read
at most 0.045 ns under the stage in setup (func tt) and 0.016 ns in hold (shift ss), within both
margins. Its least func setup at ss, 0.469 ns, lies on the read path from ``u_start_rate_a.u_macro``
to ``u_engine.table_read_data[11]``, 0.049 ns over the stage's worst, 0.420 ns at
``u_rot_h.quadrature_sin_high_e9[22]``. The west ports are not among the least paths there.

On the 1.8 compact build the final stage reads the root trunk stage, so its rechecks
(``5_5_root.MODE.CORNER.log``) are set against its whole sign-off. The sign-off read at most 0.060
ns under the stage in setup (func tt) and 0.034 ns in hold (shift ss), within both margins. Its
least func setup at ss, 0.557 ns, lies at the stage's worst end,
``u_rot_h.in_phase_cos_low_e9[23]``, 0.143 ns over the stage's 0.414 ns. At ff in shift, where the
root trunk stage left hold at the margin, the sign-off reads 0.118 ns, 0.002 ns under the stage.

Setup margins, 0.41 and 0.18 ns. From release 1.6 the release build keeps 0.35 ns of setup at ss
in func by the sign-off. Away from the macros the sign-off read at most 0.058 ns under the stage
(func ff on ``68f08ec``, 0.053 ns at func ss on ``04ed0da``), so the stage repairs and recovers to
0.41 ns at the constraints' derates. The sign-off read 0.171 ns under the stage at func ss on
``c4e495a``, on the SRAM read paths, whose wires run long between the clock stage's 450 um
repeaters, as they still do. Those paths keep the memory margin of 0.18 ns (0.171 ns rounded up to
10 ps) with the macros at 1.90, which leaves them about 0.4 ns more at 1.10 than at 1.90, so the
0.35 ns holds on them too. Release 1.5 repaired and recovered to 0.18 ns everywhere, and its
release build kept 0.237 ns. At tt and ff the slack is over 2 ns.

Hold margin, 0.12 ns. From release 1.6 the release build keeps 0.10 ns of hold at ff in func and
in shift by the sign-off, and at ff the sign-off read at most 0.014 ns under the stage (shift ff on
the 1.5 builds), so the stage and the ECO rounds repair hold to 0.12 ns. At ss and tt it read up
to 0.039 ns under the stage (func ss on ``68f08ec``), where hold is over 0.25 ns. Release 1.5
repaired to 0.04 ns in this stage and to 0.03 and 0.06 ns in the ECO, and its release build kept
0.083 ns in shift at ff. In shift it read more on every run of release 1.4
and up to 0.026 ns less on the 1.5 build. On the earlier runs the stage's worst shift hold lay at an
output, which it times against the late arrival of scan_clk's reference register (Layout reports,
section Differences from the sign-off), and on the register paths of the 1.4 release build the
sign-off still reads 1 to 7 ps more.

The macros' late derate of 1.90. The specification (section Memory timing) holds the macros'
spread over supply and temperature, which the 1.10 of the constraints and the sign-off does not
cover, as setup slack at ss: every path into or out of the macros keeps positive slack with their
late derate at 1.90 in place of 1.10. On the final layout of ``70e31df`` the worst read path has
0.700 ns at 1.10 and 0.376 ns at 1.90, and the worst path into the macros 2.712 and 2.630 ns. A
recovery at 1.10 down to 0.18 ns could give away the 0.32 ns between the two on the read paths
and leave them at -0.14 ns at 1.90, and the new routes after the recovery cost the read paths up
to 0.17 ns more. Every setup repair of the func round, from the first to the one after the last
routes, therefore times the macros at 1.90, and the recheck at ss judges setup with them at 1.90
too. The recovery itself times them at 1.10 and holds every cell on a path into or out of a macro at
its size, so that it gives away nothing on those paths. A recovery at 1.90 gave nothing anywhere
on the retimed netlist at 10.0 ns: the repair left the table read-back into ``u_engine.table_read_data``
at 0.182 ns, and the layout tool took back every call at margins from 0.45 down to 0.18 ns, with
those paths' cells held too (run record "Power recovery at 10.0 ns (release 1.5)"). The paths'
new wires after the recovery are still judged at 1.90, by the repairs after the routes and by the
recheck.
The 1.90 is the specification's figure, the register's clock-to-output ratio at ss (1.91). The
final layout is judged at 1.90 by the SRAM path report of ``make reports``, which reads every path
into and out of the macros at ss in func and shift, after the route mend stage, and fails under
zero slack (Layout reports, section SRAM paths at the macros' derate). The recheck's 0.18 ns at
1.90 is the floor that keeps that report over zero: it covers the route mend's new routes and the
sign-off's extraction, which read up to 0.171 ns under the stage on these paths. The read paths
are half-cycle paths, so at 10.0 ns they have 1.0 ns less than at 12.0 ns, and the report, whose
constraints take the period from design.json, shows that directly.

Take-back threshold, 0.2 ns. This is not a sign-off margin. Each round repairs its own mode to the
hold margin after the take-back, and the recheck judges the other mode by it. On ``70e31df`` the
shift round took back 449 cells and its hold repair added none. After that round the func hold
at every pin that a taken cell had fed was 0.128 ns or more, over the hold margin, where the
survey less the cells' delays had given 0.216 ns or more. The func round took back 3 cells, with
shift hold at ff 0.067 ns in the recheck. The figure was enough on this layout, but it was not
derived from the runs above, and a smaller one was not tried.

Release 1.2's figures that the stage kept before (a recovery floor of 0.45 ns, a repair to it
where the new routes left under 0.42 ns, hold at 0.13 ns in func and 0.14 ns in shift, and
rechecks at 0.06 ns of setup and 0.015 ns of hold) are no longer used. The recheck's 0.06 ns did
not cover the 0.171 ns of ``c4e495a``, nor its 0.015 ns the 0.039 ns of ``68f08ec``.

Results
~~~~~~~

On the 1.8 block build (``make final THREADS=8``, ``5_4_power.shift_round.log``,
``5_4_power.log`` and ``5_4_power.mend.log``) the shift round took back 1,083 hold cells and the
func round 10, and neither added any. The ECO's layout reached the func round with 0.125 ns of
setup at ss, and the round's repairs took it to 0.409 ns, 0.190 ns with the macros at 1.90. With
1,400 cells held on the macros' paths, none of the recovery calls resized a cell. The stage
buffered five nets for their slew, put 3 buffers beside SRAM inputs, and the new routes left
0.395 ns, which one more repair of 16 cells took to 0.421 ns (0.190 ns with the macros at 1.90).
The mend step found three SRAM address pins over their slew limit, buffered them and added no hold
cell. At tt with the timer's default activity the stage took the power from 128.20 to 128.71 mW
(+0.40%). The rechecks read 0.420 ns of setup at ss in func, 0.190 ns with the macros at 1.90, and
0.152 ns of hold at ff in both modes. The layout keeps 4,760 hold cells of 22,326.4 um2, 3.74% of
the standard-cell area (``make reports``). The sign-off's slack check reads +0.469 ns of setup at
ss in func and +18.755 ns in shift, and hold of 0.631, 0.282 and 0.149 ns in func and 0.584, 0.275
and 0.145 ns in shift at ss, tt and ff. Its power check gives 102.22 mW on the workload, under the
sign-off's goal of 104 mW, where ``make run-figures`` estimates 102.9 mW.

On the 1.8 compact build (``make final OUTLINE=compact THREADS=4``, the same logs) the shift round
took back 1,424 hold cells and the func round 19, and neither added any. The ECO's layout reached
the func round with 0.398 ns of setup at ss, and its repair took it to 0.414 ns. With 1,443 cells
held on the macros' paths, none of the recovery calls resized a cell, which left 0.414 ns of setup
at ss, 0.286 ns with the macros at 1.90. No SRAM input took a buffer beside it, and the new routes
left the same figures. The mend step found no pin over a limit and shift hold at ff at 0.120 ns,
and added one hold cell, which took it to 0.137 ns. At tt with the timer's default activity the
stage took the power from 130.90 to 130.89 mW (-0.01%). The power stage's rechecks read 0.414 ns of
setup at ss in func, 0.286 ns with the macros at 1.90, and 0.149 ns of hold at ff in func and
0.137 ns in shift. The root trunk stage (``5_5_root.log``, section Route mend) then set the eight
sector trunks of clk_core within 23.4 um of the root mux, up to 152.6 um before, which took the
divider's clock slew at tt from 0.1792 to 0.1462 ns on its own extraction. Its new routes left
0.407 ns of setup at ss (0.304 ns with the macros at 1.90), and one resized cell took it to
0.414 ns. Its rechecks read 0.414 ns of setup at ss in func, 0.304 ns with the macros at 1.90, and
0.149 ns of hold at ff in func and 0.120 ns in shift, which the stage, repairing setup alone,
leaves exactly at the hold margin. The layout keeps 4,340 hold cells of 20,504.7 um2, 3.43% of the
standard-cell area (``make reports``). The sign-off's slack check reads +0.557 ns of setup at ss in
func and +19.042 ns in shift, and hold of 0.597, 0.272 and 0.147 ns in func and 0.557, 0.248 and
0.118 ns in shift at ss, tt and ff. Its power check gives 102.76 mW on the workload, under the
sign-off's goal of 104 mW, where ``make run-figures`` estimates 103.5 mW.

The results of the stage on the layouts of releases 1.4 and 1.5 are in the run record "Release
1.5", section Power stage and antenna repair of releases 1.4 and 1.5.

Route mend
~~~~~~~~~~

The final stage reads the database that ``FINISH_FROM`` names: the power stage's on the block
outline, and on the compact outline that of the root trunk stage ``5_5_root``
(``flow/root_trunks.tcl``), which follows the power stage there. The divider is the one register
on the clk_core root net, which the root mux (a mux2_8) drives, so its clock slew follows the
net's whole load, and the sign-off judges it at tt against 150 ps. On the compact outline the
power stage's database holds the eight clkbuf_16 sector trunks of clk_core up to 152.6 um from the
root mux, in the channel between the south SRAMs, and their wires load the root net, where the
block's stand within 40.5 um. The stage reads the power stage's routed database, locks every other cell, legalizes the
trunks beside the root mux and routes the root net and the trunks' outputs again, with the antenna
passes of the other stages. Where the moved trunks leave setup at ss under the power stage's
margins on its own extraction, it repairs setup as the power stage does and routes the changes.
It stops where the divider's clock slew at tt is over 150 ps, and the power stage's rechecks then
judge setup, hold, slew and load in both modes at ss, tt and ff. Section Power recovery, Results,
gives its figures.

Release 1.4 had a route mend stage between the power stage and the final stage, which applied two
remedies listed for its layout, each for a fault that the sign-off's layout checks found and the
layout tool's own checks passed: a diode on one met4 net and an mcon keep-out
on one spare tie net. The flow now meets both faults at their cause and has no list. Both faults
came from the cell LEF. Release 1.4's flow read the kit's LEF, while the sign-off's antenna and
routing checks read the platform's merged LEF, which lists no gate area on ``diode_2`` and draws
the mcon cuts inside each cell. The layout stages and the one-corner sessions of the rechecks,
reports and views now read the merged LEF too
(``$FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef``).

Antenna margin. With the kit's LEF the layout tool's antenna check divided a wire's area by the
gate area of every pin on the net, the listed 0.4347 um2 of ``diode_2`` included, where the rule
divides by the gates alone and lets a diode only raise the allowed ratio. With n diodes on a net
whose gates have G um2, the tool read the rule's ratio divided by k = (G + 0.4347 n) / G, and a
repair that holds the tool's reading to (1 - m) of the allowed ratio holds the rule where (1 - m) k
is at most 1. On release 1.4's layout the sign-off read a met4 side-area ratio of 3071.81 against
its limit of 2952.08 at an inv_1 with one diode, where the tool read 1114.44 (k = 2.756), and the
flow kept a margin of 80%, which covered a reading up to five times under the rule.

The layout stages now read the platform's merged LEF, which lists no gate area on ``diode_2``, so k
is 1. On the final layout of the build described in the run record "Power recovery at 10.0 ns
(release 1.5)", section Antenna margin, the tool's verbose antenna check and the sign-off's read
750,033 pin and layer ratios with a non-zero reading alike: the tool's was never under the
sign-off's, equal on all but 4,755 and higher on those (mostly met1), and the allowed ratios were
the same on every one. A margin of 0 therefore holds the rule on the routes that a repair judges.
The repairs of the route, ECO, power and root trunk stages keep a margin of 10% for the wires drawn
after a stage's last pass, which only the sign-off's check judges. That figure was not derived from
a finding. On the same build the final layout held 1,751 diodes and 1,470 antenna load gates with
the margin at 80% and 119 and 34 with it at 10%, and the sign-off's antenna and routing checks pass
on the latter.

In release 1.4 each stage judged its last detailed routes by the tool's own check only, after
repairing on the global routes. Each of the repairing stages therefore repairs again on its detailed
routes and routes the result, until a pass adds no cell, and stops with an error if the fourth pass
still adds cells. Every pass is routed, since the repair also draws bridges on detailed routes
without adding a cell. SRAM inputs are the exception. The run-time views give each input 0.06 um2 of
gate, so the rule allows only about 100 um of met4 behind a small driver and 140 um behind a strong
one, and each diode raises the allowed ratio by only about 170: an address pin with two diodes on
about 164 um of met4 read 4624.27 against 4016.96. The power stage therefore puts a buf_2 beside
every SRAM input that more than 90 um of met4 reaches, so that the long run ends at an ordinary
gate. The sign-off's antenna check judges every build.

Cut spacing. The router can keep its vias only off the cuts that the cell LEF draws, and the kit's
LEF draws none inside a cell: a met1 pin is drawn without the mcons that join it to its li1. Where
one net reaches an li1 pin and a met1 pin of the same cell, the router could therefore land its
mcon on the li1 pin beside the other pin's hidden mcon. Release 1.4's router did so at pin A of a
spare xor2_2 whose inputs share the island's tie net, 0.17 um from the mcon of pin B, where the cut
spacing is 0.19 um. Neither the router nor its pin access has a setting that keeps a via off a cut
that the LEF leaves out (the tools' README, section Notes), so the remedy is the LEF itself: the
merged LEF draws each cell's mcons, and the router keeps its vias clear of them. In the placed
layout of run a1 of the run record "Route mend removed (release 1.5)", 298 cells have two or more
inputs on one net: the spare gates (xor2, or2, nor2, nand2, and2 and mux2) and spare flops, whose
inputs share a tie net, and scan flops whose D and SCD share one. The runs of that record, still
on the kit's LEF, and every release build since, on the merged LEF, both 1.8 builds among them,
pass the sign-off's routing check, which remains the only check of such a cut.

The run record "Route mend removed (release 1.5)" gives the antenna passes of its runs, on the
kit's LEF and on the platform's, and the run record "Release 1.5" those of the 1.5 release build.

On the 1.8 builds, with the platform's cell LEF and the margin of 10%, the passes on the detailed
routes added these diodes and antenna load gates, each stage repairing until a pass added none:

====================================  ============  ============
stage, pass on the detailed routes    block         compact
====================================  ============  ============
route, first and second pass          13, 0         16, 0
ECO func round                        0             0
ECO shift round                       1, 0          2, 0
power stage, shift round              0             0
power stage, func round               0             0
buffers beside SRAM inputs            3             0
root trunk stage                      -             0
final DEF: diodes, load gates         71, 17        60, 14
====================================  ============  ============

The counts come from each stage's log (``antenna pass`` lines) and the final DEF. The whole
sign-off run of each build passes its antenna and routing checks with no listed remedy.
