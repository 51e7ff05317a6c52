Clock trees for power and area (release 1.2)
============================================

Release 1.1 met the clock targets at 135.4 mW on the workload and 626,924 um2 of standard cells,
31.5 mW of it in the clocks: 1,985 clock-gate copies, 54 separate trunks with 96 repeaters, and
3,359 balance cells from the routed ECO. The runs below rebuilt the clock stage as doc/clocks.rst
describes it (sectors, gating high, sizing by load, balance by size) with the RTL frozen, and the
final layout meets the power and area goals with every insertion target and the crossing.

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
estimate read 1.1 mW over sign-off's on the 1.1 layout (doc/reports.rst, Run figures), so sign-off's
own power check judges each candidate.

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
  branch repeaters at its centroid, replace the 54 separate trunks and seven fan buffers of 1.1.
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
* The plan of doc/clocks.rst is an upper bound that puts the far paths over their targets; it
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

with "clock targets met" in the clock report and every other project check passing. Its
synthesized and routed netlists are byte for byte those of the build above (power 119.99 mW,
cell area 565,635 um2, setup +0.354 ns, hold +0.101 ns).
