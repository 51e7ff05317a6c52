Floorplan and power grid
========================

The block is a rectangle of 1.6:1 with its long side west to east, following the data from the
range decimator on the west edge to the formatter on the east edge. The eight SRAMs stand in two
rows along the north and south core edges, and the logic fills the central band between them in
data order. ``flow/floorplan.tcl`` finds the macros and ports by name and takes the outline as an
input: ``flow/floorplan_block.tcl`` holds the block's own outline, fixed at RTL freeze, and
``flow/floorplan_compact.tcl`` the compact derivative's slot (section Compact outline). Both
outlines build from the same scripts, each in its own folder: ``make final`` builds the block in
``build/bsync``, and ``make final OUTLINE=compact`` the derivative in ``build/compact``.

Outline
-------

The core was sized at RTL freeze so that the standard-cell area of the scan-inserted netlist of
``SEQ_DEPTH`` = 64 plus the SRAM area fills 46% of it, with each flop counted at the size of its
scan twin, since the flops are swapped after the floorplan. The floorplan stage reports the
utilization that the netlist gives in this outline and fails outside 45 to 47%. The figures are
those of the floorplan stage at commit ``0f50d61`` (run record "Closure of the final layout").

===========================================  ==================
Item                                         Value
===========================================  ==================
Standard cells after scan insertion          0.446 mm2
SRAMs (6 x 683.10 x 416.54 + 2 x 479.78 x
397.50 um)                                   2.089 mm2
Core (6466 sites x 681 rows)                 2974.36 x 1852.32 um
Core area                                    5.510 mm2
Utilization                                  46.0%
Aspect ratio                                 1.606
Margin, core to die: west and east           18.86 um
Margin, core to die: south                   19.04 um (7 rows)
Margin, core to die: north                   19.00 um
Die                                          3012.08 x 1890.36 um (5.694 mm2)
Central band (core height less two SRAMs)    1019.24 um
===========================================  ==================

The core area is the cell and SRAM area over 0.46, 5.509 mm2, and at 1.6:1 its height would be
1855.6 um, or 682 rows. The core has 681 rows, and the width is the core area over that height,
6466 sites of 0.46 um, so the aspect ratio lands within 0.5% of 1.6. The south margin is seven
rows. Both counts were chosen by a rule of thumb carried over from other designs, that a column of
these SRAMs routes best with its top edge about 0.8 um above a multiple of 6.9 um, the global
router's tile on this kit (the tiles of the congestion report of ``5_1_route``). No run of this
design has compared other offsets, so the rule is no reason for the counts. They are kept because
the outline is a constant of the frozen RTL: another count moves every SRAM, pin, strap and tap,
and release 1.4 was routed and signed off on it. The north margin and the west and east margins
take the same width of about 19 um, the sides in whole sites (41). The margins hold no rows. They carry the met5 straps to the west and east die
edges, the pins' wires, and the wires to the port 1 pins on the SRAMs' far edges (``clk1``
and two ``addr1`` bits), which face the die edge.

SRAM rows
---------

Port 0 of every SRAM has its data pins on the macro's bottom edge and its address and control
pins on the west edge. The north row is placed in orientation N and the south row in FS, so that
both port 0 data edges face the band. The run tables and curvature tables stand in the middle of
the rows beside the phase engine, and the start tables, read only at reseed, stand at the ends.

=====  =======================================================================
Row    West to east
=====  =======================================================================
North  ``u_start_phase_a``, ``u_run_phase``, AHB gap, ``u_run_rate``,
       ``u_start_phase_b``
South  ``u_start_rate_a``, ``u_curv_a``, scan and clock gap, ``u_curv_b``,
       ``u_start_rate_b``
=====  =======================================================================

The two short run tables go north together, beside the AHB gap, and the four tall tables fill the
south row, whose pin gap then holds the scan ports and the clocks. The north edges share the core's
top edge, and the bottom margin of seven rows sets the south edges.

The western SRAMs were once mirrored, so that their port 0 clock pins faced the middle ("Clock
insertion: three structural attempts", attempt 3). Their port 1 address pins then faced the die's
west corners, where no row can take a tie cell or a diode, and four of those nets broke the
antenna rule in the whole sign-off of layout c3 (built by the flow of commit ``ac49a4e``), so every
SRAM keeps the orientation of its row from commit ``8612b4d`` on, the final layout included.

Rows of cells stop 20 um short of the west and east sides of each SRAM, where the address and
port 1 pins are, and 10 um short of the band side, where the data pins are. The other distances
along a row follow from these halos:

=====================  ==========  ==============================================================
Distance               Value       Derivation
=====================  ==========  ==============================================================
west end gap           20 um       one side halo, so the west SRAM's halo meets the core edge and
                                   no rows stand in the gap
channel between        60 um       two side halos and 20 um of rows between them for repair
neighbours                         buffers
east end gap           36.10 um    one side halo and the 16.10 um strip of rows below
pin gap, least         60 um       the south pins, 21 on met2 at two tracks (0.92 um) apart, need
                                   about 19 um, and the pin window leaves 44 um of 60
pin gap, north         472.50 um   what the row leaves, for the AHB pins and logic
pin gap, south         65.86 um    what the row leaves, for the scan ports and the clocks
=====================  ==========  ==============================================================

Soft placement blockages cover the 60 um channels between neighbours, so that only repair buffers
can stand there and the channel mouths keep their routing. Taps stand at the kit's distance of
14 um, which keeps every cell within the 15 um that sign-off allows from a tap.

The port 1 pins of the two east SRAMs face the core's east edge. The 16.10 um strip of rows between
their halo and the core edge holds the tie cells and diodes of those pins, which otherwise stand
about 400 um away in the band, on met4 wires over the antenna ratio. A soft blockage keeps the
logic out of the strip.

Pins
----

All signal pins are on met2 (north and south) or met3 (west and east), so that signals route on
met1 to met4 only.

=====  =====  =================================================================================
Edge   Pins   Placement
=====  =====  =================================================================================
West   66     ``west_*``, within 200 um of the middle of the band
East   139    ``east_*``, slot 0 bits below and slot 1 bits above ``east_clk``, which sits at the
              middle of the band
North  99     AHB ports and ``hclk``, in the gap of the north row
South  21     ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``, ``core_rst_n``, and
              ``clk_core`` and ``scan_clk`` side by side at the middle of the gap
=====  =====  =================================================================================

The pins stand at least two tracks apart (1.36 um on met3, 0.92 um on met2) and 20 um from the
die corners. The west window, 400 um about the middle of the 1019.24 um band, holds 66 pins that
need 90 um. The east window runs from 4 to 360 um on each side of ``east_clk``, which keeps 4 um
beside the clock free of other pins and gives each half, 69 pins that need 94 um, 356 um. The
north window is the AHB gap less the 20 um side halo of the SRAM at each end, and the south window
is the gap less 8 um at each end. ``clk_core`` and ``scan_clk`` stand 2 um either side of the south
gap's middle, and ``east_clk`` at the middle of the band, each on the nearest routing track of its
layer (met2 tracks at 0.23 um plus a multiple of 0.46 um, met3 tracks at 0.34 um plus a multiple
of 0.68 um).

Placement
---------

The logic is placed by one timing-driven global placement at a target density of 0.55, with no
region, so that it gathers round the middle SRAMs, between the run and curvature tables whose
pins face the band (``flow/place.tcl``). The sequence table, over half the logic, fills the middle
of the band, the engine stands round it, and the converter, the rotators and the gearbox follow it
east of the middle SRAMs. The AHB logic and the FIFOs stand under their pins in the north gap.
This compact centre keeps the wires and the clock trees short, and with them the workload power.
The west ports' registers stand in the centre too, so each west port drives a wire of about
1 to 2 mm to its register through its port buffer, which the input budget of 4.8 ns covers.

Before global placement the root multiplexers and the divider are set beside their pins and held
while the placer runs (section Clock roots). The placer then builds the rest round them, and the
detailed placement legalizes them with everything else.

Three forms of a data order were built to the final layout and not taken: two with each unit in
a placement region along the band (run record "Placement by unit, release 1.5") and one with the
west and east port registers at the band's edges (run record "Placement with the port registers at
their pins, release 1.6"). The first two cost 5.6 mW and clk_core's insertion target, the third
up to 4.1 mW of clock power and the cell area goal on two of three seeds.

Unit spans
~~~~~~~~~~

``scripts/unit_spans.py`` gives the span of each unit in a placed DEF from the cells that carry its
name: the count, the extent in x and y and the central 90% of it. With ``--lef`` it adds each
unit's area, that of its named cells and that with the cells traced to it over the nets, by the
rule above. ``make unit-spans`` runs it on the DEF of ``3_3_place``, and ``make unit-spans-bad``
shows it failing on a DEF cut short. ``3_3_place`` also writes ``3_3_place.unit_paths.txt``, the
worst setup at ss on placed wires of the paths that a data order shortens or lengthens: west ports to
registers, registers to east ports, into the SRAMs, SRAM read data, from the sequence table, the
crossings both ways and clk_core as a whole. The spans and paths before and after the regions are
recorded in the run record Placement by unit, release 1.5.

Clock roots
-----------

The three root multiplexers follow their clocks' pins. Before global placement ``u_clk_mux_core``
is set two rows into the south gap under ``clk_core``'s pin, beside ``scan_clk``, and
``u_clk_mux_hclk`` four rows below the top of the north gap under ``hclk``'s pin, so that each port
drives one short wire. The divider ``u_clk_div``, its buffer, its next-state gate and
``u_clk_mux_half`` are set beside ``u_clk_mux_core``, so that the divider's clock is the clk_core
root net itself and the clk_half trunks start on a shortest way to their sinks (Clocks, section
clk_half and east_clk). All of them are found by query and held while the placer runs.

Each cell is given a target in rows and sites, with the row height and site width read from the
rows, and is set on the free site nearest it, in the row's orientation and clear of the taps,
the blockages and the cells set before it, so that every one stands legally before global
placement. The divider's targets count from ``u_clk_mux_core``'s origin:

=====================  ====  =====
cell                   rows  sites
=====================  ====  =====
divider register       1     0
next-state gate        2     0
divider buffer         2     4
``u_clk_mux_half``     2     9
=====================  ====  =====

On the floorplan of the 1.6 release build ``u_clk_mux_core`` takes site 21 of the south gap's
rows, 1.08 um west of its pin, because at the pin it would cover the tap on site 30, and
``u_clk_mux_half`` moves one site east of its target for the tap of its own row.

Spare cells
-----------

Islands of spare cells stand among the logic, so that a later change of function can be made in
metal alone. The stage ``3_4_spares`` (``flow/spares.tcl``) adds them to the detailed placement of
``3_3_place``, and the clock stage starts from its database. A spare is named
``spare_<island>_<kind>_<n>``, an island's tie cells ``spare_<island>_tie_<n>`` and their nets
``spare_<island>_low_<n>``. The islands as built, with the units each serves, are listed in the
hand-off description (Nautical-BSYNC hand-off, section Spare cells).

Every island holds one gate of each kind below, and the registers island beside ``u_regs`` and
``u_sched`` holds the counts of its own column, since the register block is where a change of
function most likely lands. Both columns are derived in section Mix.

=========  =================  ======  =========  =============================================
kind       cell               island  registers  use
=========  =================  ======  =========  =============================================
``inv``    ``inv_4``          1       1          inversions, and in pairs a further buffer
``buf``    ``buf_4``          1       1          fan-out of a new net, repeaters on a long one
``nand2``  ``nand2_2``        1       1          logic
``nor2``   ``nor2_2``         1       5          logic
``and2``   ``and2_2``         1       1          logic
``or2``    ``or2_2``          1       6          logic, such as a clear joined to an existing
                                                 one
``xor2``   ``xor2_2``         1       1          a compare or a parity
``mux2``   ``mux2_2``         1       2          a select
``dly``    ``dlygate4sd3_1``  1       1          hold on a new short path (the kit's only size)
``sdff``   ``sdfxtp_2``       1       2          a new register
``sdffr``  ``sdfrtp_2``       1       1          a new register with an asynchronous reset
``tie``    ``conb_1``         2       4          one for every seven gates of the island
=========  =================  ======  =========  =============================================

An island is 11 gates and 2 tie cells, 13 cells of 145.1 um2. The registers island is 22 gates
and 4 tie cells, 26 cells of 247.7 um2.

One tie cell serves seven gates. Seven gates of the registers island have at most 23 inputs (the
``sdfrtp_2`` of five, two ``sdfxtp_2`` of four, two ``mux2_2`` of three and two gates of two), so
every tie net stays within the fan-out bound of 24 that detailed placement sets for the other
nets (``set_max_fanout``). The repairs cannot hold a tie net to that bound, since it is
dont_touch, and eight gates could have 25 inputs.

Reach
~~~~~

The distance from a unit's logic to its island is measured in x plus y from the origin of every
cell that carries the unit's name (``u_<unit>.``) to the island's centre, the mean of its cells'
origins. The macros, their tie cells and the clock cells (root muxes, the divider and its buffer,
and the clock gates) are left out, since no change in metal takes a spare for them. Every unit
cell must lie within 300 um of an island. That is the wire that the weakest spare drives within
the slew limit, with one load pin, less the spread of an island's own cells:

=======================================  ==========  ==============================================
item                                     value       source
=======================================  ==========  ==============================================
slew limit                               1.5 ns      constraints (``set_max_transition``), and the
                                                     kit's ``default_max_transition``
load of the weakest spare at that slew   0.0806 pF   ``xor2_2``, ``max_capacitance`` in the
                                                     ss_100C_1v60 Liberty, where its rise
                                                     transition reaches 1.5 ns
one load pin                             0.0025 pF   ``nor2b_1`` input, the load of the 1.3 ECO's
                                                     727 um net
wire                                     0.0781 pF
signal wire at ss                        0.21 fF/um  extraction, below
routed wire                              372 um
routed length over distance in x plus y  1.07        the 1.3 ECO's 727 um net, 777.6 um routed
spare to load, x plus y                  348 um
spread of an island about its centre     40 um       section Sites
reach, centre to unit cell               300 um      308 um, rounded down
=======================================  ==========  ==============================================

The signal wire's capacitance is that of the ss extraction of release 1.3's ECO layout (its
``bsync_ss_100C_1v60.spef`` in the release build of ``68f08ec``, ``make final eco-final``). Over
the 2,320 signal nets of 300 to 600 um of routed wire it is 0.2085 fF per um at the median (0.145
to 0.230 fF per um from the tenth to the ninetieth percentile), and the 727 um net has 0.211. The
clock stage's ``clock_wire_cap`` of 0.192 fF per um is that of the clock wires. The same sum gives
the other kinds longer wires, so the reach is set by the weakest:

==============  ==================  =======================================
cell            load at 1.5 ns      spare to load, x plus y, less 40 um
==============  ==================  =======================================
``xor2_2``      0.0806 pF           308 um
``nor2_2``      0.0861 pF           332 um
``nand2_2``     0.1840 pF           768 um
``mux2_2``      0.1868 pF           780 um
``or2_2``       0.1904 pF           796 um
``sdfxtp_2``    0.1941 pF           813 um
``buf_4``       0.3534 pF           1,522 um
==============  ==================  =======================================

A load of several pins takes their capacitance from the wire, about 2 fF each, so a spare that
drives many pins near its reach needs a spare buffer.

The nets of the release 1.3 change bear this out (run record Release 1.3 ECO on the base with
spares, section Limits of the change). Its other nine nets, up to 278 um of routed wire and 15
loads, carried at most 0.096 pF and read 0.23 to 1.26 ns at ss. The one NOR that missed the
limit before the repair drove 11 loads within 109 um, so its pins and not its distance overloaded
it. The net from ``spare_regs_or2_2`` to ``out_line_count[0]``'s adder gate, 727 um away, carried
0.166 pF and read 1.32 ns, within ``or2_2``'s 0.190 pF but beyond what an ``xor2_2`` or
``nor2_2`` could drive.

The stage of 1.3 bounded the reach at 400 um, with 20 um of spread and 0.19 fF per um and no detour.
At 400 um and 20 um of spread, with the detour, the weakest spare would see about 0.097 pF and miss
the limit, and the islands of 1.3 spread up to 34.9 um, so that bound could not be derived and is
now 300 um.

Mix
~~~

The mix is sized by what one change takes from one island. The change of release 1.3 took 12
spares from the 1.3 islands, which stood about 400 um apart and held 25 gates each, 50 in the
registers island (run record Release 1.3 ECO on the base with spares, section Release build (68f08ec)):

==============  ============================================================  =====
island          spares taken                                                  gates
==============  ============================================================  =====
``regs``        5 ``or2_2``, 4 ``nor2_2``, 1 ``mux2_2``, 1 ``sdfxtp_2``       11
``n3``          1 ``buf_4``, which the repair round put on a NOR's farther     1
                loads
the other 13    none                                                          0
==============  ============================================================  =====

The registers island gave the change all its logic, and every load but one lay within 116 um of
it. The one farther load, 727 um away, was within the reach of an ``or2_2`` alone (section
Reach). A change of a register's function takes its logic from this island whatever the reach of
the others, so its count does not shrink with the region. The island holds the 1.3 change by kind
and one gate of every kind besides, so that after a change of that size every kind is still there
for a second change or a repair: 6 ``or2_2``, 5 ``nor2_2``, 2 ``mux2_2``, 2 ``sdfxtp_2`` and one
of each of the other seven kinds, 22 gates.

The other 14 islands of 1.3 gave one gate in all, a buffer. A 1.4 island serves the region within
300 um of it against 400 um, about (300/400)^2 = 0.56 of the area, so at the same rate of change
it would give 0.56 of a gate. Demand therefore calls for no kind twice, and the mix is set by
coverage instead: one gate of each of the 11 kinds, so that every unit cell has every kind within
its reach and a change of any function can be made in metal alone wherever it lands. The
``buf_4`` serves a repeater as in 1.3. A change of 1.3's size that lands away from the registers
finds one gate of a kind in each island, so it takes its logic from several islands and needs
longer wires than it would from the registers island.

With the tie cells this comes to 13 cells an island and 26 in the registers island. On the 29
islands of the release build of 1.6 (flow of ``5ec4fce``, ``make final THREADS=8``) that is 390
cells of 4,311.6 um2, under the 480 cells and 4,404.2 um2 of 1.3 (section Count and cost), so no
count above the derived one is needed. 1.3's 25 gates scaled by the region would be 14 an island
and 16 cells with their ties, 474 cells on the same islands, 84 more than demand and coverage call
for.

Islands
~~~~~~~

The stage places the islands by the units' cells as placement left them. The registers island
goes first, at the median in x and y of the cells of ``u_regs`` and ``u_sched``, the point with
the least wire in x plus y to them. Then each unit, the largest first, takes those of its cells
that no island reaches yet and groups them. One group at their median starts, and while a cell
lies farther than 260 um from every median, a new group starts at that cell and the cells go again
to their nearest median until the medians stand still. The 260 um is the reach less the spread,
since an island's centre can stand up to the spread from the point it was aimed at. Each group
gets an island at its median, named after the unit and a number (``seqtable1``). The stage then
places the cells, and fails if an island spreads over 40 um or a unit cell lies over 300 um from
every island.

The 1.3 stage drew a grid over the band between the SRAM rows instead, and gave no island to a
rectangle of fewer than ten unit cells, a number that nothing derived. Every group now gets an
island, however few its cells, since the check holds every unit cell to the reach.

The unit regions of the placed database (``3_3_place`` of the release build of 1.6), from the log
of ``3_4_spares``, with the islands placed for each. ``u_regs`` and ``u_sched`` have the registers
island, and ``u_regs`` one more for two of its cells. The other units with none lie within reach of
those before them. Each SRAM wrapper is a unit of one cell, the register ``selected_last`` that
holds the select for its clock gate, and three of them lie too far from the islands of the larger
units and get one of their own. The two cells of ``u_clk_div`` are its ``stop`` and
``reset_delay`` registers, since the divider and its buffer count as clock cells (section Reach).
The ``stop`` register stands in the south pin gap, 68 um above the divider beside the clk_core root
mux (section Clock roots), too far from the band's islands, so it gets an island of its own there
(``clkdiv1``). The ``reset_delay`` register stands in the band.

===================  =====  ===============  ========================  ==================
unit                 cells  centroid (um)    box, x by y (um)          islands of its own
===================  =====  ===============  ========================  ==================
``u_seq_table``      7296   1415, 1008       906-1952 by 601-1436      10
``u_engine``         709    1608, 1400       1041-1953 by 462-1610     3
``u_rot_h``          559    2317, 850        1800-2657 by 713-1061     3
``u_rot_v``          559    2364, 1059       1757-2735 by 917-1232     4
``u_gearbox``        472    2587, 1004       1537-2929 by 832-1268     1
``u_sincos``         356    2215, 1189       1950-2462 by 830-1409     2
``u_regs``           255    1464, 1242       1159-1761 by 889-1659     1
``u_cmd_fifo``       222    1454, 1629       1393-1520 by 1504-1716    0
``u_sched``          181    1481, 1166       1112-1961 by 862-1452     0
``u_rsp_fifo``       166    1569, 1583       1493-1655 by 1501-1640    0
``u_ahb``            52     1549, 1703       1433-1656 by 1512-1860    0
``u_core_rst_sync``  3      1955, 1025       1955-1956 by 1020-1028    0
``u_clk_div``        2      1708, 534        1501-1916 by 98-971       1
``u_curv_a``         1      889, 457         one cell                  1
``u_curv_b``         1      1501, 408        one cell                  1
``u_run_phase``      1      886, 1452        one cell                  1
``u_run_rate``       1      1701, 1491       one cell                  0
``u_start_phase_a``  1      895, 1452        one cell                  0
``u_start_phase_b``  1      2200, 1455       one cell                  0
``u_start_rate_a``   1      889, 460         one cell                  0
``u_start_rate_b``   1      2256, 675        one cell                  0
===================  =====  ===============  ========================  ==================

Count and cost
~~~~~~~~~~~~~~

================================  ==============================  ==============================  ==============================
item                              1.3 (``68f08ec``)               1.4 (``21f9e5f``)               1.6 (``5ec4fce``)
================================  ==============================  ==============================  ==============================
islands                           15, on a grid                   26, at the units' medians       29, at the units' medians
spare cells                       480 (400 gates, 80 tie cells)   351 (297 gates, 54 tie cells)   390 (330 gates, 60 tie cells)
spare area                        4,404.2 um2                     3,876.2 um2                     4,311.6 um2
share of the standard cells       0.99% of 48,556                 0.70% of 50,147                 0.76% of 51,335
share of the standard-cell area   0.77% of 568,528 um2            0.68% of 572,112 um2            0.73% of 594,597 um2
leakage at tt                     2.16 nW                         1.89 nW                         2.10 nW
farthest unit cell                367 um                          252 um                          258 um
widest island                     34.9 um                         30.1 um                         25.5 um
================================  ==============================  ==============================  ==============================

The 1.3 column is that of its release build (``make final eco-final``): counts and area from its
final DEF, leakage from the per-instance figures of its whole sign-off run, distances from
``make spare-islands``. The 1.4 column is the release build (flow of ``21f9e5f``, ``make
final``): its leakage comes from the log of ``3_4_spares``, its counts, areas and spread from its
final DEF, and its distances from ``scripts/spare_islands.py`` on that DEF, as ``make
spare-islands`` runs it. The 1.6 column is the release build of 1.6 (``make final THREADS=8``),
taken in the same way. Its placement and spares stages were run by the flow of ``5e229fa``, which
``5ec4fce`` leaves unchanged up to the ECO, and its final DEF by ``5ec4fce``. Taps, fill and
decaps are left out of the counts and areas, as in the layout figures of ``make reports``. On the
placement of ``1585b95``, the 1.3 stage (``make final`` with the ``flow/spares.tcl`` of
``a1d8502`` in place of ``1585b95``'s, a run that passed) placed 20 islands, 630 cells and
5,780.5 um2, and left a unit cell 371 um from every island, so ``make spare-islands`` failed it on
seven units at the 300 um reach.

The 1.4 islands are more than 1.3's but smaller, so they cost less: 0.68% of the standard-cell
area against 0.77%. With them the final layout of 1.4 holds 572,112 um2 of standard cells, under
the 585,000 um2 of the specification. Three of the 26 islands, 39 cells of 435.4 um2, were placed
for the one register of an SRAM wrapper each (section Islands). The final layout of 1.6 holds
594,597 um2 of standard cells, under the specification's goal of 600,000 um2 (Nautical-BSYNC
specification, section Power). Three of its 29 islands, 39 cells of 435.4 um2, serve the one
register of an SRAM wrapper each, and one of 13 cells and 145.1 um2 the divider's ``stop``
register in the south gap (section Islands).

The stages after the spares place their own cells around the islands, so a layout with them
ends with other figures than one without, none of them set by the spares' own cells. Against
release 1.2 the first build with them (``7d10f26``) grew by 12,980 um2 besides the spares and drew
120.81 mW on the workload against 119.99 mW, since its power recovery took its whole result back
(run record Spare cells in the base layout). The 1.3 base, whose power stage takes hold cells
back, has 1,511 um2 less than release 1.2 besides the spares (568,528 against 565,635 um2 in all)
and draws 119.82 mW.

Ties, clocks and scan
~~~~~~~~~~~~~~~~~~~~~

Every input of a spare, a flop's clock, data, scan data, scan enable and reset included, is tied
low by the LO output of one of its island's tie cells, and every output is left open. A spare
``sdfrtp_2`` is therefore held in reset. An ECO takes the pins that it uses off the tie net and
clears the dont_touch flag of the cells and nets that it changes.

The spare flops' clock pins are on tie nets, so the clock stage, which builds its trees from the
sinks that it finds behind the root nets, never reaches them, and the timer sees no clock at
them. They are neither setup nor hold endpoints, and no hold repair or report sees them. The
scan chains are stitched in ``3_2_scan_stitch``, before the spares exist, so no spare flop is on
a chain.

The spare cells, their tie cells and the tie nets are dont_touch in the database, so that the
later repairs (``repair_design``, ``repair_timing`` for setup and hold, the power recovery and the
antenna repair) neither use, resize nor buffer them.

Sites
~~~~~

The stage finds the free sites nearest each island's target point by query. Every row keeps the
spans of its placed cells and placement blockages, with a free site beside each cell of
``$npc_edge_masters``, and every spare tie cell keeps a free site on each side as well, since
``conb_1`` beside some cells breaks npc.2. Each spare goes to the free span nearest the point in
x plus y. The stage then legalizes with every other cell locked, as the ECO rounds do, and
with the padding of ``$npc_edge_masters``, so no design cell moves.

The spread of an island is the largest distance in x plus y of its cells' origins from its
centre. The islands of 1.3 spread 15.7 to 34.9 um in the final DEF of its release build
(``68f08ec``), 12 of the 15 over the 20 um that its stage allowed for. The bound is now 40 um,
the widest of 1.3 with 5 um to spare, and the stage fails an island that spreads further.

The spares go in at placement, before the clock trees, rather than into the routed layout's
filler space. Placed with the full build, they are in every later stage's database, the final
netlist, DEF and GDS, and in every check and sign-off of the base layout from its first build,
their tie nets routed with the rest, while the clock trees and the repairs place their own cells
around them. In the routed layout's fill the islands could take only the gaps that fill happens
to leave, spread over many rows rather than grouped, and every tie net would need a route on the
signed-off layout, which ``make final`` would then no longer rebuild. They go in after
``3_3_place`` rather than with global placement, so that the scan stitch cannot take the spare
flops into a chain and the placement repairs never see them, and ``3_3_place`` and the checks
on it stay those of release 1.2.

Power grid
----------

The supplies are ``vccd1`` and ``vssd1``, the names of the SRAMs' own rings.

=======  ==========  ==========  ==========  =============================================
Layer    Direction   Width       Pitch       Role
=======  ==========  ==========  ==========  =============================================
met1     horizontal  0.48 um     2.72 um     rails on the cell rows
met4     vertical    1.60 um     54.40 um    straps from the rails to met5, between SRAMs
met5     horizontal  3.20 um     60.00 um    straps over the whole core, the block's pins
=======  ==========  ==========  ==========  =============================================

The rails are as wide as the cells' own (0.48 um) and follow the rows. The met4 straps of each
net lie 54.40 um apart, ground 27.20 um and power 54.40 um from the core's west edge, so the two
nets alternate every 27.20 um and every 60 um channel between SRAMs holds a strap of each. The
met5 pitch of 60 um gives each net about 31 straps over the core's height, and at 3.20 um a strap
has 27 ohm, the figures of the drop estimate below. The cell grid stops 2 um short of each SRAM.

The east strip is narrower than the met4 pitch, so a net whose regular strap misses it gets one
met4 strap of its own there (``flow/pdn.tcl``), at least 4 um from the other net's strap. The
strap goes in the middle of the strip, or failing that 2 um inside either of its edges.

The met5 straps run from the west to the east die edge, where the chip feeds them, and they are
the block's supply pins. Where a met5 strap crosses the met4 sides of an SRAM ring it joins the
ring with vias, so that each SRAM takes its supply from the straps above it.

The static drop is estimated for the met5 straps, which dominate. The placed netlist draws
190 mW at the typical corner with every net switching at a tenth of the clock rate, and the eight
SRAMs 5 mW each, so each net carries about 127 mA. About 31 straps of each net share it, 4.1 mA
each, drawn evenly along a strap of 3012 um fed at both ends. With 0.0285 ohm per square a strap
has 27 ohm, and the largest drop, in the middle, is the current times the resistance over 8,
14 mV. The met1 rails between met4 straps add under 0.1 mV, so the estimate is about 0.8% of
1.80 V, against the 3% limit.

Compact outline
---------------

A second chip gives the block a slot of at most 2,700.0 x 1,687.5 um, 1.6:1 within 1% with the
long axis west to east (specification, section Compact outline derivative). The derivative keeps
the block's RTL, netlist, ports, clocks, modes, constraints and margins; the outline, the macro
arrangement, the pin windows and the power grid are inputs of ``flow/floorplan_compact.tcl`` and
``flow/pdn.tcl``.

Sizes. The margins are the block's: 41 sites (18.86 um) west and east, seven rows (19.04 um)
south, 19.00 um north. The slot's height less the margins leaves 1,649.46 um, or 606.4 rows, so
the core has 606 rows (1,648.32 um) and the die is 1,686.36 um high. At 1.6:1 the die would be
2,698.18 um wide; less the margins that is 5,783.6 sites, so the core has 5,783 sites
(2,660.18 um) and the die is 2,697.90 um wide. The floorplan stage stops if the die leaves the
slot or its aspect ratio leaves 1.6 by more than 1%.

===========================================  ==================
Item                                         Value
===========================================  ==================
Core (5783 sites x 606 rows)                 2660.18 x 1648.32 um
Core area                                    4.385 mm2
Die                                          2697.90 x 1686.36 um (4.550 mm2)
Aspect ratio                                 1.5998
Standard cells after scan insertion          0.466 mm2
SRAMs                                        2.089 mm2 (48% of the core)
Utilization (block's definition)             58.3%
Start table columns, each                    416.54 x 1366.20 um
Column window between the two macros         282.12 um (y 702.14 to 984.26)
Band between the north and south rows        1754.90 x 834.28 um
AHB gap (north), scan and clock gap (south)  675.34 um, 268.70 um
===========================================  ==================

Utilization. By the block's own definition, the scan-inserted netlist's cells (each flop at its
scan twin's size) and the SRAMs over the core, the derivative fills 58.3% of its core (floorplan
stage of the compact build). The requirements' 46% cannot hold in this slot, since the SRAMs
alone take 48% of the core; the derivative states 58.3% as its written deviation from the
requirements, and its floorplan stage stops outside 56.7 to 58.7%. The specification states the
same deviation (section Compact outline derivative).

Macros. Two rows of four no longer fit: the south row of four 512x32 macros needs 2,732 um before
its channels and pin gap. The four start tables, read only at reseed, stand at the ends as
columns of two, turned 90 degrees and flush with the core's north and south edges:
``u_start_phase_a`` (R90) over ``u_start_rate_a`` (MYR90) at the west end, ``u_start_phase_b``
(MXR90) over ``u_start_rate_b`` (R270) at the east end. Each has its port 0 data edge toward the
band and its port 0 address and control pins toward the window between the two macros of its
column; the floorplan stage finds the faces from the placed pins and stops on a wrong one. The
run tables stand in the north row (N) either side of the AHB gap and the curvature tables in the
south row (FS) either side of the scan and clock gap, 60 um channels from the columns, as in the
block.

Strips. Port 1 of a turned macro has its clock and two address pins on the die-side face and its
select on the core edge beside it, about 455 um round the macro from any row of the band. Each
column therefore has a strip of rows on its die side, 16.1 um of rows beyond the 20 um halo, as
at the block's east end. The placement stage sets the ties of those pins in the strip at the
pins' height, legalizes them there and fixes them (``flow/detail_place.tcl``, 16 ties); the
strips are soft blockages that take only ties, diodes and repair buffers.

Pins. The 66 ``west_*`` pins stand on the west edge within 100 um of the west column window's
middle, the 138 east data, valid and tag pins on the east edge in the east window, slot 0 below
and slot 1 above ``east_clk``, which stands at the window's middle. The AHB pins and ``hclk``
stand north in the AHB gap, the scan pins, ``scan_clk``, ``clk_core`` and the south pins south in
the scan and clock gap, as in the block.

Placement. The clock root muxes and the divider are fixed beside their pins before global
placement, as in the block, but each on a legal site of its own: the clk_core root mux on the
free site nearest its pin two rows up, the divider one row and the next-state gate two rows
above it, the divider's buffer four sites and the clk_half root mux nine sites east of it, with
site width and row height read from the rows (``flow/place.tcl``). The block keeps release 1.6's
single point, 8 um east and two rows up of the root mux, so that its layout stays that release's.

Power grid. The cell grid is the block's: met1 rails, met4 straps every 54.4 um alternating the
nets, met5 straps every 60 um to the west and east die edges. A turned macro's ring has its met4
sides running west to east and its met3 sides north to south, parallel to the grid on both
layers, so the grid alone makes no via to it. Each such met4 side therefore gets a met5 strap of
1.6 um along it, with a row of via4 over their overlap (a 258-cut array on each side of a
512x32 ring), run out to both die edges; the two nets' sides at each end of a ring are one pair
of straps 1.8 um apart, since a strap added alone beside the other net's is dropped by the grid
builder. Eight such straps serve the four turned macros, since the upper macros of both columns
share their heights, and so do the lower. Each strip, narrower than the strap pitch, gets one
met4 strap of each net. The grid's supply check passes on both nets, and the IR estimate of the
placed layout at tt is 1.006% on vccd1 and 0.572% on vssd1 (``make ir-estimate
OUTLINE=compact``, first compact build), against 1.250% and 0.711% on the block's placed layout
by the same estimate.

Trial route. Before the full route, ``make turned-pins-route OUTLINE=compact`` routes the nets on
the turned macros' pins alone on the database that the route stage starts from: on the first
compact build all 91 connected pins of each turned macro (75 on met4, 16 on met3) have wire, with
no routing violation.

