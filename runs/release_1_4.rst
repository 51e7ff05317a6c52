Release 1.4
===========

Release 1.4 rebuilds the layout from a new netlist: release 1.3's restart clear in the RTL, each
SRAM's port 1 clock tied low and its port 0 clock gated by its select (with the edge after each
access), the crossing branch of ``runs/crossing_1_4.rst``, the spare islands placed by the units'
medians and the power stage's margins derived from committed runs. Every build below ran ``make
final`` at 8 threads in the main build folder from the commit named, and was read with ``make
reports``, ``make run-figures`` and ``signoff run signoff/bsync.toml --only
slack,electrical,power,clocks``.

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
h      balance cells judged by the wire model               88.23 mW    released
       (``e3325b7``)
i      scan stitch kept off lockup latches (``12380f1``)    -           clk_core skew 0.680 ns,
                                                                        taken back
k      third crossing attempt (``0a8204d``)                 -           routing: one mcon cut,
                                                                        not taken
=====  ===================================================  ==========  ============================

Run b built the 1.4 RTL with the 1.3 flow: the gated SRAM clocks took the workload power from
119.82 to 88.17 mW, but the new netlist gave clk_half a skew of 0.465 ns at ss, so that the
three trees spread over 0.649 ns in shift, and the crossing check failed on every register.
Run c stopped in the power stage's recheck at 0.025 ns of shift hold at ff, on the divider's scan
path, which the func round had taken from 0.088 ns without judging shift again; the stage's mend
step repairs it (one hold cell, 0.081 ns). The mend step also repairs slew and load, which a
weak driver left by the recovery on a long net with new antenna loads had broken on the spare
branch's builds. Runs f and g failed the sign-off's register clock slew at tt on two pins each:
in f a clkbuf_4 leaf with an ``inv_8`` load gate that the route stage's antenna repair hung on
its clock net (159.32 ps), in g an ECO balance cell on a new, not yet routed net (154.33 ps),
which the timer had read without its wire. The clock ECO now mends both, before and after the
balance (``mend_slews``). Runs i and k are described below and in runs/crossing_1_4.rst.

Power
-----

The sign-off's power check on the workload, in mW:

=============  ======================  ===================  =====================
group          1.3 base (``68f08ec``)  run b (``ac23493``)  release (``e3325b7``)
=============  ======================  ===================  =====================
clock          16.46                   16.96                17.36
sequential     13.49                   13.42                13.37
combinational  15.72                   15.35                15.06
macro          74.15                   42.44                42.44
total          119.82                  88.17                88.23
=============  ======================  ===================  =====================

The macros' group is the 40.0 mW that the limits give them (5 mW each) and their clock pins' own
energy: 34.15 mW in 1.3 and 2.44 mW now, against the specification's estimate of 34.01 and
2.30 mW (section Power). The clock group rose by 0.9 mW with the crossing branch and the eight
SRAM gates, and the data path fell by 0.8 mW with the power stage's recovery to 0.18 ns. The goal
of 90.0 mW holds with 1.77 mW in hand.

Sign-off
--------

``signoff run signoff/bsync.toml --record`` on the build of run h::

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
run began; every goal passed, and the row is gone. The crossings item is the scan stitch's (below)
and stands in signoff/pending. The run's recorded figures were renewed by ``signoff run
signoff/bsync.toml --only bench,size,placement,routing,power,slack,constrained,exceptions
--record`` on the layout that the release commit's flow rebuilds (runs/signoff.csv), with the
same values (power 88.231 mW, setup 0.428 ns, hold 0.072 ns, cell area 574,160 um2, wire
3,604,400 um).

Margins against releases 1.2 and 1.3
------------------------------------

=========================================  ===============  ===============  ===============
figure                                     1.2              1.3 base         1.4
=========================================  ===============  ===============  ===============
power, workload (sign-off)                 119.99 mW        119.82 mW        88.23 mW
clock power, workload (sign-off)           16.61 mW         16.46 mW         17.36 mW
standard-cell area                         565,635 um2      568,528 um2      574,157 um2
setup, func, ss (sign-off)                 +0.354 ns        +0.452 ns        +0.428 ns
setup, shift, ss (sign-off)                +12.58 ns        +12.72 ns        +12.37 ns
hold, func, ss / tt / ff (sign-off)        0.450 / 0.227 /  0.527 / 0.249 /  0.490 / 0.241 /
                                           0.113 ns         0.134 ns         0.130 ns
hold, shift, ss / tt / ff (sign-off)       0.450 / 0.220 /  0.430 / 0.208 /  0.402 / 0.158 /
                                           0.101 ns         0.116 ns         0.072 ns
hold, ff, func / shift (project report)    0.120 / 0.057    0.141 / 0.017    0.133 / 0.090
hold buffers                               2.57%            1.83%            2.78%
insertion at ss, clk_core / clk_half /     3.304 / 3.255 /  3.281 / 3.247 /  3.332 / 3.301 /
hclk                                       1.411 ns         1.447 ns         1.440 ns
skew at ss, clk_core / clk_half / hclk     0.355 / 0.192 /  0.353 / 0.163 /  0.515 / 0.341 /
                                           0.347 ns         0.359 ns         0.318 ns
skew at ff, clk_core / clk_half / hclk     0.164 / 0.077 /  0.153 / 0.080 /  0.178 / 0.130 /
                                           0.129 ns         0.126 ns         0.110 ns
skew in shift, ss                          0.388 ns         0.360 ns         0.525 ns
crossing skew at ss, to clk_half / back    0.266 / -0.088   0.271 / -0.137   0.412 / -0.292
crossing registers on a delay cell         162 of 179       162 of 179       0 of 180
register clock slew at tt                  143.7 ps         141.6 ps         141.4 ps
SRAM input slew at ss                      0.137 ns         0.175 ns         0.146 ns
scan_en, latest arrival from the port      -                -                16.033 ns
=========================================  ===============  ===============  ===============

Skews are the clock report's on derated arrivals and insertion is without the derates (``make
reports``). The rows where 1.4 keeps less than 1.2 stand in ``signoff/pending`` as
``margins_1_4`` with their causes, and the skews over 0.5 ns as ``crossing_skew_hand``.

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
the stitch was taken back (``ba1385c``) and the item stands in signoff/pending. How far a small
change of the placement moves the trees is itself a finding of this release: runs b, f and the
stitch differ in their netlists or chains by a few cells, and clk_core's skew at ss ranged over
0.44 to 0.68 ns among them.

What failed or was not run
--------------------------

The spare branch's first two builds stopped in the power stage's recheck on a slew-repair buffer
and on a resized buffer with an antenna load gate, both before the mend step. The equalizing trial
of the crossing branch stopped in the power stage's recheck on the shift hold at ``east_clk``
(runs/crossing_1_4.rst). The power stage's recheck reads that port against the late scan_clk
reference and so sits well under the sign-off there (Closure of the known risks, section Power
recovery), which leaves the 0.04 ns hold margin of the recheck tight in shift.
