Placement by unit, release 1.5
==============================

The 1.4 flow places the netlist with one timing-driven global placement and no regions. On the
1.4 RTL at the 10.0 ns grade it gathers everything round the middle SRAMs: the sequence table fills
x 1043 to 1912 um, the rotators lie east of it with their input registers strung from 792 to
2089 um, and no unit's register stands west of 790 um, so each west port drives a wire of 0.8 to
2.1 mm to its register. The plan puts the logic in data order along the band instead, with the input registers
at the west edge and the gearbox at the east edge.

The flow of ``5d89863`` holds each unit in a placement region during global placement
(``flow/place.tcl``). The boxes, their members and their derivation are given in the floorplan
description, section Unit regions. The unnamed logic joins the unit whose registers it reaches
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
