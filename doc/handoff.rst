Nautical-BSYNC hand-off
=======================

``bsync`` is delivered to the chip as one hard macro of 3012.08 x 1890.36 um with 325 signal
pins and two supplies. The chip takes the ECO layout of release 1.3, the metal-only change made
on the routed base (Release 1.3 metal-only change). ``make eco-final`` writes its views into
``build/bsync_eco/handoff``. Each timing corner is written in a layout-tool session of its own, with
its own extraction, so that no view carries another corner's delays. ``make final`` still writes
the base's views into ``build/bsync/handoff``, and they are not delivered.

Figures on this page come from the ECO layout built by ``make eco-final`` with the flow of the
release commit ``68f08ec``, from its whole sign-off run and from the project's checks on that build
(``make eco-checks``), unless a figure names another run.

Views
-----

=======================  ==================================================  =====================================
file                     contents and how it is made                         checked by
=======================  ==================================================  =====================================
``bsync.gds``            layout with the kit's cells and the SRAMs merged,   ``handoff-check`` (labels), sign-off
                         pins on datatypes 16 and 20; streamed from the      (DRC, LVS)
                         ECO layout's final DEF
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
                         base, since the change adds no scan register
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
cut. In the SDF 6,111 IOPATH rows of non-unate cells (such as ``xor2``)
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
stop at 0.04 ns of input slew, and the layout reaches up to 0.254 ns at ss, so every SRAM setup,
hold and clock-to-output figure of the block is extrapolated from flat typical tables and is an
estimate.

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
that runs the SRAMs harder than 5 mW each must repeat it. The sign-off of the ECO layout measured
a static drop of 0.471% on ``vccd1`` (8.48 mV, limit 3%) and 0.315% on ``vssd1`` (5.67 mV), and its
power check gave 119.85 mW in the workload run at the typical corner, above the 119.0 mW goal of
release 1.3, which stays open (Release notes, section Release 1.3, Open items):

=============  ===========  ===========
group          1.3 (mW)     1.2 (mW)
=============  ===========  ===========
clock          16.46        16.61
sequential     13.51        13.44
combinational  15.72        15.79
SRAMs          74.15        74.15
total          119.85       119.99
=============  ===========  ===========

Of the 1.3 total, 58.33 mW is internal, 21.39 mW switching and 0.13 mW leakage power, and 40 mW the
5 mW for each SRAM that the limits add to their Liberty. The 1.2 column is the sign-off of release
1.2 (commit ``7f5a697``).

Clocks
------

==========  ========  ===========================================================================
clock       period    relationship
==========  ========  ===========================================================================
clk_core    12.0 ns   port; every SRAM and the datapath
clk_half    24.0 ns   divided by 2 on the block by a register on the clk_core root, beside the
                      root mux; synchronous to clk_core and timed both ways
east_clk    24.0 ns   clk_half forwarded from its tree to the east port
hclk        20.0 ns   port, asynchronous to clk_core and clk_half
scan_clk    50.0 ns   port, drives all three trees in shift mode only (``test_mode`` 1)
==========  ========  ===========================================================================

The chip balances its clock pins to the insertion below. The first table gives what the timing
model carries: rise edges, without derates, from a clock edge at the pin with no transition. The
clk_core pin's clock tree paths take in the clk_half registers, which the divider clocks from it;
clk_half now ends ahead of clk_core's latest register, so the maximum is a clk_core register, and
the minimum is the divider register (``u_clk_div.divided$_DFF_P_``) at every corner. ``east_clk``
is the arrival at the east port after the clk_core edge.

================  ===========  ============  ===========  ============  ===========
corner            clk_core     clk_core      hclk         hclk          east_clk
                  min (ns)     max (ns)      min (ns)     max (ns)      (ns)
================  ===========  ============  ===========  ============  ===========
``ss_100C_1v60``  0.392        3.213         1.015        1.357         3.388
``tt_025C_1v80``  0.224        1.739         0.553        0.744         1.788
``ff_n40C_1v95``  0.154        1.141         0.368        0.488         1.167
================  ===========  ============  ===========  ============  ===========

The views carry no driving cell on the clock ports. With the constraints' ``buf_4`` at the port
each tree's latest register sees its clock 0.07 to 0.09 ns later at ss, which the second table
includes. It gives each tree's latest register in each mode and corner, without the derates and
with them, from the clk_core port (the hclk port for hclk, the scan_clk port in shift). The ECO
build's own reports hold no such figures, since ``make eco-checks`` does not run the clock
judging, so the table comes from ``make clock-figures DUMP_DB=... REPORTS=...`` on a copy of the ECO
layout's ``6_final.odb``. Its func figures at ss and ff agree with the ECO build's clock report to
1 ps.

================  =====  ==============  ==============  ==============
corner            mode   clk_core (ns)   clk_half (ns)   hclk (ns)
================  =====  ==============  ==============  ==============
``ss_100C_1v60``  func   3.282 / 3.446   3.247 / 3.409   1.447 / 1.520
``ss_100C_1v60``  shift  3.565 / 3.743   3.383 / 3.553   3.563 / 3.741
``tt_025C_1v80``  func   1.775 / 1.864   1.742 / 1.830   0.792 / 0.832
``tt_025C_1v80``  shift  1.930 / 2.026   1.892 / 1.986   1.934 / 2.031
``ff_n40C_1v95``  func   1.165 / 1.223   1.145 / 1.202   0.519 / 0.545
``ff_n40C_1v95``  shift  1.268 / 1.331   1.258 / 1.321   1.266 / 1.329
================  =====  ==============  ==============  ==============

The model writer does not carry a clock generated on an output, so ``flow/views.tcl`` adds an arc
to the ``east_clk`` pin of each Liberty after the model is written. The arc runs from the rising
edge of clk_core (``rising_edge``, ``non_unate``) and holds the corner's arrival and transition
at the port, without derates, as the view log prints them. Both edges of ``east_clk`` count from
the clk_core edge that launches them through the divider, the falling one launched a clk_core
period after the rising one. A clock that the chip generates on the pin therefore takes its latency
from the arc, and none has to be set by hand. The values are scalars taken at the 0.020 pF load
of the constraints, so they follow neither the chip's load on ``east_clk`` nor the transition of
its clk_core. In func the port leaves 0.21 ns after the latest clk_half register at ss (3.388
against 3.023 to 3.178 ns), a mux and the port buffer after the clk_half trunk where the registers
have a leaf. The delay for hold at the port in shift mode sits on the mux's test_mode branch, which
func never selects (Clocks, section clk_half and east_clk); in release 1.1 it delayed the port in
both modes, to 4.299 ns at ss.

================  ===========  ===========  ===============  ===============
corner            rise (ns)    fall (ns)    rise transition  fall transition
                                            (ns)             (ns)
================  ===========  ===========  ===============  ===============
``ss_100C_1v60``  3.3880       3.6982       0.1341           0.0890
``tt_025C_1v80``  1.7883       2.0012       0.0812           0.0500
``ff_n40C_1v95``  1.1670       1.2741       0.0592           0.0363
================  ===========  ===========  ===============  ===============

Reset sequence
--------------

Both resets are active low and must be held for at least 300 ns (25 clk_core and 15 hclk cycles).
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
over each group, as ``python3 scripts/pin_timing.py build/bsync_eco/handoff`` lists them. The last
row subtracts the rise value of the ``east_clk`` arc.

==========================================  ==================  ================  ================
figure                                      ss (ns)             tt (ns)           ff (ns)
==========================================  ==================  ================  ================
west setup, hold                            1.579, 1.918        0.713, 1.045      0.339, 0.697
``core_rst_n`` setup, hold                  -1.281, 2.084       -0.793, 1.169     -0.554, 0.785
AHB input setup, hold                       2.064, 0.262        0.919, 0.138      0.519, 0.115
AHB clock to output                         2.171 - 2.885       1.154 - 1.536     0.753 - 1.007
east clock to output from clk_core          7.073 - 8.915       3.743 - 4.626     2.445 - 3.033
east outputs after ``east_clk`` leaves      3.685 - 5.527       1.955 - 2.838     1.278 - 1.866
==========================================  ==================  ================  ================

The base's views give the same figures to 1 ps. The page of release 1.2 still carried the
figures of the release 1.1 views here (west setup and hold 2.832 and 1.826 ns, east clock to
output 9.594 to 10.984 ns at ss), so no 1.2 figures of this table exist to set beside these.

Test mode and scan
------------------

In shift ``test_mode`` and ``scan_en`` are 1 and scan_clk drives the three clock roots. The reset
synchronizers are bypassed, the east registers' clear is held off and ``scan_en`` is the test
enable of every clock gate. Outside test the chip holds ``test_mode``, ``scan_en``, ``scan_clk``
and ``scan_in`` low.

Every register except the synchronizers' first stages and the spare flops is a scan register. ``flow/scan_stitch.tcl``
orders them by clock tree (hclk, clk_core, clk_half), each tree in columns of 100 um from west to
east, up and down in turn, cuts the list into eight chains of equal length, and places a lockup
latch where a chain passes from one tree to the next. No chain ends on a synchronizer's first
stage. ``scan_chains.txt`` lists each chain from ``scan_in[N]`` to ``scan_out[N]`` as
``chain N MEMBERS NAME ...``, lockup latches included. The shift length of a chain is its
number of flops.

=====  =======  =====  ===================================================================
chain  members  flops  trees
=====  =======  =====  ===================================================================
0      1292     1291   274 hclk flops, ``scan_lockup_0_0``, then clk_core
1      1291     1291   clk_core
2      1291     1291   clk_core
3      1292     1292   clk_core
4      1291     1291   clk_core
5      1291     1291   clk_core
6      1291     1291   clk_core
7      1293     1292   clk_core, ``scan_lockup_7_1``, then the 170 clk_half flops
=====  =======  =====  ===================================================================

``make sim-scan`` shifts a pattern through every chain of the final netlist and
``make sim-scan-bad`` fails on a copy with chain 3 one flop short. On the ECO layout's netlist
(``make eco-checks``) every chain passed in two-state and four-state simulation. The short copy
was not run on the 1.3 builds; on the final layout of 1.2 it failed as intended, its pattern
leaving chain 3 after 1291 cycles instead of 1292.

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

The text below is that of the 1.4 flow at commit ``8aacef2``, not of the 1.3 ECO layout. ``make
final`` on that commit placed the islands and routed the layout, but stopped in the power stage's
recheck at ss in both modes, on one net whose box holds no spare. The power stage had resized
its driver ``rebuffer17463`` from ``buf_2`` to ``clkbuf_1`` and its load ``antbuf22700`` from
``buf_16`` to ``clkbuf_1``, and the antenna repair after the stage's reroute hung an ``inv_16``
and a diode on it. The driver then read 1.54 ns at its output and three load pins and 0.08 pF,
against 1.5 ns and its own 0.08 pF, over 356.6 um of routed wire. So there is no final DEF, and
the script wrote the text from the last database that the run kept, ``5_3_eco``
(``scripts/spare_islands.py build/bsync/5_3_eco.def --commit 8aacef2 --doc doc/handoff.rst``). The
power stage's DEF, written ahead of the recheck, has every spare where ``5_3_eco`` has it. The
clock and route stages had moved 60 spares by up to 14.7 um from where ``3_4_spares`` put them.

.. spare islands: generated text begins

Generated by ``scripts/spare_islands.py`` from ``build/bsync/5_3_eco.def``, built by the flow of
commit ``8aacef2``: 351 spare cells in 26 islands.

================  ================  =====  ===========  ===========================================================
island            centre x, y (um)  cells  spread (um)  units served, farthest cell (um)
================  ================  =====  ===========  ===========================================================
``runphase1``     873.5, 1450.4     13     15.6         u_seq_table 201, u_run_phase 7, u_start_phase_a 7
``curva1``        946.1, 459.5      13     14.4         u_start_rate_a 15, u_curv_a 8
``seqtable4``     969.3, 1141.4     13     29.2         u_seq_table 206, u_sched 167, u_engine 91
``seqtable2``     985.3, 886.9      13     15.8         u_seq_table 207, u_sched 161
``seqtable12``    1040.4, 1337.4    13     14.5         u_seq_table 221, u_sched 133
``seqtable1``     1137.8, 714.1     13     17.3         u_seq_table 231, u_sched 220, u_engine 106
``seqtable7``     1185.4, 1011.0    13     21.4         u_sched 230, u_seq_table 226, u_regs 225, u_engine 206
``seqtable5``     1217.5, 1295.8    13     15.4         u_seq_table 222, u_sched 156, u_engine 89
``seqtable8``     1353.7, 613.5     13     17.9         u_seq_table 212, u_engine 119
``seqtable6``     1388.5, 1461.9    13     20.3         u_rsp_fifo 231, u_regs 226, u_seq_table 221, u_sched 176,
                                                        u_engine 148
``seqtable11``    1441.4, 790.5     13     18.2         u_sched 234, u_engine 227, u_seq_table 224
``cmdfifo1``      1473.7, 1741.6    13     12.5         u_rsp_fifo 246, u_cmd_fifo 185, u_regs 176, u_ahb 164
``regs``          1496.6, 1153.6    26     27.0         u_engine 245, u_seq_table 234, u_sched 225, u_regs 215,
                                                        u_gearbox 132
``seqtable9``     1593.0, 703.0     13     19.6         u_seq_table 214, u_curv_b 212, u_engine 110
``seqtable10``    1612.8, 1388.2    13     18.5         u_rsp_fifo 244, u_seq_table 220, u_engine 204, u_sched 180,
                                                        u_regs 164, u_run_rate 161
``seqtable3``     1678.5, 910.6     13     16.7         u_engine 251, u_sched 249, u_rot_h 245, u_clk_div 232,
                                                        u_core_rst_sync 228, u_seq_table 228, u_rot_v 209
``engine1``       1840.5, 1252.0    13     17.5         u_engine 251, u_sched 251, u_gearbox 236, u_seq_table 219,
                                                        u_sincos 210
``roth3``         1987.3, 885.5     13     13.8         u_rot_v 206, u_rot_h 170
``engine2``       2067.6, 1076.3    13     15.3         u_gearbox 234, u_sincos 196, u_rot_h 169, u_engine 110
``rotv2``         2155.3, 787.3     13     16.2         u_rot_h 152, u_rot_v 140, u_sincos 135, u_start_rate_b 104
``startphaseb1``  2241.8, 1252.9    13     12.6         u_sincos 193, u_start_phase_b 3
``roth2``         2259.9, 955.6     13     16.3         u_sincos 203, u_rot_h 167, u_gearbox 143, u_rot_v 140
``gearbox2``      2400.3, 1085.9    13     11.1         u_sincos 238, u_rot_h 167, u_gearbox 5
``rotv1``         2536.7, 729.4     13     16.2         u_rot_v 192
``roth1``         2653.6, 999.3     13     20.1         u_rot_v 195, u_rot_h 169, u_gearbox 131
``gearbox1``      2884.4, 934.6     13     19.5         u_gearbox 152
================  ================  =====  ===========  ===========================================================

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
``u_ahb``            52     ``cmdfifo1``                 88                   164                 ``cmdfifo1``
``u_clk_div``        2      ``seqtable3``                228                  232                 ``seqtable3``
``u_cmd_fifo``       222    ``cmdfifo1``                 9                    185                 ``cmdfifo1``
``u_core_rst_sync``  3      ``seqtable3``                222                  228                 ``seqtable3``
``u_curv_a``         1      ``curva1``                   8                    8                   ``curva1``
``u_curv_b``         1      ``seqtable9``                212                  212                 ``seqtable9``
``u_engine``         709    ``engine1``                  74                   251                 ``engine1``
``u_gearbox``        472    ``roth1``                    105                  236                 ``engine1``
``u_regs``           159    ``regs``                     163                  226                 ``seqtable6``
``u_rot_h``          399    ``roth2``                    36                   245                 ``seqtable3``
``u_rot_v``          399    ``roth2``                    134                  209                 ``seqtable3``
``u_rsp_fifo``       166    ``cmdfifo1``                 190                  246                 ``cmdfifo1``
``u_run_phase``      1      ``runphase1``                7                    7                   ``runphase1``
``u_run_rate``       1      ``seqtable10``               161                  161                 ``seqtable10``
``u_sched``          181    ``regs``                     108                  251                 ``engine1``
``u_seq_table``      7296   ``seqtable7``                150                  234                 ``regs``
``u_sincos``         271    ``engine2``                  50                   238                 ``gearbox2``
``u_start_phase_a``  1      ``runphase1``                7                    7                   ``runphase1``
``u_start_phase_b``  1      ``startphaseb1``             3                    3                   ``startphaseb1``
``u_start_rate_a``   1      ``curva1``                   15                   15                  ``curva1``
``u_start_rate_b``   1      ``rotv2``                    104                  104                 ``rotv2``
===================  =====  ===========================  ===================  ==================  ================

.. spare islands: generated text ends

The ECO layout of release 1.3 has the 15 islands of the 1.3 flow, 480 cells on a grid over the
band (``s1`` to ``s7``, ``n1`` to ``n6``, ``north`` and ``regs``), and took 12 of their spares
(Release 1.3 metal-only change, section Mapping onto the layout). A taken spare drives a net of
the change and is no longer free, so the free cells of those two islands are these:

==========  ===================================================  ====================================
island      taken by release 1.3                                 still free of those kinds
==========  ===================================================  ====================================
``regs``    ``nor2_0``, ``nor2_1``, ``nor2_2``, ``nor2_5``,      ``nor2_3``, ``nor2_4``, ``or2_0``,
            ``or2_1`` to ``or2_5``, ``mux2_1``, ``sdff_2``       ``mux2_0``, ``mux2_2``, ``mux2_3``,
                                                                 ``sdff_0``, ``sdff_1``, ``sdff_3``
``n3``      ``buf_1``                                            ``buf_0``, ``buf_2``, ``buf_3``
==========  ===================================================  ====================================

Every other spare of these two islands and every spare of the other 13 is free. ``make
spare-islands`` reads the base's DEF. On the ECO layout's DEF it fails, as it must, on every net
that joins a taken spare to the design.

Checks
------

``HANDOFF_BUILD`` names the build folder (``build/bsync`` by default), ``HANDOFF_VIEWS`` its views
(``HANDOFF_BUILD/handoff``) and ``HANDOFF_WORK`` the folder of the results
(``build/handoff_checks``). ``make handoff-views`` writes the views of another build into
``HANDOFF_WORK/views`` with ``flow/views.tcl`` (``VIEW_BUILD``, ``VIEW_HANDOFF``) and links its
GDS, netlist and scan order there. ``make final-checks`` runs every check and its bad input. ``make eco-checks`` runs ``eq-final``,
``gate-sim`` and ``handoff-check`` with ``HANDOFF_BUILD=build/bsync_eco`` and
``HANDOFF_WORK=build/handoff_checks_eco``, against the patched RTL and bench, with the two restart
runs added to ``gate-sim``.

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

The equivalence check runs with ``control_rule`` off, since the block has several clocks, so
glitches on clocks and resets are left to the timing and crossing checks. The gate-level runs use
the kit's functional cell models without delays, the testbench's register models with
nonblocking updates (so that a flop on a short clock branch cannot pass its new value on within
the same edge) and the kit's SRAM models made quiet, as in the scan simulation. Every register
and memory of ``bsync`` starts from a random two-state value (``GATE_SEED``, 1 by default). The
ahb and core_reset runs print only ``FIGURE cycles``, so for them the bench's own judgement of
every response and beat carries the comparison. The SDF is not annotated in these runs.

Results on the ECO layout of ``68f08ec``, from ``make eco-checks`` on the release build, so on
the views that ``make eco-final`` wrote into ``build/bsync_eco/handoff``:

==========================  ===================================================================
target                      result
==========================  ===================================================================
``eq-final``                equivalent to the patched RTL, exit 0, on the netlist with its 623
                            clock-gate copies merged into their 67 gates (8 SRAMs compared at
                            their pins)
``gate-sim``                all ten runs ``BENCH PASS``, FIGURE lines alike (workload with
                            2.000 samples per cycle, latency 14 and spread 0, ahb, core_reset
                            and both restart runs 1 line each)
``handoff-check``           0 failures, ``east_clk`` included among the ports with arcs in
                            each Liberty
``eco-bad``                 the restart run of the patched bench ends ``BENCH FAIL`` on the
                            base's netlist (counters read back nonzero after a restart), and
                            the stage stops on a pin off its named net and on a cell that is no
                            spare
==========================  ===================================================================

``make eco-checks`` runs none of ``eq-final-bad``, ``eq-merge-bad``, ``gate-sim-bad`` and
``handoff-check-bad``, and they were not run on the 1.3 builds. On the final layout of 1.2 (flow of
commit ``a539a08``) the first failed at ``hresp`` with exit 1, the merge stopped with exit 2, the
ahb run ended ``BENCH FAIL`` and the renamed LEF added exactly the two pin failures. The whole
sign-off run of the ECO layout proved 10,331 registers and 173 outputs equal to the patched
synthesis, passed LVS and DRC, and found no change to the frozen ports, cells, clock tree, pins,
outline, via4 or met5. The gate-level runs were not repeated with ``GATE_SEED=2`` on this layout.

Open items
----------

The workload power of 119.85 mW misses the 119.0 mW goal of release 1.3, and the ECO can change
nothing but the spares' wiring, so the base's power stage limits it. ``make reports`` fails its
crossing check on the base and the ECO layout, since 162 of the 179 clk_core registers that
exchange data with clk_half reach their root mux through delay cells, as in release 1.2.

hclk's skew keeps less margin to its 0.6 ns target than in release 1.1 (0.359 ns at ss against
0.171 ns), and clk_half's at ff (0.080 against 0.069 ns). Both are met. The crossing skew between
clk_core and clk_half keeps 0.33 ns to its 0.6 ns target (0.271 ns at ss) and clk_core's insertion
0.22 ns to its 3.5 ns (3.281 ns at ss), so a chip-level change to the clock ports' drivers or loads
has room. These are the ECO build's clock report, which drives the clock ports through the input
driving cell of the constraints, so its figures lie above those of the first clock table.
