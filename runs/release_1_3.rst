Release 1.3 base and ECO layout
===============================

The base of release 1.3 is the 1.2 flow with the spare-cell islands (stage ``3_4_spares``), the
power stage of ``flow/power.tcl`` as reworked for the findings (hold repaired in both modes, hold
cells taken back where both modes can spare them, recovery in steps, rechecks at ss, tt and ff),
clock cells found by query and the crossing check in ``make reports``. The release's change is the
metal-only ECO of ``flow/spare_eco.tcl`` on that base (Release 1.3 metal-only change; run record
"Release 1.3 ECO on the base with spares"). Both were built with ``make final eco-final`` at 8
threads in one build folder, and each had a whole ``signoff run --record``.

.. image:: pictures/release-1-3-base.png
   :width: 600

Integration runs
----------------

==========  ============================================  ==========  ==========  ==============
run         flow                                          estimate    sign-off    result
==========  ============================================  ==========  ==========  ==============
int1        spares, first power stage (``90b682f``)       121.8 mW    120.52 mW   power only
int2        power stage with shift survey (``aef0a8a``)   -           -           recheck failed
int3        shift round first, func last (``50bfba4``)    121.0 mW    119.82 mW   released
==========  ============================================  ==========  ==========  ==============

In int1 the recovery took back every result at each floor (WNS 0.428 ns under the
0.45 ns floor on three endpoints of ``u_rot_h``), so the data path kept the sizes of the repairs.
int2 stopped in the power stage's recheck with shift hold at ff of 0.017 ns against its 0.030 ns
margin, since the func round's setup repairs ran after the shift round's hold repairs. int3 runs
the shift round first and the func round last, on the sign-off's func constraints, with a recheck
hold margin of 15 ps (Closure of the known risks, section Power recovery), and passed. The
estimate is the layout tool's at tt (``make run-figures``), which reads 1.1 to 1.3 mW above
the sign-off's.

Power attempts
--------------

The 119.0 mW goal was missed. The spares' own cells switch nothing (2.16 nW of leakage), but the
stages after them were built on a new placement, which in the first build cost 0.82 mW over 1.2
(run record "Spare cells in the base layout"). Three attempts aimed at the power's causes in the
sign-off's per-instance breakdown. The first is the base's power stage and the second a committed
clock branch. The third is trials alone, whose scripts were not committed, so it can be neither
rebuilt nor checked:

* Data path (power stage, ``1a9b788`` to ``9a7eeed``): hold cells taken back where both modes keep
  0.2 ns, recovery in steps so that the repair keeps each step that stands, two more diodes on
  long met4 nets into SRAM inputs, and 450 um in place of 300 um as the clock stage's wire length
  limit. Hold cells fell from 2,828 to 2,096 (2.57% to 1.83%) and the workload power from 120.52
  to 119.82 mW.
* Clock cells of the ECO (``4cf171a``, ``07c820c``, run record "Clock trees of release 1.3"): a
  leaf whose loads all lead waits on a clkbuf_2 or the delay cell that its gap picks. Built without
  the spares, the clock branch reached 119.59 mW, but with clk_core's skew at 0.482 ns (0.355 in
  1.2) and the crossing at 0.401 ns, so the base did not take it.
* Recovery with the paths near the floor kept: trials run by hand on int1's routed database
  (``5_3_eco`` of the flow of ``90b682f``), with scripts that were never committed, so their
  figures below rest on those sessions alone. They tried floors of 0.40 and 0.45 ns, 18 to 68 cells
  on the paths within 0.15 to 0.30 ns of the floor held, a share of 30 to 100% of the paths, and
  buffer removal allowed. The repair took back every result (WNS 0.344 to 0.429 ns under its
  floor), since it overshoots by 0.02 to 0.05 ns at a few endpoints and then drops the whole step.
  The attempt changed no flow and no figure of the base. The power stage's later step-wise recovery
  with the cells near each step kept (``d1bdabd``, run record "Data-path power and the power stage
  (release 1.3)") is committed, but it was built on the power branch without the spares and not on
  int1.

Built without the spares on their own branches, the power stage's later candidate reached 119.53 mW
(``d1bdabd``, run record "Data-path power and the power stage (release 1.3)") and the clock branch
119.31 to 119.59 mW (``8bacdba``, ``d2db8aa``), each with margins smaller than 1.2's, and none
119.0 mW.

What limits the goal: the SRAMs' clock pins draw 34.2 mW whatever their selects, as their Liberty
gives one energy per clock edge, and 40.0 mW is the macros' fixed allowance of the sign-off
limits. The standard cells carry 45.7 mW, of which the clocks 16.46 mW and the registers
13.49 mW.

Sign-off
--------

Base, ``signoff run signoff/bsync.toml --record`` on int3::

    PASS  slack        48 of 48 items passed
    PASS  clocks       16 of 16 items passed
    PASS  power        4 of 4 items passed
    PASS  lvs          209 of 209 items passed
    PASS  drc          3 of 3 items passed
    FAIL  goals        5 of 6 items passed
       power_mw | 119.82 (at most 119)
    SIGNOFF FAIL bsync (not signed off): 28 passed; failed: goals

The goals row is listed in signoff/pending, so that the same run gives SIGNOFF OPEN.

ECO layout, ``signoff run signoff/bsync_eco.toml --record``: see the run record "Release 1.3 ECO on
the base with spares".

Margins against release 1.2
---------------------------

=========================================  ===============  ===============
figure                                     1.2              1.3 base
=========================================  ===============  ===============
power, workload (sign-off)                 119.99 mW        119.82 mW
clock power, workload (sign-off)           16.61 mW         16.46 mW
standard-cell area                         565,635 um2      568,528 um2
setup, func, ss (sign-off)                 +0.354 ns        +0.452 ns
setup, shift, ss (sign-off)                +12.58 ns        +12.72 ns
hold, func, ss / tt / ff (sign-off)        0.450 / 0.227 /  0.527 / 0.249 /
                                           0.113 ns         0.134 ns
hold, shift, ss / tt / ff (sign-off)       0.450 / 0.220 /  0.430 / 0.208 /
                                           0.101 ns         0.116 ns
hold, ff, func / shift (project report)    0.120 / 0.057    0.141 / 0.017
hold buffers                               2.57%            1.83%
insertion at ss, clk_core / clk_half /     3.304 / 3.255 /  3.281 / 3.247 /
hclk                                       1.411 ns         1.447 ns
skew at ss, clk_core / clk_half / hclk     0.355 / 0.192 /  0.353 / 0.163 /
                                           0.347 ns         0.359 ns
skew at ff, clk_core / clk_half / hclk     0.164 / 0.077 /  0.153 / 0.080 /
                                           0.129 ns         0.126 ns
skew in shift, ss                          0.388 ns         0.360 ns
crossing skew at ss, to clk_half / back    0.266 / -0.088   0.271 / -0.137
register clock slew at tt                  143.7 ps         141.6 ps
static IR drop                             0.471%           0.471%
=========================================  ===============  ===============

Skews are the clock report's on derated arrivals, insertion without the derates (``make
reports``). The rows where the base keeps less than 1.2 stand in signoff/pending as
``base_margins``. Its project checks: ``make reports`` fails on the crossing check alone (162 of
179 crossing registers wait on a delay cell, as in 1.2, row ``crossing_delay_cells``);
``reports-bad`` and ``risk-paths`` pass.

Changes of the release
----------------------

* Function (Interface, section "Counters at a restart (release 1.3)"). A restart, the write of
  CTRL with RUN at 1 while RUN is 0, clears LINE_COUNT and BURST_COUNT at the end of its cycle and
  OUT_LINE_COUNT at the first clk_half edge after the next cycle, each ahead of an event at the
  same edge. The main tree keeps the 1.2 RTL, model, bench and vectors; ``eco/`` holds the change
  to each as a patch that make applies to a copy in ``build/eco``. The patched RTL adds one
  register, a clear request that loads only between clk_half edges, so that simulation and timing
  take the clear at the same edge.
* Spare cells (Floorplan and power grid, section Spare cells). Stage ``3_4_spares`` places 15
  islands, each of 25 spare gates and scan flops with 5 tie cells (the island beside ``u_regs``
  and ``u_sched`` twice over), 480 cells and 4,404 um2, at free sites found by query after detailed
  placement. The hand-off lists the islands.
* The ECO (Release 1.3 metal-only change). ``flow/spare_eco.tcl`` takes 12 spares and moves 64 pins
  of base cells on the base's routed database, routes the changed nets again on met1 to met4 and
  repairs slew with a spare buffer. ``signoff/bsync_eco.toml`` signs it off against the patched
  RTL, with a ``[frozen]`` table on the base's final DEF, whose reach the run record "Release 1.3
  ECO on the base with spares" gives in section Limits of the change.
* Power stage (Closure of the known risks, section Power recovery). It runs a shift round and
  then a func round on the sign-off's constraints, takes back hold cells that both modes can
  spare, repairs hold in both modes and setup to the recovery floor, recovers in steps, and
  rechecks each mode at ss, tt and ff with margins taken from the flow-to-sign-off differences.
  Hold cells fell from 2.57% to 1.83% of the cell area.
* Clock flow. Clock cells are found by query in every stage and script; ``make reports`` checks
  that no clk_core register that crosses to clk_half waits on a delay cell; the clock stage's and
  the ECO's figures are derived from committed runs (run record "Clock trees of release 1.3",
  section Derivation of the clock figures), and the clock plan's wire
  model predicts the built arrivals within the error that the page states.
* Records. The clock power is quoted from the sign-off's breakdown, the clk_half delay cells and
  the gate copies' sizes agree with the layout, and the tool notes no longer name options that are
  gone.

Release figures
---------------

Every 1.3 figure comes from the layouts that ``make final eco-final`` builds with the flow of commit
``68f08ec``, which the release commit ``26b5414`` keeps unchanged (later commits change documents,
records and a bad input of the crossing check only), the whole ``signoff run --record`` of each
configuration on them, and the project's checks on the same build (this record and the run record
"Release 1.3 ECO on the base with spares"). The ECO layout gives the base's figures but where its
column says otherwise.

===========================================  ===============  ===============  ===============
Figure                                       Limit            1.2              1.3 base / ECO
===========================================  ===============  ===============  ===============
power, workload                              119.0 mW (goal)  119.99 mW        119.82 / 119.85
clock power, workload (sign-off)             -                16.61 mW         16.46 mW
standard-cell area                           585,000 um2      565,635 um2      568,528 um2
spare cells                                  -                -                480, 4,404 um2
throughput                                   2 per cycle      2.000            2.000
latency                                      16, constant     14, spread 0     14, spread 0
setup, ss, func                              0 ps             +0.354 ns        +0.452 ns
setup, ss, shift                             0 ps             +12.58 ns        +12.72 ns
hold, ff, func (sign-off / report)           0 ps             +0.113 / 0.120   +0.134 / 0.141
hold, ff, shift (sign-off / report)          0 ps             +0.101 / 0.057   +0.116 / 0.017
hold buffers                                 8% of cells      2.57%            1.83%
insertion at ss, clk_core                    3.5 ns           3.304 ns         3.281 ns
insertion at ss, clk_half from clk_core      4.0 ns           3.255 ns         3.247 ns
insertion at ss, hclk                        3.5 ns           1.411 ns         1.447 ns
skew at ss, clk_core / clk_half / hclk       0.6 ns           0.355 / 0.192 /  0.353 / 0.163 /
                                                              0.347 ns         0.359 ns
skew at ff, clk_core / clk_half / hclk       0.6 ns           0.164 / 0.077 /  0.153 / 0.080 /
                                                              0.129 ns         0.126 ns
skew in shift over the three trees, ss       0.6 ns           0.388 ns         0.360 ns
crossing skew at ss, to clk_half / back      0.6 ns           0.266 / -0.088   0.271 / -0.137
crossing registers on a delay cell           none (check)     162 of 179       162 of 179 /
                                                                               163 of 180
register clock slew at tt                    150 ps           143.7 ps         141.6 ps
SRAM input slew at ss                        0.20 ns          0.137 ns         0.175 ns
static IR drop                               3% per rail      0.471%           0.471%
LVS                                          clean            200 of 200       209 of 209
ECO: cells added, removed, moved, resized    0                -                0 / 0 / 0 / 0
ECO: spares taken, nets rerouted             -                -                12, 71
===========================================  ===============  ===============  ===============

The 1.2 column's crossing count is the new check on the 1.2 layout; release 1.2 had stated that
no crossing register waited on a delay cell, because its crossing branch took the seven registers
without a bus index only.

Release run
-----------

``make signoff`` in a fresh clone of the release commit ``26b5414``, beside the locked limits and
with an empty ``HOME``, took 77 minutes on 8 threads (10 GB at most) and ended with exit 2. Both
sign-off runs said SIGNOFF OPEN, with the power goal as the one open item and every other check
passing, the record check 21 of 21 within 2% of runs/signoff.csv among them::

    SIGNOFF OPEN bsync (not signed off): 29 passed; open: goals
    SIGNOFF OPEN bsync_eco (not signed off): 30 passed; open: goals

Of the project's checks, ``make reports`` failed on the crossing check on both layouts (162 of
179 and 163 of 180 crossing registers wait on a delay cell), as signoff/pending lists it; every
other report, every bad input of ``reports-bad``, ``final-checks`` and ``eco-bad``, the risk
paths, the simulations, scan shift through all eight chains on both layouts, the routed
netlists' proofs (base against the RTL, ECO against the patched RTL), the gate-level runs and the
hand-off checks passed. The synthesized, routed and ECO netlists and both DEFs are byte for byte
those of the recorded build, with 119.82 and 119.85 mW of workload power. ``.ci/run`` passed in a
fresh clone of ``68f08ec`` with an empty ``HOME`` in 6 minutes 39 seconds.
