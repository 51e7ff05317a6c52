Clock trees within the insertion targets
========================================

.. image:: pictures/clock-trees-final.png
   :width: 600

.. image:: pictures/clock-trees-clock-nets.png
   :width: 600

The second picture shows the clock nets alone: the trunks run up the south pin gap from the root
muxes and fan out over the band to their hubs, and the hclk trunks leave the north gap.

How the runs were judged
------------------------

Each run was built with ``make final`` from the commit or working state named, on 8 threads, and
judged at the clock stage (``4_1_cts``, placed wires) by the clock figures that the stage now writes
(``flow/clock_figures.tcl``; before commit 772ce23 by the same procedure run as
``flow/clock_judge.tcl`` on the stage's database), and on the final layout by ``make reports``
(extracted wires). From commit 772ce23 on, the route stage writes the same figures after global
route (``5_1_global_route.clock_figures.txt``). Figures are ns at ss without the derates, the
latest sink of each clock. Runs 1 to 6 were uncommitted states of the flow files between 56a6757
and 772ce23, marked so in the table, and their figures cannot be repeated from a commit. The
changes kept from them are in 772ce23 (run 7).

===  =========================================================  =================  ===============  =====================
run  change                                                     clock stage        final layout     crossing skew, final
                                                                clk_core/clk_half  clk_core/half    (core to half / back)
===  =========================================================  =================  ===============  =====================
0    release 1.0 flow rebuilt (56a6757)                         5.11 (derated)     5.077 / 4.947    0.134 / 0.125
1    tree builder's own clock-gate copies (its documented       4.42 (derated)     4.427 / 4.522    0.404 / 0.374
     option; 28 copies) (uncommitted)
2    gates copied by the flow's script (12 registers, 300 um),  4.336 / 4.403      not routed       -
     tree builder above (uncommitted)
3    trees built by the flow from the sinks up, trunks of 700   4.430 / 4.748      not routed       -
     um from the root, divider beside the root (uncommitted)
4    one trunk per hub, repeaters as the farthest hub needs     3.869 / 4.705      not routed       -
     (uncommitted)
5    fan buffers at the root, repeaters per hub's distance      2.876 / 4.096      not routed       -
     (uncommitted)
6    divider sdfxtp_4 with its next-state gate beside it        2.861 / 3.655      not routed       -
     (uncommitted)
7    hub and crossing balance, scan_clk trunk (772ce23)         3.300 / 3.626      3.509 / 3.748    0.486 / 0.453
8    root mux at the top of the pin gap, copies of 8 in 250 um  3.758 / 3.914      3.825 / 3.828    0.329 / 0.276
     (taken back: the port's wire cost more than the trunk)
9    balance aims fixed, no chasing (copies of 8 in 250 um)     3.478 / 3.830      3.573 / 3.916    0.684 / 0.675
10   last repeater drives the hub's loads (clk_half, then       3.186 / 3.661      3.418 / 3.631    0.482 / 0.548
     clk_core) (f040088)
11   tree nets named apart from their cells (450697b)           -                  3.411 / 3.658    0.525 / 0.275
12   copies of 6 in 150 um, hclk mux at its port                3.258 / 3.711      3.262 / 3.746    0.733 / 0.657
13   crossing aims 3.48 and 3.52 ns derated, shift realigned    -                  3.365 / 3.730    0.560 / 0.507
     in the ECO (0b952b3)
14   trunks on a wide, double-spaced rule (taken back)          -                  3.546 / 3.907    0.530 / 0.460
15   ECO delay cells sized for clock slew (51e1d77)             3.384 / 3.708      3.373 / 3.731    0.552 / 0.512
16   clk_core's first level aimed at 3.23 ns derated, near the  -                  3.446 / 3.776    0.466 / 0.463
     crossing registers (taken back: no fewer ECO cells)
17   ECO antenna repair frees the clock nets (0d1923f; flow of  3.384 / 3.708      3.373 / 3.735    0.551 / 0.512
     the final layout at 0217bdd)
===  =========================================================  =================  ===============  =====================

Runs 0 and 1 give the clock stage's figure as the layout tool's clock latency report, with the
derates; the others the judging procedure's, without them. The full figures of the final flow, the
20 latest sinks of each tree with their places and the latest paths hop by hop at the clock stage,
after global route and on the final layout, are in runs/clock_trees_figures.txt; of the earlier
runs only the figures above and the paths quoted below are kept.

What each change gained
-----------------------

Release 1.0's trees were the tree builder's: a binary trunk of seven hops from the root mux, three
or four levels behind each of the 64 sequence-table clock gates, whose 114 registers the placement
interleaves over about 1,000 by 600 um, and the divider on the east side. The runs took the three
changes of the budget (run record "Clock budget of release 1.0", section Conclusions) in turn:
copies of the clock gates by location, trunks that no builder rebuilds, and clk_half from beside
the clk_core root.

* Clock-gate copies. The tree builder's own copies (run 1) gained 0.65 ns on clk_core, but it made
  only 28 and still built three levels behind most gates. Copies by the flow (run 2) gained
  nothing while the tree builder built above them, since it resized them to sdlclkp_1, built two
  levels behind each and eight above. Both runs were uncommitted states, so these figures cannot
  be repeated. Together with the flow's own trees, first committed in 772ce23 (run 7), the copies
  give each gated register one gate copy behind a first-level buffer, like an ungated register
  behind its leaf.
  Smaller copies (run 12: 6 registers in 150 um, 1,985 copies) took clk_core from 3.411 to 3.262
  ns and held the register clock slew under sign-off's 150 ps at tt, where copies of 8 in 250 um
  had left 1,272 pins at up to 224 ps.
* Trunks that no builder rebuilds. A repeated trunk from the root to each hub, with fan buffers
  at the root, took the clock stage from 4.336 ns (run 2) to 2.876 ns (run 5), and the root mux
  alone could not drive 42 trunks (0.90 ns with a 0.91 ns slew in run 4). These figures come
  from uncommitted states and cannot be repeated. The first commit with the trunks and fan
  buffers, 772ce23 (run 7), gave clk_core 3.300 ns at the clock stage and 3.509 ns on the final
  layout against 5.077 ns for run 0, with every change kept from runs 2 to 6 together. Letting
  the last repeater drive the hub's loads (run 10) saved a stage: the clk_core hubs' aim fell
  from 3.482 to 3.232 ns and clk_half's from 3.949 to 3.743 ns with the derates. A wide,
  double-spaced rule on the trunks (run 14) made them slower, 0.18 ns on both clocks, because the
  wider wire adds more capacitance than its lower resistance saves at these lengths, so the
  trunks keep the default rule.
* clk_half from beside the clk_core root. The divider beside the root (from run 3) alone left
  clk_half at 4.1 ns, since its next-state gate stayed 720 um away and the sdfxtp_1 took 1.04 ns
  to drive it. With the gate beside it and the divider at sdfxtp_4 (run 6) clk_half came to
  3.655 ns at the clock stage. Runs 3 to 6 were uncommitted states, so these figures cannot be
  repeated. The divider at sdfxtp_4 with its gate beside it was first committed in 772ce23 (run
  7), which gave clk_half 3.626 ns at the clock stage and 3.748 ns on the final layout, against
  4.947 ns for run 0. The final clk_half is 3.731 ns, 0.27 ns under its target.

Balance and crossing
--------------------

clk_half starts the divider's 1.1 ns later than clk_core and ends about 0.4 ns after clk_core's
other registers, so the 179 clk_core registers that exchange data with clk_half are delayed
toward it, without passing clk_core's target. Balance aims that followed the latest delayed sink
(runs 7 and 8) chased their own overshoot: the ECO added 1,211 clock cells in run 7 and raised the
latest register by 0.05 ns. With fixed aims (run 9 on) each step aims at the latest sink before it.
The crossing is the tightest figure: the final layout's 0.552 ns (clk_core to clk_half) leaves
0.048 ns to the 0.6 ns target, and clk_core's 3.373 ns leaves 0.127 ns.

Faults found on the way
-----------------------

* The tree stage first named each new net after its cell. Sign-off's parasitics then gave such a
  net no wire: a 1,100 um trunk net read 8 fF where the flow's extraction gave 121 fF. Its timing
  saw clk_core 0.26 ns early, which showed as a hold miss of 0.056 ns in shift at ff on a Gray
  pointer path and a setup miss of 0.017 ns on a gate copy's enable (``signoff run --only
  slack``, run 10). With the nets named ``clknet_<cell>`` (run 11) both pass::

      FAIL  slack        45 of 48 items passed, 130 s                        run 10
      PASS  slack        48 of 48 items passed, 128 s                        run 11

* Repairs after the tree resized the root muxes to mux2_2 and put max-length buffers on the scan_clk
  wire to the north mux (run 3, an uncommitted state that cannot be repeated). Since 772ce23 (run
  7) every tree cell and net is dont_touch once built, and scan_clk reaches the hclk mux on a
  trunk of its own.
* The shift skew rose to 0.699 ns once the func round's balance had moved clk_core's mean; the
  shift round now realigns the three trees. It gave 0.375 ns in run 13 (0b952b3), where it came
  in, and the clock report gives 0.410 ns over the three trees on the final layout.
* The hand-off check read clk_core's insertion in the Liberty view against clk_core's own
  registers, while the view's clock tree path takes in clk_half's, now the latest. It now takes a
  port's generated clocks and the offset of the SDC's driving cell at the first sink.
* The routed netlist's equivalence check ran out of its budget on the copies (1,987 registers
  without partner), also when told to read clock gates as enables and to let registers take
  copies of their gate. The check's copy of the netlist now has the copies merged into their gates
  by ``scripts/merge_gate_copies.py``, once it has shown each copy's enable, test enable and clock
  to be its gate's through buffers and inverter pairs; the merged netlist was proved equal to the
  RTL in 80 s (``make eq-final``), and a copy rewired to another enable stops the merge (``make
  eq-merge-bad``).
* The whole sign-off of run 15 failed only its antenna check: ten leaf nets of the ECO's clock
  delay cells broke the side-area ratio on met3 (up to 619 against 400). The repair had skipped
  them, since the ECO marks the trees' nets dont_touch; the ECO now frees the clock nets for the
  antenna repair alone, which added 24 diodes more (372 against 348), and the check passes (run
  17)::

      FAIL  antenna      0 of 1 items passed, 189 s                          run 15
      PASS  antenna      1 of 1 items passed, 209 s                          run 17

Final layout
------------

The figures of the final layout built by the flow of commit 0217bdd (``make reports``, ``make
clock-figures``):

==========  =======  ===========  =========  ==========  ========
clock       corner   latest       derated    skew        target
==========  =======  ===========  =========  ==========  ========
clk_core    ss       3.373        3.542      0.344       3.5
clk_half    ss       3.735        3.921      0.186       4.0
hclk        ss       1.969        2.067      0.163       3.5
clk_core    tt       1.891        1.985      0.251       -
clk_half    tt       1.995        2.095      0.098       -
clk_core    ff       1.261        1.325      0.190       -
clk_half    ff       1.304        1.369      0.066       -
==========  =======  ===========  =========  ==========  ========

The clock report gives the crossing skew as 0.551 ns (clk_core to clk_half) and 0.512 ns (back)
at ss, and the shift skew over the three trees as 0.410 ns. Latest clk_core path at ss (judging
procedure, extracted)::

    driver                          cell             fanout  span um  delay  arrival
    clk_core                        port                  2      122  0.000    0.000
    u_clk_mux_core.u_cell           mux2_8                8       27  0.419    0.516
    clk_core_tree_fan_2             clkbuf_16             8       93  0.362    0.879
    clk_core_tree_trunk_20_0        clkbuf_16             2      813  0.372    1.254
    clk_core_tree_delay14006        clkdlybuf4s50_1       1        6  0.855    2.122
    clk_core_tree_delay14188        clkbuf_1              1        7  0.236    2.358
    clk_core_tree_l1_35             clkbuf_16             5      273  0.331    2.690
    clk_core_leaf_8                 clkbuf_16             2       22  0.233    2.925
    crossing_delay14362             clkbuf_1              1        5  0.145    3.070
    crossing_delay14389             clkbuf_1              1        4  0.151    3.221
    crossing_delay14333             clkbuf_1              1        6  0.152    3.373
    (sink u_core_rst_sync.u_sync.stage2$_DFF_P_/CLK)

The latest clk_core registers are crossing registers on their delay cells; the latest clk_half
sinks are the east output registers at the east edge. Global route gave 3.429 and 3.801 ns, the
clock stage 3.384 and 3.708 ns.

Whole sign-off
--------------

``signoff run signoff/bsync.toml --record`` on the build of commit 0217bdd, in the project folder
with the locked limits in reach (29 checks, the lock check among them), wrote the figures of
runs/signoff.csv::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 137 s
    PASS  slack        48 of 48 items passed, 163 s
    PASS  antenna      1 of 1 items passed, 209 s
    PASS  clocks       16 of 16 items passed, 332 s
    PASS  ir           2 of 2 items passed, 548 s
    PASS  rtl          7 of 7 items passed, 559 s
    PASS  lvs          216 of 216 items passed, 1501 s
    PASS  drc          3 of 3 items passed, 1553 s
    SIGNOFF PASS bsync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures against release 1.0 (e928fd8):

=====================================  ===========  ============
figure                                 1.0          1.1
=====================================  ===========  ============
setup slack, func at ss                +1.136 ns    +0.116 ns
hold slack, ff, sign-off               +0.105 ns    +0.108 ns
hold slack, ff, shift, project report  0.051 ns     0.066 ns
standard-cell area                     568,680 um2  626,924 um2
cells, fill, taps and decaps aside     49,728       52,884
power, workload                        114.4 mW     135.4 mW
clock power, workload                  -            31.5 mW
static IR drop                         0.418%       0.609%
=====================================  ===========  ============

The worst setup path at ss ends on the lockup latch ``scan_lockup_7_1``, half a cycle from a
gearbox register, with 5.45 ns that the latch could borrow unused; the worst register path has
0.351 ns (``u_regs.command_address`` to ``response_data``) and the worst clock gate enable
0.394 ns, since a gate copy's clock arrives a gate's delay before its registers'. The standard
cells grew by 58,000 um2 and the power by 21 mW: the gate copies take 44,700 um2 and the ECO's
clock delay cells 36,500 um2, while the hold cells fell from 28,300 to 15,900 um2.

The worst hold slack of 1.1 in each mode and corner, from the sign-off's slack check and from the
project's hold report (``make reports``), which times ss and ff only:

=====  ======  =========  ==============
mode   corner  sign-off   project report
=====  ======  =========  ==============
func   ss      +0.464 ns  0.521 ns
func   tt      +0.225 ns  not timed
func   ff      +0.108 ns  0.108 ns
shift  ss      +0.521 ns  0.310 ns
shift  tt      +0.220 ns  not timed
shift  ff      +0.108 ns  0.066 ns
=====  ======  =========  ==============

The project's report is lower in shift because its worst path there is the ``east_clk`` output,
which it times against the late arrival of scan_clk's reference register where the sign-off takes
the early one ("Layout reports", section "Differences from the sign-off"). In func at ss its
worst path, a crossing into ``u_gearbox.east_tag[5]``, keeps more slack than the sign-off's worst.

The project's checks on the same build (``make reports reports-bad risk-paths final-checks
sim-xcheck sim-reset-bad sim-fifo sim-fifo-bad sim-scan sim-scan-bad clock-figures``) all passed:
the clock report says "clock targets met", the hold buffers are 2.54% of the cell area (3,059
cells), the SRAM input slews are within 0.20 ns at every corner, the merged routed netlist is
proved equal to the RTL, and the gate-level runs print the RTL's figures.

Release run
-----------

``make signoff`` in a fresh clone of the release commit fbf786d, beside the locked limits and with
an empty ``HOME``, took 41 minutes on 8 threads and ended with exit 0: ``SIGNOFF PASS bsync: 30
passed`` (the record check 21 of 21 within 2% of runs/signoff.csv), the clock report's "clock
targets met" with the figures above, and every other project check passing. Its synthesized and
routed netlists are byte for byte those of the build above. The lock check passed 2 of 2 items, and
the commits after the release change documents and comments only.

Changes of the release
----------------------

* The clock trees are built by the flow's own stage in place of the tree builder (Clocks, section
  Structure): each clock gate is copied once per cluster of at most six of its registers within 150
  um (1,985 copies), the trees are built from the sinks up, each hub is joined to the root by a
  repeated trunk of its own whose last repeater drives the hub's loads, and the divider, its
  next-state gate and the clk_half root mux stand beside the clk_core root mux. The trees are
  balanced at the clock stage, the clk_core registers that exchange data with clk_half are aimed at
  clk_half, and the ECO rounds balance once more on extracted wires and realign the three trees for
  scan_clk. The 17 runs above judged each change at the clock stage, after global route and on
  the final layout.
* Findings of a reading of 1.0: the clock attempts record agrees with the closure record and the
  README run by run; the clock figures are a committed stage output and a make target (``make
  clock-figures``); the run-time SRAM views and the transition limit on the SRAM inputs (0.20 ns
  in the views, 0.161 ns worst on the layout) are stated in the hand-off notes and the closure
  page, with a report of the worst slew per corner; the SRAM margins are derived in the
  specification (section Memory timing), and the SRAM hold uncertainty is now 0.075 ns as derived
  there, in one constraints file that both modes read; the worst hold is given per mode and
  corner; the records speak of the tree builder and point to the tool notes for its options; the
  floorplan page derives the script's numbers, and the clock page the tree stage's.
* The routed netlist's equivalence check merges the clock-gate copies back into their gates once
  a script has shown their inputs to be the gate's, and the hand-off check counts a port's
  generated clocks.

Release figures
---------------

Every figure comes from the layout that the flow of commit ``0217bdd`` builds, the whole sign-off
run on it (SIGNOFF PASS, 29 checks, the lock check among them) and the project's checks on the
same build (sections Final layout and Whole sign-off).

===========================================  ===============  ==================================
Figure                                       Limit            Result
===========================================  ===============  ==================================
throughput                                   2 per cycle      2.000 samples per cycle
latency                                      16, constant     14 cycles, spread 0
setup, ss, func and shift                    0 ps             +0.116 ns (func), +12.70 ns (shift)
hold, ss and ff, func and shift              0 ps             +0.108 ns at ff (sign-off),
                                                              0.066 ns in shift at ff (report),
                                                              section Whole sign-off
hold buffers                                 8% of cells      2.54%
skew in each domain                          0.6 ns           0.410 ns at most (scan_clk)
skew clk_core to clk_half at the crossing    0.6 ns           0.551 ns
insertion at ss, clk_core                    3.5 ns           3.373 ns
insertion at ss, hclk                        3.5 ns           1.969 ns
insertion at ss, clk_half from clk_core      4.0 ns           3.735 ns
SRAM input slew at ss                        0.20 ns          0.161 ns
static IR drop                               3% per rail      0.609%
power, workload                              none             135.4 mW
die                                          1.6:1, 46%       3012.08 x 1890.36 um, 46.0%
===========================================  ===============  ==================================

Insertion is given without the 5% late derate, as the targets are judged (3.542 and 3.921 ns with
it). The crossing skew keeps 0.049 ns and clk_core's insertion 0.127 ns to their targets. Paths
through the SRAMs rest on their typical-only views, derated by 10%, and are estimates. The worst
hold of each mode and corner stands in section Whole sign-off.