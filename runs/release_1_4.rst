Release 1.4
===========

Release 1.4 rebuilds the layout from a new netlist: release 1.3's restart clear in the RTL, each
SRAM's port 1 clock tied low and its port 0 clock gated by its select (with the edge after each
access), the crossing branch of the run record "Crossing by construction in release 1.4", the spare
islands placed by the units' medians and the power stage's margins derived from committed runs.
Every build below ran ``make final`` at 8 threads from the commit named, and was read with ``make
reports``, ``make run-figures`` and ``signoff run signoff/bsync.toml --only
slack,electrical,power,clocks``. The picture is the final DEF of run m, drawn by ``python3
scripts/placement_picture.py build/bsync/final/bsync.def runs/pictures/release-1-4.png`` (cells
coloured by unit).

.. image:: pictures/release-1-4.png
   :width: 600

Integration runs
----------------

=====  ===================================================  ==========  ============================
run    flow                                                 sign-off    result
=====  ===================================================  ==========  ============================
b      gated SRAM clocks, 1.3 flow (``ac23493``)            88.17 mW    scan_clk skew 0.649 ns,
                                                                        crossing 180 of 180 wait
c      power stage with derived margins (``abd2998``)       -           recheck: shift hold 0.025 ns
d      shift hold mended after the func round               -           scan_clk skew 0.652 ns
       (``b763e81``)
f      crossing branch, spare islands by medians            88.07 mW    clock slew 159 ps at tt
       (``ad7cd3f``)
g      routed slew mended in the clock ECO (``ee484f9``)    88.26 mW    clock slew 154 ps at tt
h      balance cells judged by the wire model               88.23 mW    first release candidate,
       (``e3325b7``)                                                    crossings item open
i      scan stitch kept off lockup latches (``12380f1``)    -           clk_core skew 0.680 ns,
                                                                        taken back
k      third crossing attempt (``0a8204d``)                 -           routing: one mcon cut,
                                                                        not taken
l      run h with the scan reorder of the ECO's shift       88.18 mW    SIGNOFF PASS, skew 0.505 ns
       round (``5a2ffa6``)
m      third crossing attempt, scan reorder and route       87.98 mW    SIGNOFF PASS, released
       mend (``21f9e5f``)
=====  ===================================================  ==========  ============================

Run b built the 1.4 RTL with the 1.3 flow: the gated SRAM clocks took the workload power from
119.82 to 88.17 mW, but the new netlist gave clk_half a skew of 0.465 ns at ss, so that the three
trees spread over 0.649 ns in shift, and the crossing check failed on every register. Run c stopped
in the power stage's recheck at 0.025 ns of shift hold at ff, on the divider's scan path, which the
func round had taken from 0.088 ns without judging shift again; the stage's mend step repairs it
(one hold cell, 0.081 ns). The mend step also repairs slew and load, which a weak driver left by
the recovery on a long net with new antenna loads had broken on the spare branch's builds. Runs f
and g failed the sign-off's register clock slew at tt on two pins each: in f a clkbuf_4 leaf with
an ``inv_8`` load gate that the route stage's antenna repair hung on its clock net (159.32 ps), in
g an ECO balance cell on a new, not yet routed net (154.33 ps), which the timer had read without
its wire. The clock ECO now mends both, before and after the balance (``mend_slews``). Runs i, k, l
and m are described below and in the run record "Crossing by construction in release 1.4".

Power
-----

The sign-off's power check on the workload, in mW:

=============  ======================  ===================  ===============  ===============
group          1.3 base (``68f08ec``)  run b (``ac23493``)  run h            run m, release
                                                            (``e3325b7``)    (``21f9e5f``)
=============  ======================  ===================  ===============  ===============
clock          16.46                   16.96                17.36            17.17
sequential     13.49                   13.42                13.37            13.39
combinational  15.72                   15.35                15.06            14.99
macro          74.15                   42.44                42.44            42.44
total          119.82                  88.17                88.23            87.98
=============  ======================  ===================  ===============  ===============

The macros' group is the 40.0 mW that the limits give them (5 mW each) and their clock pins' own
energy: 34.15 mW in 1.3 and 2.44 mW now, against the specification's estimate of 34.01 and
2.30 mW (section Power). The clock group rose by 0.7 mW over the 1.3 base with the crossing
branch and the eight SRAM gates, and the data path fell by 0.8 mW with the power stage's recovery
to 0.18 ns. The goal of 90.0 mW holds with 2.02 mW in hand.

Sign-off
--------

``signoff run signoff/bsync.toml --record`` on the build of run m, the release layout::

    PASS  crossings    7 of 7 items passed
    PASS  slack        48 of 48 items passed
    PASS  clocks       16 of 16 items passed
    PASS  antenna      1 of 1 items passed
    PASS  routing      6 of 6 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          198 of 198 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        6 of 6 items passed
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bsync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with power 87.98 mW, setup +0.420 ns (func, ss), hold +0.120 ns (shift, ff), a standard-cell
area of 572,112 um2 and 3,604,101 um of wire (runs/signoff.csv). The project's checks on the same
build (``make reports`` and ``make -k reports-bad risk-paths final-checks sim-xcheck sim-reset-bad
sim-sram-clock-bad sim-sram-clock-bench-bad sim-fifo sim-fifo-bad sim-scan sim-scan-bad``, as
``make signoff`` runs them) all passed. The whole sign-off of run l, without ``--record``, also
read SIGNOFF PASS (30 checks, record 21 of 21 against run h's figures).

The earlier whole run, on the build of run h, read::

    PASS  slack        48 of 48 items passed
    PASS  clocks       16 of 16 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          193 of 193 items passed
    PASS  drc          3 of 3 items passed
    FAIL  crossings    6 of 7 items passed
        fail synchroniser/u_cmd_fifo.read_pointer_gray: u_rsp_fifo.write_pointer_gray[0] to
        u_rsp_fifo.u_sync_write_pointer.stage1[0]: stage 1 of 2 (...) must feed one flip-flop of
        its own clock and nothing else
    FAIL  goals        6 of 7 items passed
        fail pending/power_mw: nothing fails under the pending row bsync:goals:power_mw
    SIGNOFF FAIL bsync (not signed off): 27 passed; failed: crossings, goals

The goals check failed only because the pending row of 1.3's power goal was still listed when the
run began; every goal passed, and the row is gone. The crossings item is the scan stitch's
(below), which run l closed.

Margins against releases 1.2 and 1.3
------------------------------------

=========================================  ===============  ===============  ===============  ===============
figure                                     1.2              1.3 base         run h            1.4 (run m)
=========================================  ===============  ===============  ===============  ===============
power, workload (sign-off)                 119.99 mW        119.82 mW        88.23 mW         87.98 mW
clock power, workload (sign-off)           16.61 mW         16.46 mW         17.36 mW         17.17 mW
standard-cell area                         565,635 um2      568,528 um2      574,157 um2      572,112 um2
setup, func, ss (sign-off)                 +0.354 ns        +0.452 ns        +0.428 ns        +0.420 ns
setup, shift, ss (sign-off)                +12.58 ns        +12.72 ns        +12.37 ns        +12.47 ns
hold, func, ss / tt / ff (sign-off)        0.450 / 0.227 /  0.527 / 0.249 /  0.490 / 0.241 /  0.537 / 0.230 /
                                           0.113 ns         0.134 ns         0.130 ns         0.123 ns
hold, shift, ss / tt / ff (sign-off)       0.450 / 0.220 /  0.430 / 0.208 /  0.402 / 0.158 /  0.522 / 0.229 /
                                           0.101 ns         0.116 ns         0.072 ns         0.120 ns
hold, ff, func / shift (project report)    0.120 / 0.057    0.141 / 0.017    0.133 / 0.090    0.118 / 0.080
hold buffers                               2.57%            1.83%            2.78%            2.52%
insertion at ss, clk_core / clk_half /     3.304 / 3.255 /  3.281 / 3.247 /  3.332 / 3.301 /  3.232 / 3.351 /
hclk                                       1.411 ns         1.447 ns         1.440 ns         1.426 ns
skew at ss, clk_core / clk_half / hclk     0.355 / 0.192 /  0.353 / 0.163 /  0.515 / 0.341 /  0.370 / 0.421 /
                                           0.347 ns         0.359 ns         0.318 ns         0.333 ns
skew at ff, clk_core / clk_half / hclk     0.164 / 0.077 /  0.153 / 0.080 /  0.178 / 0.130 /  0.158 / 0.169 /
                                           0.129 ns         0.126 ns         0.110 ns         0.116 ns
skew in shift, ss / ff                     0.388 ns         0.360 ns         0.525 ns         0.468 / 0.232 ns
crossing skew at ss, to clk_half / back    0.266 / -0.088   0.271 / -0.137   0.412 / -0.292   0.345 / -0.174
crossing skew at ff, to clk_half / back    -                -                0.118 / 0.081    0.110 / 0.089
crossing registers on a delay cell         162 of 179       162 of 179       0 of 180         0 of 180
register clock slew at tt                  143.7 ps         141.6 ps         141.4 ps         142.5 ps
SRAM input slew at ss                      0.137 ns         0.175 ns         0.146 ns         0.150 ns
scan_en, latest arrival from the port      -                -                16.033 ns        16.091 ns
=========================================  ===============  ===============  ===============  ===============

Skews are the clock report's on derated arrivals and insertion is without the derates (``make
reports``, ``make run-figures``). Every skew of run m stays within 0.5 ns at ss and ff in both
modes, the crossing branch's aim (run record "Crossing by construction in release 1.4"). The rows
where 1.4 keeps less than 1.2 are given with their causes in section Margins and their causes:
clk_half's east trunk carries its latest sinks, which sets clk_half's skew and insertion, the shift
skew, the crossing skew and the output setup at ``east_clk`` in shift.

Scan stitch
-----------

The whole sign-off of run h failed its crossings check on one item: the synchronizer first stage
``u_rsp_fifo.u_sync_write_pointer.stage1[0]`` is the last hclk flop of chain 0's run before the
lockup latch ``scan_lockup_0_0``, so its net loads the latch as well as the second stage. Release
1.3's chains had no first stage before a latch. ``12380f1`` moved a later flop of the same tree
into that place, which changes the order of two flops in one chain, and the layout rebuilt with it
(with the recheck of ``0ef0767``) came out as follows:

=========================================  ===============  ===============
figure                                     run h            with the stitch
=========================================  ===============  ===============
skew at ss, clk_core / clk_half            0.515 / 0.341    0.680 / 0.495
crossing skew at ss, to clk_half           0.412 ns         0.659 ns
insertion at ss, clk_core                  3.332 ns         3.484 ns
power, estimate                            89.6 mW          91.4 mW
standard-cell area                         574,157 um2      594,428 um2
hold cells                                 2.78%            2.98%
=========================================  ===============  ===============

Two skews over the 0.6 ns target and the power goal at risk outweigh the one crossing item, so
the stitch was taken back (``ba1385c``). How far a small change of the placement moves the trees
is itself a finding of this release: runs b, f and the stitch differ in their netlists or chains
by a few cells, and clk_core's skew at ss ranged over 0.44 to 0.68 ns among them.

The order is therefore mended on the routed layout instead, where the trees are built and routed
already. The shift round of the ECO (``flow/scan_reorder.tcl``, stage ``5_3_eco``) finds each
first stage that ends its run just ahead of a lockup latch and moves the nearest earlier flop of
the same run in behind it. It moves only the heads of the routed scan links, so each scan input
keeps its own link with its repeaters and hold cells, and the round's hold repair then times the
new links with the rest. On run m it read::

    scan reorder: the link into u_rsp_fifo.u_sync_write_pointer.stage1\[2\]$_DFF_PN0_ (u_rsp_fifo.u_sync_write_pointer.stage1\[2\]$_DFF_PN0_/SCD) now leaves u_rsp_fifo.u_sync_write_pointer.stage2\[0\]$_DFF_PN0_
    scan reorder: the link into u_rsp_fifo.u_sync_write_pointer.stage2\[2\]$_DFF_PN0_ (u_rsp_fifo.u_sync_write_pointer.stage2\[2\]$_DFF_PN0_/SCD) now leaves u_rsp_fifo.u_sync_write_pointer.stage1\[0\]$_DFF_PN0_
    scan reorder: the link into scan_lockup_0_0 (max_length16607/A) now leaves u_rsp_fifo.u_sync_write_pointer.stage2\[2\]$_DFF_PN0_
    scan reorder: 1 flops moved (...), 3 links with a new driver, 3 nets to route again

and run l the same, with ``max_length16617`` at the head of the latch's link. That link is the
route stage's repeater chain across the core (on run m a buf_2, two inverters and an antenna
buffer), which now starts at the second stage ``stage2[2]``, 24 um from the first stage. On run l the
round added no hold cell (3,969 listed, as on run h), the clock ECO before it gave the same
database byte for byte, and the sign-off's crossings check passed and asked for its pending row
to go. ``make sim-scan`` shifted a pattern through all eight chains of the new netlist with the
new chain list in two-state and four-state simulation, and ``make sim-scan-bad`` still failed on
its short chain.

Route mend
----------

Run m is run k's flow (the third crossing attempt) with the scan reorder. Its first build failed
the sign-off's routing check on run k's mcon cut at ``spare_seqtable8_low_0`` and, newly read, its
antenna check on one net::

    FAIL  antenna      0 of 1 items passed
        fail nets: 1 nets break an antenna rule: net15520 on met4 at rebuffer17383/A (ratio 3071.81, at most 2952.08)
    FAIL  routing      5 of 6 items passed
        fail rules/Cut_Spacing/mcon: 1 in .../routing/violations.txt: spare_seqtable8_low_0 at 1359.070 607.920 um

The flow's own checks had passed both. The layout tool's antenna check reads net15520's met4
side-area ratio as 1114.44 against the same 2952.08: it divides by the gate area of every pin on
the net, the diode's listed 0.4347 um2 included, where the rule divides by the inv_1's 0.2475 um2
alone and lets the diode only raise the allowed ratio (1114.44 x 0.6822 / 0.2475 = 3071.8). The
mcon is the router's access to pin A of the spare ``xor2_2`` 0.17 um above the cell's own mcon of
pin B, under the 0.19 um cut spacing, both on the tie net.

A new stage ``5_5_mend`` (``flow/route_mend.tcl``) between the power stage and ``6_final`` repairs
antennas once more on the detailed routes (11 diodes and load gates in its first pass, none in
the second) and applies the remedies listed in ``flow/route_mend.txt``: a diode beside
``rebuffer17383/A``, and the tie net routed again with mcon kept clear of the cell's cut grown by
the spacing. The routing and antenna checks then passed (``signoff run --only routing,antenna``),
and so did the whole sign-off above. The listed remedies name this layout's cells and nets: a
change that moves the routes must be read again by the sign-off's routing and antenna checks.

Run m against run l, the same flow without the third crossing attempt:

=========================================  ===============  ===============
figure                                     run l            run m
=========================================  ===============  ===============
skew at ss, clk_core / clk_half / hclk     0.505 / 0.350 /  0.370 / 0.421 /
                                           0.318 ns         0.333 ns
skew in shift at ss                        0.527 ns         0.468 ns
crossing skew at ss, to clk_half / back    0.413 / -0.283   0.345 / -0.174
power (sign-off)                           88.18 mW         87.98 mW
setup, func, ss (sign-off)                 +0.420 ns        +0.420 ns
hold, shift, ff (sign-off)                 0.070 ns         0.120 ns
standard-cell area                         573,834 um2      572,112 um2
=========================================  ===============  ===============

Run m keeps every skew within 0.5 ns and is the release layout. Run l, which passed the whole
sign-off too, stays the fallback that needs no listed remedy.

Changes of the release
----------------------

* Restart clear. The RTL, model, vectors, testbench and design file carry release 1.3's restart
  clear as its patches gave it (Interface, section "Counters at a restart (release 1.3)"). The
  request register that loads OUT_LINE_COUNT's clear between clk_half edges is kept as 1.3 drew
  it, since the clear needs it in any form, and is now an ordinary scan register of the clk_core
  tree rather than a spare flop.
* Files of the 1.3 metal change. The patches and their make targets (``eco/``), the change's
  sign-off configuration, the spare-cell ECO stage and its edit and path scripts, and their bad
  inputs left the tree. A metal change rebuilds its database from the frozen design, and once the
  change is in the RTL that database is the 1.4 layout, so they have nothing left to patch. The
  spare-cell stage and its islands stay for the next metal change, and the locked limits of the
  1.3 configuration stay copied in beside the others.
* SRAM clocks (Specification, sections Memories and Power; Design review, G1 to G3). Each
  wrapper ties port 1's clock low through a tie cell and passes port 0's clock through a clock
  gate enabled by the select and by a register of the select from the cycle before, with the
  common scan enable, so that a macro sees an edge in each cycle with an access and in the cycle
  after each run of accesses, which loads csb0 high and closes the macro's row. The gates are
  clk_core tree cells beside their macros' clock pins (Clocks, section SRAM clock gates). A
  wrapper check and a bench check count the edges, and bad wrappers show both failing. The
  project's power goal becomes 90.0 mW on the specification's estimate.
* Crossing branch (Clocks, section Crossing branch; run record "Crossing by construction in release
  1.4"). The 180 crossing registers, found by query with their count asserted, hang on a branch
  tapped beside the divider with as many stages as clk_half's path: two taps, a trunk for each
  region of crossing leaves and a repeater at the region's centroid, sized by cell size and never
  padded, and the balance pads only the rest of clk_core. ``make reports``' crossing check passes,
  and every skew stays within 0.5 ns at ss and ff in both modes.
* Scan order (Specification, section Scan). The shift round of the ECO moves the nearest earlier
  flop of the same tree in behind a synchronizer first stage that ends its run ahead of a lockup
  latch, on the routed layout, so that the latch is no second load of the first stage and the
  clock trees stay as built, and the sign-off's crossings item passes. The hand-off's chain list
  is the one that the round leaves.
* Route mend (Closure of the known risks). A stage after the power stage repairs antennas once
  more on the detailed routes and applies listed remedies for what the sign-off's antenna and
  routing checks found and the flow's own checks did not: a diode on one met4 net and an mcon
  keep-out on one spare tie net.
* Scan enable network (Layout reports, section Scan enable network). ``make reports`` times the
  network from the scan_en port to every SCE pin at ss and fails over the scan_clk period less
  the port budget; the specification gives the tester's wait.
* Flow. The power stage's margins are derived from the flow-to-sign-off differences of committed
  runs, and a mend step after its func round repairs slew, load and shift hold that the round
  took past a limit (Closure of the known risks, section Power recovery). The clock ECO makes
  tree cells stronger where the routed wires or its own balance cells leave them past their slew
  limit. The spare islands stand at the medians of each unit's cells, with a reach and mix
  derived in the floorplan (Floorplan and power grid, section Spare cells).
* Records. The clock document is written once as the reference of the 1.4 trees, the earlier
  derivations and budgets moved to the run records, and the release notes of 1.3 corrected.

Release figures
---------------

Every 1.4 figure comes from the release build (``make final`` at 8 threads with the flow of
``21f9e5f``), the whole ``signoff run --record`` on it and the project's checks on the same build
(run m). The release commit's flow is that of ``21f9e5f`` and rebuilds
the same layout (section Release runs).

===========================================  ===============  ===============  ===============
Figure                                       Limit            1.3 base         1.4
===========================================  ===============  ===============  ===============
power, workload                              90.0 mW (goal;   119.82 mW        87.98 mW
                                             119.0 in 1.3)
SRAM clock pins, workload (sign-off)         -                34.15 mW         2.44 mW
clock power, workload (sign-off)             -                16.46 mW         17.17 mW
standard-cell area                           585,000 um2      568,528 um2      572,112 um2
spare cells                                  -                480, 4,404 um2   351, 3,876 um2
throughput                                   2 per cycle      2.000            2.000
latency                                      16, constant     14, spread 0     14, spread 0
setup, ss, func                              0 ps             +0.452 ns        +0.420 ns
setup, ss, shift                             0 ps             +12.72 ns        +12.47 ns
hold, ff, func (sign-off / report)           0 ps             +0.134 / 0.141   +0.123 / 0.118
hold, ff, shift (sign-off / report)          0 ps             +0.116 / 0.017   +0.120 / 0.080
hold buffers                                 8% of cells      1.83%            2.52%
insertion at ss, clk_core                    3.5 ns           3.281 ns         3.232 ns
insertion at ss, clk_half from clk_core      4.0 ns           3.247 ns         3.351 ns
insertion at ss, hclk                        3.5 ns           1.447 ns         1.426 ns
skew at ss, clk_core / clk_half / hclk       0.6 ns           0.353 / 0.163 /  0.370 / 0.421 /
                                                              0.359 ns         0.333 ns
skew at ff, clk_core / clk_half / hclk       0.6 ns           0.153 / 0.080 /  0.158 / 0.169 /
                                                              0.126 ns         0.116 ns
skew in shift over the three trees, ss       0.6 ns           0.360 ns         0.468 ns
crossing skew at ss, to clk_half / back      0.6 ns           0.271 / -0.137   0.345 / -0.174
crossing registers on a delay cell           none (check)     162 of 179       0 of 180
register clock slew at tt                    150 ps           141.6 ps         142.5 ps
SRAM input slew at ss                        0.20 ns          0.175 ns         0.150 ns
scan_en, latest arrival from the port, ss    40 ns            -                16.091 ns
static IR drop                               3% per rail      0.471%           0.348%
LVS                                          clean            209 of 209       198 of 198
antenna, DRC                                 clean            clean            clean
Gray pointer bits, hclk and clk_core         6 ns             12 of 12 within  12 of 12 within
scan chains, sign-off's crossings item       passed           passed           passed
restart clear of the three counters          1.3 function     ECO layout only  12 of 12 bench
                                                                               runs, 3 gate-
                                                                               level runs
registers proved equivalent                  all              10,330           10,347
coverage, lines / branches                   90%              99.4 / 98.9%     99.4 / 98.9%
mutants stopped, all / control               26 of 30,        27 of 30,        26 of 30,
                                             14 of 20         20 of 20         20 of 20
===========================================  ===============  ===============  ===============

Insertion figures are without the 5% late derate, as the targets are judged, and skews are the
clock report's on derated arrivals. Paths through the SRAMs rest on their typical-only views,
derated by 10%, and are estimates. The restart rows are the bench's runs on the RTL and the
gate-level runs on the routed netlist (``make final-checks``). The equivalence proof of 1.4 also
compares 468 macro inputs. The worst hold slack of each mode and corner, from the sign-off's
slack check and from the project's hold report (``make reports``), which times ss and ff only:

=====  ======  =========  ================  ======================
Mode   Corner  Sign-off   Project's report  1.2, sign-off / report
=====  ======  =========  ================  ======================
func   ss      +0.537 ns  0.521 ns          +0.450 / 0.489
func   tt      +0.230 ns  not timed         +0.227
func   ff      +0.123 ns  0.118 ns          +0.113 / 0.120
shift  ss      +0.522 ns  0.298 ns          +0.450 / 0.269
shift  tt      +0.229 ns  not timed         +0.220
shift  ff      +0.120 ns  0.080 ns          +0.101 / 0.057
=====  ======  =========  ================  ======================

Release runs
------------

``make signoff`` ran in a fresh clone of the release commit ``c1ad74e``, beside the locked limits
and with an empty ``HOME``, at 8 threads, and ended after 56 minutes with exit 0. The sign-off
said::

    PASS  crossings    7 of 7 items passed
    PASS  slack        48 of 48 items passed
    PASS  clocks       16 of 16 items passed
    PASS  antenna      1 of 1 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          198 of 198 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        6 of 6 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS bsync: 30 passed; not applicable: frozen, rebuilt, levels, faults

with the lock check passing and every other check too. The synthesized netlist, the routed
netlist, the final DEF and the chain list are byte for byte those of the release build. Every
project check passed: the reports with the crossing check and the scan_en report, every bad input
of ``reports-bad`` (the scan reorder's swapped chain list among them), the risk paths,
``final-checks`` (the routed netlist's proof, the gate-level runs, the hand-off checks, the spare
islands), the four-state run, the reset, SRAM clock and FIFO simulations with their bad inputs,
and scan shift through all eight chains with its bad input. ``.ci/run`` passed in a fresh clone of
``c1ad74e`` with an empty ``HOME`` in 11 minutes 11 seconds.

The first release candidate, the build of ``e3325b7`` with the crossing branch's second form, was
read by ``make signoff`` in a fresh clone of ``b0e0b72`` and said SIGNOFF OPEN (29 checks passed,
the crossings item of the scan stitch open, every project check passing). That commit did not
land, and its layout is run h.

Margins and their causes
------------------------

Every target is met, but some figures of the release build keep less margin than the releases
before it. The figures are those of ``make reports`` and the sign-off on the release build (flow
of ``21f9e5f``, run m of the run record "Release 1.4").

=======================================  ===============  ===============  ==========================
Figure                                   1.4              earlier          cause
=======================================  ===============  ===============  ==========================
hclk skew, ss / ff                       0.333 / 0.116    0.171 / 0.061    see below
                                         ns               ns (1.1)
clk_core skew, ss                        0.370 ns         0.355 ns (1.2)   crossing branch's region
                                                                           repeaters
clk_half skew, ss / ff                   0.421 / 0.169    0.192 / 0.077    clk_half's east trunk
                                         ns               ns (1.2)         carries its latest sinks
skew in shift over the three trees, ss   0.468 ns         0.388 ns (1.2)   the same trunk
crossing skew at ss, to clk_half / back  0.345 / -0.174   0.266 / -0.088   the same trunk, and the
                                         ns               ns (1.2)         region repeaters, which
                                                                           follow the mean clk_half
                                                                           sink
insertion at ss, clk_half                3.351 ns         3.255 ns (1.2)   the same trunk
insertion at ss, hclk                    1.426 ns         1.411 ns (1.2)   not traced
output setup at ``east_clk``, shift      12.466 ns        12.58 ns (1.2)   east_clk leaves with
                                                                           clk_half
func hold at ff, project's report        0.118 ns         0.120 ns (1.2)   not traced
SRAM input slew, ss                      0.150 ns         0.137 ns (1.2)   an inv_12 into
                                                                           ``u_start_phase_a``'s
                                                                           ``addr0[7]``
standard-cell area                       572,112 um2      565,635 um2      spares, crossing branch,
                                                          (1.2)            balance and clock gates
=======================================  ===============  ===============  ==========================

Of the area's growth, the 351 spare cells are 3,876 um2, and the rest follows the crossing
branch, the ECO's 697 balance cells and the eight SRAM clock gates. hclk's skew has kept less
margin than in release 1.1 since release 1.2. Repeaters at the centroids of hclk's regions
(``ed55ef8``, taken back in ``e7314a0``) gave 0.192 and 0.081 ns but took hclk's insertion from
1.411 to 1.757 ns, and three earlier attempts are in the run record "Clock trees for power and
area (release 1.2)".

What failed or was not run
--------------------------

Run m's listed remedies rest on the sign-off's reading of this one layout; the flow has no check
of its own that applies the rule's antenna ratio or the cut spacing to a cell's own cuts, so a
rebuilt layout with other routes can fail those two checks again without a flow stage noticing.
``make ci`` and ``make final-checks`` were not repeated on run l. The route mend stage's guard on
its remedy list was seen to stop once, in a scratch copy of the flow whose list named the
driver's input ``rebuffer17382/A`` in place of the gate pin, on run m's power-stage database. The
stage stopped with exit 1 at that remedy, naming the pin ``rebuffer17382/A`` as not on net
``net15520``, and wrote no database. That case is not a make target.

The spare branch's first two builds stopped in the power stage's recheck on a slew-repair buffer
and on a resized buffer with an antenna load gate, both before the mend step. The equalizing trial
of the crossing branch stopped in the power stage's recheck on the shift hold at ``east_clk`` (run
record "Crossing by construction in release 1.4"). The power stage's recheck reads that port
against the late scan_clk reference and so sits well under the sign-off there (Closure of the known
risks, section Power recovery), which leaves the 0.04 ns hold margin of the recheck tight in shift.
