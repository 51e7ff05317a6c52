Clocks
======

Nautical-BSYNC has three functional clocks. clk_core enters at the south pin gap and hclk at the
north AHB gap, and each passes a root mux that selects scan_clk in shift mode. clk_half is divided
from clk_core by the divider register, whose output is buffered and passes its own root mux. The
specification (section Clocks) sets the insertion delay at ss_100C_1v60, without the constraints'
5% late derate, at 3.5 ns for clk_core and hclk and at 4.0 ns for clk_half, counted from the
clk_core port through the divider. It sets the skew at 0.6 ns in each domain and between clk_core
and clk_half at every crossing pair.

The sink counts are those of the clock stage of the release build (flow of ``21f9e5f``, ``make
final`` at 8 threads, ``4_1_cts.log`` and ``4_1_cts.def``).

==========  ==============================  ===============================================  =========
Clock       Root mux (cell in the netlist)  Sinks                                            Insertion
==========  ==============================  ===============================================  =========
clk_core    ``u_clk_mux_core.u_cell``       9,894 registers, 75 clock gates (67 register     3.5 ns
                                            gates and 8 SRAM gates), 8 memory clock pins
                                            (``clk0``), 1 lockup latch
hclk        ``u_clk_mux_hclk.u_cell``       274 registers, 1 lockup latch                    3.5 ns
clk_half    ``u_clk_mux_half.u_cell``       170 registers                                    4.0 ns
==========  ==============================  ===============================================  =========

Each memory's port 0 clock pin (``clk0``) hangs behind its own clock gate and leaf. The port 1
clock pins (``clk1``) are held low by tie cells and carry no clock.

The trees are built by the flow's clock stage (``flow/cts.tcl`` with ``flow/clock_tree.tcl`` and
``flow/clock_procs.tcl``) and balanced once more on the routed layout by ``flow/eco.tcl``. The
records of earlier releases are run records: the 1.0 budget in "Clock budget of release 1.0",
the 1.2 plan and final figures in "Clock trees for power and area (release 1.2)", the
derivation of the stage figures in "Clock trees of release 1.3", and the structural balance of
release 1.5 with its three builds in "Clock trees of release 1.5". ``scripts/clock_levels.py``
splits the arrivals that ``flow/clock_arrivals.tcl`` writes by the levels of the tree.

Structure
---------

Each tree is built from its sinks up. A level groups the cells below it by location, splitting a
group along its longer side into shares of whole groups until it holds at most a count of cells
within a half-perimeter span, and places a buffer at each group's centroid, sized to its load
(Cell sizes). Every clk_core register and memory pin passes the same number of stages between the
root and itself: a gated one a gate and a leaf, an ungated one a first-level buffer and a leaf.
Every gate, gate copy and first-level buffer drives exactly one leaf, so that the first level
carries the same load throughout, and the balance (section Balance) then evens out the leaves by
their sizes.

The two last columns count the cells of each level in build q1 of runs/clock_trees_1_5.rst (flow
of ``15136b2``, ``make final`` at 4 threads): after the balance at the clock stage
(``4_1_cts.def``) and in the final DEF (``final/bsync.def``), where the ECO's func round has added
its balance cells and resized cells for slew and for the crossing aim. Sizes are listed from the
most used down.

====================  ======================  ======================  ======================  ======================
Level                 Cell as built           Group limit             Clock stage             Final DEF
====================  ======================  ======================  ======================  ======================
root mux              mux2_8 (resized from    -                       1                       1
                      the netlist)
wait cell             by the gap, then sized  one for each sector     8 clkdlybuf4s18_2       the same
                      by the merge            trunk
sector trunk          clkbuf_16 beside the    8 sectors of hubs       8 clkbuf_16             8 clkbuf_16
                      root mux
branch repeater       clkbuf_16, sized by     one for each hub        162 (67 clkbuf_8, 30    162 (71 clkbuf_8, 32
                      the merge                                       clkbuf_16, 26           clkbuf_16, 21
                                                                      clkbuf_4, 20 clkbuf_2,  clkbuf_4, 20 clkbuf_2,
                                                                      19 clkdlybuf4s15 and    18 clkdlybuf4s15 and
                                                                      s18)                    s18)
hub                   clkbuf_16, sized by     12 cells in 300 um      162 (103 clkbuf_16, 43  the same
                      the merge                                       clkbuf_8, 12 clkbuf_4,
                                                                      2 clkbuf_2, 2
                                                                      clkbuf_1)
first-level pad       clkbuf_1 or             one ahead of a          none                    none
                      clkdlybuf4s by the gap  first-level cell past
                                              the routed window
register gate and     sdlclkp_2 or sdlclkp_4  12 registers in 250     67 netlist gates and    the same
its copies            by load, sized by the   um, one leaf            1,261 copies (708
                      merge                                           sdlclkp_2, 465
                                                                      sdlclkp_4, 88
                                                                      sdlclkp_1)
SRAM gate             sdlclkp_2 or sdlclkp_4  its one clk0 pin        8                       the same
                      by load, sized by the
                      merge
first-level buffer    clkbuf_4, 8 or 16 by    one leaf                205 (118 clkbuf_4, 79   the same
                      load, sized by the                              clkdlybuf4s15 and s18,
                      merge                                           6 clkbuf_1, 2
                                                                      clkbuf_16)
leaf, gated, SRAM     clkbuf_4, 8 or 16 by    12 registers in 250     1,541 (817 clkbuf_8,    1,541 (812 clkbuf_8,
and ungated           load, sized by the      um gated, 16 in 150     437 clkbuf_4, 189       431 clkbuf_4, 200
                      merge                   um ungated, one clk0    clkbuf_16, 96           clkbuf_16, 96
                                              pin                     clkdlybuf4s15 and s18,  clkdlybuf4s15 and s18,
                                                                      2 clkbuf_1)             2 clkbuf_1 and 2)
ECO balance cell      clkbuf_4, 8 or 16 by    ahead of a leaf or of   -                       7 clkbuf_4
                      the early pins' count   its early pins
crossing tap,         clkbuf_1 to clkbuf_16   as in Crossing branch   39                      39
trunk, region
repeater and leaf
====================  ======================  ======================  ======================  ======================

The final DEF also holds the antenna repairs' load gates (inverters without a load of their own)
and diodes on the clock nets, which the repairs hang there as on any other net. ``make
run-figures`` counts 3,661 clock cells of 58,354 um2 in all, 9.76% of the standard-cell area,
scan_clk branches and antenna cells included.

Sectors. The hubs are split into eight sectors of equal count by location. Each sector has one
trunk repeater beside the root mux, whose wire runs to the sector's centroid. There one branch
repeater for each hub of the sector stands and drives that hub's wire. Every hub thus sits two
repeaters from the root. Each trunk repeater waits on a delay cell of its own beside the root mux
(Balance, step 2), and the root mux drives only these eight, the first crossing tap and the
divider, so that it needs no fan buffers.

Register gates. Each register gate of the netlist is copied once per group of at most 12 of its
registers within 250 um, on the same enable and test enable, and each copy drives the one leaf of
its own group. The first group keeps the netlist's gate. The tree above a gate runs every cycle, and
below it only while the gate is enabled. The sequence table's 64 gates, with 7,296 registers
behind them, are enabled only while the table is loaded. The rotators' two gates drive 356
registers each and the register file's gate 32. The copies are ordinary cells of the netlist
(``gate_copy_N_<gate>``). For the project's own proof of the routed netlist against the RTL,
``scripts/merge_gate_copies.py`` merges the copies back into their gates in the check's copy of
the netlist, once it has shown that each copy's enable, test enable and clock are its gate's.

Ungated registers. Each leaf of ungated registers has a first-level buffer of its own. A hub
drives gates and first-level buffers alike, and each drives one leaf, so a gated register and an
ungated one pass the same stages on the same loads.

Release 1.4 grouped 24 registers in 400 um behind a gate copy and 8 leaves in 400 um behind a
first-level buffer, so that a first-level cell drove one to eight leaves. Its latency then ranged
over 0.51 to 1.17 ns on the 10.0 ns netlist, the sinks below one hub spread over 0.23 ns on
average and 0.54 ns at worst, and no size of the cell could close that: the clock stage padded 576 first-level
cells and the ECO added 974 balance cells (runs/clock_trees_1_5.rst).

clk_half and hclk have leaves of 16 registers in 150 um and one trunk repeater beside their root mux
for each region of at most 8 leaves in 600 um, whose wire drives the region's leaves (5 regions and
18 leaves on clk_half, 6 regions and 24 leaves on hclk in the release build). clk_half thus has
three stages fewer than clk_core between its root mux and its registers, which the divider's clock
to output, its buffer and the clk_half root mux take up.

Clock cells. The stages find the root muxes as the cells of the clock mux wrappers and the divider
as the register behind the clk_half mux's functional input, and stop with a message where such a
query finds none or several. The root muxes, the divider and its buffer are resized to mux2_8,
sdfxtp_4 and clkbuf_8, since each drives a root, and are marked dont_touch at the clock stage with
the scan_clk branches. The other tree cells and nets are marked dont_touch by the
ECO's func round once it has balanced them. The ECO's rounds free the clock nets for their
antenna repairs alone, since a diode or a load gate changes no tree cell.

SRAM clock gates
~~~~~~~~~~~~~~~~

Each SRAM wrapper gates port 0's clock through its own clock gate (``u_*.u_clk0_icg.u_cell``,
sdlclkp), enabled by the macro's select and by a register of the select from the cycle before,
with ``scan_en`` as test enable. Port 1's clock is tied low by a conb_1 tie cell. The clock stage
takes every sdlclkp on the clk_core root as a gate, so the eight SRAM gates are built with the
register gates. The only load of an SRAM gate is its macro's clk0 pin, which forms a single group
and gets no copy.

The leaf is placed at the clk0 pin and the gate at its leaf, each through the tree's site rule,
which moves a tree cell out of any macro's box widened by 12 um (2 um past the 10 um halo) by the
nearest side. Gate and leaf therefore stand beside the macro's edge next to the clk0 pin. For the
two west macros the pin lies on the macro's west edge at the core's edge, so that the cells go
beside the macro's corner instead. The SRAM gate's clock input hangs on a hub like a register
gate, so that a memory pin passes the same levels as a gated register: the root mux, a sector
trunk, a branch repeater, a hub, a first-level pad where the balance adds one, the SRAM gate and
its leaf.

Every SRAM gate waits on a first-level pad in the release build (flow of ``21f9e5f``), since its
pin still led the aim by more than 0.15 ns after the balance by size. The pad is a
clkdlybuf4s15_1 at five memories and a clkbuf_1 at ``u_curv_b``, ``u_run_rate`` and
``u_start_phase_b``. A memory clock pin directly on the clk_core root would get a leaf of its own,
but the wrappers leave none there. The placed cells below are those of ``4_1_cts.def`` of the
release build (``make final``), and its final DEF holds them at the same places. Locations are the
cells' origins in um, and the distance is Manhattan.

=======================  ===========  ===============  ==================  ==================  ===========
memory                   orientation  clk0 pin         gate at             leaf at             gate to pin
=======================  ===========  ===============  ==================  ==================  ===========
u_curv_a.u_macro         FS           782.5, 393.9     753.5, 386.2        752.6, 391.7        36.7
u_curv_b.u_macro         FS           1531.5, 393.9    1484.4, 473.3       1501.4, 391.7       126.4
u_run_phase.u_macro      N            811.4, 1474.4    800.9, 1457.9       809.1, 1457.9       27.0
u_run_rate.u_macro       N            1763.7, 1474.4   1776.5, 1422.6      1754.0, 1460.6      64.7
u_start_phase_a.u_macro  N            39.4, 1496.5     24.4, 1438.9        35.9, 1441.6        72.6
u_start_phase_b.u_macro  N            2274.6, 1496.5   2239.7, 1493.3      2244.8, 1496.0      38.0
u_start_rate_a.u_macro   FS           39.4, 393.9      21.2, 446.1         29.4, 446.1         70.4
u_start_rate_b.u_macro   FS           2274.6, 393.9    2245.7, 386.2       2244.8, 391.7       36.5
=======================  ===========  ===============  ==================  ==================  ===========

The gates of ``u_curv_b`` and ``u_run_rate``, which the balance weakened to sdlclkp_1, stand 98.6
and 60.6 um from their leaves, away from the macro's edge, while their leaves stand beside the
clk0 pin as the site rule places them. The other six gates stand within 15 um of their leaves.
The ECO's func round put a clkbuf_4 between the gate and the leaf of ``u_curv_a``,
``u_run_phase``, ``u_start_phase_a`` and ``u_start_rate_a`` and two at ``u_start_phase_b``, and
none at the other three memories.

Crossing branch
~~~~~~~~~~~~~~~

The crossing registers are the clk_core registers that exchange data with clk_half, 180 in the
RTL of release 1.4. Their places are those of the release build's final DEF:

==================================================  =========  ==============================
registers                                           count      place
==================================================  =========  ==============================
gearbox beat data                                   128        east, beside the clk_half
                                                               east data registers
gearbox beat attributes                             12         gearbox, beside the east tag
                                                               registers
gearbox ``stopped_clear``                           1          beside the beat attributes
gearbox beat take and first, ``clear_pending``,     6          gearbox, west part
``count_clear_request``
register file ``response_data``                     32         centre, beside
                                                               ``out_line_count``
second stage of the clk_core reset synchronizer     1          beside the gearbox's west part
==================================================  =========  ==============================

``crossing_registers`` (``flow/clock_procs.tcl``) takes them from the timer's func paths and
returns each by the database's name, bus brackets escaped. The clock stage and the ECO stop where
the count is not 180. The registers hang on a branch of their own, tapped from the clk_core root
net beside the divider, which never gets a delay cell:

==============  ==========================================  ===============================
level           cell                                        group limit
==============  ==========================================  ===============================
tap, 2 stages   clkbuf_1 to clkbuf_16, beside the divider   one chain
trunk           clkbuf_1 to clkbuf_16, beside the last tap  one region
region          clkbuf_1 to clkbuf_16, at the region's      8 leaves in 1,200 um
repeater        centroid
leaf            clkbuf_1 to clkbuf_16 by load               16 registers in 300 um
==============  ==========================================  ===============================

The two taps, the trunk and the region repeater stand for the divider, its buffer, the clk_half
root mux and the clk_half trunk, so that a crossing register passes as many cells from the
clk_core root as a clk_half register (five below the root mux) and the two track over the
corners. Each trunk drives the long wire to its region's repeater alone, and the repeater drives
the region's leaves on short wires. A trunk on a long wire keeps no size in hand for its slew
limit, and no size slows a cell with a light load, but a repeater with a few leaves on a short
wire can be weakened to slow a far region, and the trunk of a near region to slow a near one
(each to a slew of 0.8 ns). Where the branch as built ends after the mean clk_half sink, the main
tree waits for it instead (Balance, step 2). ``make reports`` runs the crossing check (Layout reports, section
Crossing clock paths), which fails where a crossing register reaches its root mux through a delay
cell, and ``make crossing-bad`` shows it failing on a layout with two delay cells added. The
run record "Crossing by construction in release 1.4" gives the branch's three attempts, and its
section Third attempt the variants tried for this form.

The release build (flow of ``21f9e5f``) has three regions, each of 8 leaves. The distance is
Manhattan from the trunk to its region's repeater, and the sizes are those of the trunk and the
repeater (``4_1_cts.def`` and the final DEF):

======  ================  ========  ==============================  =====================  =====================
region  repeater at (um)  trunk to  registers                       clock stage            final DEF
                          repeater
======  ================  ========  ==============================  =====================  =====================
0       1620.6, 1205.0    1,295 um  39: register file, gearbox      clkbuf_16, clkbuf_8    the same
                                    west part, reset synchronizer
1       2397.1, 1025.4    1,890 um  21: beat attributes,            clkbuf_16, clkbuf_8    clkbuf_8, clkbuf_8
                                    ``stopped_clear``, 8 beat data
2       2859.4, 927.5     2,249 um  120 beat data                   clkbuf_16, clkbuf_4    the same
======  ================  ========  ==============================  =====================  =====================

The east region's repeater is the weakest, a clkbuf_4, and slows the branch's 120 east
registers. The taps are two clkbuf_1 at the clock stage, and the ECO's func round made the first
a clkbuf_2.

clk_half and east_clk
~~~~~~~~~~~~~~~~~~~~~

The divider, its next-state gate, its buffer and the clk_half root mux are placed beside the
clk_core root mux in the south pin gap, so that the divider's clock pin is the clk_core root net
itself (an early, unbalanced sink) and the clk_half trunks start on a shortest way to their sinks.
The divider's output then crosses the band once, on the clk_half trunks. Before the trees are
built, the divider's next-state gate and scan link move onto a buffer beside it, so that its clock
to output, and with it clk_half, no longer changes when the repairs after the balance buffer a
long scan link (0.23 ns on one placement, runs/clock_trees_1_5.rst).

The forwarded ``east_clk`` port is driven by its port buffer, which hangs on a clk_half leaf as
the tree gives it, so east_clk leaves with the clk_half registers and the port buffer after them.
In shift test_mode hands the clk_half root mux to scan_clk, and the port then carries scan_clk
through the same cells. The shift constraints therefore make it a clock in that mode too, generated
from scan_clk at the port, with no output budget. The tester captures nothing on it while it
shifts, and a clock that leaves the block keeps no hold of its own against the registers.

Up to release 1.4 the shift constraints timed ``east_clk`` as a data output against the mean
scan_clk arrival, and the clock stage put a mux on test_mode (``east_clk_select``) and delay cells
ahead of the port buffer, selected in shift only, to keep that output's hold. Neither is built
any longer, so the port has the same cells in both modes and no cell that the RTL lacks.

scan_clk in shift
~~~~~~~~~~~~~~~~~

In shift scan_clk reaches the three root muxes from its port in the south pin gap. The clk_core
and clk_half muxes stand beside it, and the hclk mux at the north gap is reached by a trunk of
clkbuf_16 repeaters at most 1,200 um apart (two in the release build). The clk_half and hclk
branches get delay cells beside their muxes, sized to the gap, until the mean arrival of each tree
lies within 0.12 ns of clk_core's at the clock stage. The ECO's shift round aligns them again
after the func round has moved the trees, this time by their midpoints, halfway between each
tree's earliest and latest sink, so that the spread over the three trees stays near that of the
widest (Design review, row R9).

Cell sizes
----------

A tree cell's load is the input capacitance of its loads from the Liberty and a wire of 1.3 times
the half-perimeter of the cell and its loads at the extracted 0.192 fF/um of the clock nets. The
size is the smallest whose delay at ss stays near 0.4 ns at that load (ss Liberty, 0.2 ns input
slew):

=========  ==========  ===================================
Family     Size        Largest load
=========  ==========  ===================================
clkbuf     clkbuf_4    0.035 pF (0.39 ns)
clkbuf     clkbuf_8    0.070 pF (0.39 ns)
clkbuf     clkbuf_16   beyond (0.44 ns at 0.16 pF)
sdlclkp    sdlclkp_2   0.030 pF (0.49 ns)
sdlclkp    sdlclkp_4   beyond
=========  ==========  ===================================

A leaf of 16 registers in 150 um (about 0.065 pF) is thus a clkbuf_8. The trunk, branch and hub
cells start as clkbuf_16 and are sized by the balance.

Balance
-------

The trees are balanced at the clock stage on placed wires, and clk_core once more on the routed
layout. The targets are insertion 3.5 ns for clk_core and hclk and 4.0 ns for clk_half at ss
without the derates, and skew 0.6 ns. The builds of the 10.0 ns grade keep every skew within
0.5 ns at ss and ff in both modes, so that a build differing only in thread count or placement
keeps 0.1 ns to the target. The clock report measures skew on arrivals with the 5% late derate.

1. Merge. Each tree is balanced from its leaves up. For every cell, the deepest first, the tree
   cells that it drives are brought to the latency of the slowest of them, latency being the time
   from a cell's input to its latest sink. A faster child is slowed by its own size, within
   clkbuf_1 to clkbuf_16 and the clock delay buffers clkdlybuf4s15 to clkdlybuf4s50 (sizes 1 and
   2), or sdlclkp_1 to sdlclkp_4 for a gate. What its size cannot take passes down alike to every
   cell that it drives, as far as all of them can follow, since they were balanced before it. A
   leaf of two registers thus takes a clkdlybuf4s15 or a clkbuf_2 and waits for a leaf of twelve
   without a cell added, and a near sector waits on weaker branches. Steps under 0.02 ns, the
   smallest size step on a leaf's load (0.024 ns, runs/clock_trees_1_3.rst), are not pursued.
   Output slew stays within 0.20 ns at ss where a cell drives registers or memories, for the
   sign-off's 150 ps register clock slew at tt, and within 0.40 ns elsewhere.
2. Wait. The main clk_core tree ends about a divider stage ahead of clk_half, whose registers
   the crossing registers must meet. Delay cells beside the root mux, one ahead of each sector
   trunk, hold the main tree's latest sink at the mean clk_half sink, or at the latest crossing
   register where the crossing branch, as built and at its fastest, ends later. They are chosen
   by the gap
   less 0.06 ns and added until the gap is under 0.12 ns, as on the scan_clk branches, and the
   last of them then take, all alike, the size among the merge's that lands the latest sink
   nearest that aim. The divider and the crossing taps stay on the root net itself.
3. Crossing. The crossing branch is left out of the merge and sized on its own toward the mean
   clk_half sink, but never past the latest register of the rest of clk_core. The taps take the
   size that brings the mean crossing register nearest the aim, then each trunk, region repeater
   and leaf the size that brings its own latest register nearest it, clkbuf_1 included and on
   either side, and at last the taps the latest crossing register, so that no cell sized before
   them passes the aim. Each of these passes repeats until no cell changes.
4. Pads. A gate, gate copy or first-level buffer of the rest of clk_core whose sinks still end
   more than the routed window (0.35 ns) ahead of the latest register waits on a delay cell at
   its input, since the routed balance would give it one anyway. A clk_half leaf, which sits right
   below its trunk and has no routed balance, waits on one where it ends more than 0.15 ns ahead.
   hclk's leaves do not, since near its port they lead by less than the smallest delay cell.
5. Routed ECO (``flow/eco.tcl``, func round). First, a tree cell that the route stage's antenna
   repair (load gates and repeaters on clock nets too) left past its output slew limit at ss is
   made stronger, a clock delay buffer first to its own stronger twin. A clk_core clock pin,
   memory pins included, that leads the latest register by more than the window gets a buffer
   ahead of it, the whole leaf where all its loads are early. Three passes aim at the latest
   register as it stood before the first. A cell whose loads then end past the latest register is
   resized to a clkbuf_8 or clkbuf_16, and taken out where even that passes it. The crossing
   registers are left out of it. A clk_half pad that the routed trunks carried past the latest
   unpadded clk_half sink is made stronger or taken out, and a clk_half leaf whose registers end
   more than 0.1 ns past the mean clk_half sink is sized toward that bound, since its trunk is a
   clkbuf_16 already. The crossing branch is then sized again as at the clock stage, toward the
   mean clk_half sink or the latest of the other clk_core registers, whichever is earlier, less
   0.03 ns, but within 0.40 ns of slew: a resized cell's net is routed again only after the
   judgement, and a region repeater weakened to a clkbuf_4 at 0.85 ns on a 543 um wire ended
   0.19 ns later once routed. Last, a balance cell whose slew, or whose load by the wire model of
   Cell sizes on its wire that is not yet routed, passes its limit is made stronger.
6. Shift. The ECO's shift round realigns the three trees for scan_clk (section scan_clk in shift).
   Its scan reorder changes scan links only and no clock cell (Closure of the known risks, section
   Scan chains across three trees).

A delay cell is the largest whose delay at ss into one clock buffer stays under the gap it is to
fill. A pad fills its gap less half its threshold, and a wait cell or scan_clk branch cell its
gap less 0.06 ns.

==================  ===================  ==================
cell                delay into a buffer  gap to fill
==================  ===================  ==================
clkbuf_1            0.23 ns              up to 0.45 ns
clkdlybuf4s15_1     0.41 ns              0.45 to 0.60 ns
clkdlybuf4s25_1     0.55 ns              0.60 to 0.95 ns
clkdlybuf4s50_1     0.88 ns              over 0.95 ns
==================  ===================  ==================

The figures of the balance follow with their basis. Release 1.2's aim of 0.1 ns ahead of the
latest sink and its tolerances of 0.1 ns (clk_core) and 0.03 ns (clk_half and hclk) are dropped,
since the merge aims at the slowest child and needs neither. The build named is that of the first
structure of this release (run t4a of the run record "Clock trees of release 1.5"), whose clock
stage, routed layout, ECO view and final layout were read by ``flow/clock_arrivals.tcl``.

====================================  ========  ==================================================
figure                                value     basis
====================================  ========  ==================================================
clk_core window on routed wires,      0.35 ns   The 0.5 ns bound of the grade's builds, less the
derated (ECO func round, and the                largest growth of clk_core's skew from the ECO's
threshold of the first-level pads)              own view to the final layout on record (0.11 ns
                                                on build s2 of runs/clock_trees_1_5.rst, 0.033 ns
                                                on s1, 0.009 ns on t4a), less the excess of the
                                                shift skew over clk_core's (0.044 ns on the 1.4
                                                flow at 10.0 ns), each rounded up to 0.05 ns.
clk_half leaf pad                     0.15 ns   Half the median clkbuf_1 pad at a clk_half leaf
                                                (0.296 ns on run t4a): a leaf that leads by less
                                                ends farther from the latest with the pad than
                                                without it.
leaf slew at ss, placed               0.20 ns   Sign-off's 150 ps at tt over the worst ratio of
                                                routed tt to placed ss slew (0.728) and 1.014 for
                                                the sign-off's extraction (runs/clock_trees_1_3.rst).
other tree cells' slew at ss, placed  0.40 ns   Kept from release 1.2 and not derived: the delay
                                                shifts from placed to routed wires of run t4a show
                                                no trend with the slew (up to 0.127 ns at 0.3 to
                                                0.4 ns, 0.055 ns above).
wait and scan_clk branch stop, and    0.12 ns,  Half the median clkbuf_1 at the root mux inputs
the gap less which a cell is chosen   0.06 ns   (0.214 ns at the clock stage, 0.247 ns in the
                                                ECO), since no cell narrows a smaller gap, and
                                                half of that band (runs/clock_trees_1_3.rst).
merge steps not pursued               0.02 ns   The smallest size step on a leaf's load.
crossing branch, below the other      0.03 ns   Release 1.4 (Crossing by construction in release
clk_core registers' latest (ECO)                1.4).
clk_half leaf past the mean clk_half  0.1 ns    Release 1.4, as above.
sink (ECO)
crossing taps, trunks and region      0.8 ns /  Release 1.4's 0.8 ns at the clock stage, since
repeaters, slew at ss, clock stage /  0.40 ns   within 0.40 ns the branch ended up to 0.7 ns
ECO                                             ahead of clk_half (runs/clock_trees_1_5.rst). The
                                                ECO keeps the tree cells' limit, since its
                                                resized nets are routed after the judgement.
hold margin / setup margin, placed    0.1 /     Timing repair margins, runs/clock_trees_1_3.rst
wires; ECO setup margin; ECO hold     0 ns;     (section Derivation of the clock figures).
margin, func / shift                  0.1 ns;
                                      0.03 /
                                      0.06 ns
longest wire before routing           450 um    The side-area antenna rule on met4.
====================================  ========  ==================================================

Insertion floor
---------------

The floor of a sink is the insertion of a path built for it alone: the constraints' driving cell
into the root mux beside the port, the root mux, a clkbuf_16 trunk over the Manhattan distance
from the clk_core port (1496.15, 0.50) with repeaters at most 800 um apart, and its leaf. A
memory pin's path adds its SRAM gate (an sdlclkp_4 driving its leaf on 20 um of wire) ahead of a
clkbuf_16 leaf on 50 um. Delays come from the ``cell_rise`` and ``rise_transition`` tables of
``sky130_fd_sc_hd__ss_100C_1v60.lib`` with a lumped load, an Elmore wire delay and the wire
figures that the extraction gave the clock trunks of the layout of ``af3474f`` (0.432 ohm/um,
0.192 fF/um). The floor leaves out skew balancing, which can only add to it, and the derate, which
adds 5%. The model is that of ``scripts/clock_budget.py`` with its root mux, the netlist's mux2_4.
The flow's mux2_8 takes 0.032 ns off a memory pin's floor.

The memory rows were recomputed for this release from the clk0 pins of ``4_1_cts.def`` of ``make
final`` at ``8b37f27``, with the script's stage model and the gate stage added. The script's own
run needs a sink file of ``flow/clock_sinks.tcl``, which was not made on this layout. The other
rows are those of the release 1.0 budget (final layout of ``af3474f``, run record "Clock budget of release 1.0")
and were not recomputed. Their registers have moved since, and the memory macros stand where they
stood.

========  =======================  ================================  ========  ======  =====  ======  =========
clock     class                    sink with the highest floor       distance  trunk   floor  margin  layout
                                                                     um        stages
========  =======================  ================================  ========  ======  =====  ======  =========
clk_core  other gated register     ``u_rot_v.out_e11[3]``            2222      3       2.892  +0.608  ``af3474f``
clk_core  memory clock pin         ``u_start_phase_a.u_macro/clk0``  2953      4       2.869  +0.631  ``8b37f27``
clk_core  sequence-table register  ``u_seq_table.entries[4]``        1945      3       2.625  +0.875  ``af3474f``
                                   ``.fields[102]``
clk_core  ungated register         ``u_gearbox.beat_data[96]``       2483      4       2.425  +1.075  ``af3474f``
clk_core  west input register      ``u_rot_v.data_e0[8]``            1754      3       1.933  +1.567  ``af3474f``
clk_core  lockup latch             ``scan_lockup_7_1``               1237      2       1.523  +1.977  ``af3474f``
hclk      lockup latch             ``scan_lockup_0_0``               1890      3       1.985  +1.515  ``af3474f``
clk_half  ungated register,        ``u_gearbox.east_data[97]``       2511      4       3.833  +0.167  ``af3474f``
          divider at the root
========  =======================  ================================  ========  ======  =====  ======  =========

On these figures clk_core's floor is 2.892 ns, set by the rotators' gated registers, with the memory
pins 0.023 ns under it. Each memory pin's floor follows, with its gate and, for comparison, with the
leaf alone as the release 1.0 budget took a memory pin.

=======================  ===========  ==========  ======  ===============  ==========
memory                   orientation  clk0 to     trunk   floor, leaf      floor with
                                      the port    stages  only             its gate
=======================  ===========  ==========  ======  ===============  ==========
u_curv_a.u_macro         FS           1107        2       1.419            1.737
u_curv_b.u_macro         FS           429         1       0.947            1.269
u_run_phase.u_macro      N            2159        3       2.036            2.351
u_run_rate.u_macro       N            1741        3       1.873            2.191
u_start_phase_a.u_macro  N            2953        4       2.554            2.869
u_start_phase_b.u_macro  N            2274        3       2.082            2.397
u_start_rate_a.u_macro   FS           1850        3       1.915            2.232
u_start_rate_b.u_macro   FS           1172        2       1.444            1.762
=======================  ===========  ==========  ======  ===============  ==========

.. table:: floor path of clk_core to u_start_phase_a.u_macro/clk0 (trunk 2953 um), ss_100C_1v60, ns

   =================  ======================================  =======  =======  =====  =====  =====  =======
   section            stage                                   slew in  load pF  cell   wire   slew   arrival
   =================  ======================================  =======  =======  =====  =====  =====  =======
   port and root mux  driving cell into the root mux, 20 um   0.000    0.0063   0.030  0.000  0.057  0.030
   port and root mux  mux2_4 A0 to X, 20 um                   0.057    0.0117   0.308  0.000  0.108  0.338
   trunk              clkbuf_16, 738 um                       0.108    0.1575   0.397  0.028  0.268  0.762
   trunk              clkbuf_16, 738 um                       0.268    0.1575   0.468  0.028  0.268  1.257
   trunk              clkbuf_16, 738 um                       0.268    0.1575   0.468  0.028  0.268  1.753
   trunk              clkbuf_16, 738 um                       0.268    0.1575   0.468  0.028  0.268  2.248
   clock gate         sdlclkp_4 to its leaf, 20 um            0.268    0.0117   0.389  0.000  0.102  2.638
   leaf               clkbuf_16 to the memory pin, 50 um      0.102    0.0165   0.231  0.000  0.064  2.869
   =================  ======================================  =======  =======  =====  =====  =====  =======

Figures of the layout
---------------------

The figures are those of build q1 of runs/clock_trees_1_5.rst (flow of ``15136b2``, ``make final``
at 4 threads, placement seed 1, the 1.4 RTL at 10.0 ns). Its clock stage writes them on placed wires
(``4_1_cts.clock_figures.txt``), and ``make clock-figures`` writes those of the final layout on
extracted wires (``reports/clock_figures_func_ss_100C_1v60.txt``, the same as ``make run-figures``
gives in ``reports/6_final.run_figures.txt``). Times are ns at ss_100C_1v60 from the clk_core
port, or from the hclk port for hclk, without the derate unless marked.

========  =====  ======================  ======  =======  ========  =====
tree      sinks  point                   latest  derated  earliest  skew
========  =====  ======================  ======  =======  ========  =====
clk_core  9,903  clock stage, placed     3.073   3.227    2.723     0.350
clk_core  9,903  final, extracted        3.140   3.297    2.791     0.349
clk_half  170    clock stage, placed     3.086   3.240    2.933     0.153
clk_half  170    final, extracted        3.113   3.268    2.934     0.179
hclk      275    clock stage, placed     1.205   1.265    1.122     0.083
hclk      275    final, extracted        1.325   1.391    1.116     0.209
========  =====  ======================  ======  =======  ========  =====

On the final layout the 180 crossing registers lie between 2.822 and 3.057 ns and the clk_half
sinks between 2.934 and 3.113 ns. clk_core's latest sink is a sequence-table register behind a
clkbuf_4 branch repeater on a 245 um wire.

The clock report of ``make reports`` on the same build gives the skews on derated arrivals
(Layout reports, section Clock report). Every skew is within 0.5 ns at ss and ff in both modes:

==================================  ==========  ==========
skew, ns                            ss          ff
==================================  ==========  ==========
clk_core                            0.367       0.155
clk_half                            0.188       0.092
hclk                                0.219       0.076
scan_clk over the three trees       0.378       0.157
crossing, clk_core to clk_half      0.306       0.096
crossing, clk_half to clk_core      -0.259      -0.060
==================================  ==========  ==========

Each crossing row gives the skew of largest size, with its sign, over the 956 register pairs
from clk_core to clk_half or the 32 pairs back. The report's insertion at ss without the derates
is 3.140 ns on clk_core, 3.113 ns on clk_half and 1.325 ns on hclk. Its crossing check finds no
crossing register behind a delay cell, each of the 180 passing 5 cells below the root mux.

The clock stage (``4_1_cts.log``) left 0.115 ns at worst that the merge could not take in
clk_core, 0.213 ns in clk_half and 0.055 ns in hclk, added one clkdlybuf4s18_2 ahead of each
sector trunk, resized 54 cells of the crossing branch, padded no clk_core first-level cell and 2
clk_half leaves. The scan_clk branches hold 4 delay cells there and the east_clk shift branch 2.
Its summary line, on derated arrivals at the end of the balance::

    cts: 9903 clk_core sinks 2.864 to 3.215 ns, 170 clk_half 3.075 to 3.204, 275 hclk 1.178 to 1.265, crossing registers 3.017 to 3.215

The ECO's func round (``5_2_eco.log``) first made 41 tree cells stronger for their slew on the
routed wires. It then found 71 pins past the window and added 7 clock cells, kept both clk_half
pads, resized no clk_half leaf, and resized 29 cells of the crossing branch toward 3.256 ns, which
left the crossing registers at 2.927 to 3.178 ns (derated). The shift round (``5_3_eco.log``)
added no cell to the scan_clk branches.

``make run-figures`` counts 3,661 clock cells of 58,354 um2, 9.76% of the standard-cell area,
scan_clk branches and antenna cells included, and estimates 23.5 mW for the clock network at tt
on the workload, 107.3 mW in all. The sign-off's clocks check, run on build s1 of the flow of
``e7567ee``, whose clock stage is the same, passes all 16 items, with a register clock slew at tt
of 123.6 ps against 150 ps.
