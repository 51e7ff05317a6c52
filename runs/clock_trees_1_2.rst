Clock trees for power and area (release 1.2)
============================================

.. image:: pictures/clock-trees-1-2-final.png
   :width: 600

.. image:: pictures/clock-trees-1-2-clock-nets.png
   :width: 600

The second picture shows the clock nets of the final layout as lines from each driver to its
loads: the eight sector trunks fan out from the root mux in the south pin gap to their branch
repeaters, the dense band is the sequence table's gated leaves, and the clk_half trunks run from
the same gap to the gearbox at the east edge (``make clock-picture``; the clock stage's own picture
is pictures/clock-trees-1-2-cts-clock-nets.png).

How the runs were judged
------------------------

Each run was built with ``make final`` from the commit named, on 8 threads, and judged at the clock
stage (placed wires) and after global route by the run figures that those stages write
(``flow/run_figures.tcl``: workload power at tt from the synthesized netlist's workload activity,
clock cells by kind, insertion, skew and crossing, hold cells, setup and hold slack), and on the
final layout by ``make reports``, ``make clock-figures`` and ``make run-figures``. The skews below
are the clock report's, on arrivals with the 5% late derate; insertion is without it. The power
estimate read 1.1 mW over sign-off's on the 1.1 layout (Layout reports, section Run figures), so
sign-off's own power check judges each candidate.

===  =======  ============================================  ===============  ==================  =============  =====  ===========  =================
run  commit   change                                        insertion ss     skew ss             crossing ss    shift  ECO clock    power, workload
                                                            core/half/hclk   core/half/hclk      to half/back   skew   cells        (sign-off)
===  =======  ============================================  ===============  ==================  =============  =====  ===========  =================
0    0217bdd  release 1.1                                   3.373/3.735/     0.361/0.195/0.171   0.551/0.512    0.410  3,359        135.4 mW
                                                            1.969
1    cfcc6b4  sectors, gate copies of 24 registers in       3.272/3.281/     0.386/0.302/0.335   0.367/0.256    0.521  789          not run
              400 um with leaves, sizing and balance by     1.397
              size, east_clk mux
2    19e9ee8  run figures at the clock stage, power         3.283/3.289/     0.396/0.304/0.339   0.380/0.241    0.533  789          118.9 mW
              recovery stage                                1.400
3    51c22dd  ECO windows on every tree (clk_half and       3.406/3.307/     0.389/0.201/0.445   0.251/0.189    0.510  1,592        not run
              hclk a quarter of the target), taken back     1.671                                                                   (estimate 121.5)
4    111e402  leaf slew within 0.20 ns at ss; ECO window    3.279/3.274/     0.363/0.350/0.346   0.317/0.220    0.477  1,003        119.7 mW
              on clk_core alone                             1.413
5    a539a08  clk_half leaves wait at the tree stage        3.304/3.255/     0.355/0.192/0.347   0.266/0.088    0.388  1,160        119.99 mW
                                                            1.411
===  =======  ============================================  ===============  ==================  =============  =====  ===========  =================

Runs 1, 2 and 4 were rebuilt from their commits at the end, each in a checkout of its own on 8
threads, and gave the clock report figures above again to the last digit; the table below
comes from those rebuilds. Run 1 predates the run figures, so they were taken with the
procedure of run 5 on its clock-stage and final databases (``flow/run_judge.tcl``); runs 2, 4
and 5 wrote them in their own stages. Run 3 was not rebuilt, so of it only the figures above are
kept. Powers are the tool's estimate at tt on the workload (sign-off's in parentheses), areas um2.

====  ==================  ==============  ================  =================  ============  ===============
run   point               power / clock   clock cells       standard cells     hold cells    setup, func ss
====  ==================  ==============  ================  =================  ============  ===============
1     clock stage         120.1 / 15.2    2,768 / 37,941    536,705            513 / 4,497   +0.290 ns
1     final               120.4 / 16.0    3,695 / 45,113    564,834            2,436 /       +0.179 ns
                                                                               13,041
2     clock stage         120.1 / 15.2    2,768 / 37,941    536,705            513 / 4,497   +0.789 ns
2     global route        120.0 / 15.2    2,768 / 37,941    537,174            741 / 6,326   +0.299 ns
2     final               120.2 / 16.0    3,695 / 45,113    559,129            2,436 /       +0.213 ns
                          (118.86)                                             13,041
4     clock stage         121.1 / 15.6    2,805 / 40,501    540,969            466 / 4,294   +1.548 ns
4     global route        121.2 / 15.6    2,805 / 40,501    543,739            755 / 6,290   +0.834 ns
4     final               121.1 / 16.4    3,958 / 49,276    563,552            2,739 /       +0.146 ns
                          (119.69)                                             14,136
5     clock stage         121.0 / 15.6    2,811 / 40,524    540,605            467 / 4,298   +1.548 ns
5     global route        121.2 / 15.5    2,811 / 40,524    543,342            749 / 6,269   +0.839 ns
5     final               121.3 / 16.6    4,098 / 50,502    565,635            2,828 /       +0.354 ns
                          (119.99)                                             14,536        (sign-off)
====  ==================  ==============  ================  =================  ============  ===============

Runs 1 and 2 have the same trees and ECO; run 2's power stage downsized 2,950 cells and its
final area is that stage's. The clock nets of the final layouts of runs 1, 2 and 4 are in
pictures/clock-trees-1-2-run1-clock-nets.png, -run2- and -run4-; the latest paths hop by hop
stand in each rebuild's ``make clock-figures`` output, and that of run 5 below.

Three trials were scratch states of the flow files and cannot be repeated from a commit; no
change rests on them alone. Leaf delay cells on hclk as well as clk_half took hclk's skew to
0.502 ns, since its leaves near the port lead by less than the smallest delay cell. Hubs of 16 in
400 um in place of 12 in 300 um took clk_core to 3.423 ns and the power estimate from 121.3 to
121.8 mW (more hold cells behind the slower hubs). Gate copies of 32 registers in 500 um (509
copies) took clk_core to 3.503 ns, over its target. Before run 1, the structure was chosen at the
clock stage alone, on uncommitted trials: trunks of three repeaters per region (4.07 ns at
placement, 32 regions on the root mux) gave way to eight sectors with a branch repeater per hub
(3.19 to 3.29 ns), and sizing balance took the earliest clk_core sink from 2.09 to 2.85 ns at
placement.

What each change gained
-----------------------

* Sectors. Eight trunks from the root, each shared by the 14 to 18 hubs of its sector through
  branch repeaters at its centroid, replace the 54 separate trunks (96 repeaters) and seven fan
  buffers of 1.1. The RTL stayed frozen, and the stage follows the 1.2 clock plan (section Planned
  paths and clock power).
  The root mux drives eight trunks and the divider (0.42 ns), so clk_half starts earlier too.
* Gating high. Gate copies of 24 registers in 400 um, each driving leaves of its own group, cut
  the copies from 1,985 to 623. The sequence table's 1,215 gated leaves sit below the gates and
  are idle over the workload's traffic, where 1.1's copies took every cycle at their clock pins.
* Sizing by load and balance by size. Leaves of 16 registers are clkbuf_8 where 1.1 used clkbuf_16,
  and near sectors are slowed by weaker trunk, branch and hub cells rather than by delay cells:
  the balance resized 1,031 clk_core cells, and 292 first-level cells and 6 clk_half leaves wait
  on a delay cell. The routed ECO adds 1,160 cells (3,359 in 1.1), at leaves whose light loads
  no size can slow.
* Crossing by structure. clk_half's tree has three stages fewer than clk_core's below the root,
  which the divider takes up, and the crossing registers have their own branch, aimed at the mean
  clk_half sink. No crossing register needed a delay cell in the ECO (179 registers and 0.45 ns of
  aims in 1.1), and the crossing skew fell from 0.551 to 0.266 ns.
* Leaf slew. Run 2 failed sign-off's clocks check with 82 register clock pins over 150 ps at tt
  (169.6 ps at worst): the balance had let leaves reach 0.25 ns of slew at ss. With 0.20 ns (run 4)
  the check passes (143.2 ps at worst).

Faults found on the way
-----------------------

* The east_clk mux drove the port directly in run 1. Sign-off's electrical check wants a buffer
  between logic and a port, so the mux now feeds the port buffer (run 2 on)::

      FAIL  electrical   18 of 19 items passed                                run 2
              fail port_buffers: 1 ports meet logic with no buffer or pad between: east_clk
      PASS  electrical   19 of 19 items passed                                run 4

* The power recovery stage's rechecks found a repair buffer of the routed rounds over the 1.5 ns
  slew limit at ss on a net that an antenna load cell had joined; the stage now repairs slew and
  load with 30% in hand before its rechecks.
* With the gate copies clocked a copy and a leaf ahead of their registers, the gate enables lost
  margin: in a scratch state before run 3 a copy's enable missed setup by 0.050 ns in the power
  stage's recheck, after the ECO's clock cells had delayed its launching register. The ECO's
  setup repair keeps margin in hand since (0.2 ns in run 3, 0.1 ns from run 4, where the repair
  finds nothing to do).
* Run 2's sign-off antenna check failed on two data nets (side-area ratio on met3 and met4, up to
  22% over). A larger margin on the antenna repair added antenna load cells that broke the slew of
  weak drivers, so it was left at 75%; from run 4 on the check passes with the layout as built.

Final layout
------------

The figures of the final layout built by the flow of commit a539a08 (``make reports``, ``make
clock-figures``, ``make run-figures``):

==========  =======  ========  ========  =========  ========
clock       corner   latest    derated   earliest   skew
==========  =======  ========  ========  =========  ========
clk_core    ss       3.304     3.469     2.966      0.338
clk_half    ss       3.255     3.418     3.072      0.183
hclk        ss       1.411     1.482     1.081      0.331
clk_core    ff       1.180     1.239     1.024      0.156
clk_half    ff       1.143     1.200     1.070      0.073
hclk        ff       0.506     0.531     0.383      0.123
==========  =======  ========  ========  =========  ========

Run figures at the three points (workload power at tt is the layout tool's estimate):

================================  ===============  ===============  ===============
figure                            clock stage      global route     final layout
================================  ===============  ===============  ===============
power, estimate (sign-off)        121.0 mW         121.2 mW         121.3 (119.99) mW
clock power, estimate             15.6 mW          15.5 mW          16.6 mW
clock cells                       2,811            2,811            4,098
clock cell area                   40,524 um2       40,524 um2       50,502 um2
standard-cell area                540,605 um2      543,342 um2      565,635 um2
hold cells                        467, 4,298 um2   749, 6,269 um2   2,828, 14,536 um2
setup slack, func at ss           +1.548 ns        +0.839 ns        +0.354 ns (sign-off)
clk_core latest / skew (plain)    3.069 / 0.460    3.118 / 0.514    3.304 / 0.338
================================  ===============  ===============  ===============

Clock cells of the final layout by kind (``make run-figures``): 139 trunk and branch repeaters,
131 hubs, 64 first-level buffers, 1,418 leaves, 623 gate copies and the 67 netlist gates, 292
tree-stage and 1,160 ECO delay cells on clk_core, 6 trunks, 19 leaves and 8 delay cells on
clk_half (6 tree-stage cells at its leaves and 2 on the east_clk shift branch), 6 trunks and 22
leaves on hclk. Latest clk_core path at ss (extracted)::

    driver                                          cell       fanout  span um  delay  arrival
    clk_core                                        port            1       28  0.000    0.000
    u_clk_mux_core.u_cell                           mux2_8          9       66  0.423    0.461
    clk_core_tree_trunk_3_0                         clkbuf_16      16     1512  0.575    1.040
    clk_core_tree_trunk_3_branch_10                 clkbuf_4        2      382  0.750    1.873
    clk_core_tree_hub_50                            clkbuf_4        3       84  0.489    2.370
    clk_core_tree_delay12333                        clkbuf_1        1       13  0.236    2.607
    gate_copy_2_u_seq_table_entries_43__u_icg_u_cell sdlclkp_1      1        7  0.332    2.939
    clk_core_tree_leaf_437                          clkbuf_16      12      240  0.337    3.276

The latest path is a near branch that the balance slowed by its size and a first-level delay cell,
and that the routed wires made 0.13 ns later than the placed estimate; the structure's own fastest
path to the far sectors is about 0.2 ns shorter.

Weaknesses
----------

* hclk's skew is 0.347 ns at ss and 0.129 ns at ff on the clock report, against release 1.1's
  0.171 and 0.061 ns, and clk_half's 0.077 ns at ff against 0.069 ns: their margins to the 0.6 ns
  target are smaller than 1.1's. Three attempts are recorded above (balance by size, ECO windows
  on hclk, leaf delay cells on hclk); each left hclk at 0.33 ns or worse, since its leaves near the
  port lead by less than the smallest delay cell and a light leaf cannot be slowed by its size.
* The ECO still adds 1,160 clock cells, for leaves whose routed arrival lies more than 0.35 ns
  ahead of the latest, and the balance by size leaves the latest path on slowed cells.
* The power margin is thin: sign-off's 119.988 mW lies 0.012 mW under the 120.0 mW goal. Run 4's
  flow gave 119.7 mW, but clk_half's skew of 0.350 ns and the shift skew of 0.477 ns there were
  further from release 1.1's 0.195 and 0.410 ns, so run 5 was taken.
* The 1.2 clock plan (Planned paths and clock power) is an upper bound that puts the far paths over their targets; it
  compares levels, and the built layout, not the plan, shows the targets met.

Whole sign-off
--------------

``signoff run signoff/bsync.toml --record`` on the build of commit a539a08, in the project folder
with the locked limits in reach, wrote the figures of runs/signoff.csv::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  equiv        6 of 6 items passed, 116 s
    PASS  slack        48 of 48 items passed, 138 s
    PASS  antenna      1 of 1 items passed, 154 s
    PASS  clocks       16 of 16 items passed, 285 s
    PASS  power        4 of 4 items passed, 351 s
    PASS  ir           2 of 2 items passed, 426 s
    PASS  lvs          200 of 200 items passed, 1281 s
    PASS  drc          3 of 3 items passed, 1404 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS bsync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=====================================  ============  ============
figure                                 1.1           1.2
=====================================  ============  ============
power, workload                        135.4 mW      119.99 mW
clock power, workload                  31.5 mW       16.6 mW
standard-cell area                     626,924 um2   565,635 um2
cells, fill, taps and decaps aside     52,884        49,893
setup slack, func at ss                +0.116 ns     +0.354 ns
hold slack, ff (func / shift)          +0.108 ns     +0.113 / +0.101 ns
register clock slew at tt, worst       -             143.7 ps (limit 150)
static IR drop                         0.609%        0.471%
=====================================  ============  ============

The project's checks on the same build (``make -k reports reports-bad risk-paths final-checks
sim-xcheck sim-reset-bad sim-fifo sim-fifo-bad sim-scan sim-scan-bad clock-figures run-figures
run-figures-bad eq-final eq-merge-bad``) all passed (exit 0): the clock report says "clock targets
met", the hold buffers are 2.57% of the cell area (2,828 cells), the SRAM input slews are within
0.20 ns at every corner (0.137 ns worst at ss), the routed netlist with its 623 copies merged into
their 67 gates is proved equal to the RTL, and the gate-level runs print the RTL's figures.

Release run
-----------

``make signoff`` in a fresh clone of the release commit 7f5a697, beside the locked limits and with
an empty ``HOME``, took 42 minutes on 8 threads and ended with exit 0::

    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS bsync: 30 passed; not applicable: frozen, rebuilt, levels, faults

with "clock targets met" in the clock report and every other project check passing. Its synthesized
and routed netlists are byte for byte those of the build above (power 119.99 mW, cell area 565,635
um2, setup +0.354 ns, hold +0.101 ns). ``.ci/run`` passed in another fresh clone with an empty
``HOME`` in 5 minutes 37 seconds.

Changes of the release
----------------------

* Clock structure (Clocks, sections Structure and Balance). Eight sector trunks from the root, each
  shared by its hubs through branch repeaters, replace the 54 separate trunks; each clock gate is
  copied once per group of 24 registers in 400 um and drives leaves of its own (623 copies against
  1,985), so the sequence table's gated leaves are idle over the traffic; every tree cell is sized
  to its load and the trees are balanced by size before any delay cell; clk_half has three stages
  fewer than clk_core, which the divider takes up, and the crossing registers have a branch of
  their own. The routed ECO's window is the 0.6 ns target less 0.25 ns, and it adds 1,160 clock
  cells (3,359 in 1.1), none for the crossing. The runs above hold the steps.
* The stages write run figures at the clock stage, after global route and on the final layout:
  workload power from the synthesized netlist's workload activity, clock cells by kind, hold
  cells, slack and the clock figures (``flow/run_figures.tcl``, ``make run-figures``, ``make
  activity``), and ``make clock-picture`` draws a stage's clock nets.
* A power recovery stage (``5_4_power``) downsizes cells with slack on the routed layout and
  rechecks setup, hold and the slew and load limits at ss and ff in both modes (Closure of the
  known risks, section Power recovery; run record "Power recovery on the 1.1 layout"). It saves 0.2
  mW on the workload, since most of the workload's power is in the clocks, registers and SRAMs.
* Findings of a reading of 1.1: east_clk's shift delay sits on a test_mode branch of its own, so
  in func the port leaves with the clk_half registers (3.406 ns at ss against 4.299 ns in 1.1),
  and the delay is derived from the derates and the hold uncertainty (Clocks, section clk_half and
  east_clk); the clock and ECO stages find the divider and the root muxes by query and stop on
  none or several; the clock records mark the uncommitted runs and name builds instead of cache
  paths; hold is quoted per mode and corner from both the sign-off and the project's report.
* The project's goals on workload power (at most 120.0 mW) and standard-cell area (at most
  585,000 um2) stand in signoff/bsync.toml beside the locked limits, and the testbench is part of
  the locked files.

Release figures
---------------

Every figure comes from the layout that the flow of commit ``a539a08`` builds, the whole sign-off
run on it (SIGNOFF PASS, 29 checks, the lock and goals checks among them) and the project's checks
on the same build (sections Final layout and Whole sign-off).

===========================================  ===============  ===============  ===============
Figure                                       Limit            1.1              1.2
===========================================  ===============  ===============  ===============
power, workload                              120.0 mW (goal)  135.4 mW         119.99 mW
clock power, workload (sign-off)             -                31.5 mW          16.61 mW
standard-cell area                           585,000 um2      626,924 um2      565,635 um2
cells, fill, taps and decaps aside           -                52,884           49,893
throughput                                   2 per cycle      2.000            2.000
latency                                      16, constant     14, spread 0     14, spread 0
setup, ss, func                              0 ps             +0.116 ns        +0.354 ns
setup, ss, shift                             0 ps             +12.70 ns        +12.58 ns
hold, ff, func (sign-off / report)           0 ps             +0.108 / 0.108   +0.113 / 0.120
hold, ff, shift (sign-off / report)          0 ps             +0.108 / 0.066   +0.101 / 0.057
hold buffers                                 8% of cells      2.54%            2.57%
insertion at ss, clk_core                    3.5 ns           3.373 ns         3.304 ns
insertion at ss, clk_half from clk_core      4.0 ns           3.735 ns         3.255 ns
insertion at ss, hclk                        3.5 ns           1.969 ns         1.411 ns
skew at ss, clk_core / clk_half / hclk       0.6 ns           0.361 / 0.195 /  0.355 / 0.192 /
                                                              0.171 ns         0.347 ns
skew at ff, clk_core / clk_half / hclk       0.6 ns           0.200 / 0.069 /  0.164 / 0.077 /
                                                              0.061 ns         0.129 ns
skew in shift over the three trees, ss       0.6 ns           0.410 ns         0.388 ns
crossing skew at ss, to clk_half / back      0.6 ns           0.551 / 0.512    0.266 / 0.088
east_clk at its port, func, ss               -                4.299 ns         3.406 ns
register clock slew at tt                    150 ps           -                143.7 ps
SRAM input slew at ss                        0.20 ns          0.161 ns         0.137 ns
static IR drop                               3% per rail      0.609%           0.471%
LVS                                          clean            216 of 216       200 of 200
===========================================  ===============  ===============  ===============

Skews are the clock report's, on derated arrivals; insertion is without the derates. The hold
figures are the sign-off's slack check and the project's hold report, which is lower in shift
because it times the ``east_clk`` output against the late arrival of scan_clk's reference register
where the sign-off takes the early one.

Planned paths and clock power
-----------------------------

The planned stage delays come from ``sky130_fd_sc_hd__ss_100C_1v60.lib`` and a wire model fitted
to the final layout of release 1.2 (flow of commit ``a539a08``). That calibration, the first table
below, is fitted by ``scripts/clock_plan.py`` to the 1,844 clock nets of 100 um or more of that
layout, read from ``build/arrivals/a539a08_final.txt``, and was not fitted again on the 1.3
base. A net's load is its pins and its
wire, at one capacitance per um under 1 mm and a lower one on the longer trunks, which run on the
upper layers with less coupling. The cell's output slew takes the whole load, and its delay the
load less the share of the wire that the wire's resistance shields. The wire delay and the
far-end slew term are the Elmore delay times a fitted scale each. Each level takes the mean routed
wire of its nets on that layout, the far and near sectors its longest and shortest trunk, and
every cell is sized by its load as the clock stage sizes it before the balance. The plan thus
gives the structure's own paths, without the slowing of the balance and the ECO's delay cells.

The clock power takes the internal energy of each cell from ``sky130_fd_sc_hd__tt_025C_1v80.lib``
at its slew and load and the switching power of the wire and pins it drives, at 1.8 V and each
clock's frequency, with the same wire model. Levels below the sequence-table gates count as idle,
and the rotator and register-file gates as enabled. The built layout is read from the output of
``flow/clock_arrivals.tcl`` on ``6_final.odb`` (run record "Clock trees of release 1.3", section
Derivation of the clock figures), and the tables are the unedited output of::

    lib=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib
    python3 scripts/clock_plan.py --liberty $lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
        --tt-liberty $lib/sky130_fd_sc_hd__tt_025C_1v80.lib --ohm-per-um 0.432 --ff-per-um 0.192 \
        --built build/arrivals/a539a08_final.txt

The first three tables check the model against the timer on the built layout, at ss without the
derate. The second and third replay built nets and paths with their own wires and loads, so they
isolate the wire model, and set the uncalibrated model of release 1.2's plan (lumped load, Elmore
wire delay, ln 9 times the Elmore delay in the slew, 0.192 fF/um) beside the calibrated one.

.. table:: wire model fitted to the 1,844 clock nets of 100 um or more of the built layout

   =========================================  ============  ==========
   figure                                     uncalibrated  calibrated
   =========================================  ============  ==========
   wire capacitance under 1000 um, fF/um      0.192         0.196
   wire capacitance from 1000 um on, fF/um    0.192         0.148
   wire delay, times the Elmore delay         1.000         0.624
   far-end slew term, times the Elmore delay  2.197         1.132
   shielding length, um                       none          4400
   =========================================  ============  ==========

.. table:: each level of the built trees, stage delay (cell and wire) and far-end slew at ss without the derate, timer against the model on the same slew in, wire and loads, worst error

   ================  ====  =============  =============  ============  =========================  ========================  =======================  ======================
   level             nets  wire um, mean  delay, median  slew, median  delay error, uncalibrated  slew error, uncalibrated  delay error, calibrated  slew error, calibrated
   ================  ====  =============  =============  ============  =========================  ========================  =======================  ======================
   ECO delay         1160  8              0.292          0.061         +0.002                     +0.004                    -0.001                   +0.004
   branch            131   310            0.538          0.278         +0.040                     +0.020                    -0.010                   +0.006
   first-level       64    165            0.269          0.125         +0.019                     +0.007                    +0.007                   +0.005
   gate copy         623   122            0.468          0.220         +0.006                     +0.006                    +0.002                   +0.006
   hub               131   121            0.398          0.195         +0.009                     +0.005                    +0.004                   +0.005
   leaf, gated       1213  146            0.300          0.138         +0.006                     +0.005                    -0.003                   +0.005
   leaf, ungated     205   94             0.294          0.145         +0.004                     -0.033                    +0.002                   -0.033
   netlist gate      66    124            0.486          0.266         +0.003                     +0.006                    +0.001                   +0.006
   sector trunk      8     1536           0.618          0.457         +0.116                     +0.060                    +0.032                   +0.009
   tree-stage delay  292   6              0.253          0.121         -0.000                     +0.005                    -0.000                   +0.005
   clk_half delay    6     3              0.281          0.082         -0.000                     +0.004                    -0.000                   +0.004
   clk_half leaf     19    76             0.442          0.181         +0.002                     +0.005                    -0.001                   +0.005
   clk_half trunk    6     2050           0.656          0.544         +0.141                     +0.100                    -0.021                   -0.004
   hclk leaf         22    90             0.378          0.148         +0.002                     +0.005                    +0.001                   +0.005
   hclk trunk        6     573            0.430          0.273         +0.082                     +0.043                    +0.010                   +0.005
   ================  ====  =============  =============  ============  =========================  ========================  =======================  ======================

.. table:: latest sink of each tree, built path from the root net down replayed by the model, arrival at ss without the derate

   ========  ==============================================  =====  =======  =====  ===========================  ========================  =========================  ======================
   tree      sink                                            cells  arrival  slew   arrival error, uncalibrated  slew error, uncalibrated  arrival error, calibrated  slew error, calibrated
   ========  ==============================================  =====  =======  =====  ===========================  ========================  =========================  ======================
   clk_core  u_seq_table.entries[43].fields[60]$_DFF_P_/CLK  6      3.304    0.147  +0.133                       +0.004                    +0.045                     +0.004
   clk_half  u_gearbox.east_data[121]$_DFF_PP0_/CLK          2      3.255    0.197  +0.175                       +0.006                    -0.021                     +0.004
   hclk      scan_lockup_0_0/GATE_N                          2      1.411    0.056  +0.100                       +0.002                    +0.011                     +0.001
   ========  ==============================================  =====  =======  =====  ===========================  ========================  =========================  ======================

.. table:: planned path, clk_core, gated register, far sector (1952 um trunk), ss_100C_1v60

   =============================================  =========  =======  =======  =======  =====  =====  =====  =======
   stage                                          cell       wire um  load pF  slew in  cell   wire   slew   arrival
   =============================================  =========  =======  =======  =======  =====  =====  =====  =======
   port into the root mux                         buf_4      20       0.0090   0.000    0.040  0.000  0.068  0.040
   root mux to the sector trunks and the divider  mux2_8     90       0.0825   0.068    0.430  0.002  0.248  0.472
   sector trunk to the branch repeaters           clkbuf_16  1952     0.3600   0.248    0.620  0.113  0.588  1.206
   branch repeater to its hub                     clkbuf_8   310      0.0687   0.588    0.555  0.003  0.208  1.764
   hub to gate copies                             clkbuf_16  121      0.0745   0.208    0.352  0.002  0.145  2.118
   gate copy to its leaves                        sdlclkp_4  122      0.0323   0.145    0.424  0.001  0.187  2.543
   leaf to its registers                          clkbuf_8   146      0.0493   0.187    0.349  0.001  0.157  2.893
   =============================================  =========  =======  =======  =======  =====  =====  =====  =======

.. table:: planned path, clk_core, ungated register, far sector (1952 um trunk), ss_100C_1v60

   =============================================  =========  =======  =======  =======  =====  =====  =====  =======
   stage                                          cell       wire um  load pF  slew in  cell   wire   slew   arrival
   =============================================  =========  =======  =======  =======  =====  =====  =====  =======
   port into the root mux                         buf_4      20       0.0090   0.000    0.040  0.000  0.068  0.040
   root mux to the sector trunks and the divider  mux2_8     90       0.0825   0.068    0.430  0.002  0.248  0.472
   sector trunk to the branch repeaters           clkbuf_16  1952     0.3600   0.248    0.620  0.113  0.588  1.206
   branch repeater to its hub                     clkbuf_8   310      0.0687   0.588    0.555  0.003  0.208  1.764
   hub to first-level buffers                     clkbuf_16  121      0.0736   0.208    0.351  0.002  0.144  2.117
   first-level buffer to leaves                   clkbuf_8   165      0.0655   0.144    0.359  0.002  0.196  2.478
   leaf to its registers                          clkbuf_8   94       0.0460   0.196    0.347  0.001  0.149  2.827
   =============================================  =========  =======  =======  =======  =====  =====  =====  =======

.. table:: planned path, clk_core, gated register, near sector (1001 um trunk), ss_100C_1v60

   =============================================  =========  =======  =======  =======  =====  =====  =====  =======
   stage                                          cell       wire um  load pF  slew in  cell   wire   slew   arrival
   =============================================  =========  =======  =======  =======  =====  =====  =====  =======
   port into the root mux                         buf_4      20       0.0090   0.000    0.040  0.000  0.068  0.040
   root mux to the sector trunks and the divider  mux2_8     90       0.0825   0.068    0.430  0.002  0.248  0.472
   sector trunk to the branch repeaters           clkbuf_16  1001     0.2190   0.248    0.517  0.039  0.356  1.028
   branch repeater to its hub                     clkbuf_8   310      0.0687   0.356    0.457  0.003  0.206  1.488
   hub to gate copies                             clkbuf_16  121      0.0745   0.206    0.351  0.002  0.145  1.841
   gate copy to its leaves                        sdlclkp_4  122      0.0323   0.145    0.424  0.001  0.187  2.266
   leaf to its registers                          clkbuf_8   146      0.0493   0.187    0.349  0.001  0.157  2.616
   =============================================  =========  =======  =======  =======  =====  =====  =====  =======

.. table:: planned path, clk_half, register, longest region (2483 um), ss_100C_1v60

   =============================================  =========  =======  =======  =======  =====  =====  =====  =======
   stage                                          cell       wire um  load pF  slew in  cell   wire   slew   arrival
   =============================================  =========  =======  =======  =======  =====  =====  =====  =======
   port into the root mux                         buf_4      20       0.0090   0.000    0.040  0.000  0.068  0.040
   root mux to the sector trunks and the divider  mux2_8     90       0.0825   0.068    0.430  0.002  0.248  0.472
   divider, clock to output                       sdfxtp_4   75       0.0223   0.248    0.844  0.000  0.134  1.316
   divider buffer to the clk_half root mux        clkbuf_8   60       0.0169   0.134    0.258  0.000  0.079  1.575
   clk_half root mux to the region repeaters      mux2_8     80       0.0631   0.079    0.398  0.001  0.203  1.973
   region repeater to its leaves                  clkbuf_16  2483     0.4014   0.203    0.601  0.145  0.665  2.720
   leaf to its registers                          clkbuf_8   76       0.0425   0.665    0.534  0.001  0.147  3.254
   =============================================  =========  =======  =======  =======  =====  =====  =====  =======

.. table:: planned path, hclk, register, longest region (1772 um), ss_100C_1v60

   ================================  =========  =======  =======  =======  =====  =====  =====  =======
   stage                             cell       wire um  load pF  slew in  cell   wire   slew   arrival
   ================================  =========  =======  =======  =======  =====  =====  =====  =======
   port into the root mux            buf_4      20       0.0090   0.000    0.040  0.000  0.068  0.040
   root mux to the region repeaters  mux2_8     80       0.0631   0.068    0.393  0.001  0.203  0.434
   region repeater to its leaves     clkbuf_16  1772     0.2960   0.203    0.546  0.079  0.481  1.059
   leaf to its registers             clkbuf_8   90       0.0451   0.481    0.466  0.001  0.150  1.526
   ================================  =========  =======  =======  =======  =====  =====  =====  =======

.. table:: planned paths against the sinks behind the built trunk of the same length, ss without the derate

   ======================================================  ===================  =================  ================  =================================  =====================
   path                                                    trunk slew, planned  trunk slew, built  arrival, planned  built, earliest / median / latest  planned less earliest
   ======================================================  ===================  =================  ================  =================================  =====================
   clk_core, gated register, far sector (1952 um trunk)    0.588                0.528              2.893             2.981 / 3.060 / 3.258              -0.088
   clk_core, ungated register, far sector (1952 um trunk)  0.588                0.528              2.827             2.981 / 3.060 / 3.258              -0.155
   clk_core, gated register, near sector (1001 um trunk)   0.356                0.306              2.616             2.975 / 3.076 / 3.293              -0.359
   clk_half, register, longest region (2483 um)            0.665                0.592              3.254             3.240 / 3.245 / 3.255              +0.015
   hclk, register, longest region (1772 um)                0.481                0.495              1.526             1.411 / 1.411 / 1.411              +0.114
   ======================================================  ===================  =================  ================  =================================  =====================

.. table:: planned clock power, tt_025C_1v80, 1.8 V, clk_core 83.33 MHz, clk_half 41.67 MHz, hclk 50 MHz

   ========  ================================  =========  =====  =======  ======  =======  =======  =======  =================  ===========  ============  ========
   clock     level                             cell       cells  running  fanout  wire um  load pF  slew in  internal fJ/cycle  internal uW  switching uW  total uW
   ========  ================================  =========  =====  =======  ======  =======  =======  =======  =================  ===========  ============  ========
   clk_core  root mux                          mux2_8     1      yes      9.0     90       0.0827   0.040    114.1              9.5          22.3          31.8
   clk_core  sector trunk                      clkbuf_16  8      yes      16.4    1536     0.2959   0.156    183.2              122.2        639.2         761.4
   clk_core  branch repeater                   clkbuf_8   131    yes      1.0     310      0.0650   0.336    88.8               969.3        2299.4        3268.7
   clk_core  hub                               clkbuf_8   131    yes      5.8     121      0.0495   0.126    89.8               980.6        1749.9        2730.4
   clk_core  first-level buffer                clkbuf_8   64     yes      2.6     165      0.0430   0.100    89.8               478.9        743.7         1222.6
   clk_core  gate, rotators and register file  sdlclkp_4  42     yes      1.8     122      0.0314   0.100    80.8               282.8        356.6         639.4
   clk_core  gate, sequence table              sdlclkp_4  648    no       1.8     122      0.0316   0.100    27.3               1475.1       0.0           1475.1
   clk_core  leaf, ungated                     clkbuf_8   165    yes      11.2    94       0.0393   0.089    89.7               1233.1       1751.6        2984.7
   clk_core  leaf, rotators and register file  clkbuf_8   75     yes      9.9     146      0.0472   0.109    90.0               562.2        955.3         1517.5
   clk_core  leaf, sequence table              clkbuf_8   1,180  no       6.2     146      0.0402   0.110    0.0                0.0          0.0           0.0
   clk_half  divider                           sdfxtp_4   1      yes      3.0     75       0.0226   0.156    152.6              6.4          3.1           9.4
   clk_half  divider buffer                    clkbuf_8   1      yes      1.0     60       0.0168   0.082    86.9               3.6          2.3           5.9
   clk_half  clk_half root mux                 mux2_8     1      yes      6.0     80       0.0631   0.048    111.5              4.6          8.5           13.2
   clk_half  clk_half region repeater          clkbuf_16  6      yes      3.2     2050     0.3111   0.126    184.0              46.0         252.0         298.0
   clk_half  clk_half leaf                     clkbuf_4   19     yes      8.9     76       0.0316   0.358    45.3               35.8         81.2          117.0
   hclk      hclk root mux                     mux2_8     1      yes      6.0     80       0.0631   0.040    111.6              5.6          10.2          15.8
   hclk      hclk region repeater              clkbuf_16  6      yes      3.7     573      0.1279   0.126    183.1              54.9         124.3         179.2
   hclk      hclk leaf                         clkbuf_8   22     yes      12.5    90       0.0408   0.146    88.9               97.7         145.3         243.0
   clk_core  total                                                                                                                                         14631.6
   clk_half  total                                                                                                                                         443.5
   hclk      total                                                                                                                                         438.0
   all       total                                                                                                                                         15513.0
   ========  ================================  =========  =====  =======  ======  =======  =======  =======  =================  ===========  ============  ========

Errors of the plan. On each built net, with the timer's input slew and the net's own wire and
loads, the calibrated model gives every level's stage delay within 0.032 ns and its far-end slew
within 0.033 ns, where the uncalibrated model was up to 0.141 ns and 0.100 ns high on the trunks.
Replayed along the built path of each tree's latest sink, it gives the arrival within 0.045 ns
and the slew within 0.004 ns (uncalibrated up to 0.175 ns). The planned paths themselves, on mean
wires and cells sized by load, give the trunk slews within 0.073 ns of the built trunks of the
same length (0.588 ns against 0.528 ns at 1,952 um, where the uncalibrated plan gave 0.943 ns at
1,900 um) and stay under every target: clk_core 2.893 ns on the far gated path, clk_half 3.254 ns
and hclk 1.526 ns, where release 1.2's plan gave 3.896, 4.100 and 1.499 ns. The built sinks behind
the far trunk arrive 0.088 to 0.365 ns later than the planned path, since the ECO holds them
within its window of the latest sink, and the near sector's 0.359 to 0.677 ns later, since the
balance slows it to the far sectors. The longest hclk region drives a single lockup latch, which
arrives 0.114 ns before the planned path with its eight leaves. The planned cells are those that
the load chooses, so the planned gate copy is an sdlclkp_4. The balance then slows the near
branches by size, down to sdlclkp_1 on 104 copies, among them the copy on the latest clk_core
path (344 sdlclkp_4, 175 sdlclkp_2 and 104 sdlclkp_1 on the final layout).

The planned clock power is 15.5 mW against the sign-off's 16.61 mW on the final layout (power
check). The plan leaves out the 1,160 ECO delay cells, the 292
tree-stage delay cells and the scan_clk and east_clk branches. Its use remains the comparison of
levels: the branch and hub levels and the running leaves carry most of the clock power, the idle
sequence table leaves none, and a gate copy costs its internal power whether enabled or not,
which is why the copies are fewer and the trunks shared.

Clock figures by mode and corner
--------------------------------

The figures come from the final layout built by the flow of commit ``a539a08`` (``make final``,
then ``make clock-figures``, which runs ``flow/clock_judge.tcl`` for each mode and corner in a
session of its own on extracted wires). Times are ns from the clk_core port (from the hclk port
for hclk, and from the scan_clk port in shift), without the derates unless marked. In shift each
tree carries scan_clk.

.. table:: clock arrival at the sinks, final layout of the flow of a539a08

   =====  ============  ========  ======  =======  ========  =====
   mode   corner        tree      latest  derated  earliest  skew
   =====  ============  ========  ======  =======  ========  =====
   func   ss_100C_1v60  clk_core  3.304   3.469    2.966     0.338
   func   ss_100C_1v60  clk_half  3.255   3.418    3.072     0.183
   func   ss_100C_1v60  hclk      1.411   1.482    1.081     0.331
   func   tt_025C_1v80  clk_core  1.792   1.881    1.585     0.207
   func   tt_025C_1v80  clk_half  1.744   1.831    1.638     0.106
   func   tt_025C_1v80  hclk      0.772   0.811    0.580     0.192
   func   ff_n40C_1v95  clk_core  1.180   1.239    1.024     0.156
   func   ff_n40C_1v95  clk_half  1.143   1.200    1.070     0.073
   func   ff_n40C_1v95  hclk      0.506   0.531    0.383     0.123
   shift  ss_100C_1v60  clk_core  3.611   3.791    3.272     0.338
   shift  ss_100C_1v60  clk_half  3.604   3.784    3.421     0.183
   shift  ss_100C_1v60  hclk      3.572   3.750    3.241     0.331
   shift  tt_025C_1v80  clk_core  1.959   2.057    1.753     0.207
   shift  tt_025C_1v80  clk_half  2.002   2.103    1.897     0.106
   shift  tt_025C_1v80  hclk      1.937   2.034    1.745     0.192
   shift  ff_n40C_1v95  clk_core  1.292   1.356    1.135     0.156
   shift  ff_n40C_1v95  clk_half  1.325   1.391    1.252     0.073
   shift  ff_n40C_1v95  hclk      1.267   1.330    1.144     0.123
   =====  ============  ========  ======  =======  ========  =====

The crossing registers of clk_core lie between 2.994 and 3.212 ns at ss and the clk_half sinks
between 3.072 and 3.255 ns. The clock report (``make reports``) gives, on derated arrivals at ss,
the crossing skew as 0.266 ns (clk_core to clk_half) and 0.088 ns (clk_half to clk_core), and the
skews as 0.355 ns (clk_core), 0.192 ns (clk_half), 0.347 ns (hclk) and 0.388 ns over the three
trees in shift. hclk's skew is larger than release 1.1's 0.171 ns: its leaves near the port lead
by less than the smallest delay cell, and the balance by size cannot slow a light leaf
(section Weaknesses).
