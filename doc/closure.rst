Closure of the known risks
==========================

Each risk that the requirements name is answered below by a figure of the final layout. Unless
a section names another run, the figures are those of the release build of 1.5 at the 10.0 ns
grade (``make final THREADS=8`` from ``36a76a4``), from ``make reports``, ``make
risk-paths`` and ``make setup-classes`` on it: the hold, clock, crossing and SRAM reports of
"Layout reports", and the worst paths of ``flow/closure_paths.tcl``, each mode and corner in a
session of its own with extracted wires and the constraints' derates. Slacks are in ns. Paths
that touch an SRAM rest on its typical-only view, derated by 10%, and are estimates. Release 1.4
put a clock gate ahead of every SRAM clock pin, so the figures that earlier editions took from
the layouts of ``a539a08`` and release 1.1 no longer describe the block and are replaced.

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
crossing check of ``make reports`` holds. The worst hold at ff in each direction
(``paths_func_ff_n40C_1v95.txt``):

==============================  ========  ==========================================  ===============
direction                       slack ff  path                                        clock arrivals
==============================  ========  ==========================================  ===============
clk_core to clk_half, gearbox   0.225     ``beat_data[51]`` to ``east_data[51]``      1.214, 1.250
clk_core to clk_half, reset     0.320     ``stopped_clear`` to a reset pin            1.113, 1.254
clk_half to clk_core, count     0.308     ``out_line_count`` to ``response_data``     1.115, 1.135
==============================  ========  ==========================================  ===============

Clock arrivals are at the launching and capturing register, at ff. The skew between the two trees
over every register pair that exchanges data, with the derates, is 0.490 ns at ss from clk_core to
clk_half and -0.236 ns back, and 0.159 and -0.084 ns at ff, against 0.6 ns (clock report of ``make
reports``). The 1.4 release build had 0.345 and -0.174 ns at ss. Every skew of the clock report is
within 0.5 ns at ss and ff in both modes, as on 1.4: clk_core's is 0.423 ns at ss in both modes,
and scan_clk's over the three trees the same. The branch has four regions, whose repeaters are
three clkbuf_8 and a clkbuf_2 (``make run-figures``). Without the derates the 180 crossing
registers end at 2.973 to 3.315 ns at ss and the clk_half sinks at 3.100 to 3.468 ns, a skew bound
of 0.495 ns (``make clock-figures``). The crossing check finds each of the 180 registers 5 cells
below the root mux and none behind a delay cell. clk_core's insertion at ss is 3.315 ns without the
derates and 3.481 ns with them, within the specification's 3.5 ns, and the clock report passes. The
run record "Crossing by construction in release 1.4" describes the earlier forms of the branch.

SRAM views and input slew
-------------------------

The macros are timed with the kit's typical view at every corner, with the margins of the
specification (section Memory timing), and their input slew is held to 0.20 ns by the run-time
Liberty copies (specification, section Input slew of the macros). The kit's tables stop at 0.04 ns, so every
SRAM setup, hold and clock-to-output figure below is extrapolated from flat tables and is an
estimate.

Worst slew at the macro inputs of the extracted final layout, in ns, from the SRAM slew report of
``make reports`` (``scripts/sram_report.py``, func, ``sram_pins_<corner>.txt``):

================  ============  =============================================  ===========
corner            worst         pin                                            clock pins
================  ============  =============================================  ===========
``ss_100C_1v60``  0.159 (addr)  ``u_start_rate_a.u_macro/addr0[3]``            0.136
``tt_025C_1v80``  0.095 (addr)  ``u_start_phase_a.u_macro/addr0[8]``           0.081
``ff_n40C_1v95``  0.069 (addr)  ``u_start_rate_a.u_macro/addr0[8]``            0.057
================  ============  =============================================  ===========

No data or control pin is over 0.20 ns at any corner, and the report passes. Each kind at ss:
``addr`` 0.159, ``din`` 0.144, ``csb`` 0.128 and ``web`` 0.124 ns; the mask pins are tied. The
power stage's mend step found five address pins of ``u_start_phase_a`` and ``u_start_rate_a``
over the limit, up to 0.34 ns at ``u_start_rate_a.u_macro/addr0[3]``, and buffered their nets
(``5_4_power.mend.log``), and the same stage put 6 buffers beside SRAM inputs at the end of long
met4 runs (section Route mend).

The worst slacks at the macros, in ns, with the constraints of the specification's margins (the
SRAM hold uncertainty of 0.075 ns among them). The macros' late derate of 1.90 is that of the
SRAM path report of ``make reports`` (``sram_paths_func.txt``), which reads every path into and
out of the macros at ss. The other rows are ``make risk-paths``:

===================================================  ========  ============================================
path                                                 slack     worst path
===================================================  ========  ============================================
read data to its register, setup at ss               0.654     ``u_start_rate_b.u_macro/dout0[28]`` to
                                                               ``u_engine.table_read_data[28]``
the same with a late derate of 1.90 on the macros    0.318     ``u_start_rate_b.u_macro/dout0[27]`` to
                                                               ``u_engine.table_read_data[27]``
into the macro inputs, setup at ss                   1.734     ``u_engine.source_din[19]`` to
                                                               ``u_start_phase_a.u_macro/din0[19]``
the same with a late derate of 1.90 on the macros    1.652     into ``u_start_phase_a.u_macro``
into the macro inputs, hold at ff                    0.336     ``u_engine.source_pin_address[3][1]`` to
                                                               ``u_curv_b.u_macro/addr0[1]``
===================================================  ========  ============================================

The read paths are half-cycle paths, so the 10.0 ns grade leaves them 1.0 ns less than 12.0 ns.
clk_core may reach its pin with a duty cycle of 48 to 52% (Interface, section Ports), which
shortens the low phase by up to 0.2 ns. The constraints time that phase at 5.0 ns and add the
0.2 ns to the setup uncertainty between opposite edges of clk_core, 0.56 ns in all. On this build,
timed before that uncertainty, the worst read path keeps 0.318 ns at 1.90, which covers a phase
0.2 ns short by 0.118 ns.
Every path into and out of the macros keeps positive slack at 1.90, in func and in shift, and
the report passes. Elsewhere the worst clk_core setup at ss is +0.188 ns at
``u_rot_v.in_phase_sin_high_e9[22]`` (``make run-figures``). The worst hold at ff is 0.119 ns in
func, at ``u_rot_h.sample_delay[4][25]``, and 0.097 ns in shift, and hold cells take 1.44% of the
standard-cell area, 1,441 cells of 8,250.4 um2 (hold report of ``make reports``).

Line-start notice
-----------------

A line start leads its first sample by exactly 8 cycles. The specification's table (section
"Line-start notice") spends them on the scheduler's decision (T+1), the entry fields (T+2), the line
attributes and the pin registers (T+3), two table reads with their data registered half a cycle
after the macros' falling edge (T+4 to T+6), the first phase P(0) (T+6) and the slope D(0) (T+8),
with one cycle to spare before the slope is first used. Every testbench run drives the notice at
exactly 8 cycles, and ``+test=workload`` does so for every line at full rate. The worst setup slack
of each stage at ss, on placed wires before the placement's repair and at the clock stage (``make
setup-classes``, ``setup_classes_placed.txt`` and ``setup_classes_cts.txt``) and on the final layout
(``make risk-paths``, ``paths_func_ss_100C_1v60.txt``):

============================================  ======  ===========  =====
stage (endpoints)                             placed  clock stage  final
============================================  ======  ===========  =====
scheduler decision (``u_sched``)              0.318   0.749        0.318
pin registers (address, chip select)          0.507   0.555        0.590
table read data                               1.120   0.354        0.654
first phase (``node_phase``)                  1.024   0.484        0.599
slope                                         0.559   0.747        2.156
============================================  ======  ===========  =====

The two reports group the endpoints by name and agree on every stage but the slope, whose class
takes the next slope (``next_slope``) where the risk path takes the slope register's enable
(``slope``). Every stage keeps positive slack at each point. Outside the notice the placement
missed setup before its repair in one class, the rotator's multiply (-0.193 ns, 2 endpoints). At
the clock stage every class passes, the least at the rotator's input register from its west port
(0.301 ns).

Scan chains across three trees
------------------------------

In shift mode scan_clk drives all three trees through their root muxes, and a chain passes from
one tree to another through a lockup latch. Two chains cross trees, with these hold slacks at ff
(``make risk-paths``, ``paths_shift_ff_n40C_1v95.txt``):

===================  =========================  ============  =============
latch                crossing                   into it, ff   out of it, ff
===================  =========================  ============  =============
``scan_lockup_0_0``  hclk tree to clk_core      1.139         25.110
``scan_lockup_7_1``  clk_core tree to clk_half  0.897         25.039
===================  =========================  ============  =============

The path into ``scan_lockup_7_1`` comes from the gearbox register ``u_gearbox.slot0_e12[32]`` and
has 3.034 ns at ss, and the one into ``scan_lockup_0_0`` from ``u_ahb.hrdata[27]``.

A synchronizer's first stage that ends its tree's run just ahead of a lockup latch would load the
latch beside its second stage, which the sign-off's crossings check refuses, and the stitch orders
the chains by place before the trees are built. The ECO's shift round therefore reorders the
routed chains (``flow/scan_reorder.tcl``): the nearest earlier flop of the same run moves to
just after the first stage, between it and the latch, by moving the heads of the scan links
alone, so that the placement and every clock tree stay as built. On the 1.4 release build it
moved ``u_rsp_fifo.u_sync_write_pointer.stage2[2]`` after ``stage1[0]``, ahead of
``scan_lockup_0_0``. On the 1.5 build no first stage ends a run ahead of a latch, and the round
moved nothing (``5_3_eco.log``).

``make scan-reorder-bad`` runs the reorder on the database that the round starts from, in two
cases. In the first it traces the chains from the links, rewires a copy so that the first stage
nearest a lockup latch ends its run just ahead of it, and writes a chain list that agrees with the
copy's links. The case passes only when the reorder has moved a flop in behind that first stage,
no first stage ends a run ahead of a latch, and the links are the list that the reorder writes. On
the 1.5 build it moves ``u_rsp_fifo.u_sync_write_pointer.stage1[0]`` from place 258 to 273 of
chain 0, and the reorder puts ``u_ahb.hrdata[27]`` between it and ``scan_lockup_0_0``. With the
move taken out of the reorder the case fails, since the first stage ``still ends its run ahead of
scan_lockup_0_0 in chain 0``, and with the links left as they were it fails with ``the links after
the reorder are not the chain list it wrote``. In the second case the chain list, made from the
chains as the first case traced them, puts a first stage ahead of a latch where the links do not.
The reorder must stop on the first link that does not match the list and write no list. On the
1.5 build it stops at the link from ``u_ahb.hrdata[27]`` to
``u_cmd_fifo.u_sync_write_peer_reset.stage1``, which passes another flop.

In func the paths from the functional clocks into the latches are false
(``constraints/bsync_lockups.sdc``). A latch is transparent while its clock is low, so a path from
the flop before it is a half-cycle path of that clock: release 1.1's worst setup path of the
sign-off was one, 0.1216 ns at ``scan_lockup_7_1/D`` at 12.0 ns, which half of 10.0 ns would leave
about 0.9 ns short. On the layout of the run record "Constraints and reports of the 10.0 ns grade",
read at 10.0 ns without the false path, the path from ``u_gearbox.beat_data[37]`` over six repeaters
reaches the latch 0.481 ns after it opens. The latch's value matters only in shift, since it feeds
nothing but the scan data input of the next flop, which scan_en at 0 leaves unread. ``make
lockup-proof`` (``flow/lockup_fanout.tcl``) proves that on the layout: it follows each latch's
output through buffers and hold cells and fails on any load that is not an SCD pin or a ``scan_out``
port, which ``make lockup-proof-bad`` shows on a copy with one latch wired to a flop's D input as
well. On the 1.5 build each latch loads one SCD pin alone (``u_start_rate_a.selected_last`` and
``u_gearbox.out_line_count[28]``), and the bad copy failed as intended. The equivalence proof with
scan_en at 0 covers the latches too. The paths out of the latches keep their one-period bound, and
scan_clk's paths into them stay timed in shift.

The worst scan-shift hold of all at ff is 0.097 ns in the hold report, at the scan input of
``u_seq_table.entries[22].fields[76]``. ``east_clk`` is a clock in shift as in func, so the report
no longer times the port as an output, where the 1.4 build read 0.080 ns against the late arrival of
scan_clk's reference register (Layout reports, section Differences from the sign-off). The
sign-off's worst shift hold at ff is +0.083 ns, at the same scan input. scan_clk's skew over the
three trees is 0.423 ns at ss, against 0.468 ns on the 1.4 build. ``make sim-scan`` shifts a pattern
through every chain of the final netlist in the simulator, in the order that the ECO's shift round
leaves, and compares it at the scan outputs, and ``make sim-scan-bad`` breaks chain 3. On the 1.5
build all eight chains of 1,355 flops passed in both the two-state and the four-state run, and the
broken copy failed in both.

Fixed latency
-------------

The specification's stage budget (section "Pipeline and latency") takes 14 clk_core cycles from
the west input register to the clk_half edge that launches the beat, against the limit of 16. A
stage added anywhere costs two cycles, since slot 0 is loaded and launched on clk_half edges, so
exactly one such pair is spare. The workload run of the testbench measures a latency of 14
cycles with a spread of 0 over every sample of three bursts (``FIGURE latency_cycles 14``,
``FIGURE latency_spread_cycles 0``). The retiming of release 1.5 spreads the converter over seven
stages and the rotator's multiply over two without adding a cycle, and the gate-level run of the
routed netlist of the 1.5 build, at 10.0 ns, prints the same figures (``make gate-sim``).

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
read under the stage, and the stage's margins must cover the largest of those.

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

On the 1.6 release build (``make final`` at 8 threads from ``5ec4fce``, against its whole
sign-off) the sign-off read 0.080 ns under the stage at func ss, on the west port
``west_data_h[24]`` (0.366 ns), more than the 0.06 ns that the setup margin allows for, so the
release keeps 0.016 ns over its 0.35 ns; the cause was not traced. In hold it read at most 0.014 ns
under the stage at ff, within the margin.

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

On the first layout of release 1.4 (commit ``70e31df``, ``make final``) the shift round took back
449 hold cells and added none, and the func round took back 3 and added none. The layout tool
would not remove 15 more clkbuf_1 hold cells that passed the threshold, which stay. The recovery
calls at 0.45, 0.40 and 0.35 ns stood and resized 4,542 cells, those at 0.65 and 0.50 ns were
taken back, and the others found nothing to resize, those below 0.35 ns with the worst path at
0.354 ns. The new routes of the resized cells then cost the rotator paths 0.17 ns and left
0.180 ns at ss with the macros at 1.90, which one more repair took to 0.182 ns. The layout ends with 1,658 hold cells of 8,536 um2, 1.53% of the standard-cell area.
The sign-off's slack check reads +0.449 ns of setup at ss in func and +0.112 ns of hold at ff in
func, +0.122 ns in shift, and the workload estimate of ``make run-figures`` is 86.5 mW against
86.8 mW with the stage of 1.3 (run record "Power stage margins (release 1.4)").

On the release build (flow of ``21f9e5f``, ``make final`` at 8 threads, ``5_4_power.log``) the
shift round took back 619 hold cells and the func round 26, and neither added any. The recovery
calls at 0.55 and 0.40 ns resized 2,278 and 665 cells. Their new routes left 0.130 ns of setup at
ss with the macros at 1.90, which one more repair took to 0.242 ns. The mend step found no pin
over a limit and the shift hold at 0.081 ns, and added nothing. The rechecks read 0.242 ns of
setup at ss in func, the same with the macros at 1.90, 0.118 ns of hold at ff in both modes and
0.080 ns at ``east_clk`` in shift. The layout keeps 3,042 hold cells of 14,399 um2, 2.52% of the
standard-cell area (``make reports``). On the final layout, after the route mend, the sign-off's
slack check reads +0.420 ns of setup at ss in func and +12.466 ns in shift, and hold of 0.537,
0.230 and 0.123 ns in func and 0.522, 0.229 and 0.120 ns in shift at ss, tt and ff. Its power
check gives 87.98 mW on the workload, where ``make run-figures`` estimates 89.4 mW.

On the retimed netlist at 10.0 ns (flow of ``e2b5eb5``, ``make final`` at 8 threads, run record
"Power recovery at 10.0 ns (release 1.5)"), the shift round took back 607 hold cells and the func
round 33. With 1,492 cells held on the macros' paths, the recovery calls at 0.25 and 0.20 ns
resized 2,792 and 1,105 cells, and the others resized none. Their new routes left 0.126 ns of
setup at ss with the macros at 1.90, which one more repair took to 0.192 ns. The rechecks read
0.192 ns of setup at ss in func, the same with the macros at 1.90, and 0.119 and 0.097 ns of hold
at ff in func and shift. The sign-off's power check gives 100.80 mW on the workload, where the
same flow with the recovery at 1.90 gave 106.82 mW, and the recovery alone, with the antenna margin
of 80%, 105.51 mW.

On the release build of 1.5 (``make final THREADS=8`` from ``36a76a4``), whose final DEF is that of
the build of ``e2b5eb5`` byte for byte, the power stage's logs (``5_4_power.log``,
``5_4_power.shift_round.log``) give the figures above. The mend step found five SRAM address pins
over their slew limit, buffered them and added no hold cell. At tt with the timer's default activity
the stage took the power from 132.02 to 125.82 mW (-4.70%). The layout keeps 1,441 hold cells of
8,250.4 um2, 1.44% of the standard-cell area (``make reports``). The sign-off's slack check reads
+0.237 ns of setup at ss in func and +18.294 ns in shift, and hold of 0.501, 0.216 and 0.114 ns in
func and 0.387, 0.157 and 0.083 ns in shift at ss, tt and ff. Its power check gives 100.80 mW on the
workload, under the sign-off's goal of 104 mW, where ``make run-figures`` estimates 101.5 mW.

Route mend
~~~~~~~~~~

The final stage reads the power stage's database. Release 1.4 had a route mend stage between the
two, which applied two remedies listed for its layout, each for a fault that the sign-off's layout
checks found and the layout tool's own checks passed: a diode on one met4 net and an mcon keep-out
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
The repairs of the route, ECO and power stages keep a margin of 10% for the wires drawn after a
stage's last pass, which only the sign-off's check judges. That figure was not derived from a
finding. On the same build the final layout held 1,751 diodes and 1,470 antenna load gates with the
margin at 80% and 119 and 34 with it at 10%, and the sign-off's antenna and routing checks pass on
the latter.

In release 1.4 each stage judged its last detailed routes by the tool's own check only, after
repairing on the global routes. Each of the three stages therefore repairs again on its detailed
routes and routes the result, until a pass adds no cell, and stops with an error if the fourth pass
still adds cells. Every pass is routed, since the repair also draws bridges on detailed routes
without adding a cell. SRAM inputs are the exception. The run-time views give each input 0.06 um2
of gate, so the rule allows only about 100 um of met4 behind a small driver and 140 um behind a
strong one, and each diode raises the allowed ratio by only about 170: an address pin with two
diodes on about 164 um of met4 read 4624.27 against 4016.96. The power stage therefore puts a buf_2
beside every SRAM input that more than 90 um of met4 reaches, so that the long run ends at an
ordinary gate. The sign-off's antenna check judges every build.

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
on the kit's LEF, and the release build of 1.5, on the merged LEF, all pass the sign-off's routing
check, which remains the only check of such a cut.

On run b of the run record "Route mend removed (release 1.5)" (commit ``289fdb5``, ``make final``
at 8 threads, clk_core at 10.0 ns on the 1.4 RTL), the route stage's repair on the global routes
added 673 diodes, and its first pass on the detailed routes found 5,674 nets over the margin, drew
7,571 bridges and added 950 cells. The first passes of the ECO rounds added 208 and 13 cells, and
those of the power stage's rounds 2 and 12, with 4 buffers at SRAM inputs. The final layout holds
1,130 diodes, 733 antenna load gates and 51 antenna buffers, and the sign-off's antenna and routing
checks pass on it (``--only antenna,routing``) with no listed remedy. Run a3, commit ``c1b07af`` at
4 threads, built the same final DEF byte for byte and passed both checks too.

On the release build of 1.5 (``make final THREADS=8`` from ``36a76a4``), with the platform's cell
LEF and the margin of 10%, the route stage's first pass on the detailed routes added 17 diodes and
load gates and its second none, the first ECO round's first pass added 2 and its second none, the
second round's pass none, and the power stage's shift round none and its func round 4 on its first
pass. The power stage put 6 buffers beside SRAM inputs at the end of long met4 runs. The final DEF
holds 119 diodes and 34 antenna load gates, and the whole sign-off run passes its antenna and
routing checks with no listed remedy.