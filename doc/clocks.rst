Clocks
======

Nautical-BSYNC has three functional clocks. clk_core enters at the south pin gap and hclk at the
north AHB gap, and each passes a root mux that selects scan_clk in shift mode. clk_half is divided
from clk_core by the divider register, whose output is buffered and passes its own root mux. Each
root mux is set beside its clock's pin before global placement, and the divider, its buffer, its
next-state gate and the clk_half root mux beside the clk_core root mux in the south gap
(Floorplan and power grid, section Clock roots). The specification (section Clocks) sets the
insertion delay at ss_100C_1v60, without the constraints' 5% late derate, at 3.5 ns for clk_core
and hclk and at 4.0 ns for clk_half, counted from the clk_core port through the divider. It sets
the skew at 0.6 ns in each domain and between clk_core and clk_half at every crossing pair.

Every figure of a layout on this page comes from the block build of the release builds of 1.8
(``make final THREADS=8`` in ``build/bsync``, the default placement seed), unless it names another
build. Its whole sign-off run passed with 29 checks. The compact build of 1.8 (``make final
OUTLINE=compact THREADS=4``, placement seed 2, Floorplan and power grid, section Compact outline)
has the same trees on another placement, with its sector trunks set beside the root mux once more
by the root trunk stage (section Structure), and section Figures of the layout gives its clock
report beside the block's. The sink counts are those of the block build's clock stage
(``4_1_cts.log`` and ``4_1_cts.def``), where clk_core's registers leave out the divider. The clock
reports of both builds count 10,404 clock sinks on clk_core, 275 on hclk and 170 on clk_half.

==========  ==============================  ===============================================  =========
Clock       Root mux (cell in the netlist)  Sinks                                            Insertion
==========  ==============================  ===============================================  =========
clk_core    ``u_clk_mux_core.u_cell``       10,395 registers, 75 clock gates (67 register    3.5 ns
                                            gates and 8 SRAM gates), 8 memory clock pins
                                            (``clk0``), 1 lockup latch
hclk        ``u_clk_mux_hclk.u_cell``       274 registers, 1 lockup latch                    3.5 ns
clk_half    ``u_clk_mux_half.u_cell``       170 registers                                    4.0 ns
==========  ==============================  ===============================================  =========

Each memory's port 0 clock pin (``clk0``) hangs behind its own clock gate and leaf. The port 1
clock pins (``clk1``) are held low by tie cells and carry no clock.

The trees are built by the flow's clock stage (``flow/cts.tcl`` with ``flow/clock_tree.tcl`` and
``flow/clock_procs.tcl``) and balanced once more on the routed layout by ``flow/eco.tcl``. On the
compact outline the root trunk stage (``flow/root_trunks.tcl``) follows the power stage and moves
the sector trunks alone. The records of earlier releases are run records: the 1.0 budget in
"Clock budget of release 1.0", the 1.2 plan and final figures in "Clock trees for power and area
(release 1.2)", and the derivation of the stage figures in "Clock trees of release 1.3".

Structure
---------

Each tree is built from its sinks up. A level groups the cells below it by location, splitting a
group along its longer side into shares of whole groups until it holds at most a count of cells
within a half-perimeter span, and places a buffer at each group's centroid, sized to its load
(Cell sizes). Every clk_core register and memory pin passes the same number of stages between the
root and itself: a gated one a gate and a leaf, an ungated one a first-level buffer and a leaf.

The two last columns count the cells of each level in the block build: after the balance
at the clock stage (``4_1_cts.def``) and in the final DEF (``final/bsync.def``), where the ECO's
func round has added its balance cells and resized cells for slew and for the crossing aim. Sizes
are listed from the largest down.

====================  ======================  ======================  ======================  ======================
Level                 Cell as built           Group limit             Clock stage             Final DEF
====================  ======================  ======================  ======================  ======================
root mux              mux2_8 (resized from    -                       1                       1
                      the netlist)
sector trunk          clkbuf_16 beside the    8 sectors of hubs       8 clkbuf_16             8 clkbuf_16
                      root mux
branch repeater       clkbuf_16, sized by     one for each hub        130 (9 clkbuf_16, 30    130 (9 clkbuf_16, 30
                      the balance                                     clkbuf_8, 50 clkbuf_4,  clkbuf_8, 51 clkbuf_4,
                                                                      41 clkbuf_2)            40 clkbuf_2)
hub                   clkbuf_16, sized by     12 cells in 300 um      130 (31 clkbuf_16, 57   the same
                      the balance                                     clkbuf_8, 31 clkbuf_4,
                                                                      11 clkbuf_2)
first-level pad       clkbuf_1 or             one ahead of an early   684 (3                  the same
                      clkdlybuf4s by the gap  gate or first-level     clkdlybuf4s25_1, 73
                                              buffer                  clkdlybuf4s15_1, 608
                                                                      clkbuf_1)
register gate and     sdlclkp_2 or sdlclkp_4  24 registers in 400 um  67 netlist gates and    67 and 1,044 (598
its copies            by load, sized by the                           1,044 copies (585       sdlclkp_4, 420
                      balance                                         sdlclkp_4, 427          sdlclkp_2, 93
                                                                      sdlclkp_2, 99           sdlclkp_1)
                                                                      sdlclkp_1)
SRAM gate             sdlclkp_2 or sdlclkp_4  its one clk0 pin        8 (6 sdlclkp_4, 2       the same
                      by load, sized by the                           sdlclkp_1)
                      balance
first-level buffer    clkbuf_4, 8 or 16 by    8 leaves in 400 um      39 (1 clkbuf_16, 22     39 (1 clkbuf_16, 22
                      load                                            clkbuf_8, 11 clkbuf_4,  clkbuf_8, 12 clkbuf_4,
                                                                      5 clkbuf_2)             4 clkbuf_2)
leaf, gated           clkbuf_4, 8 or 16 by    12 registers in 250 um  1,825 (449 clkbuf_16,   1,825 (465 clkbuf_16,
                      load                                            642 clkbuf_8, 734       649 clkbuf_8, 711
                                                                      clkbuf_4)               clkbuf_4)
leaf, SRAM            clkbuf_4, 8 or 16 by    its one clk0 pin        8 (7 clkbuf_16, 1       the same
                      load                                            clkbuf_4)
leaf, ungated         clkbuf_4, 8 or 16 by    16 registers in 150 um  197 (22 clkbuf_16, 91   197 (27 clkbuf_16, 87
                      load                                            clkbuf_8, 84 clkbuf_4)  clkbuf_8, 83 clkbuf_4)
ECO balance cell      clkbuf_4, 8 or 16 by    ahead of a leaf or of   -                       647 (3 clkbuf_16, 6
                      the early pins' count   its early pins                                  clkbuf_8, 638
                                                                                              clkbuf_4)
crossing tap          clkbuf_1 to clkbuf_16,  one chain of two        2 clkbuf_1              the same
                      beside the divider
crossing trunk        clkbuf_1 to clkbuf_16,  one region              4 clkbuf_16             the same
                      beside the last tap
crossing region       clkbuf_1 to clkbuf_16,  8 leaves in 1,200 um    4 (3 clkbuf_16, 1       4 clkbuf_16
repeater              at the region's                                 clkbuf_8)
                      centroid
crossing leaf         clkbuf_1 to clkbuf_16   16 registers in 300 um  26 (12 clkbuf_16, 8     26 (17 clkbuf_16, 1
                      by load                                         clkbuf_8, 2 clkbuf_4,   clkbuf_8, 5 clkbuf_4,
                                                                      4 clkbuf_2)             3 clkbuf_2)
====================  ======================  ======================  ======================  ======================

The final DEF also holds 7 antenna load gates (six buf_1 and one inv_1 without a load of their
own) and 4 antenna diodes on clk_core's clock nets, which the antenna repairs hang there as on any
other net, 1 load gate (a clkinv_2) on hclk's nets and none on clk_half's. ``make run-figures``
counts 4,909 clock cells of 65,779 um2 in all, 11.02% of the standard-cell area, scan_clk branches
and antenna cells included.

Sectors. The hubs are split into eight sectors of equal count by location (16 or 17 hubs each in
the block build). Each sector has one trunk repeater beside the root mux, whose wire runs to the
sector's centroid. There one branch repeater for each hub of the sector stands and drives that
hub's wire. Every hub thus sits two repeaters from the root, and the root mux drives only the
eight trunk inputs, the first crossing tap and the divider, so that it needs no fan buffers. The
divider is the one register on that net, so its clock slew follows the net's whole load, and the
sign-off judges it at tt against 150 ps. On the block the trunks stand within 40.5 um of the root
mux. On the compact outline the power stage's database holds them up to 152.6 um away, in the
channel between the south SRAMs, and the root trunk stage ``5_5_root`` legalizes them beside the
root mux again after the power stage and routes the root net and their outputs anew, which took
them within 23.4 um and the divider's clock slew at tt from 0.1792 to 0.1462 ns on the stage's own
extraction (Closure of the known risks, section Route mend).

Register gates. Each register gate of the netlist is copied once per group of at most 24 of its
registers within 400 um, on the same enable and test enable, and each copy drives leaves of its
own group. The first group keeps the netlist's gate. The tree above a gate runs every cycle, and
below it only while the gate is enabled. The sequence table's 64 gates, with 7,296 registers
behind them, are enabled only while the table is loaded. The rotators' two gates drive 516
registers each and the register file's gate 32. The copies are ordinary cells of the netlist
(``gate_copy_N_<gate>``). For the project's own proof of the routed netlist against the RTL,
``scripts/merge_gate_copies.py`` merges the copies back into their gates in the check's copy of
the netlist, once it has shown that each copy's enable, test enable and clock are its gate's.

Ungated registers. A hub drives gates and first-level buffers alike, and both drive leaves, so a
gated register and an ungated one pass the same stages.

clk_half and hclk have leaves of 16 registers in 150 um and one trunk repeater beside their root mux
for each region of at most 8 leaves in 600 um, whose wire drives the region's leaves (4 regions and
18 leaves on clk_half, 6 regions and 22 leaves on hclk in the block build). clk_half thus has
three stages fewer than clk_core between its root mux and its registers, which the divider's clock
to output, its buffer and the clk_half root mux take up.

Clock cells. The stages find the root muxes as the cells of the clock mux wrappers and the divider
as the register behind the clk_half mux's functional input, and stop with a message where such a
query finds none or several. Before global placement the placement stage sets the root muxes
beside their clocks' pins, and the divider, its buffer and its next-state gate beside the clk_core
root mux, and holds them there while the placer runs (Floorplan and power grid, section Clock
roots). The root muxes, the divider and its buffer are resized to mux2_8, sdfxtp_4 and clkbuf_8,
since each drives a root, and are marked dont_touch at the clock stage with the scan_clk branches.
The other tree cells and nets are marked dont_touch by the ECO's func round once it has balanced
them. The ECO's rounds free the clock nets for their antenna repairs alone, since a diode or a load
gate changes no tree cell.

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

Every SRAM gate waits on a first-level pad in the block build, since its pin still led the aim
by more than 0.15 ns after the balance by size. The pad is a clkdlybuf4s15_1 at ``u_start_phase_a``
and ``u_start_rate_b`` and a clkbuf_1 at the other six memories. A memory clock pin directly on the
clk_core root would get a leaf of its own, but the wrappers leave none there. The placed cells
below are those of ``4_1_cts.def`` of the block build, and its final DEF holds them at the same
places. Locations are the cells' origins in um, and the distance is Manhattan.

=======================  ===========  ===============  ==================  ==================  ===========
memory                   orientation  clk0 pin         gate at             leaf at             gate to pin
=======================  ===========  ===============  ==================  ==================  ===========
u_curv_a.u_macro         FS           782.5, 393.9     752.1, 386.2        752.6, 391.7        38.1
u_curv_b.u_macro         FS           1531.5, 393.9    1501.4, 353.6       1501.4, 391.7       70.4
u_run_phase.u_macro      N            811.4, 1474.4    799.9, 1457.9       810.5, 1457.9       27.9
u_run_rate.u_macro       N            1763.7, 1474.4   1754.9, 1433.4      1754.0, 1460.6      49.8
u_start_phase_a.u_macro  N            39.4, 1496.5     24.4, 1441.6        29.9, 1438.9        69.9
u_start_phase_b.u_macro  N            2274.6, 1496.5   2245.7, 1490.6      2244.8, 1496.0      34.8
u_start_rate_a.u_macro   FS           39.4, 393.9      35.4, 451.5         36.8, 448.8         61.6
u_start_rate_b.u_macro   FS           2274.6, 393.9    2245.7, 386.2       2244.8, 391.7       36.5
=======================  ===========  ===============  ==================  ==================  ===========

The balance leaves six SRAM gates at sdlclkp_4 and sizes those of ``u_curv_b`` and ``u_run_rate``
down to sdlclkp_1. Those two stand 38.1 and 28.1 um from their leaves, and the other six within
11 um. The ECO's func round put one clkbuf_4 between the gate and the leaf of
``u_curv_a``, ``u_run_phase``, ``u_run_rate``, ``u_start_phase_b`` and ``u_start_rate_a``, and none
at ``u_curv_b``, ``u_start_phase_a`` and ``u_start_rate_b``.

Crossing branch
~~~~~~~~~~~~~~~

The crossing registers are the clk_core registers that exchange data with clk_half, 180 on both
1.8 builds by the crossing check of ``make reports``. Their places are those of the block build's
final DEF:

==================================================  =========  ==============================
registers                                           count      place
==================================================  =========  ==============================
gearbox beat data                                   128        east, beside the clk_half
                                                               east data registers
gearbox beat attributes                             12         gearbox, beside the east tag
                                                               registers
gearbox ``stopped_clear``                           1          gearbox, west part, beside
                                                               ``out_line_count``
gearbox beat take and first, ``clear_pending``,     6          gearbox, west part
``count_clear_request``
register file ``response_data``                     32         centre, about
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
(each to a slew of 0.8 ns). ``make reports`` runs the crossing check (Layout reports, section
Crossing clock paths), which fails where a crossing register reaches its root mux through a delay
cell, and ``make crossing-bad`` shows it failing on a layout with two delay cells added. The
run record "Crossing by construction in release 1.4" gives the branch's three attempts, and its
section Third attempt the variants tried for this form.

The block build has four regions, of 7, 6, 7 and 6 leaves. The distance is Manhattan from the
trunk to its region's repeater, and the sizes are those of the trunk and the repeater
(``4_1_cts.def`` and the final DEF):

======  ================  ========  ==============================  =====================  =====================
region  repeater at (um)  trunk to  registers                       clock stage            final DEF
                          repeater
======  ================  ========  ==============================  =====================  =====================
0       1340.0, 1215.8    1,317 um  15: register file               clkbuf_16, clkbuf_16   the same
1       1827.1, 1101.6    1,401 um  30: register file, reset        clkbuf_16, clkbuf_16   the same
                                    synchronizer, gearbox west
                                    part, ``stopped_clear``, 5
                                    beat attributes
2       2617.9, 992.8     2,079 um  45: 7 beat attributes, 38 beat  clkbuf_16, clkbuf_16   the same
                                    data
3       2899.4, 946.6     2,301 um  90 beat data                    clkbuf_16, clkbuf_8    clkbuf_16, clkbuf_16
======  ================  ========  ==============================  =====================  =====================

Every trunk is a clkbuf_16, and the east region's repeater was a clkbuf_8 at the clock stage. Both
taps are clkbuf_1 at the clock stage. The ECO's func round made the east repeater a clkbuf_16 and
left both taps at clkbuf_1, with the divider's clock pin, the one register on the first tap's
input net, at 0.231 ns of slew at ss against the bound of 0.231 ns that it had before the sizing
(``5_2_eco.log``). No antenna cell hangs on the branch's nets.

clk_half and east_clk
~~~~~~~~~~~~~~~~~~~~~

The divider, its next-state gate, its buffer and the clk_half root mux are placed beside the
clk_core root mux in the south pin gap before global placement, so that the divider's clock pin is
the clk_core root net itself (an early, unbalanced sink) and the clk_half trunks start on a
shortest way to their sinks. The divider's output then crosses the band once, on the clk_half
trunks. In the block build the divider's origin lies 11.5 um east of the clk_core root mux's and
5.4 um above it, and those of its buffer, its next-state gate and the clk_half root mux within
14.1 um of it in x plus y.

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
clkbuf_16 repeaters at most 1,200 um apart (two in the block build). The clk_half and hclk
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
layout. The aims follow from the targets: insertion 3.5 ns for clk_core and hclk and 4.0 ns for
clk_half at ss without the derates, skew 0.6 ns. The clock report measures skew on arrivals with
the 5% late derate.

1. Size. Each tree is balanced toward an aim 0.1 ns ahead of its latest sink, since weaker cells
   lose more than strong ones on the routed wires. From the root down, a cell whose sinks all end
   more than the tolerance ahead of the aim is resized within its family (clkbuf_2 to clkbuf_16,
   sdlclkp_1 to sdlclkp_4) to the size that brings its latest sink closest to the aim without
   passing it. Its output slew must stay within 0.20 ns at ss where it drives registers or
   memories, for the sign-off's 150 ps register clock slew at tt, and within 0.40 ns elsewhere.
   Near sectors thus wait on their own weaker drivers.
2. Crossing. The crossing branch is left out of the size balance and sized on its own toward
   the mean clk_half sink, but never past the rest of clk_core's aim. The taps take the size that
   brings the mean crossing register nearest the aim, then each trunk, region repeater and leaf
   the size that brings its own latest register nearest it, clkbuf_1 included and on either side,
   and at last the taps the latest crossing register, so that no cell sized before them passes
   the aim. Each of these passes repeats until no cell changes.
3. First level. A gate, gate copy or first-level buffer of the rest of clk_core whose sinks still
   end more than 0.15 ns ahead of the aim waits on a delay cell at its input. No trunk, branch or
   hub has one, and the crossing branch has none. The clk_half leaves, which sit right below its
   trunks, wait likewise where they end more than 0.05 ns ahead. hclk's leaves do not, since near
   its port they lead by less than the smallest delay cell.
4. Routed ECO (``flow/eco.tcl``, func round). First, a tree cell that the route stage's antenna
   repair (load gates and repeaters on clock nets too) left past its output slew limit at ss is
   made stronger within its family. A clk_core clock pin, memory pins included, that
   leads the latest register by more than the window gets a buffer ahead of it, the whole leaf
   where all its loads are early. Three passes aim at the latest register as it stood before the
   first. A cell whose loads then end past the latest register is resized to a clkbuf_8 or
   clkbuf_16, and taken out where even that passes it. The crossing registers are left out of
   it. A clk_half pad that the routed trunks carried past the latest unpadded clk_half sink is
   made stronger or taken out, and a clk_half leaf whose registers end more than 0.1 ns past the
   mean clk_half sink is sized toward that bound, since its trunk is a clkbuf_16 already. The
   crossing branch is then sized again as at the clock stage, toward the mean clk_half sink or the
   latest of the other clk_core registers, whichever is earlier, less 0.03 ns. A tap whose larger
   input takes a register clock pin on its input net (the divider's) past 0.20 ns at ss, or past
   that pin's slew before the sizing where this is more, is stepped back down a size at a time.
   Last, a balance cell whose slew, or whose load by the wire model of Cell sizes on its wire that
   is not yet routed, passes its limit is made stronger.
5. Shift. The ECO's shift round realigns the three trees for scan_clk (section scan_clk in shift).
   Its scan reorder changes scan links only and no clock cell (Closure of the known risks, section
   Scan chains across three trees).

A delay cell is the largest whose delay at ss into one clock buffer stays under the gap it is to
fill. A pad fills its gap less half its tolerance, and a scan_clk branch cell its gap less
0.06 ns.

==================  ===================  ==================
cell                delay into a buffer  gap to fill
==================  ===================  ==================
clkbuf_1            0.23 ns              up to 0.45 ns
clkdlybuf4s15_1     0.41 ns              0.45 to 0.60 ns
clkdlybuf4s25_1     0.55 ns              0.60 to 0.95 ns
clkdlybuf4s50_1     0.88 ns              over 0.95 ns
==================  ===================  ==================

The aims, tolerances and margins of the clock stage and of the ECO follow. Apart from the
crossing branch and the clk_half steps of the ECO, they are release 1.2's, kept since the values
derived from the runs of 1.2 lost setup or skew margin when they were built
(run record "Clock trees of release 1.3", sections Clock power and Derivation of the clock figures).

=================================================  ==========  ================================
figure                                             value       stage
=================================================  ==========  ================================
aim ahead of the latest sink                       0.1 ns      clock stage, every tree
balance tolerance, clk_core                        0.1 ns      clock stage
balance tolerance, clk_half and hclk               0.03 ns     clock stage
output slew at ss, cells driving registers or      0.20 ns     clock stage, placed wires
memories
output slew at ss, other tree cells                0.40 ns     clock stage, placed wires
first-level pad, clk_core                          0.15 ns     clock stage
leaf pad, clk_half                                 0.05 ns     clock stage
scan_clk branch, stop                              0.12 ns     clock stage and ECO shift round
hold margin / setup margin, placed wires           0.1 / 0 ns  clock stage
longest wire before routing                        450 um      clock stage
clk_core window (0.6 ns target less 0.25 ns)       0.35 ns     ECO func round, derated
crossing branch, below the other clk_core          0.03 ns     ECO func round
registers' latest
clk_half leaf past the mean clk_half sink          0.1 ns      ECO func round
crossing trunk and region repeater slew at ss      0.8 ns      clock stage and ECO
setup margin                                       0.1 ns      ECO func round
hold margin, func and shift                        0.12 ns     ECO rounds
=================================================  ==========  ================================

The 450 um limit is set by the side-area antenna rule on met4, and the 0.25 ns reserve keeps
clk_core's skew within the target after the routed wires and the cell steps.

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
stood. No floor was recomputed on the release builds of 1.8. The block build's clk0 pins and
clk_core port stand where the memory rows took them (section SRAM clock gates), and its root mux
stands beside the port as the model has it.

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

The figures are those of the block build. Its clock stage writes them on placed wires
(``4_1_cts.clock_figures.txt``), the route stage on global routes
(``5_1_global_route.clock_figures.txt``), and ``make run-figures`` those of the final layout on
extracted wires (``reports/6_final.run_figures.txt``, the figures that ``make clock-figures``
gives for func at ss). Times are ns at ss_100C_1v60 from the clk_core port, or from the hclk port
for hclk, without the derate unless marked.

========  ======  ======================  ======  =======  ========  =====
tree      sinks   point                   latest  derated  earliest  skew
========  ======  ======================  ======  =======  ========  =====
clk_core  10,404  clock stage, placed     3.072   3.225    2.656     0.416
clk_core  10,404  global route            3.130   3.287    2.613     0.517
clk_core  10,404  final, extracted        3.176   3.335    2.808     0.368
clk_half  170     clock stage, placed     3.106   3.262    2.765     0.341
clk_half  170     global route            3.208   3.368    2.764     0.444
clk_half  170     final, extracted        3.057   3.210    2.785     0.272
hclk      275     clock stage, placed     1.423   1.495    1.212     0.212
hclk      275     global route            1.415   1.486    1.203     0.212
hclk      275     final, extracted        1.428   1.499    1.116     0.312
========  ======  ======================  ======  =======  ========  =====

On the final layout the 180 crossing registers lie between 2.931 and 3.109 ns and the clk_half
sinks between 2.785 and 3.057 ns. In shift at ss the skew over the three trees runs from clk_half's
earliest sink to clk_core's latest.

The clock report of ``make reports`` on the same build gives the skews on derated arrivals
(Layout reports, section Clock report), and beside them the same report on the compact build.
Every skew is within 0.5 ns at ss and ff in both modes on both builds:

==================================  ==========  ==========  ============  ============
skew, ns                            block, ss   block, ff   compact, ss   compact, ff
==================================  ==========  ==========  ============  ============
clk_core                            0.387       0.149       0.408         0.177
clk_half                            0.286       0.131       0.304         0.108
hclk                                0.327       0.114       0.260         0.105
scan_clk over the three trees       0.475       0.214       0.414         0.221
crossing, clk_core to clk_half      -0.251      -0.136      0.342         0.105
crossing, clk_half to clk_core      0.312       0.144       0.103         0.021
==================================  ==========  ==========  ============  ============

Each crossing row gives the skew of largest size, with its sign, over the 956 register pairs
from clk_core to clk_half or the 32 pairs back. The report's derated insertion at ss is 3.335 ns
on clk_core, 3.210 ns on clk_half and 1.499 ns on hclk on the block build, and 3.383, 3.437 and
1.437 ns on the compact build, whose clk_core insertion without the derates is 3.222 ns against
the specification's 3.5 ns. On both builds the crossing check finds no crossing register behind a
delay cell, each of the 180 passing 5 cells below the root mux.

The clock stage (``4_1_cts.log``) resized 1,631 clk_core cells, 7 hclk cells, 1 clk_half cell and
22 cells of the crossing branch, put a first-level pad ahead of 684 cells and padded 8 clk_half
leaves. The scan_clk branches hold 6 delay cells there. Its summary line, on derated arrivals at
the end of the balance::

    cts: 10404 clk_core sinks 2.781 to 3.222 ns, 170 clk_half 2.883 to 3.231, 275 hclk 1.268 to 1.489, crossing registers 3.030 to 3.161

The ECO's func round (``5_2_eco.log``) first made 112 tree cells stronger for their slew on the
routed wires. It then added 647 clock cells for the clk_core window in three passes, on 2,547,
397 and 36 early pins, and took none back. It kept 6 of the 8 clk_half pads, found no clk_half leaf
past 3.244 ns to resize, and resized 16 cells of the crossing branch toward 3.114 ns, which left
the crossing registers at 3.078 to 3.260 ns (derated). The taps stayed clkbuf_1, with the
divider's clock pin at 0.231 ns at ss against a bound of 0.231 ns. The slew check after the
balance made no balance cell stronger. The shift round (``5_3_eco.log``) added two clkbuf_1 to the
scan_clk branch of hclk.

The sign-off's clocks check on the same layout passes all 16 of its items. Its register clock
slew at tt (``clock_slew_ps`` of the report) is 142.298 ps against 150 ps, in func and in shift,
at the divider's clock pin on the clk_core root, with none of the 10,842 pins over. Its port
register skews at ss are 0.119 ns on clk_core (at most 0.5), 0.195 ns on clk_half (at most 0.6),
0.163 ns on hclk (at most 0.6) and 0.333 ns on scan_clk in shift (at most 1.5). ``make
run-figures`` estimates 23.0 mW for the clock network at tt on the workload, against 22.91 mW by
the sign-off's power check. On the compact build the sign-off's clocks check passes all 16 items
too, with a register clock slew at tt of 143.689 ps at the same pin, and port register skews at ss
of 0.114 ns on clk_core, 0.188 ns on clk_half, 0.110 ns on hclk and 0.215 ns on scan_clk in
shift. ``make run-figures`` estimates 23.3 mW for its clock network, against 23.15 mW by the
sign-off's power check.
