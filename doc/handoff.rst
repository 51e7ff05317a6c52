Nautical-BSYNC hand-off
=======================

``bsync`` is delivered to the chip as one hard macro of 3012.08 x 1890.36 um with 325 signal
pins and two supplies. The chip takes the layout of release 1.5, the 10.0 ns grade, whose views
``make final`` writes into ``build/bsync/handoff``. Each timing corner is written in a layout-tool session of its
own, with its own extraction, so that no view carries another corner's delays.

Figures on this page come from the release build of 1.5 (flow of ``80a7314``, ``make final`` at 8
threads), from its views, from the reports that ``make reports``, ``make clock-figures`` and ``make
run-figures`` wrote on it and from its whole sign-off run, unless a figure names another run.

Views
-----

=======================  ==================================================  =====================================
file                     contents and how it is made                         checked by
=======================  ==================================================  =====================================
``bsync.gds``            layout with the kit's cells and the SRAMs merged,   ``handoff-check`` (labels), sign-off
                         pins on datatypes 16 and 20; streamed from the      (DRC, LVS)
                         final DEF
``bsync.lef``            abstract: pins, obstructions on every layer         ``handoff-check``
                         (``write_abstract_lef -bloat_occupied_layers``,
                         typical session)
``bsync_<corner>.lib``   timing model of the corner                          ``handoff-check``
                         (``write_timing_model``), no input driving cell,
                         with the ``east_clk`` arc added
``bsync_<corner>.sdf``   delays of every cell and net of ``bsync.v`` for     ``handoff-check``
                         gate-level simulation, every arc with a value
                         (the timer's option for it is in the tool notes)
``bsync_<corner>.spef``  parasitics of the corner, extracted in its session  ``handoff-check`` (header)
``bsync.v``              routed netlist, scan stitched, fill cells removed   ``eq-final``, ``gate-sim``,
                                                                             ``handoff-check`` (ports)
``bsync_func.sdc``,      the constraints as the views read them (no input    presence only
``bsync_shift.sdc``      driving cells)
``scan_chains.txt``      scan order, one line per chain, copied from the     ``handoff-check``
                         chain list that the ECO's shift round leaves
``views_<corner>.log``   session log with the clock insertion without        read by ``handoff-check``
                         derates and the ``east_clk`` arrival and arc
=======================  ==================================================  =====================================

================  ===========  =======  ==================================
corner            temperature  supply   extraction rules
================  ===========  =======  ==================================
``ss_100C_1v60``  100 C        1.60 V   maximum
``tt_025C_1v80``  25 C         1.80 V   nominal
``ff_n40C_1v95``  -40 C        1.95 V   minimum
================  ===========  =======  ==================================

The SRAMs have a typical view only, which the constraints derate by 10% at every corner. The
timing model carries the clock tree without the on-chip-variation derates of the constraints
(5% on cells and nets), so the chip applies its own. The model writer leaves out path exceptions
with ``-through`` or ``-to``, so it times the ports behind them as ordinary synchronous ones: the
setup and hold of ``core_rst_n`` below stand for a synchronizer input whose hold the constraints
cut. In the SDF 6,092 IOPATH rows of non-unate cells (such as ``xor2``)
repeat the pins of an arc of the other sense, and a simulator may take only the later row.

SRAM views
----------

The flow and the reports read run-time copies of the kit's SRAM views, which the Makefile
writes into ``build/views`` with two edits, and the sign-off reads the LEF copy:

==============  ========================================================================
view            edit and reason
==============  ========================================================================
LEF             ``ANTENNAGATEAREA 0.06`` on every input pin. The kit's LEF has no antenna
                data, so without it the router sees no gate at the macro pins and leaves
                their nets unprotected. The input register that each pin drives has
                0.60 um2 of gate in the kit's netlist, so 0.06 um2 overstates the ratio
                tenfold.
Liberty         the kit's ``max_transition`` of 0.04 ns on the address and mask pins, which
                no cell meets, is replaced by 0.20 ns on every input but the clock pins
                (Nautical-BSYNC specification, section Input slew of the macros), so the
                repairs buffer those nets. Timing, setup and hold are the kit's.
==============  ========================================================================

The sign-off times the macros with the kit's Liberty, so it excepts the address and mask pins
from its slew check and holds them to the constraints' design-wide 1.5 ns. The kit's tables
stop at 0.04 ns of input slew, and the layout reaches up to 0.177 ns at ss (SRAM slew report of
``make reports``), so every SRAM setup, hold and clock-to-output figure of the block is
extrapolated from flat typical tables and is an estimate.

Ports
-----

=========================================  =====  =====  =====  ================
ports                                      bits   edge   layer  clock
=========================================  =====  =====  =====  ================
``west_valid``, ``west_line_start``,       66     west   met3   clk_core
``west_data_h``, ``west_data_v``
``east_clk``                               1      east   met3   forwarded clk_half
``east_data``, ``east_valid``,             138    east   met3   east_clk
``east_tag``
``hclk``, ``hresetn`` and the AHB-Lite     99     north  met2   hclk
inputs and outputs
``clk_core``, ``core_rst_n``               2      south  met2
``test_mode``, ``scan_clk``, ``scan_en``,  19     south  met2   scan_clk
``scan_in``, ``scan_out``
``vccd1``, ``vssd1``                       2      east   met5
                                                  and
                                                  west
=========================================  =====  =====  =====  ================

Functions and widths are in the interface description (Nautical-BSYNC interface, section Ports).
From release 1.5 the core takes the word of a register or sequence entry read in the cycle in
which it executes the read and answers one clk_core cycle later, so such a read holds ``hreadyout``
low one clk_core cycle longer than a write (Nautical-BSYNC interface, section AHB-Lite port).
``hburst``, ``hprot`` and ``htrans[0]`` drive nothing, so the timing model gives them no arc.

Supplies
--------

``vccd1`` and ``vssd1`` are the met5 straps of the block, 3.20 um wide, horizontal and running the
whole die width from the west to the east edge, where the chip feeds them at both ends. ``vccd1``
has 30 straps at y = 79.04 + 60 k um (to 1819.04 um) and ``vssd1`` 31 at y = 49.04 + 60 k um (to
1849.04 um). The LEF obstructs met5 over the whole block as well, pins included, so the chip's
supply wires meet the straps at the die edges.

The drop analysis of the grid (Floorplan and power grid, section Power grid) takes 190 mW for the
cells at the typical corner and 5 mW for each of the eight SRAMs, about 127 mA per net. A chip
that runs the SRAMs harder than 5 mW each must repeat it. The sign-off of the release build of 1.5
measured a static drop of 0.324% on ``vccd1`` (5.82 mV, limit 3%) and 0.286% on ``vssd1``
(5.15 mV). Its power check gave 106.40 mW in the workload run at the typical corner, over the
104.0 mW goal of release 1.5 (Nautical-BSYNC specification, section Power), so the sign-off's
goals check fails (section Open items). Against the 87.98 mW of release 1.4 at 12.0 ns, the clock,
the registers and the logic draw more at 10.0 ns, and the SRAMs about the same:

=============  ===========  ===========
group          1.5 (mW)     1.4 (mW)
=============  ===========  ===========
clock          25.70        17.17
sequential     19.83        13.39
combinational  17.97        14.99
SRAMs          42.90        42.44
total          106.40       87.98
=============  ===========  ===========

Of the 1.5 total, 36.71 mW is internal, 29.56 mW switching and 0.13 mW leakage power, and 40 mW the
5 mW for each SRAM that the limits add to their Liberty. ``make run-figures`` estimates 107.1 mW on
the same layout, 25.8 mW of it in the clock network. The 1.4 column is the sign-off of the 1.4
release build (flow of ``21f9e5f``).

Clocks
------

==========  ========  ===========================================================================
clock       period    relationship
==========  ========  ===========================================================================
clk_core    10.0 ns   port; the datapath and, each through its own clock gate, the SRAMs
clk_half    20.0 ns   divided by 2 on the block by a register on the clk_core root, beside the
                      root mux; synchronous to clk_core and timed both ways
east_clk    20.0 ns   clk_half forwarded from a clk_half leaf to the east port; in shift a clock
                      generated from scan_clk at the port
hclk        20.0 ns   port, asynchronous to clk_core and clk_half
scan_clk    50.0 ns   port, drives all three trees in shift mode only (``test_mode`` 1)
==========  ========  ===========================================================================

Each SRAM takes clk_core at its port 0 clock pin (``clk0``) through a clock gate of its own
wrapper, which passes the edges of the cycles in which the macro is selected and the edge after
each run of them, with ``scan_en`` as test enable. Port 1's clock pin (``clk1``) is tied low, so
port 1 is never clocked. The gates and their leaves are part of the clk_core tree (Clocks, section
SRAM clock gates).

The chip balances its clock pins to the insertion below. The first table gives what the timing
model carries: rise edges, without derates, from a clock edge at the pin with no transition, as
each corner's view session prints them (``views_<corner>.log``). The session prints clk_half
apart, counted from the clk_core port through the divider. Its registers end before clk_core's
latest at every corner, so the maximum on the clk_core pin is a clk_core register
(``u_seq_table.entries[40].fields[51]`` at ss and tt, ``u_gearbox.attr_stage[2][1]`` at ff) and
the minimum the divider register (``u_clk_div.divided$_DFF_P_``). In release 1.4 the clk_half
register ``u_gearbox.east_data[37]`` was the maximum. hclk's maximum is the lockup latch
``scan_lockup_0_0``, which has a leaf of its own. ``east_clk`` is the arrival at the east port
after the clk_core edge.

================  ========  ========  ========  ========  ========  ========  ========
corner            clk_core  clk_core  clk_half  clk_half  hclk      hclk      east_clk
                  min (ns)  max (ns)  min (ns)  max (ns)  min (ns)  max (ns)  (ns)
================  ========  ========  ========  ========  ========  ========  ========
``ss_100C_1v60``  0.3907    3.2878    2.8605    2.9506    0.9746    1.4277    3.1612
``tt_025C_1v80``  0.2243    1.7585    1.5386    1.5842    0.5355    0.7796    1.7029
``ff_n40C_1v95``  0.1551    1.1362    1.0067    1.0377    0.3593    0.5148    1.1150
================  ========  ========  ========  ========  ========  ========  ========

The views carry no driving cell on the clock ports. With the constraints' ``buf_4`` at the port
the latest sinks of clk_core and clk_half see their clock 0.32 ns later at ss and hclk's 0.07 ns
later, which the second table includes. The clk_core port's net runs 418 um to the root mux, so
the driving cell there costs far more than the 0.07 to 0.09 ns of release 1.4 (section Open
items). It gives each tree's latest sink in each mode and corner, without the derates and with
them, from the clk_core port (the hclk port for hclk, the scan_clk port in shift), as ``make
clock-figures`` wrote them (``reports/clock_figures_<mode>_<corner>.txt``). Its func figures at ss
and ff agree with the clock report of ``make reports`` to 1 ps.

================  =====  ==============  ==============  ==============
corner            mode   clk_core (ns)   clk_half (ns)   hclk (ns)
================  =====  ==============  ==============  ==============
``ss_100C_1v60``  func   3.605 / 3.786   3.268 / 3.432   1.499 / 1.574
``ss_100C_1v60``  shift  3.926 / 4.122   3.634 / 3.815   3.826 / 4.017
``tt_025C_1v80``  func   1.932 / 2.028   1.757 / 1.845   0.817 / 0.858
``tt_025C_1v80``  shift  2.104 / 2.210   2.029 / 2.131   2.137 / 2.244
``ff_n40C_1v95``  func   1.249 / 1.312   1.151 / 1.208   0.539 / 0.566
``ff_n40C_1v95``  shift  1.357 / 1.425   1.339 / 1.406   1.403 / 1.473
================  =====  ==============  ==============  ==============

The model writer does not carry a clock generated on an output, so ``flow/views.tcl`` adds an arc to
the ``east_clk`` pin of each Liberty after the model is written. The arc runs from the rising edge
of clk_core (``rising_edge``, ``non_unate``) and holds the corner's arrival and transition at the
port, without derates, as the view log prints them. Both edges of ``east_clk`` count from the
clk_core edge that launches them through the divider, the falling one launched a clk_core period
after the rising one. A clock that the chip generates on the pin therefore takes its latency from
the arc, and none has to be set by hand. The values are scalars taken at the 0.020 pF load of the
constraints, so they follow neither the chip's load on ``east_clk`` nor the transition of its
clk_core. The port buffer (``output126``, a buf_4) hangs on a clk_half leaf, so the port leaves
0.21 ns after the latest clk_half register at ss (3.161 against 2.861 to 2.951 ns in the view
session). In shift test_mode hands the clk_half root to scan_clk, and the port carries scan_clk
through the same cells. The shift constraints therefore make ``east_clk`` a clock generated from
scan_clk at the port, with no output budget, as func makes it one generated from clk_half
(``bsync_shift.sdc``). Release 1.4 timed the port in shift as a data output and kept its hold
there with a test mux (``east_clk_select``) and delay cells ahead of the port buffer. Neither is
built any longer, so the port has the same cells in both modes (Clocks, section clk_half and
east_clk).

================  ===========  ===========  ===============  ===============
corner            rise (ns)    fall (ns)    rise transition  fall transition
                                            (ns)             (ns)
================  ===========  ===========  ===============  ===============
``ss_100C_1v60``  3.1612       3.3224       0.1355           0.0895
``tt_025C_1v80``  1.7029       1.8062       0.0825           0.0505
``ff_n40C_1v95``  1.1150       1.1680       0.0600           0.0366
================  ===========  ===========  ===============  ===============

Reset sequence
--------------

Both resets are active low and must be held for at least 300 ns (30 clk_core and 15 hclk cycles).
They may be asserted and released in any order (Nautical-BSYNC specification, section Resets).

1. ``core_rst_n`` enters through a two-flop synchronizer on clk_core and is applied synchronously
   on assertion and release. SRAM accesses already loaded complete and no new one starts.
2. Within two clk_core cycles of the synchronizer output the pipeline is clear, ``east_valid`` is
   low and the east outputs are zero, cleared on a clk_half edge. The divider finishes its high
   phase and stops low, so ``east_clk`` never carries a short pulse. At power-up the east
   registers are also cleared asynchronously once the divider is stopped.
3. After release the first rising clk_half edge comes three clk_core edges after the synchronizer
   output releases, and the east registers are cleared again at that edge.
4. ``hresetn`` is released by the AHB system on an hclk edge and acts directly in the hclk domain
   (asynchronous assertion, recovery and removal timed). The first transfer after it is served.
5. Each domain's reset reaches the other through a two-flop synchronizer and clears that side of
   both FIFOs. AHB transfers get ERROR while the core is seen in reset, which lasts until at most
   6 hclk cycles after ``core_rst_n`` rises.

Timing at the pins
------------------

The constraints give the budgets of the neighbours. Input and output delays count from the mean
clock arrival at the block's own registers, so the chip's clock must reach its neighbours with
the same insertion.

================  ============================================  ========================  ========  ========
interface         ports                                         reference                 max (ns)  min (ns)
================  ============================================  ========================  ========  ========
west inputs       ``west_*``                                    clk_core                  4.8       1.0
AHB inputs        ``hresetn``, ``hsel`` ... ``hwdata``          hclk                      10.0      0.0
AHB outputs       ``hreadyout``, ``hresp``, ``hrdata``          hclk                      10.0      0.0
east outputs      ``east_data``, ``east_valid``, ``east_tag``   ``east_clk`` at its port  10.8      -1.0
scan (shift)      ``scan_in``, ``scan_en``, ``scan_out``        scan_clk                  10.0      0.0
================  ============================================  ========================  ========  ========

The setup uncertainty is 0.36 ns on clk_core, 0.60 ns on hclk, 0.72 ns on clk_half and east_clk
and 1.50 ns on scan_clk, with 0.05 ns for hold on each. The east outputs change only just after
a rising edge of ``east_clk`` and the formatter captures them at the next one (Nautical-BSYNC
interface, section East port).

The timing model gives the figures below at 0.020 pF and a clock edge of zero transition, from
the clock edge at the block's pin: the largest setup and hold, and the range of clock to output,
over each group, as ``python3 scripts/pin_timing.py build/bsync/handoff`` lists them. The last
row subtracts the rise value of the ``east_clk`` arc.

==========================================  ==================  ================  ================
figure                                      ss (ns)             tt (ns)           ff (ns)
==========================================  ==================  ================  ================
west setup, hold                            -0.780, 2.159       -0.549, 1.184     -0.371, 0.778
``core_rst_n`` setup, hold                  0.129, 0.612        -0.050, 0.410     -0.098, 0.314
AHB input setup, hold                       3.119, -0.013       1.723, 0.051      1.124, 0.065
AHB clock to output                         2.144 - 3.045       1.141 - 1.657     0.747 - 1.084
east clock to output from clk_core          6.658 - 8.469       3.542 - 4.257     2.306 - 2.840
east outputs after ``east_clk`` leaves      3.497 - 5.308       1.839 - 2.554     1.191 - 1.725
==========================================  ==================  ================  ================

Test mode and scan
------------------

In shift ``test_mode`` and ``scan_en`` are 1 and scan_clk drives the three clock roots. The reset
synchronizers are bypassed, the east registers' clear is held off and ``scan_en`` is the test
enable of every clock gate. Outside test the chip holds ``test_mode``, ``scan_en``, ``scan_clk``
and ``scan_in`` low.

Every register of the netlist is a scan register, the 17 first stages of the synchronizers included,
and only the spare flops are not. ``flow/scan_stitch.tcl`` orders them by clock tree (hclk,
clk_core, clk_half), each tree in columns of 100 um from west to east, up and down in turn, cuts the
list into eight chains of equal length, and places a lockup latch where a chain passes from one tree
to the next. A synchronizer's first stage must not end its tree's run ahead of a lockup latch, since
the latch would load its net. The shift round of the ECO (stage ``5_3_eco``) therefore reorders the
routed chains: the nearest earlier flop of the same run is moved in behind such a first stage by
moving the heads of the routed scan links, and the stitch and the clock trees stay as placed. On the
release build of 1.5 no first stage ended a run ahead of a latch, and the round moved nothing
(``5_3_eco.log``). Chain 0 reaches ``scan_lockup_0_0`` from the AHB output register
``u_ahb.hrdata[13]``, and chain 7 reaches ``scan_lockup_7_1`` from the gearbox register
``u_gearbox.slot0_e12[5]``. On the 1.4 layout the round moved
``u_rsp_fifo.u_sync_write_pointer.stage2[2]`` in behind ``stage1[0]`` in chain 0.
``scan_chains.txt`` is the chain list that the round leaves (``5_3_eco.scan_chains.txt``) and gives
each chain from ``scan_in[N]`` to ``scan_out[N]`` as ``chain N MEMBERS NAME ...``, lockup latches
included. The shift length of a chain is its number of flops.

=====  =======  =====  ===================================================================
chain  members  flops  trees
=====  =======  =====  ===================================================================
0      1356     1355   274 hclk flops, ``scan_lockup_0_0``, then 1,081 clk_core flops
1      1355     1355   clk_core
2      1355     1355   clk_core
3      1355     1355   clk_core
4      1355     1355   clk_core
5      1355     1355   clk_core
6      1355     1355   clk_core
7      1356     1355   1,185 clk_core flops, ``scan_lockup_7_1``, then the 170 clk_half flops
=====  =======  =====  ===================================================================

``make sim-scan`` shifts a pattern through every chain of the final netlist and
``make sim-scan-bad`` fails on a copy with chain 3 one flop short. Neither was run on the release
build of 1.5. On the netlist of the 1.4 release build (flow of ``21f9e5f``), with its reordered
chain list, every chain passed in two-state and four-state simulation, and the short copy failed
in both as intended.

Spare cells
-----------

The layout holds spare gates, scan flops and tie cells in islands for changes in metal alone
(Floorplan and power grid, section Spare cells). A spare is named ``spare_<island>_<kind>_<n>``.
Each island's tie cells ``spare_<island>_tie_<n>`` drive from their LO output the nets
``spare_<island>_low_<n>``, each of which ties every input of up to seven spares, clock and reset
pins included, and their HI outputs are open. No spare output is connected. The spares, their tie
cells and the tie nets are dont_touch in the database. A spare flop lies on no clock tree and no
scan chain, and the spare ``sdfrtp_2`` is held in reset by its tied ``RESET_B``.

An ECO takes the pins that it uses off their tie net, clears the dont_touch flag of the cells
and nets that it changes, and routes the new nets in metal. Its sign-off configuration names its
exceptions exactly. The ``except`` list of its ``[frozen]`` table names each instance that may
change by its full name (such as ``spare_regs_sdff_2``), never by a pattern that takes in other
spares, and ``layers`` lists the layers held unchanged, li1 and mcon included wherever the change
does not touch them. Release 1.3 held via4 and met5 alone and excepted every spare flop by
pattern (Release notes, section Limits of the ECO).

A centre below is the mean of the island's cell origins in the final DEF, and an island's spread
the largest distance of its cells from that centre. A distance is in x plus y from the centre to
the origin of a unit's cell, and a unit is served by the island nearest to each of its cells.
``make spare-islands`` checks the final DEF against these rules and the 300 um reach (Floorplan
and power grid, section Spare cells), and with ``SPARE_DOC=doc/handoff.rst`` writes the text
between the two comments below again.

The text below is that of the release build of 1.5 (flow of ``80a7314``), written by
``scripts/spare_islands.py`` on its final DEF as ``make spare-islands`` runs it, which found every
rule met. The placement by unit in data order (Floorplan and power grid, section Unit regions)
moved the units, so the islands moved with them. The 1.4 layout had 351 spare cells in 26 islands,
and its farthest unit cell stood 252 um from its island. The 1.5 layout has 468 cells in 35
islands, 256 um at the farthest. The rotators' sample delay now runs along the lane at the south
of the band, from the west box to the rotators' box. Five islands named after ``u_rot_h`` stand
along it (``roth2``, ``roth3``, ``roth5``, ``roth8`` and ``roth9``) and two in the west box
(``roth4`` and ``roth6``), and the AHB logic has an island of its own (``ahb1``) under its pins.

.. spare islands: generated text begins

Generated by ``scripts/spare_islands.py`` from ``build/bsync/final/bsync.def``, built by the flow of
commit ``80a7314``: 468 spare cells in 35 islands.

================  ================  =====  ===========  ============================================================
island            centre x, y (um)  cells  spread (um)  units served, farthest cell (um)
================  ================  =====  ===========  ============================================================
``roth4``         45.6, 759.1       13     14.4         u_rot_v 113, u_rot_h 39
``startphasea1``  60.2, 1435.7      13     12.2         u_start_phase_a 10
``roth6``         61.7, 1077.3      13     16.3         u_sched 69, u_rot_v 67, u_rot_h 27
``startratea1``   83.3, 509.7       13     11.1         u_start_rate_a 6
``roth8``         380.1, 504.9      13     20.9         u_rot_v 133, u_rot_h 45
``roth2``         711.3, 500.5      13     17.9         u_rot_v 167, u_rot_h 78, u_curv_a 70
``engine5``       927.2, 1278.6     13     11.4         u_run_phase 183, u_seq_table 169, u_engine 156
``engine4``       1015.5, 527.1     13     12.3         u_rot_h 159, u_rot_v 154, u_engine 79
``seqtable10``    1110.9, 1123.2    13     14.0         u_seq_table 216, u_sched 183, u_engine 164
``seqtable1``     1139.5, 879.0     13     17.5         u_engine 256, u_seq_table 210, u_sched 164
``engine3``       1249.0, 1450.8    13     11.2         u_seq_table 171, u_engine 166, u_regs 164, u_sched 156
``roth5``         1263.3, 493.2     13     10.9         u_seq_table 186, u_rot_h 154, u_rot_v 114, u_engine 64
``seqtable7``     1299.5, 1210.2    13     22.5         u_seq_table 212, u_sched 127
``seqtable2``     1313.1, 705.9     13     21.1         u_seq_table 218, u_sched 159
``seqtable3``     1391.6, 984.8     13     22.7         u_seq_table 218, u_regs 218, u_sched 212
``ahb1``          1472.1, 1842.9    13     15.8         u_ahb 37
``seqtable9``     1475.3, 1334.5    13     18.8         u_seq_table 216, u_sched 203, u_regs 197, u_cmd_fifo 179,
                                                        u_engine 176
``cmdfifo1``      1527.3, 1580.3    13     16.8         u_ahb 224, u_rsp_fifo 222, u_engine 193, u_regs 185,
                                                        u_cmd_fifo 172
``engine2``       1540.6, 524.8     13     14.4         u_seq_table 208, u_rot_h 168, u_engine 160, u_rot_v 145,
                                                        u_clk_div 145, u_curv_b 142
``seqtable4``     1573.2, 783.8     13     19.7         u_seq_table 228, u_sched 182
``regs``          1690.1, 1125.9    26     29.6         u_seq_table 229, u_sched 218, u_regs 217
``engine6``       1769.5, 1424.9    13     19.1         u_seq_table 206, u_rsp_fifo 195, u_regs 191, u_engine 179,
                                                        u_sched 166, u_run_rate 56
``seqtable5``     1789.9, 700.9     13     13.8         u_seq_table 229, u_engine 205, u_sched 172
``roth9``         1884.0, 506.1     13     15.1         u_seq_table 155, u_engine 115, u_rot_v 100, u_rot_h 67
``seqtable8``     1908.5, 1223.4    13     33.0         u_regs 256, u_seq_table 209, u_engine 166, u_sched 165
``seqtable6``     1912.1, 899.3     13     18.4         u_regs 249, u_seq_table 240, u_engine 216, u_sched 210
``engine1``       2048.3, 1408.5    13     15.1         u_engine 173, u_start_phase_b 168
``engine7``       2119.1, 1305.8    13     21.9         u_engine 221, u_sched 143
``roth3``         2164.5, 508.8     13     13.1         u_rot_v 195, u_start_rate_b 170, u_rot_h 169
``sincos2``       2277.5, 860.6     13     10.7         u_sincos 185
``sincos1``       2339.8, 1011.4    13     14.5         u_rot_v 218, u_sincos 211
``roth7``         2560.9, 784.2     13     22.0         u_rot_v 219, u_sincos 212, u_rot_h 187
``rotv1``         2624.7, 1085.5    13     28.2         u_rot_v 201, u_rot_h 182
``roth1``         2784.1, 874.2     13     15.5         u_gearbox 209, u_rot_h 190, u_rot_v 185, u_core_rst_sync 101
``gearbox1``      2915.2, 1053.1    13     21.2         u_gearbox 207, u_rot_v 192
================  ================  =====  ===========  ============================================================

=========  =================  ===========  =================
kind       cell               each island  islands with more
=========  =================  ===========  =================
``and2``   ``and2_2``         1            none
``buf``    ``buf_4``          1            none
``dly``    ``dlygate4sd3_1``  1            none
``inv``    ``inv_4``          1            none
``mux2``   ``mux2_2``         1            ``regs`` 2
``nand2``  ``nand2_2``        1            none
``nor2``   ``nor2_2``         1            ``regs`` 5
``or2``    ``or2_2``          1            ``regs`` 6
``sdff``   ``sdfxtp_2``       1            ``regs`` 2
``sdffr``  ``sdfrtp_2``       1            none
``xor2``   ``xor2_2``         1            none
``tie``    ``conb_1``         2            ``regs`` 4
=========  =================  ===========  =================

===================  =====  ===========================  ===================  ==================  ================
unit                 cells  island nearest the centroid  centroid to it (um)  farthest cell (um)  its island
===================  =====  ===========================  ===================  ==================  ================
``u_ahb``            52     ``cmdfifo1``                 155                  224                 ``cmdfifo1``
``u_clk_div``        2      ``engine2``                  140                  145                 ``engine2``
``u_cmd_fifo``       222    ``cmdfifo1``                 64                   179                 ``seqtable9``
``u_core_rst_sync``  3      ``roth1``                    99                   101                 ``roth1``
``u_curv_a``         1      ``roth2``                    70                   70                  ``roth2``
``u_curv_b``         1      ``engine2``                  142                  142                 ``engine2``
``u_engine``         709    ``seqtable8``                110                  256                 ``seqtable1``
``u_gearbox``        472    ``gearbox1``                 80                   209                 ``roth1``
``u_regs``           255    ``regs``                     130                  256                 ``seqtable8``
``u_rot_h``          559    ``seqtable5``                152                  190                 ``roth1``
``u_rot_v``          559    ``seqtable6``                111                  219                 ``roth7``
``u_rsp_fifo``       166    ``cmdfifo1``                 119                  222                 ``cmdfifo1``
``u_run_phase``      1      ``engine5``                  183                  183                 ``engine5``
``u_run_rate``       1      ``engine6``                  56                   56                  ``engine6``
``u_sched``          181    ``regs``                     77                   218                 ``regs``
``u_seq_table``      7296   ``seqtable3``                115                  240                 ``seqtable6``
``u_sincos``         356    ``sincos1``                  81                   212                 ``roth7``
``u_start_phase_a``  1      ``startphasea1``             10                   10                  ``startphasea1``
``u_start_phase_b``  1      ``engine1``                  168                  168                 ``engine1``
``u_start_rate_a``   1      ``startratea1``              6                    6                   ``startratea1``
``u_start_rate_b``   1      ``roth3``                    170                  170                 ``roth3``
===================  =====  ===========================  ===================  ==================  ================

.. spare islands: generated text ends

No change has taken a spare of the 1.5 layout, so every spare is free. ``make spare-islands``
reads the final DEF of the build, and on the DEF of a layout whose change has taken spares it
fails, as it must, on every net that joins a taken spare to the design.

Checks
------

``HANDOFF_BUILD`` names the build folder (``build/bsync`` by default), ``HANDOFF_VIEWS`` its views
(``HANDOFF_BUILD/handoff``) and ``HANDOFF_WORK`` the folder of the results
(``build/handoff_checks``). ``make handoff-views`` writes the views of another build into
``HANDOFF_WORK/views`` with ``flow/views.tcl`` (``VIEW_BUILD``, ``VIEW_HANDOFF``) and links its
GDS, netlist and scan order there. ``make final-checks`` runs every check and its bad input.

==================  ===================================================  ========================================
target              proves                                               bad input (target)
==================  ===================================================  ========================================
``eq-final``        the routed netlist, without fill, tap, decap and     ``hresp``'s buffer made an inverter; the
                    diode cells and with the scan outputs as plain       checker must answer not equivalent at
                    wires, is equivalent to the RTL with ``scan_en`` 0;  ``hresp`` (``eq-final-bad``)
                    only exit 0 passes
``gate-sim``        the bench's workload, ahb and core_reset runs pass   the same netlist copy; the ahb run must
                    on the routed netlist and print the same FIGURE      end ``BENCH FAIL`` (``gate-sim-bad``)
                    lines as on the RTL
``handoff-check``   every view present; LEF pins are the netlist's       a LEF copy with ``hresp`` renamed; it
                    ports and the GDS labels, on their pin shapes;       must add exactly the two pin failures
                    obstructions cover met1 to met4; the power pins are  (``handoff-check-bad``)
                    the met5 straps of the DEF; each Liberty has every
                    port, supply pins, arcs on every port that func
                    does not hold and that something loads, its clock
                    tree paths equal to the session's insertion (to
                    1 ps) and to the figures report (to 0.15 ns, which
                    covers the input driving cell there); ff
                    clock-to-output below 0.75 of ss with tt between;
                    each SDF parses whole, names its corner's voltage
                    and temperature, matches the netlist's instances
                    and orders ss, tt and ff; SPEF headers; scan order
``spare-islands``   every unit cell of the final DEF within 300 um of a  a layout whose only island stands
                    spare island, every spare input on a spare tie net,  2,025 um from a unit's cell
                    no spare output used and no spare resized            (``spare-islands-bad``)
==================  ===================================================  ========================================

The equivalence check leaves glitches and crossings unchecked, since the block has several clocks,
so glitches on clocks and resets are left to the timing and crossing checks. The gate-level runs use
the kit's functional cell models without delays, the testbench's register models with
nonblocking updates (so that a flop on a short clock branch cannot pass its new value on within
the same edge) and the kit's SRAM models made quiet, as in the scan simulation. Every register
and memory of ``bsync`` starts from a random two-state value (``GATE_SEED``, 1 by default). The
ahb and core_reset runs print only ``FIGURE cycles``, so for them the bench's own judgement of
every response and beat carries the comparison. The SDF is not annotated in these runs.

Results of ``make final-checks`` on the release build of 1.5 (flow of ``80a7314``), so on the
views that ``make final`` wrote into ``build/bsync/handoff``. Three checks passed and the hand-off
check failed once:

==========================  ===================================================================
target                      result
==========================  ===================================================================
``eq-final``                equivalent to the RTL, exit 0, on the netlist with its 1,017
                            clock-gate copies merged into their 67 gates (8 SRAMs compared at
                            their pins)
``gate-sim``                all six runs ``BENCH PASS``, FIGURE lines alike (workload with
                            2.000 samples per cycle, latency 14 and spread 0, ahb and
                            core_reset 1 line each)
``handoff-check``           1 failure: ``clk_core insertion with the derates 0.371 to 3.452 ns,
                            figures report 0.673 to 3.786 ns, 0.302 ns later at the first
                            sink`` at ss, over the 0.15 ns that the check allows for the input
                            driving cell (section Open items); every other item passed,
                            ``east_clk`` among the ports with arcs in each Liberty
``spare-islands``           every rule met, farthest unit cell 256 um from its island
==========================  ===================================================================

Each bad input failed as intended, with these lines:

=======================  ========================================================================
target                   what it printed
=======================  ========================================================================
``eq-final-bad``         the checker answered not equivalent with exit 1 and named the output
                         ``hresp`` as the difference
``eq-merge-bad``         exit 2 on both copies: ``gate_copy_10_u_rot_h_u_icg_u_cell: SCE from
                         ('_00898_', False), its gate's from ('scan_en', False)`` (test enable
                         rewired) and ``gate_copy_10_u_rot_h_u_icg_u_cell: GATE from
                         ('reshaped_enable', False), its gate's from ('_00898_', False)`` (enable
                         reshaped)
``gate-sim-bad``         the ahb run ended ``BENCH FAIL`` after ``TB ERROR 24.0 ns: hreadyout 1
                         hresp 1 while hresetn is low``
``handoff-check-bad``    exactly two added failures, ``LEF signal pins are the netlist's ports
                         (325 and 325): LEF only hresp_n; netlist only hresp`` and ``GDS pin
                         labels are the LEF pins (327 and 327): GDS only hresp; LEF only
                         hresp_n``
``spare-islands-bad``    ``FAIL  u_far: a cell 2025 um from the nearest island, over 300 um``
=======================  ========================================================================

The whole sign-off run of the release build of 1.5 read SIGNOFF FAIL: 27 checks passed and two
failed, crossings and goals (section Open items). It proved 173 outputs and the next states of
10,848 registers equal to the synthesized netlist, and passed LVS (197 of 197 items), DRC
(0 violations), antenna, routing, slack and clocks. The gate-level runs were not repeated with
``GATE_SEED=2`` on this layout.

Open items
----------

The release build of 1.5 is not signed off. Two checks of its whole sign-off run fail:

* Crossings. 1,536 crossings from the command FIFO's words (``u_cmd_fifo.storage``, hclk) to the
  register block's one-hot entry select (``u_regs.entry_select``, clk_core) have no entry in the
  sign-off configuration of ``80a7314``. The retiming decodes the entry as the register block
  takes a command, so the command words now reach the entry select beside the command registers,
  which the configuration lists. Commit ``8245ebd`` lists the entry select with them, and the
  crossings check has not been run again on this build since.
* Goals. The workload power is 106.40 mW against the goal of 104.0 mW (section Supplies). Every
  other goal is met, the cell area with 598,393 um2 under 600,000 um2.

The clock report of ``make reports`` fails on clk_core's insertion at ss: 3.605 ns without the
derate and 3.786 ns with it, against the 3.5 ns of the specification (section Clocks). It drives
the clock ports through the constraints' ``buf_4``, and the clk_core port's net runs 418 um to the
root mux, so the latest sink ends 0.32 ns later than the 3.288 ns of the views, which have no
driving cell. For the same reason the hand-off check fails on the Liberty of ss, whose first
clk_core sink lies 0.302 ns before the figures report's, over the 0.15 ns that it allows for the
driving cell (section Checks). The insertion that the chip sees therefore rests on its own driver
of ``clk_core``. The sign-off's clocks check passes all 16 items.

The skews of the clock report stay within the 0.6 ns target, but no longer within 0.5 ns as in
release 1.4: at ss with the late derate clk_core has 0.589 ns in both modes, so the three trees in
shift have 0.589 ns too and a chip-level change to the clock ports' drivers or loads has 0.011 ns
of room there. clk_half has 0.095 ns and hclk 0.476 ns at ss (0.421 and 0.333 ns in release 1.4).
The sign-off's least setup slack is 0.260 ns at ss in func, on the register block's read-back
(``u_regs.command_address[2]`` to ``u_regs.response_data[4]``), and its least hold 0.055 ns at ff
at the ``east_data[25]`` port. The SRAMs have a typical view only, so every SRAM figure at ss and
ff is the typical one derated (section Views).

Release 1.4's layout went through a route mend stage (``5_5_mend``, between the power stage and
``6_final``), which applied two remedies listed for that layout, a diode on one met4 net and an
mcon keep-out on the tie net of one spare ``xor2_2``, each for a fault that the sign-off found and
the layout tool's own checks passed. The flow of 1.5 has no such stage and no listed remedy. The
layout stages read the platform's cell LEF, which the sign-off reads too, so the layout tool's
antenna ratios are the rule's and the router keeps its vias clear of the cells' own cuts (Closure
of the known risks, section Route mend). The sign-off's antenna and routing checks pass on the 1.5
layout. Wires drawn after a stage's last repair are judged by those checks alone, so a metal
change must be read by them again.
