Release notes
=============

Nautical-BSYNC is the burst synchronizer of a dual-polarization spaceborne SAR receive chip, one
flat hardened block in sky130 (sky130_fd_sc_hd) with eight SRAM macros. A release is a commit of
the main branch whose file ``VERSION`` gives its number. Releases are made for two speed grades:

=======  =============  ==============================  ==================  ===================
Grade    Release        Clocks                          Slot                State
=======  =============  ==============================  ==================  ===================
12.0 ns  1.4            clk_core 12.0 ns (83.33 MHz),   block's own die     signed off, commit
                        clk_half and east_clk 24.0 ns                       ``c1ad74e``
10.0 ns  1.6            clk_core 10.0 ns (100 MHz),     block's own die     signed off, commit
                        clk_half and east_clk 20.0 ns                       ``7aa4cbb``
10.0 ns  1.7            as 1.6                          block's own die     1.6's layout,
                                                        and compact slot    signed off again;
                                                                            compact signed off
10.0 ns  1.8            as 1.6                          block's own die     both laid out
                                                        and compact slot    anew, signed off,
                                                                            commit ``1eaeb5a``
10.0 ns  1.9            as 1.6                          block's own die     1.8's layouts,
                                                        and compact slot    new constraints,
                                                                            signed off with
                                                                            the release bars
=======  =============  ==============================  ==================  ===================

hclk (20.0 ns) and scan_clk (50.0 ns) are the same in both grades. Each release builds from its
own commit; from 1.7 one commit builds both outlines, ``make final`` the block's own and ``make
final OUTLINE=compact`` the derivative.

RTL and outline
---------------

The RTL was frozen at commit ``0eb1baa``. Its synthesis sizes the outline at 46% utilization to a
die of 3012.08 x 1890.36 um (5.694 mm2) with a core of 2974.36 x 1852.32 um (1.606:1), which
releases 1.1 to 1.4 keep. A later RTL change needs a reason from a report, a review or a failing
test. Release 1.4 changed it for the restart clear of release 1.3 and for the SRAM clock power
that the sign-off's power breakdown showed, release 1.5 changes it for the retiming that the
10.0 ns grade needs, and release 1.8 for the core reset that hclk missed without clk_core.

Release 1.9
-----------

Nautical-BSYNC 1.9 mends the constraints of the SRAMs' clock pins, which took a hold uncertainty
alone. An uncertainty set on a pin takes the place of the clock's there, and the sign-off's timer
counts a kind that the pin is not given as zero, so release 1.8's sign-off timed every setup check
into the macros with no uncertainty (the flow's timer took clk_core's 0.36 ns there). RTL, flow,
outlines and layouts are 1.8's: both outlines, rebuilt from the new constraints, read 1.8's
figures, and their placement pictures are 1.8's byte for byte. The release commit gives
``VERSION`` 1.9.

What changed
~~~~~~~~~~~~

* Constraints. The SRAMs' clock pins take a setup uncertainty beside their 0.075 ns of hold. A
  pin's uncertainty names no clock, so in the sign-off's modes it is the largest of the mode's
  clocks: 0.72 ns in func (clk_half's; clk_core, the only clock that reaches the pins there, has
  0.36 ns) and 1.50 ns in shift (scan_clk's). The flow's constraints give the pins clk_core's
  0.36 ns, since the synthesis reads a pin's uncertainty for every clock where it is larger and
  mapped 49 more cells with 0.72 ns, which moved both layouts (run record "Release 1.9"). The
  hand-off SDCs carry both kinds on the 16 pins (Specification, section Memory timing; design
  review L1).
* Check. ``make memory-uncertainty`` reads the worst setup and hold check into each macro port in
  both modes in the stand-alone timer and holds them to those figures; ``make
  memory-uncertainty-bad`` shows it failing on three bad inputs. Both are in CI and in ``make
  signoff``.
* The paths into the macros take 0.36 ns more in func: with the macros at a late derate of 1.90
  they keep 1.594 ns on the block and 2.694 ns on the compact outline (1.954 and 3.054 ns with
  0.36 ns).

Figures
~~~~~~~

The 1.9 figures are 1.8's on both outlines (section Release 1.8, Figures), from the release builds
of 1.9 (``make final`` at 8 threads for the block, ``make final OUTLINE=compact`` at 4 threads with
placement seed 2, from ``eec87fa``, whose RTL, constraints and flow the release commit keeps) and
``signoff run --release`` on each: SIGNOFF PASS with 30 checks on both (record 21 of 21 and 22 of
22, gatesim 24 of 24, mutants 26 of 30 and 20 of 20, coverage 99.4 / 98.9%, LVS 207 of 207 and 214
of 214). ``make reports`` on each reads 1.8's skews, insertion, crossing skews, hold-buffer share
and SRAM figures but the paths into the macros above.

Open items
~~~~~~~~~~

The pending list of the sign-off is empty. 1.8's open items stand (section Release 1.8, Open
items). The block keeps no west port margin: the sign-off reads its west inputs up to 0.135 ns
under the flow's timing, and the compact outline's 0.20 ns margin cost the block 4,100 to
5,000 um2, over its area goal; its release build keeps 0.469 ns of setup, the west inputs not
among its least paths, but another synthesis of it read 0.327 ns on ``west_data_v[0]`` (run
record "Release 1.9"). ``make signoff`` was not run in a fresh clone for 1.9; the sign-off's
release runs, the project's layout checks on both builds and CI were (run record "Release
1.9").

Release 1.8
-----------

Nautical-BSYNC 1.8 mends a fault of the core reset: the hclk side learned of it only through a
clk_core register, so without clk_core, which need not run while ``core_rst_n`` is low, an AHB
transfer hung or read a stale word of the response FIFO. Both outlines are laid out anew from
the mended RTL and signed off. Ports, SEQ_DEPTH, the eight SRAMs, the outlines, the latency of 14
cycles and the 10.0 ns grade are 1.7's. The release commit is ``1eaeb5a`` and ``VERSION`` says 1.8.

What changed
~~~~~~~~~~~~

* RTL. ``core_rst_n``, ORed with ``test_mode`` in a kit ``or2_1`` so that scan never clears,
  clears the first stage of the two hclk synchronizers of the core reset
  (``bsync_peer_reset_sync``), which carry the core's running level. The AHB subordinate and the
  response FIFO see the reset by the second hclk edge after the assertion, whether or not clk_core
  runs, and the release passes both stages as before (specification, section Resets; design
  review K1 to K4).
* Constraints. The release into the first stages' reset pins is bounded at one clk_core period
  for recovery, and removal is excepted with its reason; in shift ``test_mode`` holds the clear
  off.
* Bench. ``make sim-core-clock`` stops clk_core in a core reset and powers up without it, and
  ``make sim-core-clock-bad`` shows every run failing on the top before the mend. The sign-off
  runs the bench as an extra bench of both configurations. The top-level bench's ``core_reset``
  test ends with four core resets in which clk_core stops, each with seven transfers that must
  end with ERROR (Testbench, section Core reset with clk_core stopped). The FIFO unit bench drives
  the new clears from a raw core reset.
* Layout. Both outlines were built once from the new RTL with 1.7's flow. The compact outline's
  flow has a stage after the power stage that sets the clk_core trunks beside the root mux and
  routes the changes (``flow/root_trunks.tcl``): on the first compact build the sign-off read
  176.18 ps at tt on the divider's clock pin against 150 ps, with the trunks up to 152.6 um from
  the root mux in the channel between the south SRAMs (run record "Release 1.8").
* Interface and specification. A transfer waiting for the core when the core reset is seen may or
  may not have taken effect; SEQ_LEN is read when the next burst's first line start is accepted;
  a sequence entry's words take effect when written and its unused bits read as zero; the crossing
  bounds are stated as the constraints derive them; no low pulse of ``core_rst_n`` shorter than
  300 ns may occur, and clk_core must run for the last 300 ns of a core reset.

Figures
~~~~~~~

Every 1.8 figure comes from the release builds (``make final`` at 8 threads for the block, ``make
final OUTLINE=compact`` at 4 threads with placement seed 2 for the compact outline), the whole
``signoff run --record`` on each (SIGNOFF PASS, 29 checks) and ``make reports`` on each. ``make
signoff`` in a fresh clone of the release commit with an empty ``HOME`` rebuilt both layouts byte
for byte, said SIGNOFF PASS for both configurations (30 checks, record 21 of 21 and 22 of 22) and
passed every project check, exit 0 in 107m59s; CI passed on ``dd6462c`` in 35m30s. At
``50d1dd5``, which adds the top-level bench's clk_core-stop rounds, the flow rebuilt both layouts
byte for byte (the GDS but for its time stamps) and ``signoff run --release`` on each said
SIGNOFF PASS (30 checks, gatesim on the final netlists, mutants 26 of 30 and 20 of 20), with mutants and coverage by the design's own bench alone.

===========================================  ================  ===============  ===============
Figure                                       Limit             block            compact
===========================================  ================  ===============  ===============
die                                          slot              3012.08 x        2697.90 x
                                                               1890.36 um       1686.36 um
power, workload                              goal 104.0 mW     102.22 mW        102.76 mW
clock / sequential / combinational / macro   -                 22.91 / 19.31 /  23.15 / 19.35 /
power, mW                                                      17.11 / 42.90    17.35 / 42.90
standard-cell area                           goal 600,000 um2  596,933 um2      597,197 um2
setup, ss, func                              0.35 ns           +0.469 ns        +0.557 ns
SRAM paths at ss, macros at 1.90             0 ps              +0.183 ns        +0.301 ns
hold, ff, func / shift                       0.10 ns           +0.149 /         +0.148 /
                                                               +0.145 ns        +0.118 ns
hold buffers                                 8% of cells       3.74%            3.43%
insertion at ss, clk_core / hclk / clk_half  3.5 / 3.5 / 4.0   3.176 / 1.428 /  3.222 / 1.369 /
                                             ns                3.057 ns         3.273 ns
skew at ss, clk_core / clk_half / hclk       0.6 ns            0.387 / 0.286 /  0.408 / 0.304 /
                                                               0.327 ns         0.260 ns
crossing skew at ss, to clk_half / back      0.6 ns            -0.251 / 0.312   0.342 / 0.103
register clock slew                          150 ps            142.3 ps         143.7 ps
SRAM input slew at ss                        0.20 ns           0.169 ns         0.170 ns
static IR drop, vccd1 / vssd1                3% per rail       0.399 / 0.315%   0.376 / 0.377%
LVS                                          clean             207 of 207       214 of 214
mutants, all / control, own bench alone      85% / 70%         26/30, 20/20     26/30, 20/20
===========================================  ================  ===============  ===============

Open items
~~~~~~~~~~

The pending list of the sign-off is empty. What remains open:

* A low pulse of ``core_rst_n`` that the core misses can still clear the hclk side, after which
  the FIFO sides disagree until the next reset; the interface excludes such a pulse (K3).
* Neither the core clock bench nor the top-level bench's clk_core-stop rounds start a transfer
  between the fall of ``core_rst_n`` and the stop of clk_core, nor in the 6 hclk cycles after the
  release, and the core clock bench does not run in four-state simulation (Testbench, sections
  Core reset with clk_core stopped and Core reset without clk_core).
* The compact outline needs its root trunk stage: the clk_core trunks are legalized away from the
  root mux in the channel between the south SRAMs, and the divider's clock slew stays under
  150 ps only by setting them back (143.7 ps by the sign-off, 0.1462 ns by the stage's own
  extraction). The stage's guard stops the build where it cannot.
* 1.7's open items stand: the compact flow's spread over placement seeds, the block flow's seed 3,
  the compact timing model's ``core_rst_n`` figures, the drift monitor's count, SRAM typical-only
  views and the LEF's met5 obstruction.

Release 1.7
-----------

Nautical-BSYNC 1.7 adds a derivative of release 1.6 for a second chip's smaller slot, signed off
as its own configuration (``signoff/bsync_compact.toml``), while the block's own outline keeps
1.6's layout. RTL, netlist, constraints, ports, modes, margins, the latency of 14 cycles and the
10.0 ns grade are 1.6's. ``VERSION`` says 1.7.

What changed
~~~~~~~~~~~~

* Outlines. The outline, the macro arrangement, the pin windows and the power grid are inputs of
  the flow (``OUTLINE=block`` or ``compact``), each built in its own folder from one synthesis.
  ``make final`` with no setting rebuilds 1.6's final DEF, routed netlists, synthesized netlist
  and scan chain list byte for byte; the hand-off SDC loses two lines that 1.6 appended twice
  (the timer's writer already writes clk_core's edge uncertainty, J1), and the GDS differs only
  in its time stamps (the BGNLIB and BGNSTR records).
* Compact outline. A die of 2697.90 x 1686.36 um (1.5998:1, 4.550 mm2) in the slot of 2700.0 x
  1687.5 um, a core of 606 rows; the start tables turned in columns at the ends with strips of
  rows for their port 1 ties (D1), met5 strap pairs over the turned rings' met4 sides (D2), the
  west and east pins in the columns' windows, and a utilization of 58.3% by the block's
  definition as the derivative's written deviation from 46% (D3); the clock roots and the
  divider on legal sites of their own (J6). Its repairing stages time the west inputs 0.20 ns
  late, the largest difference read between the flow and the sign-off on the west ports, and it
  places with seed 2 (run record "Release 1.7").
* Checks. The duty-cycle listing compares its figures and reads the hand-off SDC back (J1); the
  drift runs measure hclk's period and where its edges meet clk_core (J5); the FIFO unit bench
  draws hclk's phase from the seed; an IR estimate per rail, a trial route of the turned macros'
  pins and the floorplan check of both outlines, each with a bad input; CI places both outlines;
  ``make signoff`` builds and signs off both.
* Records. The 0.080 ns that the sign-off read under the stage on 1.6 is traced to the
  extraction (J2); the run table has every field filled or marked, with a power column (J4);
  the design review is a table of one line per finding (J7); the closure and hand-off notes are
  taken from the 1.7 builds (J3).

Figures
~~~~~~~

The block's figures come from its 1.7 build (``make final`` at 8 threads, the layout of 1.6) and
the whole ``signoff run --record`` on it (SIGNOFF PASS, 29 checks); the compact's from its
release build (``make final OUTLINE=compact``, seed 2, 4 threads) and the whole ``signoff run
--record`` on it, and ``make reports`` on each.

===========================================  ================  ===============  ===============
Figure                                       Limit             block            compact
===========================================  ================  ===============  ===============
die                                          slot              3012.08 x        2697.90 x
                                                               1890.36 um       1686.36 um
power, workload                              goal 104.0 mW     102.01 mW        102.66 mW
clock / sequential / combinational / macro   -                 22.79 / 19.27 /  23.58 / 19.39 /
power, mW                                                      17.05 / 42.90    16.79 / 42.90
standard-cell area                           goal 600,000 um2  594,597 um2      596,085 um2
setup, ss, func                              0.35 ns           +0.366 ns        +0.487 ns
SRAM paths at ss, macros at 1.90             0 ps              +0.426 ns        +0.242 ns
hold, ff, func / shift                       0.10 ns           +0.149 /         +0.153 /
                                                               +0.136 ns        +0.145 ns
hold buffers                                 8% of cells       3.45%            3.69%
insertion at ss, clk_core / hclk / clk_half  3.5 / 3.5 / 4.0   3.209 / 1.365 /  3.351 / 1.199 /
                                             ns                3.175 ns         3.237 ns
skew at ss, clk_core / clk_half / hclk       0.6 ns            0.363 / 0.336 /  0.427 / 0.255 /
                                                               0.276 ns         0.190 ns
crossing skew at ss, to clk_half / back      0.6 ns            0.274 / 0.116    -0.243 / 0.239
register clock slew                          150 ps            141.9 ps         141.6 ps
SRAM input slew at ss                        0.20 ns           0.173 ns         0.141 ns
static IR drop, vccd1 / vssd1                3% per rail       0.382 / 0.318%   0.380 / 0.382%
LVS                                          clean             195 of 195       198 of 198
===========================================  ================  ===============  ===============

``signoff run --record`` said SIGNOFF PASS with 29 checks on each configuration: the block's run
left ``runs/signoff.csv`` unchanged from 1.6, the compact one added its rows. ``--release`` said
SIGNOFF PASS with 30 checks on each. ``make signoff`` in a fresh clone of the release commit
``1f65337`` with an empty ``HOME`` rebuilt both layouts byte for byte, said SIGNOFF PASS for both
configurations and passed every project check, exit 0 in 69m40s; CI passed on ``1f65337`` in
15m19s (run record "Release 1.7", section Release runs).

Open items
~~~~~~~~~~

The pending list of the sign-off is empty. What remains open:

* The compact flow closes on three of four placement seeds: with the placer's own seed (seed 1)
  the power stage stops at 0.403 ns against its 0.41 ns margin on a multiplier path whose launch
  clock arrives 0.47 ns after its capture clock, and seed 3 signs off but keeps clk_core skews of
  0.718 ns and a crossing skew of 0.821 ns at ss, over the 0.6 ns target. Seeds 2 and 4 meet every
  target; the release builds seed 2.
* The compact outline's clock trees carry about 330 more delay cells and 175 more gate copies than
  the block's at global route, and its clock power is 0.8 mW higher; the clock aims kept from
  release 1.2 are still not derived.
* The west margin of 0.20 ns is set from the largest difference read so far (0.184 ns); a layout
  whose west bus reads heavier by the sign-off's extraction would need more.
* The block keeps 1.6's clock-root points, since its layout must stay 1.6's, so J6's legal sites
  serve the compact outline only, and 1.6's open items stand for the block: the data order, the
  setup of 0.016 ns over 0.35 ns, the hold margin's area.
* The drift monitor counts FIFO pointer steps, not bus transfers (1,619 against 1,656 in one run),
  and with hclk at exactly 20.0 ns and a start offset of 0 (seed 5904 of the FIFO bench) every hclk
  edge meets a clk_core edge; no seed of ``make sim-fifo`` lands there.
* The compact outline's timing model gives ``core_rst_n`` a setup of -1.532 ns and a hold of
  2.113 ns at ss, which was not traced.
* Every SRAM figure rests on the kit's typical-only views, and the abstract LEF obstructs all of
  met5.

Release 1.6
-----------

Nautical-BSYNC 1.6 is the 10.0 ns grade prepared for chip integration. RTL, ports, SEQ_DEPTH, the
eight SRAMs, the outline, the latency of 14 cycles and the notice of 8 cycles are those of 1.5.
The release commit is ``7aa4cbb`` and ``VERSION`` says 1.6. Release 1.4 stays the 12.0 ns grade.

What changed
~~~~~~~~~~~~

* Duty cycle. The SRAM read paths run from the falling edge of ``clk0`` to the next rising edge of
  clk_core, over its low phase, which the interface's 48 to 52% can shorten by 0.2 ns. The
  constraints add 2% of the period to the setup uncertainty between opposite edges of clk_core
  (0.56 ns), and every corner's hand-off Liberty states a minimum pulse width of 4.8 ns high and
  low at ``clk_core``, since the timing model hides the block's half-cycle paths. The hand-off SDC
  carries the edge uncertainty too (design review, rows T1 and U1).
* Placement. The root multiplexers and the divider are set beside their pins before global
  placement. The west and east port registers at the band's edges, the third form of a data order,
  were built at three seeds and not taken: two seeds missed the power and area goals (run record
  "Placement with the port registers at their pins, release 1.6").
* Margins. The power stage repairs and recovers to 0.41 ns of setup at ss (0.18 ns on the macros'
  paths at 1.90) and the stage and the ECO repair hold to 0.12 ns, so that the release keeps
  0.35 ns of setup and 0.10 ns of hold by the sign-off. The recovery still buys 1.30 mW and is
  kept. The ECO holds the crossing tap on the clk_core root net to the divider's clock slew, and
  the power stage's mend repairs up to three times (run record "Release 1.6").
* Shift mode. The east outputs are timed against ``east_clk`` at the pin in shift too.
* Checks and bench. The scan reorder's bad inputs include a stitched copy that needs the move; the
  FIFO unit bench runs at design.json's period; the top-level bench draws hclk's start phase from
  the seed, and runs with hclk drifting against clk_core join the project checks.

Figures
~~~~~~~

Every 1.6 figure comes from the release build (``make final`` at 8 threads from ``5ec4fce``, whose
flow and RTL the release commit keeps), the whole ``signoff run --record`` on it (SIGNOFF PASS, 29
checks) and the project's checks on the same build. The 1.5 figures are those of its release build.

===========================================  ================  ===============  ===============
Figure                                       Limit             1.5              1.6
===========================================  ================  ===============  ===============
power, workload                              goal 104.0 mW     100.80 mW        102.01 mW
clock / sequential / combinational / macro   -                 21.98 / 19.21 /  22.79 / 19.27 /
power, mW                                                      16.71 / 42.90    17.05 / 42.90
standard-cell area                           goal 600,000 um2  573,349 um2      594,597 um2
setup, ss, func                              0.35 ns (1.6)     +0.237 ns        +0.366 ns
setup, ss, shift                             0 ps              +18.29 ns        +18.58 ns
SRAM paths at ss, macros at 1.90             0 ps              +0.318 ns        +0.426 ns
                                                               (no duty loss)
hold, ff, func / shift (sign-off)            0.10 ns (1.6)     +0.114 /         +0.149 /
                                                               +0.083 ns        +0.136 ns
hold buffers                                 8% of cells       1.44%            3.45%
insertion at ss, clk_core / clk_half / hclk  3.5 / 4.0 / 3.5   3.315 / 3.468 /  3.209 / 3.175 /
                                             ns                1.407 ns         1.365 ns
skew at ss, clk_core / clk_half / hclk       0.6 ns            0.423 / 0.387 /  0.363 / 0.336 /
                                                               0.285 ns         0.276 ns
skew in shift over the three trees, ss       0.6 ns            0.423 ns         0.431 ns
crossing skew at ss, to clk_half / back      0.6 ns            0.490 / -0.236   0.274 / 0.116
register clock slew                          150 ps            140.5 ps         141.9 ps
SRAM input slew at ss                        0.20 ns           0.159 ns         0.173 ns
scan_en budget at the ports, ss              40 ns             13.548 ns        13.088 ns
static IR drop                               3% per rail       0.334%           0.382%
LVS                                          clean             188 of 188       195 of 195
throughput, latency                          2, 16 constant    2.000, 14        2.000, 14
coverage, mutants                            90%, 85% / 70%    99.4 / 98.9%,    99.4 / 98.9%,
                                                               26/30, 20/20     26/30, 20/20
===========================================  ================  ===============  ===============

``signoff run --release`` on the release build said SIGNOFF PASS with 30 checks. ``make signoff``
in a fresh clone of the release commit with an empty ``HOME`` rebuilt the same netlists, DEF and
chain list, said SIGNOFF PASS with 30 checks (lock and record 21 of 21 among them) and passed
every project check, exit 0 in 56 minutes 40 seconds; CI passed on the release commit in 12
minutes 19 seconds. The release flow's spread over three placement seeds, the build without the
recovery and the first release build, whose crossing tap took the divider's clock pin to 150.8 ps,
are in the run record "Release 1.6".

Open items
~~~~~~~~~~

The pending list of the sign-off is empty. What remains open:

* The data order is missed after three forms (two with unit regions, one with the port registers
  at the band's edges). The best anchored build kept 102.58 mW, but two of three seeds missed the
  power goal (104.90 and 106.31 mW) and the cell area goal, since the clock trees must reach a
  register column at each end of the 3 mm band.
* Seed 3 of the release flow misses the power goal by 0.45 mW (104.45 mW, 25.02 mW of clock
  power), so the goal holds on two of three placements; the clock trees' balance still varies
  with the placement.
* The sign-off read 0.080 ns under the power stage at func ss on the west ports, more than the
  0.06 ns that the setup margin allows for, and the release keeps 0.366 ns against its 0.35 ns.
* The hold margin of 0.12 ns adds about 2,900 hold cells against release 1.5, mostly on scan
  shift paths, and the cell area is within 1% of its goal.
* The sign-off's lock check allows a pin-referenced port budget only in the locked limits, which
  name it for func alone, so the east outputs' shift budget is timed against the pin by the
  constraints but judged by the sign-off's port check with the entry for every port.
* The FIFO unit bench still draws hclk's start phase before its seed is read, as the top-level
  bench did; every FIFO run starts hclk at 8.2 ns.
* The clock stage's aims kept from release 1.2 are not derived, every SRAM timing figure rests on
  the kit's typical-only views, and the abstract LEF obstructs all of met5.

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
power's split is the sign-off's. Paths through the SRAMs rest on their typical-only views. The
spread over three placement seeds, the release mode, the release run and the margins against
release 1.4 are in the run record "Release 1.5".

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

Release 1.4 came out before the duty cycle was stated. The SRAM read paths take the phase from the
falling edge of clk0 to the next rising edge, and at one end of the interface's 48 to 52% that phase
is 48% of the period. At 12.0 ns that is 5.76 ns in place of 6.0 ns, 2% of 12.0 ns or 0.24 ns less.
The release build of 1.4 (run m) was not read for these paths (run record "Constraints and reports
of the 10.0 ns grade", section Before and after). The nearest record is the final layout of
``70e31df``, a 1.4 build at 12.0 ns ahead of the crossing branch, whose worst read path kept 0.376
ns at ss with the macros' late derate of 1.90 and 0.700 ns at 1.10 (run record "Power stage margins
(release 1.4)"). Less 0.24 ns, it keeps 0.136 ns at 1.90 and 0.460 ns at 1.10, so a 48% phase leaves
those paths positive at both derates.

Release 1.4
-----------

Nautical-BSYNC 1.4 is the 12.0 ns grade's full-layer revision, release commit ``c1ad74e``. It
takes release 1.3's restart clear into the RTL, clocks each SRAM only where it is accessed, hangs
the crossing registers on a branch of their own and rebuilds the layout from the new netlist.
``make signoff`` in a fresh clone of the release commit said SIGNOFF PASS with 30 checks, and
every project check passed. The run record "Release 1.4" holds the builds, the whole figures, both
release runs and the margins with their causes.

What changed
~~~~~~~~~~~~

* The restart clear of release 1.3 is in the RTL, model, vectors and bench, and its request
  register is an ordinary scan register. The patches, the spare-cell ECO stage, its sign-off
  configuration and their bad inputs left the tree, and the spare islands stay.
* Each SRAM's port 1 clock is tied low and port 0's is gated by the select and by the select of
  the cycle before (Specification, sections Memories and Power). The project's power goal became
  90.0 mW.
* The 180 crossing registers hang on a branch of their own, never padded (Clocks, section Crossing
  branch; run record "Crossing by construction in release 1.4").
* The ECO's shift round moves a flop in behind a synchronizer first stage that ends its run ahead
  of a lockup latch. A route mend stage applied two remedies listed for this layout.
* ``make reports`` times the scan enable network, and the power stage's margins are derived from
  committed runs (run record "Power stage margins (release 1.4)").

Figures
~~~~~~~

The release build is run m of the run record "Release 1.4" (``make final`` at 8 threads with the
flow of ``21f9e5f``, which the release commit keeps).

===========================================  ================  ====================
Figure                                       Limit             1.4
===========================================  ================  ====================
power, workload                              90.0 mW (goal)    87.98 mW
standard-cell area                           585,000 um2       572,112 um2
setup, ss, func / shift                      0 ps              +0.420 / +12.47 ns
hold, ff, func / shift (sign-off)            0 ps              +0.123 / +0.120 ns
hold buffers                                 8% of cells       2.52%
insertion at ss, clk_core / clk_half / hclk  3.5 / 4.0 /       3.232 / 3.351 /
                                             3.5 ns            1.426 ns
skew at ss, clk_core / clk_half / hclk       0.6 ns            0.370 / 0.421 /
                                                               0.333 ns
crossing skew at ss, to clk_half / back      0.6 ns            0.345 / -0.174 ns
register clock slew at tt                    150 ps            142.5 ps
SRAM input slew at ss                        0.20 ns           0.150 ns
===========================================  ================  ====================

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

Nautical-BSYNC 1.3, release commit ``26b5414``, makes a restart clear the three event counters, as
a metal-only ECO on a base layout that now carries spare cells, and closes the findings of a
reading of 1.2 in the clock and power flows. It is not signed off: ``make signoff`` in a fresh
clone said SIGNOFF OPEN at the base and at the ECO layout, with the power goal of 119.0 mW the one
open item. The run records "Release 1.3 base and ECO layout" and "Release 1.3 ECO on the base with
spares" hold the builds, the whole figures, the release run and the limits of the ECO.

What changed
~~~~~~~~~~~~

* A restart clears LINE_COUNT and BURST_COUNT at the end of its cycle and OUT_LINE_COUNT at the
  first clk_half edge after the next cycle (Interface, section "Counters at a restart (release
  1.3)"). The change was kept as patches in ``eco/`` on the 1.2 RTL, model, bench and vectors.
* Stage ``3_4_spares`` places 15 islands of spare gates, scan flops and tie cells, 480 cells and
  4,404 um2 (Floorplan and power grid, section Spare cells).
* ``flow/spare_eco.tcl`` takes 12 spares and moves 64 pins of the base's routed database, and
  ``signoff/bsync_eco.toml`` signs the result off against the patched RTL.
* The power stage runs a shift round and then a func round, takes back hold cells that both modes
  can spare and rechecks each mode at ss, tt and ff. Hold cells fell from 2.57% to 1.83% of the
  cell area.
* Clock cells are found by query, ``make reports`` checks the crossing registers for delay cells,
  and the clock stage's and the ECO's figures are derived from committed runs.

Figures
~~~~~~~

===========================================  ================  ====================
Figure                                       Limit             1.3 base / ECO
===========================================  ================  ====================
power, workload                              119.0 mW (goal)   119.82 / 119.85 mW
standard-cell area                           585,000 um2       568,528 um2
setup, ss, func / shift                      0 ps              +0.452 / +12.72 ns
hold, ff, func / shift (sign-off)            0 ps              +0.134 / +0.116 ns
hold buffers                                 8% of cells       1.83%
insertion at ss, clk_core / clk_half / hclk  3.5 / 4.0 /       3.281 / 3.247 /
                                             3.5 ns            1.447 ns
skew at ss, clk_core / clk_half / hclk       0.6 ns            0.353 / 0.163 /
                                                               0.359 ns
crossing registers on a delay cell           none (check)      162 of 179 /
                                                               163 of 180
ECO: spares taken, nets rerouted             -                 12, 71
===========================================  ================  ====================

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
* The ECO's sign-off held via4 and met5 alone and excepted every spare flop by pattern, so it
  proved less than the notes of 1.3 claimed, and the request register stood on no scan chain (run
  record "Release 1.3 ECO on the base with spares", section Limits of the change).

Release 1.2
-----------

Nautical-BSYNC 1.2, release commit ``7f5a697``, recovers the clock power and area that release
1.1's trees cost, with the RTL and the testbench unchanged and every 1.1 target kept. ``make
signoff`` in a fresh clone of the release commit said SIGNOFF PASS with 30 checks, and every
project check passed. The run record "Clock trees for power and area (release 1.2)" holds the
runs, the whole figures and the release run.

What changed
~~~~~~~~~~~~

* Eight sector trunks replace the 54 separate trunks, each clock gate is copied once per group of
  24 registers in 400 um (623 copies against 1,985), and the trees are balanced by size before any
  delay cell (Clocks, sections Structure and Balance). The routed ECO adds 1,160 clock cells
  against 3,359.
* The stages write run figures at the clock stage, after global route and on the final layout.
* A power recovery stage downsizes cells with slack on the routed layout (run record "Power
  recovery on the 1.1 layout").
* east_clk's shift delay sits on a test_mode branch of its own, so in func the port leaves with
  the clk_half registers.
* The goals on workload power (120.0 mW) and cell area (585,000 um2) stand in the sign-off's
  configuration, and the testbench is a locked file.

Figures
~~~~~~~

===========================================  ================  ====================
Figure                                       Limit             1.2
===========================================  ================  ====================
power, workload                              120.0 mW (goal)   119.99 mW
clock power, workload (sign-off)             -                 16.61 mW
standard-cell area                           585,000 um2       565,635 um2
setup, ss, func / shift                      0 ps              +0.354 / +12.58 ns
hold, ff, func / shift (sign-off)            0 ps              +0.113 / +0.101 ns
hold buffers                                 8% of cells       2.57%
insertion at ss, clk_core / clk_half / hclk  3.5 / 4.0 /       3.304 / 3.255 /
                                             3.5 ns            1.411 ns
skew at ss, clk_core / clk_half / hclk       0.6 ns            0.355 / 0.192 /
                                                               0.347 ns
crossing skew at ss, to clk_half             0.6 ns            0.266 ns
===========================================  ================  ====================

Open items
~~~~~~~~~~

hclk's skew (0.347 ns at ss, 0.129 ns at ff) and clk_half's at ff (0.077 ns) keep less margin to
the 0.6 ns target than in release 1.1, after three attempts (run record "Clock trees for power and
area (release 1.2)"); the row ``margins:skew:hclk`` of signoff/pending keeps it open. The power
goal is met by 0.012 mW. Every other target is met.

Release 1.1
-----------

Nautical-BSYNC 1.1, release commit ``fbf786d``, closes the clock insertion targets that release
1.0 missed, with the RTL unchanged. ``make signoff`` in a fresh clone of the release commit said
SIGNOFF PASS with 30 checks, and every project check passed. The run record "Clock trees within
the insertion targets" holds the 17 runs, the whole figures and the release run.

What changed
~~~~~~~~~~~~

* The flow's own stage builds the clock trees in place of the tree builder: each clock gate is
  copied once per cluster of at most six registers within 150 um (1,985 copies), each hub has a
  repeated trunk of its own, and the divider and the clk_half root mux stand beside the clk_core
  root mux (Clocks, section Structure).
* The clock stage and the ECO rounds balance the trees, aim the crossing registers at clk_half
  and realign the three trees for scan_clk.
* The SRAM views, their input slew limit of 0.20 ns and the SRAM margins are stated and derived,
  and the SRAM hold uncertainty is 0.075 ns (Specification, section Memory timing).
* The routed netlist's equivalence check merges the clock-gate copies back into their gates.

Figures
~~~~~~~

===========================================  ================  ====================
Figure                                       Limit             1.1
===========================================  ================  ====================
power, workload                              none              135.4 mW
setup, ss, func / shift                      0 ps              +0.116 / +12.70 ns
hold, ff (sign-off)                          0 ps              +0.108 ns
hold buffers                                 8% of cells       2.54%
insertion at ss, clk_core / clk_half / hclk  3.5 / 4.0 /       3.373 / 3.735 /
                                             3.5 ns            1.969 ns
skew in each domain, ss                      0.6 ns            0.410 ns at most
crossing skew at ss, to clk_half             0.6 ns            0.551 ns
===========================================  ================  ====================

Open items
~~~~~~~~~~

Every target is met. The crossing skew keeps 0.049 ns and clk_core's insertion 0.127 ns to their
targets, and the clocks take 31.5 mW of the workload's 135.4 mW, which release 1.2 recovered.

Release 1.0
-----------

Nautical-BSYNC 1.0, release commit ``8521569``, is the first hardened release of the block at
clk_core 83.33 MHz, with a fixed latency of 14 cycles. ``make signoff`` in a fresh clone of it
rebuilt the layout of commit ``e928fd8`` and said SIGNOFF PASS at bsync, with DRC and LVS clean.
The block is not signed off, because the project's clock report misses the two insertion targets.
The run record "Closure of the final layout" holds the runs, the whole figures, the hold by mode
and corner and the release run.

Figures
~~~~~~~

===========================================  ================  ====================
Figure                                       Limit             1.0
===========================================  ================  ====================
power, workload                              none              114.4 mW
setup, ss, func and shift                    0 ps              +1.136 ns
hold, ff (sign-off)                          0 ps              +0.105 ns
hold buffers                                 8% of cells       4.98%
insertion at ss, clk_core / clk_half / hclk  3.5 / 4.0 /       5.077 / 4.947 /
                                             3.5 ns            2.462 ns
skew in each domain, ss                      0.6 ns            0.424 ns at most
crossing skew at ss, to clk_half             0.6 ns            0.134 ns
===========================================  ================  ====================

Open items
~~~~~~~~~~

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
``make placement-picture``                     the final DEF's cells by unit, macros and pins
                                               as a picture
=============================================  =================================================
