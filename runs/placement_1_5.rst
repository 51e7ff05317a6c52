Placement by unit, release 1.5
==============================

The 1.4 flow places the netlist with one timing-driven global placement and no regions. On the
1.4 RTL at the 10.0 ns grade it gathers everything round the middle SRAMs: the sequence table fills
x 1043 to 1912 um, the rotators lie east of it with their input registers strung from 792 to
2089 um, and no unit's register stands west of 790 um, so each west port drives a wire of 0.8 to
2.1 mm to its register. The plan puts the logic in data order along the band instead, with the input registers
at the west edge and the gearbox at the east edge.

The flow of ``5d89863`` holds each unit in a placement region during global placement
(``flow/place.tcl``). The boxes, their members and their derivation are given in this
record's section Unit regions as built. The unnamed logic joins the unit whose registers it reaches
over the fewest nets, and the regions are removed once global placement ends, so that the repairs
and the clock stage place their buffers freely.

Runs
----

Both runs built ``make build/bsync/5_1_route.odb THREADS=4`` from the RTL of ``98a31ce``, with
clk_core at 10.0 ns, each in a build folder of its own: before with the flow of ``98a31ce`` (that
of release 1.4), after with the flow of ``5d89863``. The path slacks at placement come from one
timing session on each ``3_3_place.odb`` (setup at ss_100C_1v60, placed wires, ideal clocks), with
the commands that ``flow/detail_place.tcl`` now runs for ``3_3_place.unit_paths.txt``. The global
route figures are those of ``5_1_global_route.timing.txt`` and ``.clock_figures.txt``, and the
overflow line is the first global route's, from ``5_1_route.log``. The spans come from
``scripts/unit_spans.py`` on each ``3_3_place.def``.

==================================  ====================  ====================
item                                before (``98a31ce``)  after (``5d89863``)
==================================  ====================  ====================
placement: west ports to registers  2.462 ns              3.656 ns
placement: registers to east ports  6.360 ns              6.852 ns
placement: into the SRAMs           2.356 ns              0.924 ns
placement: SRAM read data           0.411 ns              0.507 ns
placement: from the sequence table  2.573 ns              2.348 ns
placement: clk_core to clk_half     2.501 ns              2.576 ns
placement: clk_half to clk_core     5.513 ns              4.015 ns
placement: clk_core, worst          0.411 ns              0.235 ns
placement: endpoints before repair  151                   639
placement: cells, area              44,468, 512,689 um2   47,095, 525,231 um2
global route: clk_core setup        0.230 ns              0.010 ns
global route: clk_half setup        2.800 ns              2.840 ns
global route: clk_core hold at ff   0.100 ns              0.110 ns
global route: edges over capacity   792 (953 tracks)      5,102 (6,615 tracks)
global route: cells, area           50,648, 575,108 um2   52,283, 594,279 um2
clk_core skew, global route         0.526 ns              1.254 ns
crossing skew bound, global route   0.636 ns              1.007 ns
detailed route: wire, violations    3,723,162 um, 0       4,627,965 um, 0
==================================  ====================  ====================

Every gcell edge over the adjusted capacity still had free tracks in both runs, detailed routing
ended with no violation and the antenna check with none. Lines of the after run's region log,
unit path report, global route timing and clock figures::

    unit region seq_table       98.9   535.6   772.0  1444.8  18275 cells   282332 um2  46.1%
    west_ports      3.656  west_valid -> u_rot_v.valid_stage[0]$_SDFF_PP0_/D
    max  ss_100C_1v60   clk_core   worst    0.010 total      0.000 endpoints 21600
    clk_core: 9903 sinks, latest 3.664 ns (3.847 derated), earliest 2.410, skew 1.254, depth 7 cells

Spans
-----

Extents of the cells that carry each unit's name, in um:

==============  =====  =============  =============  =============  =============
unit            cells  x, before      y, before      x, after       y, after
==============  =====  =============  =============  =============  =============
west registers  88     792-2089       832-1129       19-72          745-1025
sample delay    448    805-2465       800-1047       164-2448       473-517
u_sched         179    985-1926       726-1336       185-761        628-1387
u_engine        709    916-1969       579-1523       792-2174       533-1444
u_sincos        272    1972-2401      892-1384       2221-2446      745-1442
u_rot_h         133    973-2711       968-1156       2483-2697      870-1180
u_rot_v         133    991-2697       710-1042       2496-2691      612-860
u_gearbox       472    971-2979       816-1145       2851-2974      797-1167
u_seq_table     7360   1043-1912      560-1523       94-767         533-1442
u_regs          160    1250-1601      1036-1640      652-767        900-1439
u_ahb           53     1369-1576      1556-1735      1427-1629      1463-1684
u_cmd_fifo      222    1338-1517      1559-1719      1327-1546      1463-1618
u_rsp_fifo      166    1386-1593      1523-1624      1353-1636      1463-1523
==============  =====  =============  =============  =============  =============

Before, the west registers and the gearbox spread over 1.3 and 2.0 mm with the rotators' first
and last stages. After, every unit stays in its box, the west registers within 53 um of the
core's west edge and the gearbox within 142 um of its east edge, and the sample delay's stages
step east along the lane.

.. image:: pictures/placement_1_5_before.png
   :width: 600

.. image:: pictures/placement_1_5_after.png
   :width: 600

The pictures are ``python3 scripts/placement_picture.py`` on each ``3_3_place.def``, before above
and after below.

Steps on the way
----------------

Four other forms of the after flow were built the same way and taken back:

=======================================================  =================  ===================
form                                                     clk_core at        edges over capacity
                                                         global route
=======================================================  =================  ===================
register block with the table, scheduler with the        0.160 ns           5,210
engine, clock cells free
as above, the table's box 220 um wider (33% full)        -0.810 ns          6,462
as the first, clock cells in the south gap               -1.060 ns          6,123
=======================================================  =================  ===================

With the clock cells free, the divider followed ``east_clk``'s port east, and the clk_half
multiplexer then sat behind eight cells and 2.9 mm of wire (clk_half 14 cells deep, latest sink
7.345 ns, against 3.546 ns before). The wider box crowded global routing further where the
engine's wires to the west tables cross the band. With the scheduler in the engine's box, its paths
through the sequence table's read multiplexer crossed the table's crowded east edge and missed by
1.058 ns at global route. A first form with the register block in the AHB gap, judged at placement
only, left 4,984 of its paths to the table failing before the placement repair.

Weaknesses
----------

The west-port paths gain 1.2 ns and the sample path is in data order, but at global route the
layout is worse than before on the whole: 3.3% more cell area, 24% more wire, six to seven times
the gcell edges over the adjusted capacity, and clk_core setup at 0.010 ns against 0.230 ns. Of
the 3,761 crowded gcells in the congestion report of the last global route, 3,757 lie west of
x 800 um, in and beside the sequence table's box. The table's box is 46% full against the placer's
0.55, and the read multiplexer's wires crowd its east edge. The clk_core tree is 1.254 ns wide,
its earliest sink a crossing register at 2.410 ns against the latest at 3.664 ns, since the
crossing branch now reaches the register block at the west of the band as well as the gearbox at
the east. The SRAM inputs lose 1.4 ns: the engine gathers in the west of its box (x 812 to
1353 um for 90% of its registers), 1 mm and more from the east start tables that it writes. The clock stage, the ECO, the power stage and the sign-off
were not run on this placement, and hold was judged at global route only. The sizes of the
converter, rotator and gearbox boxes and the 70 um lane were set once and not varied.

Second attempt
--------------

The first form moved the west ports' registers to the west edge, but it gathered the sequence
table at the west end of the band, where its read multiplexer crowded global routing, left the
engine 1 mm from the east start tables that it writes, and put the clock-crossing registers at
both ends of the band. The second form (``8b7755c``) keeps the data order of the sample path and
changes the rest:

* The sequence table, with the scheduler and the register block, takes a box of 36% between the
  run and curvature tables, north of the lane, where the placement without boxes puts it too. The
  engine keeps strips beside the tables' pins and columns at both ends of the box.
* The register block stays in the table's region, which has a second box under the AHB gap, so
  that it stands beside the FIFOs without a channel between it and the table.
* The engine has no box and is placed round the table, toward each of its tables' pins.
* The converter and the rotators take boxes 400 um high about the middle of the east pins, filled
  to 35% and 43%.
* The reset synchronizer joins the gearbox's box. Its second stage is a crossing register, and
  placed alone it had a crossing leaf of its own.

The boxes and their derivation are given in the section Unit regions as built.

Runs
~~~~

The RTL of ``af04aed`` (main with the retiming for 10.0 ns) was built three times with ``make
build/bsync/5_1_route.odb THREADS=4`` and ``make setup-classes THREADS=4``: with the placement
script of release 1.4 (that of ``871680d``), with the first form (``e866124``) and with the second
(``8b7755c``). The other stages are the same in all three. The first form's classes before the
repair come from a second placement with the same script, and its classes after the clock stage
were not taken. The placement paths are those of
``3_3_place.unit_paths.txt`` (after the placement's repair), the classes those of
``setup_classes_placed.txt`` (before the repair) and ``setup_classes_cts.txt``. The global route
figures come from ``5_1_global_route.timing.txt``, ``.run_figures.txt`` and
``.clock_figures.txt``, the count of crowded gcells from the congestion report of the last global
route, and the edges over capacity from the first global route's log. Wire is the detailed
route's, and each detailed route and antenna check ended with no violation.

=====================================  =================  =================  =================
item                                   1.4 placement      first form         second form
=====================================  =================  =================  =================
placement: west ports to registers     2.419 ns           3.796 ns           3.657 ns
placement: registers to east ports     6.160 ns           6.800 ns           6.862 ns
placement: into the SRAMs              2.814 ns           3.108 ns           2.868 ns
placement: SRAM read data              0.567 ns           0.708 ns           0.967 ns
placement: from the sequence table     2.761 ns           1.656 ns           1.997 ns
placement: clk_core to clk_half        2.553 ns           2.359 ns           2.527 ns
placement: clk_half to clk_core        5.278 ns           4.566 ns           4.600 ns
placement: clk_core, worst             0.567 ns           0.708 ns           0.681 ns
placement: cells, area                 40,321, 499,465    42,421, 511,404    42,019, 508,813
                                       um2                um2                um2
classes before repair: rotator         -0.203 ns (18)     -0.768 ns (51)     -0.315 ns (11)
multiply
classes before repair: converter       +0.140 ns          -0.218 ns (6)      -0.242 ns (6)
classes before repair: read-back       +0.032 ns          -1.292 ns (6)      +0.001 ns
classes before repair: SRAM read data  +1.204 ns          -0.010 ns (1)      +0.657 ns
classes after clock stage: worst       +0.343 ns          not run            +0.514 ns
global route: clk_core setup           +0.080 ns          -0.140 ns          +0.470 ns
global route: clk_half setup           2.060 ns           2.810 ns           2.570 ns
global route: clk_core hold at ff      0.110 ns           0.112 ns           0.121 ns
global route: edges over capacity      520 (575 tracks)   6,017 (9,330)      1,868 (2,171)
global route: crowded gcells           391                3,924              1,354
global route: cell area                575,967 um2        586,436 um2        594,125 um2
clk_core skew, global route            0.493 ns           1.201 ns           0.571 ns
crossing skew bound, global route      0.213 ns           0.920 ns           0.140 ns
detailed route: wire, violations       3,767,541 um, 0    4,516,998 um, 0    4,201,593 um, 0
=====================================  =================  =================  =================

Class figures are the worst slack with the failing endpoints in brackets. The worst class after
the clock stage is the rotator's west input register for the 1.4 placement (from its port) and the
rotator multiply for the second form. Lines of the second form's region log, unit path report,
global route timing and clock figures::

    unit region seq_table    18768 cells   284358 um2  36.1%
    west_ports      3.657  west_valid -> u_sched.valid_e0$_SDFF_PP0_/D
    max  ss_100C_1v60   clk_core   worst    0.470 total      0.000 endpoints 22965
    clk_core: 10404 sinks, latest 3.527 ns (3.703 derated), earliest 2.956, skew 0.571, depth 7 cells
    crossing: 180 clk_core registers 3.033 to 3.193, clk_half sinks 3.136 to 3.174, skew bound 0.140

.. image:: pictures/placement_1_5_second.png
   :width: 600

The picture is ``python3 scripts/placement_picture.py`` on the second form's ``3_3_place.def``.
The table fills its box evenly, the converter and the rotators fill theirs, and the west part of
the band holds only the west registers and the lane, since the table and the engine need the
middle.

The clock stage's own log gives clk_core sinks from 2.828 to 3.339 ns and crossing registers
from 3.192 to 3.328 ns for the 1.4 placement, and 3.107 to 3.644 ns and 3.255 to 3.423 ns for
the second form. The second form's tree ends 0.3 ns later. In both the latest sinks are sequence
table registers behind a gate copy, and the cause of the difference was not traced.

Against the first form, the second gains at global route in every figure but the area (+1.3%):
clk_core setup from -0.140 to +0.470 ns, a third of the edges over capacity, 7% less wire, and the
clk_core tree half as wide. The crossing registers now arrive within 0.160 ns of each other. The
west ports keep 1.24 ns more than the 1.4 placement.

Forms taken back
~~~~~~~~~~~~~~~~

Three other forms of the second attempt were built the same way and taken back:

===================================================  =============  ==============  ================
form                                                 clk_core at    edges over      crossing skew
                                                     global route   capacity        bound
===================================================  =============  ==============  ================
register block in a box of its own under the AHB     +0.680 ns      2,716           0.711 ns
gap, 20 um above the table's box
register block in an 80 um column through the        +0.430 ns      3,206           0.898 ns
middle of the table
as the first, with the reset synchronizer in the     +0.150 ns      5,014           0.849 ns
gearbox and routability-driven global placement
===================================================  =============  ==============  ================

With a box of its own the register block put the table's whole interface through the channel
between the two boxes, and 1,308 of the 1,957 crowded gcells lay within 200 um of that channel
(y 1100 to 1300 um). The column through the table crowded the table's east-west
routes instead, and the read-back missed by 0.881 ns before the placement's repair. The
routability-driven placement swelled the table's cells until they filled the box, which added
13% wire, 1.7% area and more crowding. In the first two forms the worst crossing pair began at
the reset synchronizer, which stood alone, 0.6 and 0.9 ns ahead of the east registers.

Weaknesses
~~~~~~~~~~

The second form is better than the 1.4 placement at global route in setup (clk_core +0.470
against +0.080 ns, and +0.514 against +0.343 ns for the worst class after the clock stage) and in
the crossing skew (0.140 against 0.213 ns), and the west ports gain 1.24 ns. It is worse in
congestion, area and wire: 1,868 gcell edges over the adjusted capacity against 520, 3.2% more
cell area (594,125 against 575,967 um2) and 11.5% more wire. Every crowded gcell still has free
tracks and detailed routing ends with no violation, but on congestion the boxes do not match the
placement without them.

The crowding lies where the table meets the engine: 507 of the 1,354 crowded gcells at x 1700 to
1900 um and y 1100 to 1460 um, at the east end of the register block's box below
``u_run_rate``'s address pins, and 214 at x 1500 to 1600 um, y 700 to 1100 um, inside the table. The engine
has no box, so its logic crowds the 150 um strip under the run tables and the east column
(90% of its registers at x 1294 to 2140 um, y 906 to 1455 um), while the 1.4 placement lets it
mix with the table and take rows on both sides. The boxes' 20 um channels and the empty west part
of the band lengthen the sample path and the multipliers' wires, and the repair buys that back with
area. The rotator multiply and the converter fail before the repair by 0.315 and 0.242 ns (the
1.4 placement's rotator multiply by 0.203 ns), and the clock stage closes them.

The placement figures move by tenths of a nanosecond between forms that do not touch the path (the
retiming record notes the same), so no single class figure above is firmer than that. The ECO, the power stage and the
sign-off were not run on any of the three, hold was judged at global route only, and the sizes of
the east boxes, the lane and the strips were set once and not varied.

Final layouts
-------------

The second form was then built to the final layout with the rest of release 1.5 (``make final
THREADS=8`` from ``0d3a2d5``, run rc1 of the run record "Release 1.5"), read by the whole
sign-off and by ``make reports``, and built again at placement seeds 2 and 3 (``-random_seed`` in
the build folder's copy of ``flow/place.tcl``, 4 threads). Beside it, rc2 is the same with the
clock structure of the run record "Clock trees of release 1.5", and ant1 is the release's flow
with release 1.4's placement (run record "Power recovery at 10.0 ns (release 1.5)").

================================  ===========  ===========  ===========  ===========  ===========
item                              ant1         rc1          rc1 seed 2   rc1 seed 3   rc2
================================  ===========  ===========  ===========  ===========  ===========
placement                         1.4          second form  second form  second form  second form
workload power, mW                100.80       106.40       -            -            110.60
clock power, mW                   21.98        25.70        -            -            30.46
wire, m                           3.80         4.25         -            -            -
clk_core insertion at ss, ns      3.315        3.605        3.631        3.751        3.124
clk_core skew at ss, ns           0.423        0.589        0.547        1.069        0.399
scan_clk skew in shift at ss, ns  -            0.589        0.638        1.069        0.430
================================  ===========  ===========  ===========  ===========  ===========

The second form misses the grade's power goal of 104.0 mW by 2.4 mW with the release's clock flow
and by 6.6 mW with the structural clock balance, and with the release's clock flow it misses the
3.5 ns insertion target on every seed and the 0.6 ns skew target on two. Part of the insertion is
the clock box's: it let ``u_clk_mux_core`` stand 418 um from the ``clk_core`` pin, and the
constraints' driving cell on that wire adds about 0.32 ns against 0.07 to 0.09 ns in 1.4; moving
the mux beside its pin, as is done for ``hclk``, was not built. The rest follows from the spread
of the logic, which lengthens the wire by 12% and the clock tree with it. Release 1.5 therefore
keeps release 1.4's placement, and the data order of the plan stays open.

Unit regions as built
---------------------

The flow of ``8b7755c`` places the logic by unit in data order, west to east along the band. Global placement holds each
unit but the engine in a placement region, with the group of the unit's cells
(``flow/place.tcl``). The west ports feed the input registers at the west edge, and the sample
delay carries the samples east along a lane at the south of the band. The sequence table, with the
scheduler that reads it and the register block that writes it, stands in the middle of the band
north of the lane, off the sample path. The engine is placed freely round the table, between the
run and curvature tables whose pins face the band, and the converter, the rotators and the gearbox
follow it to the east ports. The AHB logic and both FIFOs stand in the north gap under their pins.

==============  ====================================  =============  =============  =======  =====
Box             Cells found by name                   x (um)         y (um)         Area     Fill
==============  ====================================  =============  =============  =======  =====
``clock``       ``u_clk_mux_core.*``,                 1485.1-1510.9  19.0-435.6     106      1.0%
                ``u_clk_mux_half.*``,
                ``u_clk_div.*``
``west``        ``u_rot_?.data_e0*``,                 18.9-78.9      745.2-1145.2   2,980    12.4%
                ``u_rot_?.valid_stage*``,
                ``u_sched.valid_e0*``,
                ``u_sched.line_start_e0*``
``delay_1`` to  ``u_rot_?.sample_delay[k]*``, stage   98.9-2454.0,   445.6-515.6    1,682    7.3%
``delay_7``     k of 7                                a seventh                     each     each
                                                      each
``seq_table``   ``u_seq_table.*``, ``u_sched.*``,     968.0-2028.0   615.6-1294.8   284,358  36.1%
                ``u_regs.*``                          1271.7-1724.2  1294.8-1444.8
(none)          ``u_engine.*``                        free           free           37,505   -
``sincos``      ``u_sincos.*``                        2224.0-2454.0  745.2-1145.2   32,365   35.2%
``rotators``    ``u_rot_h.*``, ``u_rot_v.*``          2474.0-2833.2  745.2-1145.2   61,642   42.9%
``gearbox``     ``u_gearbox.*``,                      2853.2-2993.2  585.2-1305.2   17,876   17.7%
                ``u_core_rst_sync.*``
``ahb``         ``u_ahb.*``, ``u_cmd_fifo.*``,        1281.7-1714.2  1464.8-1871.4  18,290   10.4%
                ``u_rsp_fifo.*``
==============  ====================================  =============  =============  =======  =====

Area is in um2, that of the unit's cells as placement starts, and fill is that area over the
area of the unit's boxes. A cell goes to the first unit whose patterns match its name, in the order
of the table. The edges come from the SRAMs and the core, found by query, and the figures are
those that the log of ``3_1_global_place`` prints for this floorplan.

Only registers and clock gates keep their unit's name after synthesis, 10,903 of the netlist's
34,727 cells without the tap cells. Every other cell joins the unit whose named cells it reaches over the fewest nets,
so that a unit's logic goes into its box with its registers. Nets of more than 24 pins (resets,
enables, clocks) are not followed, and the SRAM wrappers' registers join no unit. The sample
delay's stages and the clock cells take no logic. The engine takes its logic by the same rule
although it has no box, so that the converter's box does not draw the engine's output logic.

The placer keeps a region's boxes for its own group, so every cell of no group (the engine, port
and clock cells, and the buffers that timing-driven placement adds) must find rows outside the
boxes. Neighbouring boxes of different units therefore stand a 20 um channel apart. The regions
end with global placement. The repairs of ``3_3_place``, the clock stage and the ECO add buffers
that join no group, and legalizing those around the boxes would move them away from their nets, so
the database of ``3_1_global_place`` keeps the cells' places but no region.

The boxes are derived as follows, from the data flow and from each unit's area as placement starts.

* The clock box is the rows of the south gap, under ``clk_core``'s pin. It holds the root
  multiplexers of clk_core and clk_half and the divider, so that global placement keeps them
  together. Without it they followed ``east_clk``'s port east, the repairs of timing-driven
  placement put buffers between the divider and the clk_half multiplexer, and those stayed behind
  when the divider was moved beside the root (Floorplan and power grid, section Clock roots), so that clk_half reached its
  multiplexer through eight cells and 2.9 mm of wire.
* The west box is the west pin window, 400 um about the middle of the band, and 60 um deep, so that
  each west port drives its buffer and register within 60 um. Its 88 registers fill it to 12%.
* The sample delay has seven stages of 64 registers. The lane runs from the west box to the
  rotators' box, 70 um high (25 rows) at the south of the band, so that one stage's registers fit
  in a column three registers wide. It is cut into seven boxes in stage order, each a seventh of the
  lane. Without the cut the placer gathers the stages at one end of the lane, since a chain
  between two fixed ends has the same wire length however its stages are spread.
* The sequence table is 7,296 entry registers, their 64 clock gates and two read multiplexers.
  With the scheduler and the register block it comes to 284,358 um2, over half the logic. Its box
  is centred between the outer edges of the run and curvature tables (x 1498.0 um) and is
  1,060 um wide. It starts 100 um above the lane and ends 150 um below the band's top edge, so
  that the engine's logic finds rows beside the curvature tables' and the run tables' pins, and it
  leaves 186 um columns at both ends for the engine's logic at the tables' outer pins. The
  placement without boxes puts the table in the same place, 90% of its cells in 1,134 by 582 um.
  The box is somewhat larger, so that the table fills it to 36%. A box of 46% at the west end of
  the band crowded global routing along its east edge.
* The scheduler goes with the table, since its entry index selects the table's read multiplexer
  and its line registers take the result in the same cycle. The register block goes with it too,
  since it decodes the one-hot entry select, drives the write data of all 64 entries and takes the
  read-back in one cycle. A second box of the table's region, 150 um high under the AHB gap less
  10 um at each side, lets the register block stand next to the FIFOs that it serves. It joins
  the main box without a channel. As a region of its own in that place, a channel apart, the
  register block put the table's whole interface through the 20 um channel, and global routing
  crowded there. In a column through the middle of the table it crowded the table's east-west
  routes, and the read-back missed setup by 0.881 ns before the placement's repair.
* The engine reads the run and curvature tables and writes the start tables at the four corners,
  so its pins span the whole band on both edges. It therefore has no box and is placed round the
  table, where timing-driven placement draws each part of it toward its own pins.
* East of the tables 779 um remain for the converter, the rotators and the gearbox. The gearbox
  takes 150 um at the east pins, as high as the east pin window, and fills 18% of it. The
  converter takes 250 um and the rotators the remaining 359 um, both 400 um high about the middle
  of the band, where the east pins are. With the multipliers that join them they fill 35% and 43%,
  under the target density, so that each box is filled evenly rather than drawn into one cluster.
* The reset synchronizer goes into the gearbox's box. Its second stage is a crossing register
  (Clocks, section Crossing branch), and placed on its own it had a crossing leaf of its own,
  which arrived 0.6 ns ahead of the east registers. The gearbox's box thus holds every crossing
  register but the register block's 32 ``response_data`` registers, which stay with the table,
  since they take the entry read-back in the cycle after the entry select.
* The AHB logic and the FIFOs take the north gap less the SRAMs' 20 um side halos, under the AHB
  pins.

Every box stays under the placer's target density of 0.55, with room for the buffers of
timing-driven placement. The script fails if a unit finds no cells. The results of the boxes
against the placement without them are recorded in the run record Placement by unit, release 1.5.
