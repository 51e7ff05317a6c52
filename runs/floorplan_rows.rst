SRAM rows and the routing grid
==============================

The SRAMs' top edges should sit about 0.8 um above a multiple of 6.9 um, where columns of these
macros routed; 2.5 and 3.6 um overflowed elsewhere. The north row is flush with the core's top
edge, so all its top edges agree and the row count sets them. The south row is flush with the core's
bottom edge, so its top edges differ by the macros' heights, 416.54 um for the 512-word tables and
397.50 um for the 256-word ones, whose offsets differ by 1.66 um.

The first floorplan, at depth 32, had a core 2892.94 um wide. Four tall SRAMs
in the south row then leave less than the 60 um pin gap, so each row took one run table:

====================  ==========  ==============================
SRAM                  Row         Top edge off the grid offset
====================  ==========  ==============================
start and curvature   north       0.00 um
run_phase             north       0.00 um
start and curvature   south       0.08 um
run_rate              south       1.74 um
====================  ==========  ==============================

At depth 64 the core is 2973.90 um wide, the south row takes the four tall tables with a pin gap of
81.50 um, and the two run tables stand side by side in the north row beside the AHB gap. The north
top edges then lie 0.66 um and the south ones 0.08 um from the offset. The script keeps both
arrangements and picks the first that leaves the pin gap, so a smaller netlist still gets a legal
floorplan, with the one short SRAM off the grid.

A global route of the placed depth-64 netlist (met1 to met4, adjustments 0.45, 0.35, 0.1 and
0.1) found 80 gcell edges over the adjusted capacity by 80 tracks in all, every one with free
tracks left, in the middle of the band where the sequence table's read multiplexer stands. An
earlier netlist, denser there, had 298 such edges; routability-driven placement changed nothing
on it (its trigger was not reached), so the plain timing-driven placement stays, to be judged
again at the real global route.
