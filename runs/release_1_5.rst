Release 1.5
===========

Trial of the 1.4 RTL
--------------------

The 1.4 RTL (``c1ad74e``) was run through the clock stage with the 1.4 flow at both periods, with
scan flops, clock gates, 5% OCV and the locked uncertainties, and without the power stage
(``make build/bsync/4_1_cts.odb setup-classes`` at 4 threads for 12.0 ns and 8 threads for
10.0 ns, from ``6d05bb1`` with design.json's period set to each value). ``make setup-classes``
reports the worst setup slack at ss in func for each class of the specification's pipeline and
line-start notice tables, twice: on the placement after its slew and load repair and ahead of its
setup repair ("placed", ideal clocks), and on the clock stage's database after its repair ("tree").
Slacks in ns; failing endpoints in parentheses; "> 2" means no path of the class within 2 ns of
failing.

======================================  ============  =========  ============  =========
class                                   12.0 placed   12.0 tree  10.0 placed   10.0 tree
======================================  ============  =========  ============  =========
SRAM read data, half cycle              1.534         1.516      0.832         0.617
rotator multiply, E7 to E8              -1.092 (61)   1.037      -1.261 (61)   0.456
rotator, other stages                   > 2           > 2        > 2           0.631
converter, E2 to E7                     0.279         1.010      -1.147 (30)   0.491
sample phase, E1                        1.187         1.074      0.499         0.846
notice: scheduler decision              1.368         1.187      0.634         0.682
notice: pin registers                   0.621         1.205      0.754         0.671
notice: first phase                     1.394         1.263      0.584         0.671
notice: slope                           1.156         1.459      0.679         0.759
register file read-back                 0.850         1.254      -0.253 (2)    0.681
register file, other                    1.694         1.613      0.975         0.998
clock gate enables                      > 2           1.858      > 2           0.923
sequence table writes                   0.360         1.951      0.097         1.151
lockup latches                          > 2           1.055      > 2           0.717
SRAM inputs, gearbox, ports, AHB        > 2           > 2        > 2           > 2
======================================  ============  =========  ============  =========

The classes that fail at 10.0 ns ahead of repair are the rotator's multiply and add into
``in_phase_e8`` and ``quadrature_e8``, the converter's fifth stage (three iterations into
``y_e6``) and the register file's read-back into ``response_data``. The SRAM read data keep
0.617 ns at the tree with the macros' late derate of 1.10; at the 1.90 of the specification's
section Memory timing they would keep about 0.2 ns. The clock stage's own repair reaches positive
slack at both periods, but at 10.0 ns it starts from 1,588 failing endpoints at -2.470 ns after
the tree (60 at -0.707 ns at 12.0 ns), sizes 11,757 cells up against 6,735, and leaves 576,596
um2 of cell area against 548,198 um2, which is above 1.4's final area before routing, hold and
ECO have added anything. These paths are the reason for the RTL changes below: the flow must not
close the grade by sizing alone.

Integration builds
------------------

Every build ran ``make final`` at 8 threads in a build folder of its own and was read with
``signoff run signoff/bsync.toml --only power,goals,slack`` (rc1 and the release build with the
whole sign-off) and ``make reports``. Insertion and skew are the clock report's at ss, skew on
derated arrivals; power is the sign-off's workload power.

=======  ===========  =================================================  =======  =========  =====
run      commit       flow                                               mW       insertion  skew
=======  ===========  =================================================  =======  =========  =====
base     ``33321a2``  retimed RTL, 1.4 placement and clock flow, the     106.82   -          -
                      platform's cell LEF, no route mend stage
ant1     ``e2b5eb5``  base with the recovery at 1.10 and the antenna     100.80   3.315      0.423
                      margin of 10%
int15    ``ee92380``  base with the data-order placement                 110.83   4.199      1.128
int15b   ``fa74f81``  int15 with the structural clock balance            113.68   3.480      0.456
rc1      ``0d3a2d5``  ant1 with the data-order placement                 106.40   3.605      0.589
rc2      ``0a355a6``  rc1 with the structural clock balance              110.60   3.124      0.399
release  ``36a76a4``  ant1's flow, 1.4 placement                         100.80   3.315      0.423
=======  ===========  =================================================  =======  =========  =====

The base build passed the sign-off's antenna and routing checks with no listed remedy (run record
"Route mend removed (release 1.5)"), but its power stage recovered nothing and its workload took
106.82 mW. The recovery at 1.10 with the macros' paths held and an antenna margin of 10%, which
the platform's LEF allows since the layout tool then reads the rule's ratios, took it to 100.80
mW (run record "Power recovery at 10.0 ns (release 1.5)"). The data-order placement cost 5.6 mW
and missed the insertion target with either clock flow's power or skew (run record "Placement by
unit, release 1.5", section Final layouts), and the structural clock balance cost 4 to 4.2 mW
(run record "Clock trees of release 1.5"). rc1's whole sign-off also failed its crossings item on
the register block's entry decode, which the retiming moved to the command's pop; the sign-off
configuration lists it as a qualified destination since ``8245ebd``. The release build's final
DEF is ant1's, byte for byte.

Release build
-------------

The release build is ``make final`` at 8 threads from ``36a76a4``, read by the whole ``signoff run
signoff/bsync.toml --record`` and by ``make reports``, ``make reports-bad``, ``make risk-paths``,
``make setup-classes``, ``make final-checks`` and the simulations. The picture is its final DEF,
drawn by ``$PYTHON_EXE scripts/placement_picture.py build/bsync/final/bsync.def
runs/pictures/release-1-5.png``.

.. image:: pictures/release-1-5.png
   :width: 600

From the sign-off's run::

    PASS  crossings    7 of 7 items passed
    PASS  slack        48 of 48 items passed
    PASS  power        4 of 4 items passed
    PASS  clocks       16 of 16 items passed
    PASS  lvs          188 of 188 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        7 of 7 items passed
    figures: ... power_mw=100.8 period_ns=10 setup_slack_ns=0.23654 hold_slack_ns=0.082969 ...
    SIGNOFF PASS bsync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

From the clock report::

    insertion  corner  without derates  with them  limit
    clk_core   ss                3.315      3.481    3.5
    hclk       ss                1.407      1.477    3.5
    clk_half   ss                3.468      3.642    4.0
    clock targets met

From the SRAM path report::

    func   u_start_rate_b.u_macro       43     3.455        64     0.318

From the setup classes on the placement ahead of its repair, the worst class::

    rotator multiply                            -0.193        2  u_rot_h.in_phase_sin_low_e9[23]

From the sign-off's report of the run, the clocks check's item for the register clock slew at tt
(its item in shift reads the same)::

    slew/func/tt_025C_1v80  140.52 ps (at most 150), u_clk_div.divided$_DFF_P_/CLK; 0 of 10842 pins over

From the scan enable report, the latest scan_en arrival from the port at ss::

    kind          pins  from port  with budget    slew  latest pin
    scan flop    10840     11.853       21.853   0.828  u_start_phase_b.selected_last$_DFF_P_/SCE
    clock gate    1028     13.548       23.548   0.846  gate_copy_8_u_seq_table_entries_55__u_icg_u_cell/SCE
    all          11868     13.548       23.548   0.846  gate_copy_8_u_seq_table_entries_55__u_icg_u_cell/SCE
    PASS every scan enable pin within 40.000 ns of the port

Its first run of ``make reports-bad`` failed at the scan reorder's bad input, which could not be
made on this layout since no run ends on a synchronizer's first stage; the case now moves a first
stage ahead of a lockup latch in the chain list (``0f0f849``) and fails as it should.

``make signoff`` in a fresh clone of the release commit ``c1bd5bf`` rebuilt this layout, with the
netlists, the final DEF and the chain list byte for byte the same, and its sign-off said SIGNOFF
PASS with 30 checks, the record check 21 of 21 among them (Release notes, section Release 1.5).

``make sim-scan`` and ``make sim-scan-bad`` were run once more on this build after the release,
with ``SCAN_BUILD`` at its folder, which they only read, and ``SCAN_DIR`` in a build folder of
their own. Both read the routed netlist and the chain list of the ECO's shift round, whose sums
they print (``scan input .../final/bsync.v: 05d59ad06975b8db b07c2c3136144890``). The chain
lengths, and the lines of the two-state run, which the four-state run repeats line for line::

    chain 0: 1356 members, 1 lockup latches, 1355 flops
    chain 1: 1355 members, 0 lockup latches, 1355 flops
    chain 7: 1356 members, 1 lockup latches, 1355 flops
    shifting 4065 cycles into chains of 1355 to 1355 flops
    chain 0: 1355 flops, pattern of 2710 bits seen after 1355 cycles
    chain 7: 1355 flops, pattern of 2710 bits seen after 1355 cycles
    BENCH PASS

Chains 1 to 6 hold 1,355 flops and no latch, and each of them leaves its pattern after 1,355
cycles too. The bad input breaks chain 3, and both runs fail on it alone, the other seven chains
passing::

    chain 3 member 677 u_rsp_fifo.storage[3][26]$_DFFE_PP_: SCD \u_rsp_fifo.storage[3][2] -> \u_rsp_fifo.storage[3][0]
    TB ERROR chain 3: 1387 of 2710 bits wrong (0 unknown), the pattern leaves after 1354 cycles instead of 1355
    BENCH FAIL

Both targets ended with exit 0, ``sim-scan-bad`` because each run failed as it expects, in about
100 s each at 4 threads.

Spread
------

The release flow was built three times, differing only in the global placement's seed: the
release build (seed 1, 8 threads) and seeds 2 and 3 (4 threads, ``-random_seed`` in the build
folder's copy of ``flow/place.tcl``, not committed). Skews in ns from ``make reports`` on each
final layout, at ss with the late derate and at ff; balance cells from the clock stage's and the
ECO's logs.

=======================================  ===============  ===============  ===============
figure                                   seed 1           seed 2           seed 3
=======================================  ===============  ===============  ===============
clk_core / clk_half / hclk skew, ss      0.423 / 0.387 /  0.368 / 0.224 /  0.378 / 0.214 /
                                         0.285            0.262            0.359
scan_clk skew in shift, ss               0.423            0.404            0.462
crossing skew, ss, to clk_half / back    0.490 / -0.236   0.216 / -0.101   0.428 / -0.391
clk_core / clk_half / hclk skew, ff      0.174 / 0.157 /  0.147 / 0.110 /  0.145 / 0.109 /
                                         0.103            0.093            0.122
scan_clk skew in shift, ff               0.220            0.177            0.171
crossing skew, ff, to clk_half / back    0.159 / -0.084   -0.074 / -0.038  0.131 / -0.103
insertion at ss, clk_core / clk_half     3.315 / 3.468    3.359 / 3.252    3.272 / 3.478
first-level pads at the clock stage      608              773              468
ECO balance cells                        469              737              364
=======================================  ===============  ===============  ===============

Every skew stays within 0.5 ns in all three builds. Release 1.4's builds ranged over 0.37 to 0.68
ns of clk_core skew, and its ECO added 697 balance cells; with the antenna repair no longer
loading the clock nets (run record "Power recovery at 10.0 ns (release 1.5)") the ECO adds 364 to
737. The trees still take 468 to 773 first-level pads at the clock stage, so their balance is not
yet one of structure alone (run record "Clock trees of release 1.5" for the structure that was
tried).

Run table
---------

The run table holds a row for every build of release 1.5 that the records name. The run name's
first part gives the record:

======================  ===========================================================
rows                    record
======================  ===========================================================
``release-1.5-*``       this record, with base, rec1 and ant1 also in "Power recovery at
                        10.0 ns (release 1.5)" and the rc1 seeds in "Placement by unit,
                        release 1.5"
``retiming-1-5-*``      "Retiming for the 10.0 ns grade"
``constraints-1-5-*``   "Constraints and reports of the 10.0 ns grade"
``route-mend-1-5-*``    "Route mend removed (release 1.5)"
``placement-1-5-*``     "Placement by unit, release 1.5"
``clock-trees-1-5-*``   "Clock trees of release 1.5"
======================  ===========================================================

The function checks of release 1.5 built no layout and have no row. Insertion and skew, which
decided many of these builds, have no column and stand in the records' own tables. A field that
no record gives reads "not measured" with its reason (run record "Release 1.6", section Run table).

Setup and hold come from the sign-off's slack check where it ran (base, ant1, rc1, the release
build and its release run), otherwise from the power stage's recheck at func ss (rec1, the
constraints build at 12.0 ns, the route mend builds, and the stop of clock tree build s3) or
from the run figures (clock tree builds). rc1's figures are those that ``36a76a4`` wrote to
runs/signoff.csv from its whole sign-off run, and ant1's area is the release build's, whose final
DEF is ant1's byte for byte. tns_ns is 0.000 only where the whole block's worst setup is positive.
The stage ``route`` is the route stage (``5_1_route``): its rows give the worse of the clk_core and
clk_half setup and the clk_core hold at ff on the stage's global route, with cells and area there,
overflow 0 where every gcell edge over the adjusted capacity kept free tracks, and drc the
detailed route's violations. drc is the sign-off's routing violations on final layouts. The
trial of the 1.4 RTL at 10.0 ns (``6d05bb1``, 8 threads) and the retiming record's build before
the change (``7886a5f``, 4 threads, the same flow and RTL) give the same figures and keep a row
each.

Release mode
------------

``signoff run signoff/bsync.toml --release --out build/signoff/release`` on the release build, which
holds the release bars with nothing open and counts no extra bench, said::

    PASS  mutants      2 of 2 items passed
    PASS  slack        48 of 48 items passed
    PASS  lvs          188 of 188 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        7 of 7 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS bsync: 30 passed; not applicable: frozen, rebuilt, levels, faults

in 26 minutes 39 seconds, with every other check passing.

Release run
-----------

``make signoff`` ran in a fresh clone of the release commit ``c1bd5bf``, beside the locked limits
and with an empty ``HOME``, at 8 threads, and ended after 56 minutes 46 seconds with exit 0. The
sign-off said::

    PASS  crossings    7 of 7 items passed
    PASS  slack        48 of 48 items passed
    PASS  lvs          188 of 188 items passed
    PASS  goals        7 of 7 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS bsync: 30 passed; not applicable: frozen, rebuilt, levels, faults

with the lock check passing and every other check too. The synthesized netlist, the routed
netlist, the final DEF and the chain list are byte for byte those of the release build. Every
project check passed: the reports with the SRAM paths at 1.90 and the lockup proof, every bad input
of ``reports-bad`` (the scan reorder's among them), the risk paths, ``final-checks`` (the routed
netlist's proof, the gate-level runs, the hand-off checks, the spare islands), the four-state run,
the reset, SRAM clock, FIFO and converter simulations with their bad inputs, and scan shift
through all eight chains with its bad input. ``.ci/run`` passed in a fresh clone of ``b74457d``
(records and documents after ``c1bd5bf``) with an empty ``HOME`` in 12 minutes 21 seconds.

Margins against release 1.4
---------------------------

Every target is met. These figures keep less margin than in release 1.4:

===========================================  ===========  ===========  ================================
Figure                                       1.4          1.5          cause
===========================================  ===========  ===========  ================================
setup, ss, func                              +0.420 ns    +0.237 ns    the recovery spends slack down to
                                                                       its floor of 0.18 ns
hold, ff, shift (sign-off)                   +0.120 ns    +0.083 ns    the recovery takes hold cells back
                                                                       to 0.2 ns by the stage's timing
clk_core skew, ss                            0.370 ns     0.423 ns     the retimed netlist's tree, with
                                                                       608 first-level pads against 634
crossing skew, ss, to clk_half / back        0.345 /      0.490 /      not traced; clk_half's insertion
                                             -0.174 ns    -0.236 ns    grew by 0.117 ns
insertion at ss, clk_core / clk_half         3.232 /      3.315 /      the same tree; not traced further
                                             3.351 ns     3.468 ns
SRAM input slew, ss                          0.150 ns     0.159 ns     a buf_6 into ``u_start_rate_a``'s
                                                                       ``addr0[3]``
standard-cell area                           572,112 um2  573,349 um2  493 more registers
===========================================  ===========  ===========  ================================


Power stage and antenna repair of releases 1.4 and 1.5
------------------------------------------------------

The power stage (Closure of the known risks, section Power recovery) and the antenna passes on
the detailed routes (same document, section Route mend) gave these results on the layouts of
releases 1.4 and 1.5.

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

On the release build of 1.4 (flow of ``21f9e5f``, ``make final`` at 8 threads, ``5_4_power.log``) the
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

On the release build of 1.5 (``make final THREADS=8`` from ``36a76a4``), with the platform's cell
LEF and the margin of 10%, the route stage's first pass on the detailed routes added 17 diodes and
load gates and its second none, the first ECO round's first pass added 2 and its second none, the
second round's pass none, and the power stage's shift round none and its func round 4 on its first
pass. The power stage put 6 buffers beside SRAM inputs at the end of long met4 runs. The final DEF
holds 119 diodes and 34 antenna load gates, and the whole sign-off run passes its antenna and
routing checks with no listed remedy.
