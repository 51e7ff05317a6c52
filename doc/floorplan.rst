Floorplan and power grid
========================

The block is a rectangle of 1.6:1 with its long side west to east, following the data from the
range decimator on the west edge to the formatter on the east edge. The eight SRAMs stand in two
rows along the north and south core edges, and the logic fills the central band between them in
data order. ``flow/floorplan.tcl`` finds the macros and ports by name. The outline was fixed at
RTL freeze and is a constant of the script.

Outline
-------

The core was sized at RTL freeze so that the standard-cell area of the scan-inserted netlist of
``SEQ_DEPTH`` = 64 plus the SRAM area fills 46% of it, with each flop counted at the size of its
scan twin, since the flops are swapped after the floorplan. The floorplan stage reports the
utilization that the netlist gives in this outline and fails outside 45 to 47%. The figures are
those of the floorplan stage at commit ``0f50d61`` (runs/backend-closure.rst).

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
1855.6 um, or 682 rows. The row count was taken from the seven counts within three rows of that,
as the one that puts the north SRAMs' top edges nearest 0.8 um above a multiple of 6.9 um (see
SRAM rows): 681 rows leave them 0.66 um off, where 682 leaves 3.38 um and 683 leaves 0.80 um. The
width is then the core area over the height, 6466 sites of 0.46 um, so the aspect ratio lands
within 0.5% of 1.6. The south margin was picked the same way from six to twelve rows: seven rows
put the 512-word SRAMs' top edges 0.08 um off, the best of the seven (twelve rows give 0.12 um).
The north margin and the west and east margins take the same width of about 19 um, the sides in
whole sites (41). The margins hold no rows. They carry the met5 straps to the west and east die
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

The two short run tables go north together, so that every top edge sits near 0.8 um above a
multiple of 6.9 um, the offset at which columns of these SRAMs routed (0.66 um from it in the
north row and 0.08 um in the south row). The north edges share the core's top edge, and the
bottom margin of seven rows sets the south edges.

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

Clock roots
-----------

The three root multiplexers follow their clocks' pins: ``u_clk_mux_core`` stands in the south gap
beside ``clk_core`` and ``scan_clk``, and after global placement ``u_clk_mux_hclk`` is moved beside
``hclk`` at the top of the north gap, so that each port drives one short wire. The divider
``u_clk_div``, its next-state gate and ``u_clk_mux_half`` are moved beside ``u_clk_mux_core``, so
that the divider's clock is the clk_core root net itself and the clk_half trunks start on a
shortest way to their sinks (Clocks, section clk_half and east_clk).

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
