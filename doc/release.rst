Release notes
=============

Nautical-BSYNC is the burst synchronizer of a dual-polarization spaceborne SAR receive chip, one
flat hardened block in sky130 (sky130_fd_sc_hd) with eight SRAM macros. A release is a commit of
the main branch whose file ``VERSION`` gives its number. Releases are made for two speed grades:

=======  =============  =======================================  ===========================
Grade    Release        Clocks                                   State
=======  =============  =======================================  ===========================
12.0 ns  1.4            clk_core 12.0 ns (83.33 MHz), clk_half   signed off, commit
                        and east_clk 24.0 ns                     ``c1ad74e``
10.0 ns  1.5            clk_core 10.0 ns (100 MHz), clk_half     signed off, commit
                        and east_clk 20.0 ns                     ``c1bd5bf``
=======  =============  =======================================  ===========================

hclk (20.0 ns) and scan_clk (50.0 ns) are the same in both grades. Each release builds from its
own commit.

RTL and outline
---------------

The RTL was frozen at commit ``0eb1baa``. Its synthesis sizes the outline at 46% utilization to a
die of 3012.08 x 1890.36 um (5.694 mm2) with a core of 2974.36 x 1852.32 um (1.606:1), which
releases 1.1 to 1.4 keep. A later RTL change needs a reason from a report, a review or a failing
test. Release 1.4 changed it for the restart clear of release 1.3 and for the SRAM clock power
that the sign-off's power breakdown showed, and release 1.5 changes it for the retiming that the
10.0 ns grade needs.

Release 1.5
-----------

Nautical-BSYNC 1.5 closes the block at the 10.0 ns grade: clk_core at 100 MHz, clk_half and
``east_clk`` at 20.0 ns, with hclk and scan_clk as before. Function, ports, SEQ_DEPTH, the eight
SRAMs, the outline, the latency of 14 cycles and the line-start notice of 8 cycles are those of
1.4, which stays the 12.0 ns grade and builds from its commit ``c1ad74e``. The release commit is
``c1bd5bf`` and ``VERSION`` says 1.5.

What changed
~~~~~~~~~~~~

* Period. The design file states clk_core's period once, and the constraints read it there and
  derive the Gray pointer bound (half a period), the FIFO word, reset and lockup bounds (one
  period), the gate-level runs' period and the report scripts' figures from it. The locked
  uncertainties and port budgets stay in ns, so clk_core's 0.36 ns is 3.6% of its period
  (Specification, section Clocks). The project's goals are a period of at most 10.0 ns, a workload
  power of at most 104.0 mW and a cell area of at most 600,000 um2 (Specification, section Power).
* RTL. A trial of the 1.4 RTL through the clock stage at both periods (run record "Release 1.5")
  showed the rotator's multiply (-1.261 ns placed), the converter's fifth stage (-1.147 ns) and
  the register read-back (-0.253 ns) failing at 10.0 ns. The converter now runs over seven stages
  with its output at E8 and one copy for each rotator, the rotator registers sixteen-by-eight
  products at E9, rounded sums at E10 and the saturated output at E11, the register block decodes
  a one-hot entry as it takes a command, and a register or entry read is answered one clk_core
  cycle after its execution (Interface, section AHB-Lite port). The latency stays 14 and the
  notice 8; the placed worst class is -0.193 ns on the release build (run record "Retiming for the
  10.0 ns grade"). A review of the retimed pipeline is in the design review, rows T1 to T3.
* Bench. The two restart runs take hclk at 16.666666 ns, since the bench aims its writes only
  with clk_core and hclk in the ratio 3 to 5, and the bench runs at 1 fs, since at 1 ps hclk's
  half period rounded and slid against clk_core. A run of the AHB test with another seed joins
  the bus reset run and catches a sequence table bit that seed 3 no longer sets (Testbench).
* Constraints and reports. ``east_clk`` is a clock generated from scan_clk in shift, so the
  clock stage builds no test mux or delay cells into it. The lockup latches' paths from the
  functional clocks are false in func, with ``make lockup-proof`` showing that each latch feeds
  only scan data pins. ``make reports`` adds every path into and out of the SRAMs at ss with the
  macros' late derate of 1.90, which the power stage's recovery floor rests on (Reports).
* Layout. The route mend stage and its remedies that named 1.4's nets are gone. The layout stages
  read the platform's cell LEF that the sign-off reads, so the router keeps its vias off a cell's
  own cuts and the layout tool's antenna ratios are the rule's, and the antenna margin is 10%.
  The power stage recovers with the macros at 1.10 and the cells of their paths held (run record
  "Power recovery at 10.0 ns (release 1.5)").
* Tried and left out: the placement by unit in data order (run record "Placement by unit, release
  1.5") and the structural clock balance (run record "Clock trees of release 1.5"), each built to
  the final layout, which missed the power goal and, for the placement, the insertion target.

Figures
~~~~~~~

Every 1.5 figure comes from the release build (``make final`` at 8 threads from ``36a76a4``), the
whole ``signoff run --record`` on it and the project's checks on the same build. Its final DEF is
byte for byte that of run ant1 of the run record "Power recovery at 10.0 ns (release 1.5)".

===========================================  ================  ===============  ===============
Figure                                       Limit             1.4 (12.0 ns)    1.5 (10.0 ns)
===========================================  ================  ===============  ===============
power, workload                              90.0 / 104.0 mW   87.98 mW         100.80 mW
clock / sequential / combinational / macro   -                 17.17 / 13.39 /  21.98 / 19.21 /
power, mW                                                      14.99 / 42.44    16.71 / 42.90
standard-cell area                           goal 585,000 /    572,112 um2      573,349 um2
                                             600,000 um2
registers                                    -                 10,347           10,840
throughput                                   2 per cycle       2.000            2.000
latency                                      16, constant      14, spread 0     14, spread 0
setup, ss, func                              0 ps              +0.420 ns        +0.237 ns
setup, ss, shift                             0 ps              +12.47 ns        +18.29 ns
SRAM paths at ss, macros at 1.90             0 ps              -                +0.318 ns
hold, ff, func (sign-off / report)           0 ps              +0.123 / 0.118   +0.114 / 0.119
hold, ff, shift (sign-off / report)          0 ps              +0.120 / 0.080   +0.083 / 0.097
hold buffers                                 8% of cells       2.52%            1.44%
insertion at ss, clk_core                    3.5 ns            3.232 ns         3.315 ns
insertion at ss, clk_half from clk_core      4.0 ns            3.351 ns         3.468 ns
insertion at ss, hclk                        3.5 ns            1.426 ns         1.407 ns
skew at ss, clk_core / clk_half / hclk       0.6 ns            0.370 / 0.421 /  0.423 / 0.387 /
                                                               0.333 ns         0.285 ns
skew at ff, clk_core / clk_half / hclk       0.6 ns            0.158 / 0.169 /  0.174 / 0.157 /
                                                               0.116 ns         0.103 ns
skew in shift over the three trees, ss       0.6 ns            0.468 ns         0.423 ns
crossing skew at ss, to clk_half / back      0.6 ns            0.345 / -0.174   0.490 / -0.236
crossing registers on a delay cell           none              0 of 180         0 of 180
register clock slew                          150 ps            142.5 ps         140.5 ps
SRAM input slew at ss                        0.20 ns           0.150 ns         0.159 ns
scan_en, latest arrival from the port, ss    40 ns             16.091 ns        13.548 ns
post-route balance cells                     -                 697              469
static IR drop                               3% per rail       0.348%           0.334%
LVS                                          clean             198 of 198       188 of 188
antenna, DRC                                 clean             clean            clean
coverage, lines / branches                   90%               99.4 / 98.9%     99.4 / 98.9%
mutants stopped, all / control               26 of 30,         26 of 30,        26 of 30,
                                             14 of 20          20 of 20         20 of 20
===========================================  ================  ===============  ===============

Insertion is without the 5% late derate, skews on derated arrivals (``make reports``). The
power's split is the sign-off's. Paths through the SRAMs rest on their typical-only views.

Spread of the release flow
~~~~~~~~~~~~~~~~~~~~~~~~~~

The release flow was built three times, differing only in the placement seed (1 for the release
build at 8 threads; 2 and 3 at 4 threads, set in the build folder's copy of ``flow/place.tcl``),
and each was read by ``make reports``. Every skew stays within 0.5 ns at ss and ff in both modes
(run record "Release 1.5", section Spread).

Release mode
~~~~~~~~~~~~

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
~~~~~~~~~~~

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

Margins
~~~~~~~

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

Open items
~~~~~~~~~~

The pending list of the sign-off is empty. What remains open is a weakness of the flow, of the
checks or of the plan:

* The plan's placement in data order is not in the release (section What changed).
* clk_core's duty cycle of 48 to 52% is stated at the interface, and the SRAM read paths' 0.318 ns
  at 1.90 covers a phase 0.2 ns short, but the constraints time a 5.0 ns phase (design review T1).
* The FIFO unit bench is a locked file and runs clk_core at 12.0 ns only (design review T3).
* Every seed of the locked bench starts hclk at the same phase, since its clock generator starts
  before the seed draws the phase (Testbench, section Aimed writes).
* The cell LEF's cut spacing is now seen by the router; 298 cells with two inputs on one net were
  the risk, and only the sign-off's routing check judges it.
* Four mutants survive the locked bench: a converter saturation that no angle reaches, an SRAM
  clock edge in idle cycles that only changes power, and two FIFO pointer inversions that matter
  only with three or more words in flight. Each is caught by a project bench (Testbench).
* The clock stage's aims and tolerances kept from release 1.2 are given with their history, not
  derived (Clocks); the structural balance that drops them was not taken, for its power.
* Every SRAM timing figure rests on the kit's typical-only views, and the abstract LEF obstructs
  all of met5.

Release 1.4
-----------

Nautical-BSYNC 1.4 is the block's next full-layer revision. It takes release 1.3's restart clear
into the RTL, clocks each SRAM only where it is accessed, hangs the crossing registers on a branch
of their own and rebuilds the layout from the new netlist. The version number stands in the file
``VERSION``, and release 1.3 stays buildable from its commit ``26b5414``.

What changed
~~~~~~~~~~~~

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
  derivations and budgets moved to the run records, and the 1.3 notes below corrected.

Figures
~~~~~~~

Every 1.4 figure comes from the release build (``make final`` at 8 threads with the flow of
``21f9e5f``), the whole ``signoff run --record`` on it and the project's checks on the same build
(run record "Release 1.4", run m). The release commit's flow is that of ``21f9e5f`` and rebuilds
the same layout (section Release run).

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

Release run
~~~~~~~~~~~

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
land, and its layout is run h of the run record "Release 1.4".

Margins
~~~~~~~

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

Open items
~~~~~~~~~~

The pending list of the sign-off has no row for release 1.4. What remains open is a weakness of
the flow or of the checks:

* The route mend stage's two listed remedies (a diode on one met4 net, an mcon keep-out on one
  spare tie net) name nets of this layout, because the layout tool's antenna check counts a
  diode's listed gate area as gate area and its router does not keep its vias off a cell's own
  cuts. A change that moves the routes must be read again by the sign-off's antenna and routing
  checks, since the flow's own checks did not see either finding (Closure of the known risks).
* The flow's clock results move a lot with small changes of the netlist or the scan chains.
  clk_core's skew at ss ranged over 0.37 to 0.68 ns among this release's builds.
* The power estimate of ``make run-figures`` reads 1.1 to 1.4 mW above the sign-off.
* Three mutants survive that the ports cannot reach. A fourth, which only adds clk0 edges in
  idle cycles, survives the sign-off's mutant runs, whose bench may not reach inside the design,
  and the project's bench check stops it (``make sim-sram-clock-bench-bad``). A drawn mutant that
  loads the clear request at clk_half edges changes only timing.
* A LINE_COUNT or BURST_COUNT event in the restart's own cycle cannot be made from the bus and is
  checked in the model's tests only.
* The power stage's recheck reads the shift hold at ``east_clk`` against the late scan_clk
  reference, which leaves its 0.04 ns margin tight in shift.
* Hold cells are charged to a class by estimate.
* The abstract LEF obstructs all of met5.
* Every SRAM timing figure rests on the kit's typical-only views.

Release 1.3
-----------

Nautical-BSYNC 1.3 makes a restart clear the three event counters, as a metal-only ECO on a base
layout that now carries spare cells, and closes the findings of a reading of 1.2 in the clock and
power flows. The base is not signed off: its workload power misses the project's new goal of
119.0 mW. The version number stands in the file ``VERSION``, and release 1.2 stays buildable from
its commit ``7f5a697``.

What changed
~~~~~~~~~~~~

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
  RTL, with a ``[frozen]`` table on the base's final DEF, whose reach section Limits of the ECO
  gives.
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

Figures
~~~~~~~

Every 1.3 figure comes from the layouts that ``make final eco-final`` builds with the flow of
commit ``68f08ec``, which the release commit ``26b5414`` keeps unchanged (later commits change
documents, records and a bad input of the crossing check only), the whole ``signoff run --record``
of each configuration on them, and the project's checks on the same build (run records "Release 1.3
base and ECO layout" and "Release 1.3 ECO on the base with spares"). The ECO layout gives the
base's figures but where its column says otherwise.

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
~~~~~~~~~~~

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

Open items
~~~~~~~~~~

* The power goal: 119.82 mW on the base and 119.85 mW on the ECO layout, against 119.0 mW, after
  three attempts (run record "Release 1.3 base and ECO layout"), the third of them trials on int1's
  routed database whose scripts were not committed. The SRAMs' clock pins draw 34.2 mW whatever
  their selects and 40.0 mW is the macros' fixed allowance, so the goal rests on the 45.7 mW of the
  standard cells.
* The crossing check: 162 of 179 crossing registers wait on tree pads or ECO cells, as in 1.2. A
  crossing branch of all of them without pads left clk_core's skew at 0.44 to 0.56 ns at ss
  (run record "Clock trees of release 1.3"), so the base keeps 1.2's balance.
* hclk's skew margin, short of 1.1's (``hclk_skew_margin``), and the base's margins under 1.2's
  (``base_margins``): shift hold at ss and tt and in the project's report, hclk insertion and skew,
  clk_half skew at ff, the crossing back to clk_core, SRAM input slew and cell area.

Limits of the ECO
~~~~~~~~~~~~~~~~~

The sign-off of the ECO layout proved less than the notes of 1.3 claimed. Its ``[frozen]`` table
held the ports, the base's cells and fill in their places, the clock tree, the pins, their order
and the outline. Its ``layers`` key names the layers held unchanged, and it listed via4 and met5
alone, so li1, mcon, met1 to met4 and via to via3 were not compared. That the change stayed on
met1 to met4 and their vias, with pin-access shapes on li1 and mcon, rests on the router's layer
settings and not on the check. Its ``except`` named every spare flop by the pattern
``spare_*_sdff_*``, 32 flops, where the change meant one, ``spare_regs_sdff_2``, so a clock tree
change at any of the other 31 would have passed too.

The request register ``u_gearbox.count_clear_request`` is that spare flop, with its scan inputs
tied low. It is on no scan chain, so the scan test neither loads nor observes it, nor the spare
mux and OR gate ahead of it. Its clock pin joins ``clknet_clk_core_tree_leaf_1263`` behind the
delay cell ``clock_delay21012``. One spare, ``spare_regs_or2_2``, drives the clear into
``out_line_count[0]``'s adder gate 727 um away.

=================================  ==========================  ====================================
figure                             value                       source
=================================  ==========================  ====================================
registers proved, ECO layout       10,331                      sign-off ``equiv``
flops in the scan chains           10,330, none of them        ``scan_chains.txt`` of the ECO
                                   ``spare_regs_sdff_2``       layout, the base's
request register's clock           leaf 1263, behind           ``edits.txt``; ``make reports``
                                   ``clock_delay21012``        crossing check on the ECO layout
``spare_regs_or2_2`` to its load   726.6 um in x plus y        ``edits.txt``
its net, ``eco_out_line_0_1``      777.6 um routed, 0.166 pF,  ECO layout's DEF and ss SPEF
                                   1.32 ns at ss (limit 1.5)
=================================  ==========================  ====================================

Every figure comes from the release build of ``68f08ec`` (``make final eco-final``, its whole
sign-off run and ``make eco-checks``), and the net's figures from a timing session on its database
and ss SPEF (run record "Release 1.3 ECO on the base with spares", section Limits of the change).
The net stays within ``or2_2``'s 0.190 pF and 0.18 ns under the slew limit, but it is over twice
the 300 um reach that the spare cells now derive (Floorplan and power grid, section Spare cells).
Island ``s5`` stood about 260 um from the gate, but an OR there would have needed the east clear
and the request register's output on wires as long. Release 1.4 makes the request register an
ordinary scan register.

Release 1.2
-----------

Nautical-BSYNC 1.2 recovers the clock power and area that release 1.1's trees cost, with the RTL
and the testbench unchanged and every 1.1 target kept. The version number stands in the file
``VERSION``.

What changed
~~~~~~~~~~~~

* Clock structure (Clocks, sections Structure and Balance). Eight sector trunks from the root, each
  shared by its hubs through branch repeaters, replace the 54 separate trunks; each clock gate is
  copied once per group of 24 registers in 400 um and drives leaves of its own (623 copies against
  1,985), so the sequence table's gated leaves are idle over the traffic; every tree cell is sized
  to its load and the trees are balanced by size before any delay cell; clk_half has three stages
  fewer than clk_core, which the divider takes up, and the crossing registers have a branch of
  their own. The routed ECO's window is the 0.6 ns target less 0.25 ns, and it adds 1,160 clock
  cells (3,359 in 1.1), none for the crossing. The run record "Clock trees for power and area
  (release 1.2)" holds the runs.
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

Figures
~~~~~~~

Every figure comes from the layout that the flow of commit ``a539a08`` builds, the whole sign-off
run on it (SIGNOFF PASS, 29 checks, the lock and goals checks among them) and the project's checks
on the same build (run record "Clock trees for power and area (release 1.2)").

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

Release run
~~~~~~~~~~~

``make signoff`` in a fresh clone of the release commit ``7f5a697``, beside the locked limits and
with an empty ``HOME``, took 42 minutes on 8 threads and ended with exit 0: ``SIGNOFF PASS bsync:
30 passed`` (the record check 21 of 21 within 2% of runs/signoff.csv, the goals check 6 of 6), the
clock report's "clock targets met" and every other project check passing. Its synthesized and
routed netlists are byte for byte those of the build of a539a08's flow above, and its power and
area are the same 119.99 mW and 565,635 um2. ``.ci/run`` passed in another fresh clone with an
empty ``HOME`` in 5 minutes 37 seconds.

Open items
~~~~~~~~~~

hclk's skew (0.347 ns at ss, 0.129 ns at ff) and clk_half's at ff (0.077 ns) keep less margin to
the 0.6 ns target than in release 1.1, after three attempts (run record "Clock trees for power and
area (release 1.2)"); the row ``margins:skew:hclk`` of signoff/pending keeps it open. The power
goal is met by 0.012 mW. Every other target is met.

Release 1.1
-----------

Nautical-BSYNC 1.1 closes the clock insertion targets that release 1.0 missed, with the RTL
unchanged. The version number stands in the file ``VERSION``.

What changed
~~~~~~~~~~~~

* The clock trees are built by the flow's own stage in place of the tree builder (Clocks, section
  Structure): each clock gate is copied once per cluster of at most six of its registers within 150
  um (1,985 copies), the trees are built from the sinks up, each hub is joined to the root by a
  repeated trunk of its own whose last repeater drives the hub's loads, and the divider, its
  next-state gate and the clk_half root mux stand beside the clk_core root mux. The trees are
  balanced at the clock stage, the clk_core registers that exchange data with clk_half are aimed at
  clk_half, and the ECO rounds balance once more on extracted wires and realign the three trees for
  scan_clk. The run record "Clock trees within the insertion targets" gives the 17 runs that judged
  each change at the clock stage, after global route and on the final layout.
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

Figures
~~~~~~~

Every figure comes from the layout that the flow of commit ``0217bdd`` builds, the whole sign-off
run on it (SIGNOFF PASS, 29 checks, the lock check among them) and the project's checks on the
same build (run record "Clock trees within the insertion targets").

===========================================  ===============  ==================================
Figure                                       Limit            Result
===========================================  ===============  ==================================
throughput                                   2 per cycle      2.000 samples per cycle
latency                                      16, constant     14 cycles, spread 0
setup, ss, func and shift                    0 ps             +0.116 ns (func), +12.70 ns (shift)
hold, ss and ff, func and shift              0 ps             +0.108 ns at ff (sign-off),
                                                              0.066 ns in shift at ff (report),
                                                              table below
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

The worst hold slack of each mode and corner comes from the sign-off's slack check and from the
project's hold report (``make reports``) on the same build, which times ss and ff only:

=====  ======  =========  ================
Mode   Corner  Sign-off   Project's report
=====  ======  =========  ================
func   ss      +0.464 ns  0.521 ns
func   tt      +0.225 ns  not timed
func   ff      +0.108 ns  0.108 ns
shift  ss      +0.521 ns  0.310 ns
shift  tt      +0.220 ns  not timed
shift  ff      +0.108 ns  0.066 ns
=====  ======  =========  ================

The project's report is lower in shift because its worst path there is the ``east_clk`` output,
which it times against the late arrival of scan_clk's reference register where the sign-off takes
the early one ("Layout reports", section "Differences from the sign-off"). In func at ss its
worst path, a crossing into ``u_gearbox.east_tag[5]``, keeps more slack than the sign-off's worst.

Insertion is given without the 5% late derate, as the targets are judged (3.542 and 3.921 ns
with it). The crossing skew keeps 0.049 ns and clk_core's insertion 0.127 ns to their targets.
Paths through the SRAMs rest on their typical-only views, derated by 10%, and are estimates.

Release run
~~~~~~~~~~~

The release is commit ``fbf786d``. ``make signoff`` in a fresh clone of it, beside the project's
locked limits and with an empty ``HOME``, rebuilt the layout from the RTL in 41 minutes on 8
threads and ended with exit 0. The sign-off said::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS bsync: 30 passed; not applicable: frozen, rebuilt, levels, faults

and every project check passed: the clock report says "clock targets met" with the figures of the
table above, the hold buffers are 2.54%, the SRAM input slews are within their limit, the merged
routed netlist is equivalent to the RTL, the gate-level runs pass, the hand-off check has no
failure, and every bad input fails as it must. The synthesized and the routed netlists are
byte for byte those of the build of ``0217bdd`` whose figures this page gives. The block is signed
off. The commits after the release change documents and comments only.

Release 1.0
-----------

Nautical-BSYNC 1.0 is the burst synchronizer of the dual-polarization SAR receive chip, hardened
as one flat block in sky130 (sky130_fd_sc_hd) with eight SRAMs and 64 sequence-table entries. It
multiplies every range sample of both polarizations by a phase that deramps the TOPS azimuth
spectrum and moves each burst onto the common Doppler grid, two complex samples per clk_core
cycle at 83.33 MHz, at a fixed latency of 14 cycles, and hands the result to the formatter
through a 2:1 gearbox on the forwarded clock ``east_clk``. Its tables are loaded over AHB-Lite.
The version number stands in the file ``VERSION``.

The release is commit ``8521569``. ``make signoff`` in a fresh clone of it rebuilt the layout of
commit ``e928fd8`` (whose flow it keeps) and ran the sign-off and the project's checks
(run record "Closure of the final layout", section Release run). The sign-off
says SIGNOFF PASS at bsync, with DRC and LVS clean. The block is not signed off, because the
project's clock report misses the two insertion targets below.

Figures of 1.0
~~~~~~~~~~~~~~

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
sign-off run of commit ``e928fd8`` ("Closure of the final layout"), and the release run of
``8521569`` gave the same figures:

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

Views of 1.0
~~~~~~~~~~~~

``make final`` writes the hand-off views to ``build/bsync/handoff``, and ``make
handoff-check`` checks them as the hand-off describes: the GDS, the abstract LEF, the netlist,
Liberty, SDF and SPEF for ss_100C_1v60, ff_n40C_1v95 and tt_025C_1v80, the SDC of the func and
shift modes and the scan chain order. Each corner's Liberty carries an arc from clk_core to
``east_clk`` at that corner's arrival, since the timing model writer gives the forwarded clock
none.

Open items of 1.0
~~~~~~~~~~~~~~~~~

=====================  ==========  ===========================================================
Item                   Figure      Reason
=====================  ==========  ===========================================================
clk_core insertion     5.077 ns    The tree builder's trees take seven to ten levels where the
                                   distance needs five (floor 2.90 ns, run record "Clock
                                   budget of release 1.0"), and three behind each
                                   sequence-table gate, whose registers the placer spreads over
                                   the table. Three structural attempts missed (run record
                                   "Clock insertion: three structural attempts").
clk_half insertion     4.947 ns    The divider stands beside the gearbox on the east side,
                                   which sets a floor of 4.42 ns, and the clk_half leaves are
                                   balanced to the clk_core crossing registers.
=====================  ==========  ===========================================================

The version is marked by ``VERSION`` on the release commit. The repository also carries a tag
``v1.0`` on that commit; a landing that takes only the main branch does not carry it.

Contents of a release
---------------------

==============  =================================================================================
Folder          Contents
==============  =================================================================================
doc/            specification, interface, floorplan and power grid, clocks, layout reports, closure
                of the known risks, hand-off, design review, release notes
rtl/            SystemVerilog, one module per file
model/          bit-exact Python reference model and its tests
tb/             self-checking top-level testbench, FIFO unit bench, scan shift bench
tests/cases/    vectors written by the model, bad inputs of the project's checks
constraints/    SDC by clock and interface, per mode (func, shift)
flow/           Tcl flow library, one file per stage
scripts/        the project's own checks and pictures
tools/          everything that names the synthesis, layout, simulation and equivalence tools,
                with their versions
signoff/        sign-off configuration, locked limits, pending list
runs/           run table, run records and pictures
==============  =================================================================================

Besides the build and test targets that the README gives, these make targets serve the records:

=============================================  =================================================
Target                                         Result
=============================================  =================================================
``make clock-figures``                         each clock tree's latest sinks and paths, per
                                               mode and corner
``make activity``                              the workload's switching activity for the power
                                               estimates
``make run-figures``                           clock cells, slack, workload power and clock
                                               figures of the final layout
``make clock-picture PICTURE_STAGE=4_1_cts``   a stage's clock nets as a picture
=============================================  =================================================
