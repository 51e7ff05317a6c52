Clock trees of release 1.5
==========================

Every build ran ``make final`` in a build folder of its own from the commit named, with the
netlist, floorplan and power grid of one synthesis (the 1.4 RTL at 10.0 ns, commit ``98a31ce``),
and was read with ``make reports``, ``make clock-figures`` and ``make run-figures``. Skews and
insertion are the clock report's, skews on derated arrivals and insertion without the derates.
The route mend's remedies of release 1.4 name nets that this netlist lacks (``route mend: no net
net15520``), so every build folder ran that stage with an empty remedy list.

======  ===========  ==============================================================  ====
run     commit       flow                                                            seed
======  ===========  ==============================================================  ====
base    ``98a31ce``  release 1.4's clock flow at 10.0 ns                             1
t4a     ``65cac94``  first structure: one leaf per first-level cell, clk_core        1
                     merged from its leaves up, wait cells ahead of the sector
                     trunks
t4b     ``4c1a3d3``  every tree merged, the aims of 1.2 gone, window 0.40 ns         1
s1      ``e7567ee``  wait cells sized, divider's loads buffered                      1
s2      ``e7567ee``  the same                                                        2
s3      ``e7567ee``  the same                                                        3
r1, r2  ``b97fc6e``  window 0.35 ns, the main tree waits for the crossing branch     1, 2
                     too, crossing branch within 0.4 ns of slew; stopped at the
                     clock stage
q1      ``15136b2``  the flow of this record: as ``b97fc6e``, with the crossing      1
                     branch at 0.8 ns of slew at the clock stage again
q2      ``15136b2``  the same                                                        2
q3      ``15136b2``  the same                                                        3
======  ===========  ==============================================================  ====

Every run used 4 threads. The seed is that of the global placement (``-random_seed``, 1 by
default), given in the build folder's copy of ``flow/place.tcl`` for s2 and s3 and not committed.
A build at 6 threads of ``4c1a3d3`` gave the same global placement as at 4 threads, byte for byte
in its DEF, and the same figures through the ECO, so the thread count spreads nothing here.

Cause
-----

Release 1.4 met its clock targets through balance cells rather than through the trees
themselves: its clock stage padded 634 first-level cells, the ECO's func round added 697 balance
cells on the routed layout, and clk_core's skew at ss ranged over 0.37 to 0.68 ns among builds
that differed by a few cells. At 10.0 ns the 0.6 ns skew target is 6% of the period.

``flow/clock_arrivals.tcl`` read the clock stage of run base twice, once right after the trees
were built and once after their balance, and ``scripts/clock_levels.py`` split each sink's
arrival by the levels of its path. As built, with every trunk, branch and hub a clkbuf_16 and
every gate and leaf sized to its load, the main clk_core tree (the crossing branch aside) spread
over 0.910 ns on placed wires:

==============  =====  ==============================  ============================
level           cells  output arrival, least to most   sinks below one cell,
                                                       widest / mean range
==============  =====  ==============================  ============================
sector trunk    8      1.257 to 1.381 ns               0.704 / 0.586 ns
branch          106    1.625 to 2.080                  0.538 / 0.229
hub             106    1.931 to 2.463                  0.538 / 0.229
gate            887    2.301 to 3.033                  0.121 / 0.015
first buffer    37     2.309 to 2.829                  0.145 / 0.072
leaf            1,635  2.543 to 3.452                  0.006 / 0.001
==============  =====  ==============================  ============================

The sinks below one hub, 12 gates and first-level buffers within 300 um, already parted by
0.229 ns on average and by 0.538 ns at worst. Their loads did not match: a gate copy of 24
registers within 400 um drove one to five leaves (417 copies one leaf, 412 two, 58 three to five),
a first-level buffer two to eight, and a leaf one to sixteen registers (529 leaves of three or
fewer). The latency from a first-level cell's input to its sinks ranged over 0.510 to 1.168 ns,
and no size of the cell closes a gap of that kind. The balance sized the tree from the root down
and resized a cell only where all its sinks were early, so a hub whose children parted kept its
size, and its early children went to the pads: the balanced clock stage still spread 0.441 ns with
576 first-level pads, the routed layout 0.526 ns (global route, plain), and the ECO found 5,000
pins past its window and added 974 balance cells. A weak branch repeater (44 clkbuf_4 and 40
clkbuf_2 in 1.4) on a long wire then carried its hub wherever the routed wire put it.

Fix
---

``65cac94`` builds the first level on one load: every gate copy groups at most 12 registers within
250 um and drives exactly one leaf, and every leaf of ungated registers has a first-level buffer
of its own. The trees are then balanced from their leaves up: for every cell, the deepest first,
the cells that it drives are brought to the latency of the slowest, each by its own size and,
where its size cannot take the gap, alike in all of its children as far as all can follow
(``merge_tree`` in ``flow/clock_tree.tcl``). Buffers may take the clock delay buffers as sizes,
so a leaf of two registers waits for a leaf of twelve without a cell added. The main clk_core
tree then ended 0.47 ns ahead of clk_half, which starts a divider stage later, and the crossing
registers, held below the rest of clk_core, would have missed clk_half, so one delay cell beside
the root mux ahead of each sector trunk holds the main tree at the mean clk_half sink.

At the clock stage of run t4a the main tree spread 0.275 ns with 126 first-level pads (0.441 ns
with 576 in run base), and the ECO found 309 pins past its window and added 51 cells. Its final
layout failed one item: clk_core's insertion was 3.533 ns, at the crossing registers of region 1.
The ECO had weakened that region's repeater to a clkbuf_4 at 0.85 ns of slew on a 543 um wire,
and the net, routed again after the judgement, took the registers from 3.519 to 3.709 ns
(derated).

``4c1a3d3`` (run t4b) takes the rest:

* clk_half and hclk are merged from their leaves up too, in place of the size balance toward an
  aim 0.1 ns ahead of their latest sink, and clk_core's crossing aim and pads take the latest
  register itself. Release 1.2's aim and its tolerances are gone.
* A first-level cell is padded at the clock stage only where its sinks end more than the routed
  window ahead, since the ECO would give it a cell anyway, and a clk_half leaf where it ends more
  than half a clkbuf_1 pad (0.15 ns) ahead.
* The ECO's window is derived (0.40 ns, Clocks, section Balance) and set once for the clock stage
  and the ECO.
* The ECO sizes the crossing branch within 0.4 ns of slew.

Run t4b met every target, but its crossing registers ended 0.466 ns (clk_core to clk_half) and
0.487 ns (back) from clk_half at ss. The wait cells had stopped 0.116 ns short of the mean
clk_half sink at the clock stage, clk_half moved 0.09 ns later once routed, and the crossing
branch, held below the rest of clk_core, stayed 0.27 ns under clk_half's mean. ``042c449`` gives
the last stage of wait cells the merge's size that lands the main tree nearest the mean.

The build at placement seed 2 of the old flow then showed clk_half 0.23 ns earlier at the end of
the clock stage than at its balance. The divider's Q drove a 460 um scan link into
``u_seq_table.entries[18].fields[75]``, which the repair buffered only after the balance, so the
divider's clock to output fell. ``e7567ee`` hangs the divider's next-state gate and scan link on
a buffer beside it before the trees are built.

Figures
-------

The clock report's skews are on derated arrivals and its insertion without them; the clock stage
and global route figures are the stages' own clock figures on plain arrivals. Pins past the window
are those of the ECO's first pass.

=======================================  ============  ============  ============  ============
figure                                   base          t4a           t4b           s1
=======================================  ============  ============  ============  ============
clk_core skew, clock stage, placed       0.443         0.312         0.383         0.350
clk_core skew, global route              0.526         0.345         0.297         0.447
first-level pads, clk_core               576           126           0             0
wait cells                               -             8             8             8
ECO pins past the window / cells added   5,000 / 974   309 / 51      0 / 0         16 / 1
skew ss, clk_core / clk_half / hclk      0.382 /       0.547 /       0.491 /       0.401 /
                                         0.333 /       0.361 /       0.238 /       0.171 /
                                         0.189         0.178         0.217         0.219
skew ss, scan_clk in shift               0.426         0.547         0.491         0.401
crossing skew ss, to clk_half / back     0.366 /       0.319 /       0.466 /       0.289 /
                                         -0.189        0.204         -0.487        -0.260
skew ff, clk_core / clk_half / hclk      0.166 /       0.153 /       0.167 /       0.154 /
                                         0.143 /       0.152 /       0.102 /       0.087 /
                                         0.071         0.067         0.073         0.076
skew ff, scan_clk in shift               0.183         0.213         0.183         0.156
crossing skew ff, to clk_half / back     0.142 /       0.129 /       0.165 /       0.091 /
                                         -0.061        0.062         -0.156        -0.060
insertion ss, clk_core / clk_half /      3.478 /       3.533 /       3.374 /       3.140 /
hclk                                     3.643 /       3.558 /       3.558 /       3.097 /
                                         1.218         1.205         1.292         1.325
crossing registers on a delay cell       0 of 180      0 of 180      0 of 180      0 of 180
clock cells, area, share of the          4,610,        3,854,        3,670,        3,655,
standard cells                           58,948 um2,   59,593 um2,   58,546 um2,   58,308 um2,
                                         9.77%         9.94%         9.81%         9.75%
clock power / total, estimate at tt      21.1 /        24.2 /        23.6 /        23.5 /
                                         104.1 mW      106.8 mW      107.6 mW      107.3 mW
hold cells                               2,727         1,695         1,531         1,486
worst setup at ss, run figures           +0.194        +0.183        +0.451        +0.233
=======================================  ============  ============  ============  ============

Run t4a failed clk_core's insertion (3.533 ns, the crossing registers of region 1). On the clock
stage of s1 the main clk_core tree spreads 0.310 ns (``flow/clock_arrivals.tcl``, placed,
derated), of which the sinks below one sector trunk take 0.188 ns on average and those below one
hub 0.064 ns:

==============  =====  ==============================  ============================
level           cells  output arrival, least to most   sinks below one cell,
                                                       widest / mean range
==============  =====  ==============================  ============================
wait cell       8      0.973 to 0.988 ns               0.234 / 0.188 ns
sector trunk    8      1.375 to 1.538                  0.234 / 0.188
branch          162    1.811 to 2.323                  0.151 / 0.064
hub             162    2.280 to 2.654                  0.151 / 0.064
gate            1,336  2.619 to 2.936                  0.006 / 0.001
first buffer    205    2.644 to 2.969                  0.002 / 0.000
leaf            1,541  2.902 to 3.212                  0.006 / 0.001
==============  =====  ==============================  ============================

The clock power estimate rose by 2.4 mW from run base to run s1: 1,261 gate copies against 812
run every cycle at their clock input, and 96 leaves and 79 first-level buffers are clock delay
buffers. The hold cells fell from 2,727 to 1,486.

Spread
------

The three builds of ``e7567ee``, differing only in the placement seed:

=======================================  ============  ============  ============
figure                                   s1 (seed 1)   s2 (seed 2)   s3 (seed 3)
=======================================  ============  ============  ============
clk_core skew, clock stage, placed       0.350         0.507         0.404
ECO pins past the window / cells added   16 / 1        49 / 14       38 / 4
skew ss, clk_core                        0.401         0.508         0.414
skew ss, clk_half                        0.171         0.372         0.219
skew ss, hclk                            0.219         0.222         0.268
skew ss, scan_clk in shift               0.401         0.508         0.415
crossing skew ss, to clk_half / back     0.289 /       0.596 /       0.176 /
                                         -0.260        -0.264        -0.144
skew ff, clk_core / clk_half / hclk      0.154 /       0.179 /       0.158 /
                                         0.087 /       0.136 /       0.103 /
                                         0.076         0.077         0.100
skew ff, scan_clk in shift               0.156         0.192         0.204
crossing skew ff, to clk_half / back     0.091 /       0.160 /       -0.089 /
                                         -0.060        -0.045        0.065
insertion ss, clk_core / clk_half /      3.140 /       3.216 /       3.064 /
hclk                                     3.097 /       3.331 /       3.070 /
                                         1.325         1.286         1.375
crossing registers on a delay cell       0 of 180      0 of 180      0 of 180
clock cells                              3,655         3,816         not run
clock power / total, estimate at tt      23.5 /        24.4 /        not run
                                         107.3 mW      108.4 mW
=======================================  ============  ============  ============

Build s3 stopped in the power stage's recheck, at func setup at ss of 0.000 ns against its 0.18 ns
margin: ``u_gearbox.slot0_e12[36]`` reaches the lockup latch ``scan_lockup_7_1`` through 3.6 ns of
buffered wire and borrows from the latch. Its column is the clock report and the crossing report
of the ECO's last round (``5_3_eco.odb``, read with ``DUMP_DB``), so it has no run figures.

Build s2 missed the 0.5 ns bound in three figures, and its crossing skew to clk_half came within
0.004 ns of the 0.6 ns target. Its arrivals gave two causes:

* The routed window. The ECO's own view kept the main tree within 0.40 ns, but its resized and new
  cells' nets, routed again after the judgement, took clk_core's skew to 0.508 ns at the final
  layout, a growth of about 0.11 ns against the 0.05 ns that the window kept (0.033 ns on s1).
  With s2's growth the window's derivation gives 0.35 ns.
* The crossing branch. At s2's clock stage the crossing registers sat 0.16 ns above the main
  tree's latest sink (3.155 to 3.375 ns against 2.831 to 3.213 ns, derated), and clk_core's skew
  was 0.507 ns there already. The ECO then sized the branch toward 3.238 ns and left it at 2.864
  to 3.105 ns, so that the reset synchronizer's second stage (``u_core_rst_sync.u_sync.stage2``)
  ended 0.596 ns before ``u_gearbox.east_data[121]``.

``b97fc6e`` took both: the window went to 0.35 ns, the main tree was to wait for the crossing
branch as built where it ends after the mean clk_half sink, and the crossing branch kept the
trees' 0.4 ns of slew at the clock stage too. Within 0.4 ns the branch could not be slowed: the
clock stage of r1 left the crossing registers at 2.471 to 2.919 ns and that of r2 at 2.739 to
3.086 ns against a mean clk_half sink of 3.171 ns, so both builds were stopped there, and
``15136b2`` gave the clock stage its 0.8 ns back. The three builds of ``15136b2``:

=======================================  ============  ============  ============
figure                                   q1 (seed 1)   q2 (seed 2)   q3 (seed 3)
=======================================  ============  ============  ============
clk_core skew, clock stage, placed       0.350         0.495         0.404
ECO pins past the window / cells added   71 / 7        33 / 10       192 / 34
skew ss, clk_core                        0.367         0.472         0.380
skew ss, clk_half                        0.188         0.444         0.213
skew ss, hclk                            0.219         0.207         0.268
skew ss, scan_clk in shift               0.378         0.476         0.381
crossing skew ss, to clk_half / back     0.306 /       0.632 /       0.172 /
                                         -0.259        -0.286        -0.144
skew ff, clk_core / clk_half / hclk      0.155 /       0.155 /       0.141 /
                                         0.092 /       0.164 /       0.102 /
                                         0.076         0.072         0.100
skew ff, scan_clk in shift               0.157         0.176         0.186
crossing skew ff, to clk_half / back     0.096 /       0.167 /       -0.089 /
                                         -0.060        0.068         0.065
insertion ss, clk_core / clk_half /      3.140 /       3.181 /       3.064 /
hclk                                     3.113 /       3.341 /       3.065 /
                                         1.325         1.274         1.376
crossing registers on a delay cell       0 of 180      0 of 180      0 of 180
clock cells                              3,661         3,808         3,902
clock power / total, estimate at tt      23.5 /        24.4 /        23.3 /
                                         107.3 mW      107.1 mW      105.8 mW
=======================================  ============  ============  ============

Builds q1 and q3 keep every skew within 0.5 ns at ss and ff in both modes. Build q2 keeps
clk_core at 0.472 ns, where s2 of the same placement had 0.508 ns, but its crossing skew to
clk_half is 0.632 ns, over the 0.6 ns target, from ``u_gearbox.stopped_clear`` to
``u_gearbox.east_data[121]``. Its arrivals show where: on the routed layout, before the ECO, the
crossing registers lay at 3.204 to 3.449 ns against clk_half's 3.142 to 3.447 ns (mean 3.368 ns),
and the ECO's crossing step, aiming at the latest of the other clk_core registers less 0.03 ns
(3.217 ns), left them at 2.863 to 3.100 ns, while clk_half spread from 0.306 to 0.403 ns in the
same round. On s1 and q1 the same step was needed, since the routed crossing registers reached
3.618 ns, past the rest of clk_core. The crossing branch has no balance of its own below its
taps: its region repeaters on long wires are its only means to meet clk_half, and they are also
what the routed wires move. It is the next structure to take up, by a merge of its own within the
buffer sizes (it may hold no delay cell), after which the ECO would need to move its taps alone.
Integration builds
------------------

The structure was built on its own branch with the retimed RTL, the data-order placement and the
10.0 ns grade (integration builds int15 with release 1.4's clock flow and int15b with this
structure, both ``make final`` at 8 threads before the power stage's changes of the run record
"Power recovery at 10.0 ns (release 1.5)"). It raised the sign-off's workload power from 110.83 to
113.68 mW and clock power from 27.88 to 31.96 mW, against the grade's goal of 104.0 mW, and its
crossing branch missed the 0.6 ns target on one placement seed. Release 1.5 therefore keeps
release 1.4's clock flow. Its post-route balance fell from 2,763 to 469 cells once the antenna
repair stopped loading the clock nets (run record "Power recovery at 10.0 ns (release 1.5)"), and
the spread of three builds of the release flow is in the run record "Release 1.5".

Not run
-------

* No flow reached the spread: q2 fails the crossing skew at ss (0.632 ns), and s2, of the flow
  before, fails clk_core (0.508 ns) and the crossing (0.596 ns) against the 0.5 ns bound.
* Sign-off was not run on these layouts but its clocks check on s1 (``signoff run signoff/bsync.toml
  --only clocks``): it passed all 16 items, with a register clock slew at tt of 123.6 ps against
  150 ps and a port register skew of 0.227 ns.
* ``make reports`` fails on every build, base included, at the Gray pointer report (``no
  set_max_delay on $pointer_launch``), which belongs to the constraints of the 10.0 ns grade; the
  clock, hold, crossing, SRAM and scan enable reports ran.
* The tree cells' slew limit of 0.40 ns is kept from release 1.2 without a derivation (Clocks,
  section Balance).
* The 1.4 RTL misses setup after the tree at 10.0 ns by the record of the grade; the run figures
  of these builds show positive setup at ss on the flow's own timing, which no sign-off confirmed.
* Workload power by the estimate is 105.8 to 108.4 mW against the grade's goal of 104.0 mW (base
  104.1 mW).
* Thread counts spread nothing in this flow (4 and 6 threads gave the same layout), so the spread
  was taken over placement seeds, by an edit of ``flow/place.tcl`` in the build folders that is
  not committed.
* The route mend stage ran with its remedy list emptied in every build folder.
