Closure of the final layout
===========================

The layout of this record is built by ``make final`` at commit ``e928fd8`` (about 11 minutes on
8 threads from a clean checkout; the tree stage and the two repair rounds take most of it), and
judged by ``signoff run signoff/bsync.toml --record`` in a clean checkout of the same commit. The project's own checks ran on the same build (``make reports risk-paths``,
``make sim-scan final-checks``).

.. image:: pictures/backend-closure.png
   :width: 600

Changes since the layout of commit 0eb1baa
------------------------------------------

* The outline is a constant of the floorplan (6466 sites by 681 rows), and the stage reports the
  netlist's utilization in it: 46.0%.
* The SRAMs' setup checks take the 10% late derate of their typical-only views, and their hold
  checks a hold uncertainty raised by a tenth of their negative hold value (0.056 ns). An early
  derate of 0.90 on the checks, tried first, made hold stricter on these negative values, but
  sign-off's sdc check reads any early factor below one as helping, so it was replaced.
* The scan inputs (SCD) are out of hold in the functional constraints, since the library's checks
  on them carry no condition on the scan enable. A stage after the clock trees
  (``flow/shift_hold.tcl``) repairs their hold against scan_clk. The functional round on extracted
  wires then added 142 hold cells where it had added 2,174.
* and2_0 keeps a free site on each side, like conb_1: its NPC ends 0.16 um inside the cell edge
  beside neighbours whose NPC reaches it (``scripts/npc_abutment.py`` lists every such pair of the
  cells in the layout). The three npc.2 markers are gone.
* The ECO round balances the clocks on extracted wires before its repairs: clock pins that lead
  the latest clk_core register by over 0.40 ns get a buffer ahead (the whole leaf where all its
  loads are early), in three passes, and the clk_half root gets delay cells until it lies within
  0.15 ns of its crossing registers. The tree builder had left the engine's slope registers and
  some SRAM clock pins 0.75 ns early.
* A hold cell that the repair puts on a port's own net stands beside the pin, since one on the
  scan_in[3] net stood 480 um up the south channel and its wire broke the antenna rule.
* A delay cell of the clock balance that drives several clock pins is a clkbuf_4 or clkbuf_8 by
  its load, since three clkbuf_2 on 10 and 11 registers broke the 150 ps clock slew at tt.
* Two faults of the flow were found by sign-off and mended: the shift stage and the ECO rounds
  freed every locked cell, taps included, so that legalization moved the taps (78 cells over
  15 um from a tap), and make kept an older GDS after the final stage ran again (LVS found 1,596
  cells that differ).
* Each corner's Liberty gets an arc from clk_core to ``east_clk`` with that corner's arrival.
* Three structural attempts at the insertion targets are recorded in the run record "Clock
  insertion: three structural attempts". The mirrored western SRAMs of attempt 3 were built to the
  end in layouts c2 and c3 below and then taken back (commit 8612b4d): their port 1 address pins
  faced the die corners, where no row takes a tie or diode, and four of those nets broke the
  antenna rule in c3's sign-off. The final layout keeps every SRAM in its row's orientation.

Runs
----

========  ========  ==========  ==========  ========  ========  =======  ================================
layout    commit    clk_core    clk_half    clk_core  crossing  hold     sign-off misses
                    insertion   insertion   skew      skew      cells
========  ========  ==========  ==========  ========  ========  =======  ================================
earlier   0eb1baa   5.229       4.960       0.299     0.170     5.96%    drc (3), record
c2        6620b8f   5.385       4.560       0.691     0.676     4.16%    not run (skews over 0.6)
c3        ac49a4e   5.386       5.088       0.485     0.139     4.15%    antenna (4), taps, lvs, sdc
rel       0f50d61   5.076       4.998       0.753     0.591     4.92%    none, but pending rows stale
v1        a8d4117   5.085       4.947       0.410     0.134     4.98%    antenna (scan_in[3]), clock slew
final     e928fd8   5.077       4.947       0.402     0.134     4.98%    none, SIGNOFF PASS
========  ========  ==========  ==========  ========  ========  =======  ================================

Insertion is at ss without the derates, skews at ss with them, in ns; hold cells are a share of
the standard-cell area. c2 and c3 had the mirrored western SRAMs of attempt 3 of the clock
attempts record. The commits named for c2 and c3 are those whose flow built them. c3's ECO log shows
the one-pass clock balance of ac49a4e (11 SRAM clock pins delayed, clk_half 0.082 ns behind its
crossing registers), not the three passes of 997ae3f. c3's GDS was an older one, which is why its
LVS failed.

Final figures
-------------

Stage by stage, the hold cells were 722 after the clock trees, 819 more in the shift stage, 78 on
global routes, and the rest in the functional and shift rounds on extracted wires (5,092 in all,
28,297 um2). Setup after global route was +1.13 ns at ss.

``make reports`` (excerpt)::

    class          paths ss  worst ss paths ff  worst ff hold cells  area (um2)   share
    cross-domain        511     1.556      511     0.472        813      7418.4   1.30%
    macro pins          342     0.716      342     0.208         11        97.6   0.02%
    scan shift        22222     0.296    22222     0.051       3895     18481.5   3.25%
    same-domain       11267     0.541    11267     0.111        373      2299.7   0.40%
    all               34342              34342                 5092     28297.1   4.98%

    mode   corner clock                   sinks  earliest    latest    skew
    func   ss     clk_core                 9902     4.929     5.330   0.402
    func   ss     hclk                      275     2.525     2.585   0.060
    func   ss     clk_half                  170     5.069     5.195   0.125
    shift  ss     scan_clk                10347     5.015     5.439   0.424

    insertion  corner  without derates  with them  limit
    clk_core   ss                5.077      5.330    3.5
    hclk       ss                2.462      2.585    3.5
    clk_half   ss                4.947      5.195    4.0
    clk_core   ff                1.813      1.904    3.5
    hclk       ff                0.875      0.919    3.5
    clk_half   ff                1.751      1.838    4.0

    crossing             corner  pairs  launch  capture    skew
    clk_core to clk_half ss        924     147      170   0.134
    clk_half to clk_core ss         32      32       32  -0.125
    FAIL clk_core insertion 5.077 ns at ss without derates (5.330 with them) over 3.5
    FAIL clk_half insertion 4.947 ns at ss without derates (5.195 with them) over 4.0

At tt the hand-off views' sessions give clk_core 2.711 ns at its latest register and hclk 1.289 ns, without derates; the
clk_half leaves were not reported at tt, and ``east_clk`` leaves its port at 2.984 ns.

Sign-off (excerpt)::

    PASS  bench        17 of 17 items passed, 55 s
    PASS  equiv        6 of 6 items passed, 94 s
    PASS  antenna      1 of 1 items passed, 142 s
    PASS  placement    4 of 4 items passed, 177 s
    PASS  slack        48 of 48 items passed, 264 s
    PASS  clocks       16 of 16 items passed, 471 s
    PASS  power        4 of 4 items passed, 480 s
    PASS  ir           2 of 2 items passed, 607 s
    PASS  lvs          211 of 211 items passed, 1542 s
    PASS  drc          3 of 3 items passed, 1601 s
    SIGNOFF PASS bsync: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    figures: setup_slack_ns=1.1359 hold_slack_ns=0.105263 power_mw=114.374 ir_drop_pct=0.418
             cell_area_um2=568680 synth_cells=32847 die_area_um2=5.69392e+06

What failed or was not run
--------------------------

The two insertion targets are missed (signoff/pending). The sign-off ran in a clean checkout
outside the project's folder, where its lock check has no locked limits to compare and is not
applicable; in the project's folder the lock check passed (2 of 2, in the runs of this session).
The record check wrote the run's figures to runs/signoff.csv, which is committed, so it compared
nothing in this run. DRC notes that density was not checked and that the SRAMs are black boxes. The
project's checks ran on the same build: ``make reports`` fails on the two insertion targets only,
``make risk-paths`` gives the figures of "Closure of the known risks", and ``make sim-scan
sim-scan-bad final-checks`` all passed, the bad inputs failing as they must. ``make signoff`` as
one command was not run on this commit; its parts were run one by one as above.

Release run
-----------

``make signoff`` then ran as one command in a fresh clone of commit ``8521569``, which adds only
documents and records to ``e928fd8``, with an empty home folder. It rebuilt everything from the
committed files, and the final netlist came out byte for byte that of the run above. The sign-off
gave the same figures, and its record check compared them with runs/signoff.csv::

    PASS  slack        48 of 48 items passed, 158 s
    PASS  lvs          211 of 211 items passed, 1621 s
    PASS  drc          3 of 3 items passed, 1722 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS bsync: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Of the project's checks that ``make signoff`` runs after it, ``reports`` failed on the two
insertion targets alone, as above, and ``reports-bad``, ``risk-paths``, ``final-checks``,
``sim-xcheck``, ``sim-reset-bad``, ``sim-fifo``, ``sim-fifo-bad``, ``sim-scan`` and
``sim-scan-bad`` passed, so the command ended with status 2. The lock check is not applicable in
a clone outside the project's folder, as in the run above.

Release figures
---------------

Against the targets of release 1.0:

===========================================  ===============  ==============================
Figure                                       Limit            Result
===========================================  ===============  ==============================
throughput                                   2 per cycle      2.000 samples per cycle
latency                                      16, constant     14 cycles, spread 0
setup, ss, func and shift                    0 ps             +1.136 ns
hold, ss and ff, func and shift              0 ps             +0.105 ns at ff, table below
hold buffers                                 8% of cells      4.98%
skew in each domain                          0.6 ns           0.424 ns at most
skew clk_core to clk_half at the crossing    0.6 ns           0.134 ns
insertion at ss, clk_core                    3.5 ns           5.077 ns, missed
insertion at ss, hclk                        3.5 ns           2.462 ns
insertion at ss, clk_half from clk_core      4.0 ns           4.947 ns, missed
static IR drop                               3% per rail      0.418%
power, workload                              none             114.4 mW
die                                          1.6:1, 46%       3012.08 x 1890.36 um, 46.0%
===========================================  ===============  ==============================

Insertion is given without the 5% late derate, as the targets are judged. Paths through the
SRAMs rest on their typical-only views, derated by 10%, and are estimates.

The sign-off's worst hold slack in each mode and corner comes from its slack check in the whole
sign-off run of commit ``e928fd8`` above, and the release run of ``8521569`` gave the same figures:

=====  =========  =========  =========
Mode   ss         tt         ff
=====  =========  =========  =========
func   +0.526 ns  +0.220 ns  +0.105 ns
shift  +0.506 ns  +0.220 ns  +0.105 ns
=====  =========  =========  =========

At tt and ff the worst path of both modes runs from ``u_rot_v.sample_delay[2][30]`` to
``[3][30]``, and at ss in shift it ends at a scan input of the sequence table. The project's hold
report gives 0.051 ns for scan shift at ff, on the ``east_clk`` output, which the sign-off times at
0.201 ns. "Layout reports" explains the gap under "Differences from the sign-off".

``make final`` writes the hand-off views to ``build/bsync/handoff``, and ``make
handoff-check`` checks them as the hand-off describes: the GDS, the abstract LEF, the netlist,
Liberty, SDF and SPEF for ss_100C_1v60, ff_n40C_1v95 and tt_025C_1v80, the SDC of the func and
shift modes and the scan chain order. Each corner's Liberty carries an arc from clk_core to
``east_clk`` at that corner's arrival, since the timing model writer gives the forwarded clock
none.
