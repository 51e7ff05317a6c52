Nautical-BSYNC hand-off
=======================

``bsync`` is delivered to the chip as one hard macro of 3012.08 x 1890.36 um with 325 signal
pins and two supplies. The chip takes the layout of release 1.4, whose views ``make final``
writes into ``build/bsync/handoff``. Each timing corner is written in a layout-tool session of its
own, with its own extraction, so that no view carries another corner's delays.

Figures on this page come from the release build (flow of ``21f9e5f``, ``make final`` at 8
threads), from the reports that ``make reports``, ``make clock-figures`` and ``make run-figures``
wrote on it and from its whole sign-off run, unless a figure names another run.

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
cut. In the SDF 6,031 IOPATH rows of non-unate cells (such as ``xor2``)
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
stop at 0.04 ns of input slew, and the layout reaches up to 0.150 ns at ss (SRAM slew report of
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
that runs the SRAMs harder than 5 mW each must repeat it. The sign-off of the release build
measured a static drop of 0.348% on ``vccd1`` (6.26 mV, limit 3%) and 0.261% on ``vssd1``
(4.71 mV), and its power check gave 87.98 mW in the workload run at the typical corner, under the
90.0 mW goal of release 1.4 (Nautical-BSYNC specification, section Power). The SRAMs draw
31.71 mW less than in release 1.3, since port 0's clock is gated and port 1's is tied low (section
Clocks):

=============  ===========  ===========
group          1.4 (mW)     1.3 (mW)
=============  ===========  ===========
clock          17.17        16.46
sequential     13.39        13.49
combinational  14.99        15.72
SRAMs          42.44        74.15
total          87.98        119.82
=============  ===========  ===========

Of the 1.4 total, 26.71 mW is internal, 21.14 mW switching and 0.13 mW leakage power, and 40 mW the
5 mW for each SRAM that the limits add to their Liberty. The 1.3 column is the sign-off of the
release 1.3 base (``make final`` at ``68f08ec``).

Clocks
------

==========  ========  ===========================================================================
clock       period    relationship
==========  ========  ===========================================================================
clk_core    12.0 ns   port; the datapath and, each through its own clock gate, the SRAMs
clk_half    24.0 ns   divided by 2 on the block by a register on the clk_core root, beside the
                      root mux; synchronous to clk_core and timed both ways
east_clk    24.0 ns   clk_half forwarded from its tree to the east port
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
each corner's view session prints them (``views_<corner>.log``). The clk_core pin's clock tree
paths take in the clk_half registers, which the divider clocks from it. clk_half's latest
register comes after clk_core's, so the maximum is the clk_half register
``u_gearbox.east_data[37]`` and the minimum the divider register (``u_clk_div.divided$_DFF_P_``) at
every corner. hclk's maximum is the lockup latch ``scan_lockup_0_0``, which has a leaf of its own.
``east_clk`` is the arrival at the east port after the clk_core edge.

================  ===========  ============  ===========  ============  ===========
corner            clk_core     clk_core      hclk         hclk          east_clk
                  min (ns)     max (ns)      min (ns)     max (ns)      (ns)
================  ===========  ============  ===========  ============  ===========
``ss_100C_1v60``  0.3935       3.2804        1.0158       1.3327        3.3321
``tt_025C_1v80``  0.2253       1.7524        0.5518       0.7272        1.7605
``ff_n40C_1v95``  0.1554       1.1438        0.3646       0.4750        1.1514
================  ===========  ============  ===========  ============  ===========

The views carry no driving cell on the clock ports. With the constraints' ``buf_4`` at the port
each tree's latest sink sees its clock 0.07 to 0.09 ns later at ss, which the second table
includes. It gives each tree's latest sink in each mode and corner, without the derates and with
them, from the clk_core port (the hclk port for hclk, the scan_clk port in shift), as ``make
clock-figures`` wrote them (``reports/clock_figures_<mode>_<corner>.txt``). Its func figures at ss
and ff agree with the clock report of ``make reports`` to 1 ps.

================  =====  ==============  ==============  ==============
corner            mode   clk_core (ns)   clk_half (ns)   hclk (ns)
================  =====  ==============  ==============  ==============
``ss_100C_1v60``  func   3.232 / 3.394   3.351 / 3.518   1.426 / 1.498
``ss_100C_1v60``  shift  3.517 / 3.693   3.603 / 3.783   3.474 / 3.648
``tt_025C_1v80``  func   1.743 / 1.831   1.790 / 1.879   0.776 / 0.815
``tt_025C_1v80``  shift  1.899 / 1.994   2.002 / 2.102   1.888 / 1.983
``ff_n40C_1v95``  func   1.146 / 1.203   1.168 / 1.226   0.506 / 0.532
``ff_n40C_1v95``  shift  1.250 / 1.312   1.321 / 1.387   1.231 / 1.293
================  =====  ==============  ==============  ==============

The model writer does not carry a clock generated on an output, so ``flow/views.tcl`` adds an arc to
the ``east_clk`` pin of each Liberty after the model is written. The arc runs from the rising edge
of clk_core (``rising_edge``, ``non_unate``) and holds the corner's arrival and transition at the
port, without derates, as the view log prints them. Both edges of ``east_clk`` count from the
clk_core edge that launches them through the divider, the falling one launched a clk_core period
after the rising one. A clock that the chip generates on the pin therefore takes its latency from
the arc, and none has to be set by hand. The values are scalars taken at the 0.020 pF load of the
constraints, so they follow neither the chip's load on ``east_clk`` nor the transition of its
clk_core. In func the port leaves 0.05 ns after the latest clk_half register at ss (3.332 against
2.880 to 3.280 ns in the view session), a mux and the port buffer after the clk_half trunk where the
registers have a leaf. The delay for hold at the port in shift mode sits on the mux's test_mode
branch, which func never selects (Clocks, section clk_half and east_clk); in release 1.1 it delayed
the port in both modes, to 4.299 ns at ss.

================  ===========  ===========  ===============  ===============
corner            rise (ns)    fall (ns)    rise transition  fall transition
                                            (ns)             (ns)
================  ===========  ===========  ===============  ===============
``ss_100C_1v60``  3.3321       3.6557       0.1526           0.0974
``tt_025C_1v80``  1.7605       1.9763       0.0916           0.0544
``ff_n40C_1v95``  1.1514       1.2593       0.0664           0.0390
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
over each group, as ``python3 scripts/pin_timing.py build/bsync/handoff`` lists them. The last
row subtracts the rise value of the ``east_clk`` arc.

==========================================  ==================  ================  ================
figure                                      ss (ns)             tt (ns)           ff (ns)
==========================================  ==================  ================  ================
west setup, hold                            2.039, 1.467        0.942, 0.804      0.474, 0.574
``core_rst_n`` setup, hold                  -0.308, 1.159       -0.259, 0.709     -0.232, 0.487
AHB input setup, hold                       2.666, 0.239        1.454, 0.135      1.009, 0.117
AHB clock to output                         2.182 - 2.940       1.146 - 1.548     0.750 - 1.008
east clock to output from clk_core          7.117 - 8.968       3.725 - 4.637     2.457 - 2.995
east outputs after ``east_clk`` leaves      3.785 - 5.636       1.964 - 2.876     1.305 - 1.844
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
to the next. A synchronizer's first stage must not end its tree's run ahead of a lockup latch,
since the latch would load its net. The shift round of the ECO (stage ``5_3_eco``) therefore
reorders the routed chains: the nearest earlier flop of the same run is moved in behind such a
first stage by moving the heads of the routed scan links, and the stitch and the clock trees stay
as placed. On the release build the round made one move, in chain 0, where
``u_rsp_fifo.u_sync_write_pointer.stage2[2]`` now follows
``u_rsp_fifo.u_sync_write_pointer.stage1[0]`` ahead of ``scan_lockup_0_0`` and 3 scan links got a
new driver. ``scan_chains.txt`` is the chain list that the round leaves
(``5_3_eco.scan_chains.txt``) and gives each chain from ``scan_in[N]`` to ``scan_out[N]`` as
``chain N MEMBERS NAME ...``, lockup latches included. The shift length of a chain is its number
of flops.

=====  =======  =====  ===================================================================
chain  members  flops  trees
=====  =======  =====  ===================================================================
0      1293     1292   274 hclk flops, ``scan_lockup_0_0``, then clk_core
1      1292     1292   clk_core
2      1293     1293   clk_core
3      1292     1292   clk_core
4      1292     1292   clk_core
5      1293     1293   clk_core
6      1292     1292   clk_core
7      1294     1293   clk_core, ``scan_lockup_7_1``, then the 170 clk_half flops
=====  =======  =====  ===================================================================

``make sim-scan`` shifts a pattern through every chain of the final netlist and
``make sim-scan-bad`` fails on a copy with chain 3 one flop short. On the netlist of the release
build, with the reordered chain list, every chain passed in two-state and four-state simulation,
and the short copy failed in both as intended, its pattern leaving chain 3 after 1291 cycles
instead of 1292.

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

The text below is that of the release build (flow of ``21f9e5f``), written by
``scripts/spare_islands.py`` on its final DEF as ``make spare-islands`` runs it, which found every
rule met.

.. spare islands: generated text begins

Generated by ``scripts/spare_islands.py`` from ``build/bsync/final/bsync.def``, built by the flow of
commit ``21f9e5f``: 351 spare cells in 26 islands.

================  ================  =====  ===========  ===========================================================
island            centre x, y (um)  cells  spread (um)  units served, farthest cell (um)
================  ================  =====  ===========  ===========================================================
``runphase1``     875.6, 1453.3     13     23.4         u_seq_table 197, u_start_phase_a 12, u_run_phase 12
``curva1``        944.7, 459.3      13     19.6         u_curv_a 16, u_start_rate_a 15
``seqtable4``     969.6, 1140.7     13     30.1         u_seq_table 206, u_sched 97, u_engine 85
``seqtable2``     984.7, 887.3      13     16.5         u_seq_table 207, u_sched 161
``seqtable12``    1039.5, 1337.8    13     15.8         u_seq_table 223, u_sched 133
``seqtable1``     1137.3, 713.7     13     18.3         u_seq_table 226, u_sched 221, u_engine 104
``seqtable7``     1186.8, 1010.8    13     17.1         u_seq_table 231, u_sched 231, u_regs 225, u_engine 202
``seqtable5``     1216.5, 1296.8    13     20.6         u_seq_table 220, u_sched 156, u_engine 84
``seqtable8``     1352.2, 613.7     13     17.9         u_seq_table 209, u_engine 117
``seqtable6``     1388.7, 1463.8    13     17.0         u_rsp_fifo 234, u_regs 218, u_seq_table 213, u_engine 209,
                                                        u_sched 180
``seqtable11``    1441.9, 791.1     13     17.1         u_seq_table 235, u_sched 234, u_engine 209
``cmdfifo1``      1471.7, 1741.6    13     15.0         u_rsp_fifo 246, u_cmd_fifo 188, u_regs 176, u_ahb 166
``regs``          1497.3, 1152.4    26     27.0         u_engine 247, u_seq_table 233, u_sched 216, u_regs 214,
                                                        u_gearbox 126
``seqtable9``     1593.0, 704.7     13     21.2         u_seq_table 227, u_curv_b 215, u_engine 118
``seqtable10``    1611.1, 1388.5    13     19.4         u_rsp_fifo 246, u_seq_table 212, u_engine 200, u_sched 180,
                                                        u_run_rate 165, u_regs 163
``seqtable3``     1678.3, 911.4     13     18.3         u_engine 251, u_sched 248, u_rot_h 244, u_seq_table 229,
                                                        u_clk_div 229, u_core_rst_sync 227, u_rot_v 208
``engine1``       1840.6, 1254.3    13     23.4         u_engine 252, u_sched 248, u_gearbox 238, u_seq_table 222,
                                                        u_sincos 204
``roth3``         1984.3, 885.5     13     14.7         u_rot_v 204, u_rot_h 169
``engine2``       2071.5, 1077.3    13     18.6         u_gearbox 239, u_sincos 201, u_engine 192, u_rot_h 166
``rotv2``         2155.1, 786.5     13     15.9         u_rot_h 171, u_rot_v 141, u_sincos 136, u_start_rate_b 105
``startphaseb1``  2241.0, 1252.2    13     11.8         u_sincos 191, u_start_phase_b 5
``roth2``         2260.7, 956.2     13     17.9         u_sincos 196, u_rot_h 172, u_gearbox 143, u_rot_v 141
``gearbox2``      2399.9, 1085.5    13     11.6         u_sincos 238, u_rot_h 167, u_gearbox 6
``rotv1``         2537.0, 728.8     13     14.9         u_rot_v 193
``roth1``         2653.1, 999.1     13     19.4         u_rot_v 193, u_rot_h 167, u_gearbox 134
``gearbox1``      2882.6, 935.3     13     17.6         u_gearbox 149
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
``u_ahb``            52     ``cmdfifo1``                 89                   166                 ``cmdfifo1``
``u_clk_div``        2      ``seqtable3``                227                  229                 ``seqtable3``
``u_cmd_fifo``       222    ``cmdfifo1``                 11                   188                 ``cmdfifo1``
``u_core_rst_sync``  3      ``seqtable3``                223                  227                 ``seqtable3``
``u_curv_a``         1      ``curva1``                   16                   16                  ``curva1``
``u_curv_b``         1      ``seqtable9``                215                  215                 ``seqtable9``
``u_engine``         709    ``engine1``                  77                   252                 ``engine1``
``u_gearbox``        472    ``roth1``                    104                  239                 ``engine2``
``u_regs``           159    ``regs``                     163                  225                 ``seqtable7``
``u_rot_h``          399    ``roth2``                    36                   244                 ``seqtable3``
``u_rot_v``          399    ``roth2``                    135                  208                 ``seqtable3``
``u_rsp_fifo``       166    ``cmdfifo1``                 192                  246                 ``seqtable10``
``u_run_phase``      1      ``runphase1``                12                   12                  ``runphase1``
``u_run_rate``       1      ``seqtable10``               165                  165                 ``seqtable10``
``u_sched``          181    ``regs``                     105                  248                 ``seqtable3``
``u_seq_table``      7296   ``seqtable7``                149                  235                 ``seqtable11``
``u_sincos``         271    ``engine2``                  46                   238                 ``gearbox2``
``u_start_phase_a``  1      ``runphase1``                12                   12                  ``runphase1``
``u_start_phase_b``  1      ``startphaseb1``             5                    5                   ``startphaseb1``
``u_start_rate_a``   1      ``curva1``                   15                   15                  ``curva1``
``u_start_rate_b``   1      ``rotv2``                    105                  105                 ``rotv2``
===================  =====  ===========================  ===================  ==================  ================

.. spare islands: generated text ends

No change has taken a spare of the 1.4 layout, so every spare is free. ``make spare-islands``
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

Results of ``make final-checks`` on the release build (flow of ``21f9e5f``), so on the views that
``make final`` wrote into ``build/bsync/handoff``. Every check passed:

==========================  ===================================================================
target                      result
==========================  ===================================================================
``eq-final``                equivalent to the RTL, exit 0, on the netlist with its 788
                            clock-gate copies merged into their 67 gates (8 SRAMs compared at
                            their pins)
``gate-sim``                all six runs ``BENCH PASS``, FIGURE lines alike (workload with
                            2.000 samples per cycle, latency 14 and spread 0, ahb and
                            core_reset 1 line each)
``handoff-check``           0 failures, ``east_clk`` among the ports with arcs in each Liberty
``spare-islands``           every rule met, farthest unit cell 252 um from its island
==========================  ===================================================================

Each bad input failed as intended, with these lines:

=======================  ========================================================================
target                   what it printed
=======================  ========================================================================
``eq-final-bad``         the checker answered not equivalent with exit 1 and named the output
                         ``hresp`` as the difference
``eq-merge-bad``         exit 2 on both copies: ``gate_copy_10_u_rot_h_u_icg_u_cell: SCE from
                         ('_02402_', False), its gate's from ('scan_en', False)`` (test enable
                         rewired) and ``gate_copy_10_u_rot_h_u_icg_u_cell: GATE from
                         ('reshaped_enable', False), its gate's from ('_02402_', False)`` (enable
                         reshaped)
``gate-sim-bad``         the ahb run ended ``BENCH FAIL`` after ``TB ERROR 24.0 ns: hreadyout 1
                         hresp 1 while hresetn is low``
``handoff-check-bad``    exactly two added failures, ``LEF signal pins are the netlist's ports
                         (325 and 325): LEF only hresp_n; netlist only hresp`` and ``GDS pin
                         labels are the LEF pins (327 and 327): GDS only hresp; LEF only
                         hresp_n``
``spare-islands-bad``    ``FAIL  u_far: a cell 2025 um from the nearest island, over 300 um``
=======================  ========================================================================

The whole sign-off run of the release build read SIGNOFF PASS with 29 checks passed. It proved
173 outputs and the next states of 10,347 registers equal to the synthesized netlist, and passed
LVS (198 of 198 items) and DRC (0 violations). The gate-level runs were not repeated with
``GATE_SEED=2`` on this layout.

Open items
----------

The sign-off passes every check on the release build (SIGNOFF PASS, 29 checks), so none of its
items is open. Its crossings check, which failed on the earlier build of ``e3325b7`` because the
first stage ``u_rsp_fifo.u_sync_write_pointer.stage1[0]`` fed the lockup latch
``scan_lockup_0_0``, passes since the ECO's shift round reorders chain 0 (section Test mode and
scan).

What remains are margins smaller than release 1.2's, which the release notes list with their
causes (Release notes, section Release 1.4, Margins). Every clock target is met, and
every skew of the clock report stays within 0.5 ns against the 0.6 ns target: at ss with the late
derate clk_core has 0.370 ns, clk_half 0.421 ns and the three trees in shift 0.468 ns, so a
chip-level change to the clock ports' drivers or loads has 0.13 ns of room on the shift skew.
hclk's skew, 0.333 ns at ss and 0.116 ns at ff, is larger than release 1.1's 0.171 and 0.061 ns.
clk_core's insertion keeps 0.27 ns to its 3.5 ns at ss (3.232 ns without the derate, 3.393 ns with
it). These are the clock report of ``make reports`` on the release build, which drives the clock
ports through the input driving cell of the constraints, so its figures lie above those of the
first clock table. The SRAMs have a typical view only, so every SRAM figure at ss and ff is the
typical one derated (section Views).

For integration, note that the route mend stage (``5_5_mend``, between the power stage and
``6_final``) repairs antennas once more on the detailed routes and then applies two remedies
listed for this layout, each for a fault that the sign-off found and the flow's own checks passed:

* A ``diode_2`` (``mend_diode_0``) beside ``rebuffer17383/A`` on ``net15520``. The sign-off read a
  met4 side-area ratio of 3071.81 against 2952.08 at that inv_1. The layout tool's antenna check
  divides by the gate area of every pin on the net, the diode's listed 0.4347 um2 included, and
  read 1114 there.
* The tie net ``spare_seqtable8_low_0`` routed again with mcon kept clear of the mcon of pin B of
  ``spare_seqtable8_xor2_0``, grown by the 0.19 um cut spacing (1358.795, 607.475 to 1359.345,
  608.025 um). The router had reached pin A of that ``xor2_2`` with an mcon 0.17 um from it.

Both remedies name this layout's cells, nets and coordinates. A metal change that takes a spare
of ``seqtable8`` or reroutes near ``net15520``, and any rebuilt layout, must therefore be read
again by the sign-off's antenna and routing checks, because the layout tool's own checks pass
both faults.
