Clocks
======

Nautical-BSYNC has three functional clocks. clk_core enters at the south pin gap and hclk at the
north AHB gap, and each passes a root mux that selects scan_clk in shift mode. clk_half is divided
from clk_core by the divider register ``u_clk_div.divided$_DFF_P_``, whose output is buffered by
``u_clk_div.u_buf`` and passes its own root mux. The specification (section Clocks) sets the
insertion delay at ss_100C_1v60, without the constraints' 5% late derate, at 3.5 ns for clk_core and
hclk and at 4.0 ns for clk_half, counted from the clk_core port through the divider, and the skew
at 0.6 ns in each domain and between clk_core and clk_half at every crossing pair.

==========  ==============================  ==================================================  ================
Clock       Root mux (cell in the netlist)  Sinks                                               Insertion target
==========  ==============================  ==================================================  ================
clk_core    ``u_clk_mux_core.u_cell``       9,885 registers, 67 clock gates of the netlist, 16  3.5 ns
                                            memory clock pins, 1 lockup latch
hclk        ``u_clk_mux_hclk.u_cell``       274 registers, 1 lockup latch                       3.5 ns
clk_half    ``u_clk_mux_half.u_cell``       170 registers                                       4.0 ns
==========  ==============================  ==================================================  ================

The trees are built by the flow's clock stage (``flow/cts.tcl`` with ``flow/gate_copies.tcl`` and
``flow/clock_tree.tcl``), not by the layout tool's tree builder, whose binary trees of six to ten
levels set the insertion of release 1.0 (section Budget of the release 1.0 trees below).

Structure
---------

Each tree is built from its sinks up. A level groups the sinks below it by location, splitting a
group along its longer side into shares of whole groups until it holds at most a count of sinks
within a half-perimeter span, and places a clkbuf_16 at each group's centroid. The groups of the
top level are hubs. Each hub is joined to the root by a trunk of its own: clkbuf_16 repeaters at
most 1,200 um apart along a vertical and then a horizontal run from the root, the first beside the
root. The last repeater of a trunk drives the hub's loads itself, so the hub needs no buffer of its
own. Where a root would drive more than eight trunks, fan buffers beside it share them out.

=====================  =================================  ============  ============================
Level                  Cell                               Group limit   clk_core on the final layout
=====================  =================================  ============  ============================
root mux               mux2_8 (resized from the netlist)  -             1
fan                    clkbuf_16                          8 trunks      7
trunk repeaters        clkbuf_16, 1,200 um apart at most  1 to 3        96 on 54 trunks
first level            clkbuf_16                          10 in 300 um  266, in 54 hub groups of 10
                                                                        in 600 um
gate copies            sdlclkp_4                          6 in 150 um   2,052 (the 67 gates of the
                                                                        netlist and 1,985 copies)
leaves                 clkbuf_16                          16 in 150 um  191, and 16 beside the
                                                                        memory clock pins
=====================  =================================  ============  ============================

clk_half and hclk have the same levels without the gate copies: leaves of 16 registers in 150 um,
hubs of 8 leaves in 600 um, and trunks from their roots. The clk_half root mux has six trunks and
hclk's six, so neither has fan buffers. The root muxes, the divider and its buffer are resized to
mux2_8, sdfxtp_4 and clkbuf_8, since each drives a root, and every cell and net of the trees is
marked dont_touch once built, so that the repairs that follow leave them as they stand.

The group limits follow from the stage delays below. A clkbuf_16 stays near 0.45 ns at ss up to
about 0.15 pF, which ten clkbuf_16 or gate copy inputs with 300 um of wire reach. A gate copy
(sdlclkp_4) drives six registers in 150 um, at most about 0.05 pF, which keeps their clock slew
under the sign-off's 150 ps at tt; copies of eight registers in 250 um (0.09 pF at most) left
1,272 register clock pins at up to 224 ps (runs/clock_trees.rst). The trunk spacing of 1,200 um is the longest whose slew stays near 0.4 ns: fewer,
longer segments are faster than more short ones, since each stage costs about 0.25 ns before
any wire (table repeated clkbuf_16 trunk under Budget of the release 1.0 trees). The hub span of
600 um bounds the wire that the last repeater drives beyond its segment.

Gate copies
~~~~~~~~~~~

The sequence table's 64 entries each have 114 registers, which the placement interleaves with
the other entries' across the read multiplexer's bit slices, about 1,000 by 600 um apart. The
rotators' two gates have 356 registers each along the band, and the register file's data gate 32.
Before the trees are built, each of the 67 gates is copied once per cluster of at most 6 of its
registers within 150 um, on the same enable and test enable, at the cluster's centroid, and every
copy and the original are sized to sdlclkp_4. A gated register then sits one gate copy behind a
first-level buffer, as an ungated register sits one leaf behind it. The copies are ordinary cells
of the netlist (``gate_copy_N_<gate>``). The sign-off's equiv and rtl checks prove clock gates as
enables. For the project's own proof of the routed netlist against the RTL with scan_en at 0,
``scripts/merge_gate_copies.py`` merges the copies back into their gates in the check's copy of
the netlist, once it has shown that each copy's enable, test enable and clock are its gate's
through buffers and pairs of inverters.

Balance
~~~~~~~

The trees are balanced at the clock stage on placed wires and once more on the routed database.

1. The lowest level of each tree that has buffers above the leaves, the first level, since the
   hubs have none: a buffer whose latest sink ends more than 0.12 ns ahead of the latest of its
   tree gets a delay cell at its input, chosen by the gap from clkbuf_1, clkdlybuf4s15_1,
   clkdlybuf4s25_1 and clkdlybuf4s50_1 (0.23, 0.41, 0.55 and 0.88 ns at ss into one clock buffer),
   the largest under the gap. The aim is the latest before any delay, so that no pass chases a buffer that
   overshot.
2. The 179 clk_core registers that exchange data with clk_half are aimed 0.1 ns ahead of the mean
   clk_half sink, so that the crossing skew keeps within 0.6 ns. The aim is never past 3.48 ns
   with the derates, since clk_core's 3.5 ns target is 3.675 ns with them and the routed tree and the
   delay cells' steps take up to 0.1 ns each. A leaf whose loads all wait gets its delay cell
   ahead of it, and other groups get a leaf of their own first.
3. On the routed database (``flow/eco.tcl``, func round), every clk_core clock pin more than
   0.40 ns ahead of the latest register gets a buffer ahead of it, the whole leaf where all its
   loads are early, aimed at the latest register before any cell; such a cell is a clkbuf_4,
   clkbuf_8 or clkbuf_16 by its load, for the 150 ps clock slew at tt. A clk_core crossing
   register that leads the latest clk_half sink by over 0.48 ns waits too, but not past 3.52 ns
   with the derates. On the final layout this round adds 3,359 cells, since a first-level
   buffer drives gate copies and leaves whose registers end up to 0.3 ns apart. The clk_half root
   waits only where clk_half leads its crossing registers by 0.15 ns or more, and never past
   3.8 ns with the derates, which keeps 0.2 ns of its target in hand.
4. The shift round realigns the three trees for scan_clk, whose means the func round has moved.

clk_half and east_clk
~~~~~~~~~~~~~~~~~~~~~

The divider, its next-state gate, its buffer and the clk_half root mux are placed beside the
clk_core root mux in the south pin gap, so that the divider's clock pin is the clk_core root net
itself (an early, unbalanced sink, 0.49 ns from the port at ss) and the clk_half trunks start on a
shortest way to their sinks. The divider's output then crosses the band once, on the clk_half
trunks. The forwarded ``east_clk`` port hangs on the clk_half tree like a register, so it leaves
the block within the clk_half tree's spread, and in shift it gets delay cells until it lies 0.7 ns
after the mean register arrival, for hold at the port. Its arc in each hand-off Liberty view is
described in the hand-off notes.

scan_clk in shift
~~~~~~~~~~~~~~~~~

In shift scan_clk reaches the three root muxes from its port in the south pin gap. The clk_core
and clk_half muxes stand beside it, and the hclk mux at the north gap is reached by a trunk of two
clkbuf_16 repeaters. The clk_half and hclk branches get delay cells beside their muxes, sized to
the gap, until the mean arrival of each tree lies within 0.12 ns of clk_core's (R9).

Planned paths
-------------

The planned stage delays come from ``sky130_fd_sc_hd__ss_100C_1v60.lib`` by the model of the
budget below (lumped load, Elmore wire delay), with the extracted clock-net wire figures of 0.432
ohm/um and 0.192 fF/um, and a group's net taken as 1.3 times its span. Each path takes one trunk
segment of 1,200 um and a hub at its full span. The tables are the unedited output of::

    python3 scripts/clock_plan.py --liberty $lib/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
        --ohm-per-um 0.432 --ff-per-um 0.192

.. table:: planned path, clk_core, gated register, ss_100C_1v60, one trunk segment

=============================================  =========  =======  =======  =======  =====  =====  =====  =======
stage                                          cell       wire um  load pF  slew in  cell   wire   slew   arrival
=============================================  =========  =======  =======  =======  =====  =====  =====  =======
port into the root mux                         buf_4      20       0.0089   0.000    0.040  0.000  0.067  0.040
root mux to the fan buffers and the divider    mux2_8     90       0.0664   0.067    0.399  0.002  0.211  0.441
fan buffer to the first repeaters of 8 trunks  clkbuf_16  90       0.0804   0.211    0.359  0.003  0.154  0.803
trunk repeater, one segment                    clkbuf_16  1200     0.2383   0.154    0.502  0.064  0.401  1.369
last repeater to a hub's first-level buffers   clkbuf_16  1380     0.3439   0.401    0.717  0.126  0.597  2.211
first-level buffer to gate copies              clkbuf_16  390      0.1171   0.597    0.559  0.013  0.211  2.784
gate copy to its registers                     sdlclkp_4  325      0.0761   0.211    0.592  0.006  0.370  3.382
=============================================  =========  =======  =======  =======  =====  =====  =====  =======

.. table:: planned path, clk_core, ungated register, ss_100C_1v60, one trunk segment

=============================================  =========  =======  =======  =======  =====  =====  =====  =======
stage                                          cell       wire um  load pF  slew in  cell   wire   slew   arrival
=============================================  =========  =======  =======  =======  =====  =====  =====  =======
port into the root mux                         buf_4      20       0.0089   0.000    0.040  0.000  0.067  0.040
root mux to the fan buffers and the divider    mux2_8     90       0.0664   0.067    0.399  0.002  0.211  0.441
fan buffer to the first repeaters of 8 trunks  clkbuf_16  90       0.0804   0.211    0.359  0.003  0.154  0.803
trunk repeater, one segment                    clkbuf_16  1200     0.2383   0.154    0.502  0.064  0.401  1.369
last repeater to a hub's first-level buffers   clkbuf_16  1380     0.3439   0.401    0.717  0.126  0.597  2.211
first-level buffer to leaf buffers             clkbuf_16  390      0.1538   0.597    0.600  0.020  0.262  2.831
leaf buffer to its registers                   clkbuf_16  195      0.0649   0.262    0.364  0.004  0.133  3.199
=============================================  =========  =======  =======  =======  =====  =====  =====  =======

.. table:: planned path, clk_half, register, ss_100C_1v60, one trunk segment

====================================================  =========  =======  =======  =======  =====  =====  =====  =======
stage                                                 cell       wire um  load pF  slew in  cell   wire   slew   arrival
====================================================  =========  =======  =======  =======  =====  =====  =====  =======
port into the root mux                                buf_4      20       0.0089   0.000    0.040  0.000  0.067  0.040
root mux to the fan buffers and the divider           mux2_8     90       0.0664   0.067    0.399  0.002  0.211  0.441
divider, clock to output                              sdfxtp_4   75       0.0220   0.211    0.827  0.000  0.133  1.268
divider buffer to the clk_half root mux               clkbuf_8   60       0.0166   0.133    0.257  0.000  0.078  1.525
clk_half root mux to the first repeaters of 6 trunks  mux2_8     80       0.0627   0.078    0.397  0.002  0.202  1.924
trunk repeater, one segment                           clkbuf_16  1200     0.2383   0.202    0.524  0.064  0.401  2.512
last repeater to a hub's leaf buffers                 clkbuf_16  1380     0.3281   0.401    0.700  0.117  0.567  3.329
leaf buffer to its registers                          clkbuf_16  195      0.0649   0.567    0.489  0.004  0.137  3.822
====================================================  =========  =======  =======  =======  =====  =====  =====  =======

A trunk of two segments adds about 0.5 ns, which the hubs that need only one make up as balance
delay. The plan thus puts the latest clk_core register near 3.4 ns and the latest clk_half register
near 3.8 ns, under their targets but with little in hand: clk_core's path has no stage to spare,
and clk_half's carries the divider's 1.1 ns of clock to output, buffer and root mux.

Figures of the final layout
---------------------------

The figures come from the final layout of commit ``0217bdd`` (``make final``, then ``make
clock-figures``, which runs ``flow/clock_judge.tcl`` for each mode and corner in a session of its
own on extracted wires). Times are ns from the clk_core port (from the hclk port for hclk, and from
the scan_clk port in shift), without the derates unless marked. In shift each tree carries
scan_clk.

.. table:: clock arrival at the sinks, final layout of 0217bdd

   =====  ============  ========  ======  =======  ========  =====
   mode   corner        tree      latest  derated  earliest  skew
   =====  ============  ========  ======  =======  ========  =====
   func   ss_100C_1v60  clk_core  3.373   3.542    3.029     0.344
   func   ss_100C_1v60  clk_half  3.735   3.921    3.549     0.186
   func   ss_100C_1v60  hclk      1.969   2.067    1.805     0.163
   func   tt_025C_1v80  clk_core  1.891   1.985    1.639     0.251
   func   tt_025C_1v80  clk_half  1.995   2.095    1.897     0.098
   func   tt_025C_1v80  hclk      1.073   1.127    0.990     0.083
   func   ff_n40C_1v95  clk_core  1.261   1.325    1.071     0.190
   func   ff_n40C_1v95  clk_half  1.304   1.369    1.238     0.066
   func   ff_n40C_1v95  hclk      0.720   0.756    0.661     0.059
   shift  ss_100C_1v60  clk_core  3.663   3.846    3.319     0.344
   shift  ss_100C_1v60  clk_half  3.485   3.659    3.299     0.186
   shift  ss_100C_1v60  hclk      3.689   3.873    3.526     0.163
   shift  tt_025C_1v80  clk_core  2.049   2.152    1.798     0.251
   shift  tt_025C_1v80  clk_half  1.888   1.982    1.790     0.098
   shift  tt_025C_1v80  hclk      2.007   2.108    1.924     0.083
   shift  ff_n40C_1v95  clk_core  1.366   1.434    1.176     0.190
   shift  ff_n40C_1v95  clk_half  1.240   1.301    1.174     0.066
   shift  ff_n40C_1v95  hclk      1.329   1.395    1.270     0.059
   =====  ============  ========  ======  =======  ========  =====

The crossing registers of clk_core lie between 3.193 and 3.373 ns at ss and the clk_half sinks
between 3.549 and 3.735 ns, so no pair is more than 0.541 ns apart without the derates; with them
the clock report (``make reports``) gives 0.551 ns (clk_core to clk_half) and 0.512 ns (clk_half
to clk_core), and 0.410 ns over the three trees in shift.

Budget of the release 1.0 trees
-------------------------------

The rest of this page is the budget that led to the structure above. It was made on the final
layout of the trees that the tree builder built, before the three structural attempts of
runs/clock_attempts.rst, where clk_core reached 5.23 ns and clk_half 4.96 ns (5.49 and 5.21 ns
with the derate); the final layout of release 1.0 reached 5.077 and 4.947 ns without the derate.

Figures
~~~~~~~

Every table below was made from the frozen copy of the layout built by the flow at commit
``af3474f`` (its final database ``6_final.odb``), in one ss session with the parasitics extracted
by the kit's max rules and the func constraints. The session (``flow/clock_sinks.tcl``) loads the
corner as ``flow/one_corner.tcl`` sets it and extracts as the clock report does, so its latest
arrivals (5.491, 2.501 and 5.208 ns with derate) are those of ``make reports``. It writes every
sink with its location and arrival, with and without the derate, the clock path of the latest sink
of each clock hop by hop, and the clock nets' parasitics. ``scripts/clock_budget.py`` reads that
file, the Liberty tables and the technology LEF and prints the tables of this page, which are its
unedited output. The session ran through the layout tool's stage command (``LAYOUT`` in
``tools/tools.mk``) with ``THREADS=4``, on the final database of ``make final`` in a clone of
commit ``af3474f`` (``$REF``)::

    env SINKS_DB=$REF/build/bsync/6_final.odb SINKS_OUT=$OUT/sinks_ss.txt \
        $LAYOUT $OUT/clock_sinks.log flow/clock_sinks.tcl
    lib=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd
    python3 scripts/clock_budget.py --liberty $lib/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
        --memory-liberty build/views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib \
        --memory-liberty build/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
        --tech-lef $lib/techlef/sky130_fd_sc_hd__nom.tlef \
        --spef $OUT/sinks_ss.txt.clock.spef $OUT/sinks_ss.txt

Arrivals are in ns and are those of the rising edge. "Plain" is without the derate, which is how the
targets are judged, and "derated" with the constraints' 5% late derate on cells and wires. Distances
are Manhattan distances in um from the clk_core port (1496.15, 0.50), or from the hclk port
(1505.35, 1890.12) for hclk. Locations are those of the clock pins.

Latest sinks
~~~~~~~~~~~~

The 20 latest clk_core sinks are all registers behind the clock gates of sequence-table entries 19
and 18, between 796 and 1,231 um from the port. Distance does not set them: the latest register
stands 815 um from the port and arrives after 15 hops.

.. table:: latest clk_core sinks, 6_final.odb ss_100C_1v60 extracted

   ====  ===============================================  ========  ======  =====  ========  =======  =====
   rank  pin                                              kind      x       y      distance  derated  plain
   ====  ===============================================  ========  ======  =====  ========  =======  =====
   1     u_seq_table.entries[19].fields[82]$_DFF_P_/CLK   register  1521.9  790.2  815       5.491    5.229
   2     u_seq_table.entries[19].fields[86]$_DFF_P_/CLK   register  1530.2  787.4  821       5.491    5.229
   3     u_seq_table.entries[19].fields[55]$_DFF_P_/CLK   register  1551.4  787.4  842       5.491    5.229
   4     u_seq_table.entries[19].fields[112]$_DFF_P_/CLK  register  1736.3  795.7  1035      5.490    5.229
   5     u_seq_table.entries[19].fields[87]$_DFF_P_/CLK   register  1716.9  790.2  1010      5.490    5.229
   6     u_seq_table.entries[19].fields[89]$_DFF_P_/CLK   register  1578.0  787.4  869       5.490    5.229
   7     u_seq_table.entries[19].fields[5]$_DFF_P_/CLK    register  1592.8  795.7  892       5.489    5.227
   8     u_seq_table.entries[19].fields[25]$_DFF_P_/CLK   register  1661.8  787.4  953       5.488    5.227
   9     u_seq_table.entries[19].fields[50]$_DFF_P_/CLK   register  1620.4  795.7  919       5.487    5.226
   10    u_seq_table.entries[19].fields[94]$_DFF_P_/CLK   register  1638.3  787.4  929       5.487    5.226
   11    u_seq_table.entries[19].fields[52]$_DFF_P_/CLK   register  1757.8  798.3  1059      5.472    5.211
   12    u_seq_table.entries[19].fields[81]$_DFF_P_/CLK   register  1784.2  803.7  1091      5.471    5.211
   13    u_seq_table.entries[19].fields[106]$_DFF_P_/CLK  register  1817.3  803.7  1124      5.471    5.210
   14    u_seq_table.entries[19].fields[66]$_DFF_P_/CLK   register  1830.6  792.8  1127      5.469    5.209
   15    u_seq_table.entries[19].fields[110]$_DFF_P_/CLK  register  1924.0  803.7  1231      5.469    5.208
   16    u_seq_table.entries[19].fields[72]$_DFF_P_/CLK   register  1887.7  803.7  1195      5.468    5.208
   17    u_seq_table.entries[19].fields[100]$_DFF_P_/CLK  register  1865.1  798.3  1167      5.468    5.208
   18    u_seq_table.entries[18].fields[87]$_DFF_P_/CLK   register  1706.9  787.4  998       5.466    5.205
   19    u_seq_table.entries[18].fields[25]$_DFF_P_/CLK   register  1663.2  781.9  948       5.466    5.205
   20    u_seq_table.entries[18].fields[62]$_DFF_P_/CLK   register  1505.3  787.4  796       5.465    5.205
   ====  ===============================================  ========  ======  =====  ========  =======  =====

The latest hclk sinks are the FIFO synchronizers and pointer registers near the hclk port, all
within 0.01 ns of each other and 1.1 ns under the target.

.. table:: latest hclk sinks, 6_final.odb ss_100C_1v60 extracted

   ====  =======================================================  ========  ======  ======  ========  =======  =====
   rank  pin                                                      kind      x       y       distance  derated  plain
   ====  =======================================================  ========  ======  ======  ========  =======  =====
   1     u_cmd_fifo.u_sync_write_peer_reset.stage2$_DFF_P_/CLK    register  1499.4  1581.6  314       2.501    2.382
   2     u_rsp_fifo.read_pointer_gray[0]$_DFFE_PN0P_/CLK          register  1498.1  1576.2  321       2.501    2.382
   3     u_cmd_fifo.u_sync_write_peer_reset.stage1$_DFF_P_/CLK    register  1490.2  1573.6  332       2.501    2.382
   4     u_rsp_fifo.u_sync_read_peer_reset.stage1$_DFF_P_/CLK     register  1479.6  1568.1  348       2.501    2.382
   5     u_rsp_fifo.u_sync_read_peer_reset.stage2$_DFF_P_/CLK     register  1489.3  1568.1  338       2.501    2.382
   6     u_rsp_fifo.read_pointer_gray[1]$_DFFE_PN0P_/CLK          register  1493.3  1557.3  345       2.501    2.382
   7     u_ahb.bus_reset$_DFF_PN1_/CLK                            register  1453.7  1510.9  431       2.501    2.381
   8     u_rsp_fifo.read_pointer_gray[2]$_DFFE_PN0P_/CLK          register  1487.0  1551.8  357       2.500    2.381
   9     u_rsp_fifo.u_sync_write_pointer.stage1[2]$_DFF_PN0_/CLK  register  1473.7  1521.8  400       2.500    2.381
   10    u_rsp_fifo.u_sync_write_pointer.stage1[1]$_DFF_PN0_/CLK  register  1480.6  1513.7  401       2.500    2.381
   11    u_rsp_fifo.u_sync_write_pointer.stage2[1]$_DFF_PN0_/CLK  register  1489.8  1516.3  389       2.500    2.381
   12    u_rsp_fifo.u_sync_write_pointer.stage1[0]$_DFF_PN0_/CLK  register  1487.5  1508.3  400       2.500    2.381
   13    u_rsp_fifo.u_sync_write_pointer.stage2[0]$_DFF_PN0_/CLK  register  1499.7  1519.2  377       2.500    2.381
   14    u_rsp_fifo.write_pointer_stage4[0]$_DFF_PN0_/CLK         register  1489.8  1543.5  362       2.500    2.381
   15    u_rsp_fifo.write_pointer_stage3[1]$_DFF_PN0_/CLK         register  1492.1  1521.8  382       2.500    2.381
   16    u_rsp_fifo.u_sync_write_pointer.stage2[2]$_DFF_PN0_/CLK  register  1488.7  1524.6  382       2.499    2.381
   17    u_rsp_fifo.write_pointer_stage3[0]$_DFF_PN0_/CLK         register  1491.6  1530.1  374       2.499    2.380
   18    u_rsp_fifo.write_pointer_stage4[1]$_DFF_PN0_/CLK         register  1507.6  1532.7  360       2.499    2.380
   19    u_rsp_fifo.write_pointer_stage4[2]$_DFF_PN0_/CLK         register  1502.0  1535.5  358       2.499    2.380
   20    u_rsp_fifo.write_pointer_stage3[2]$_DFF_PN0_/CLK         register  1480.1  1530.1  385       2.498    2.379
   ====  =======================================================  ========  ======  ======  ========  =======  =====

The latest clk_half sinks are the gearbox's ``out_line_count`` registers at the west end of the
gearbox, 1,078 to 1,266 um from the clk_core port. Their clock runs east to the divider, 2,124 um
from the port, and comes back west through the clk_half tree.

.. table:: latest clk_half sinks, 6_final.odb ss_100C_1v60 extracted

   ====  ==========================================  ========  ======  ======  ========  =======  =====
   rank  pin                                         kind      x       y       distance  derated  plain
   ====  ==========================================  ========  ======  ======  ========  =======  =====
   1     u_gearbox.out_line_count[1]$_DFF_PP0_/CLK   register  1512.3  1062.2  1078      5.208    4.960
   2     u_gearbox.out_line_count[2]$_DFF_PP0_/CLK   register  1512.2  1081.1  1097      5.208    4.960
   3     u_gearbox.out_line_count[3]$_DFF_PP0_/CLK   register  1512.2  1086.6  1102      5.208    4.960
   4     u_gearbox.out_line_count[4]$_DFF_PP0_/CLK   register  1510.8  1097.5  1112      5.208    4.960
   5     u_gearbox.out_line_count[5]$_DFF_PP0_/CLK   register  1513.5  1102.9  1120      5.207    4.959
   6     u_gearbox.out_line_count[7]$_DFF_PP0_/CLK   register  1516.3  1113.8  1133      5.207    4.959
   7     u_gearbox.out_line_count[6]$_DFF_PP0_/CLK   register  1516.8  1119.2  1139      5.206    4.958
   8     u_gearbox.out_line_count[16]$_DFF_PP0_/CLK  register  1529.2  1192.8  1225      5.206    4.958
   9     u_gearbox.out_line_count[17]$_DFF_PP0_/CLK  register  1531.0  1198.2  1233      5.206    4.958
   10    u_gearbox.out_line_count[20]$_DFF_PP0_/CLK  register  1523.7  1209.1  1236      5.206    4.958
   11    u_gearbox.out_line_count[19]$_DFF_PP0_/CLK  register  1523.7  1214.5  1242      5.206    4.958
   12    u_gearbox.out_line_count[21]$_DFF_PP0_/CLK  register  1525.0  1220.0  1248      5.206    4.958
   13    u_gearbox.out_line_count[22]$_DFF_PP0_/CLK  register  1525.7  1220.0  1249      5.206    4.958
   14    u_gearbox.out_line_count[18]$_DFF_PP0_/CLK  register  1535.3  1217.1  1256      5.205    4.957
   15    u_gearbox.out_line_count[8]$_DFF_PP0_/CLK   register  1521.8  1132.9  1158      5.205    4.957
   16    u_gearbox.out_line_count[9]$_DFF_PP0_/CLK   register  1521.5  1138.4  1163      5.205    4.957
   17    u_gearbox.out_line_count[15]$_DFF_PP0_/CLK  register  1532.6  1179.1  1215      5.205    4.957
   18    u_gearbox.out_line_count[14]$_DFF_PP0_/CLK  register  1533.5  1168.2  1205      5.204    4.957
   19    u_gearbox.out_line_count[23]$_DFF_PP0_/CLK  register  1542.7  1220.0  1266      5.204    4.957
   20    u_gearbox.out_line_count[13]$_DFF_PP0_/CLK  register  1524.6  1160.1  1188      5.204    4.957
   ====  ==========================================  ========  ======  ======  ========  =======  =====

The sinks are sorted into classes below, by what the clock must pass to reach them. The west input
registers are those that capture ``west_valid``, ``west_line_start``, ``west_data_h`` and
``west_data_v``. A gated register hangs behind a clock gate, and a register of the sequence table
behind the gate of its entry.

.. table:: farthest sink of each class, 6_final.odb ss_100C_1v60 extracted

   ========  =======================  =====  ==============================================  ========  ===========  ===============
   clock     class                    sinks  farthest pin                                    distance  its arrival  latest of class
   ========  =======================  =====  ==============================================  ========  ===========  ===============
   clk_core  clock gate               67     u_regs.u_data_icg.u_cell/CLK                    1526      4.175        4.175
   clk_core  lockup latch             1      scan_lockup_7_1/GATE_N                          1237      5.023        5.023
   clk_core  memory clock pin         16     u_start_phase_b.u_macro/clk1                    3303      4.972        5.055
   clk_core  other gated register     744    u_rot_v.out_e11[3]$_DFF_P_/CLK                  2222      4.991        5.105
   clk_core  sequence-table register  7296   u_seq_table.entries[4].fields[102]$_DFF_P_/CLK  1945      5.125        5.229
   clk_core  ungated register         1777   u_gearbox.beat_data[96]$_DFFE_PP_/CLK           2483      4.978        5.102
   clk_core  west input register      68     u_rot_v.data_e0[8]$_DFF_P_/CLK                  1754      4.998        5.069
   hclk      lockup latch             1      scan_lockup_0_0/GATE_N                          1890      2.338        2.338
   hclk      ungated register         274    u_ahb.bus_reset$_DFF_PN1_/CLK                   431       2.381        2.382
   clk_half  ungated register         170    u_gearbox.east_data[97]$_DFF_PP0_/CLK           2511      4.909        4.960
   ========  =======================  =====  ==============================================  ========  ===========  ===============

Stage delays at ss
~~~~~~~~~~~~~~~~~~

The wire figures are those that the extraction gave the present clock nets of 500 um or more driven
by clkbuf_16, which run on met3 and met4 at the minimum width with the clock nets' doubled spacing.
They include the vias and the coupling, so the resistance is 2.8 times and the capacitance 2.2 to
2.5 times the drawn figures of the technology LEF, which are listed for comparison.

.. table:: wire figures

   =============================================  ==================  ======  =====
   source                                         basis               ohm/um  fF/um
   =============================================  ==================  ======  =====
   extracted clock nets of clkbuf_16 over 500 um  200 nets, 153.0 mm  0.432   0.192
   met3 at its minimum width, technology LEF      drawn, no coupling  0.157   0.086
   met4 at its minimum width, technology LEF      drawn, no coupling  0.157   0.076
   =============================================  ==================  ======  =====

Cell delays are read from the ``cell_rise`` and ``rise_transition`` tables of
``sky130_fd_sc_hd__ss_100C_1v60.lib`` by bilinear interpolation on input slew and load. The cell
sees the whole wire and pin capacitance as its load. The wire adds an Elmore delay, and the slew at
its far end is the root sum of squares of the driver's slew and ln 9 times the Elmore delay. The
port is driven by the constraints' driving cell (buf_4), of which the timer counts only the delay
above that into no load. Stages inside the tree are taken at 0.2 ns input slew.

.. table:: stage delays of the ss Liberty

   ====================================  =========  =======  =======  =======  =======  =====  =====  ========
   stage                                 cell       slew in  wire um  pins pF  load pF  cell   wire   slew out
   ====================================  =========  =======  =======  =======  =======  =====  =====  ========
   driving cell, port into the root mux  buf_4      0.000    20       0.0024   0.0063   0.030  0.000  0.057
   root mux to the first trunk buffer    mux2_4     0.057    20       0.0079   0.0117   0.308  0.000  0.108
   root mux to the first trunk buffer    mux2_8     0.057    20       0.0079   0.0117   0.273  0.000  0.084
   leaf, 8 register clock pins           clkbuf_16  0.200    100      0.0137   0.0329   0.300  0.001  0.087
   leaf, 16 register clock pins          clkbuf_16  0.200    150      0.0275   0.0563   0.328  0.003  0.120
   trunk, two clkbuf_16 at the far end   clkbuf_16  0.200    600      0.0158   0.1310   0.410  0.019  0.228
   trunk, two clkbuf_16 at the far end   clkbuf_16  0.200    800      0.0158   0.1694   0.451  0.032  0.286
   trunk, two clkbuf_16 at the far end   clkbuf_16  0.200    1000     0.0158   0.2079   0.492  0.048  0.349
   leaf, 8 register clock pins           clkbuf_8   0.200    100      0.0137   0.0329   0.325  0.001  0.117
   leaf, 16 register clock pins          clkbuf_8   0.200    150      0.0275   0.0563   0.368  0.003  0.174
   trunk, two clkbuf_16 at the far end   clkbuf_8   0.200    600      0.0158   0.1310   0.507  0.019  0.359
   trunk, two clkbuf_16 at the far end   clkbuf_8   0.200    800      0.0158   0.1694   0.576  0.032  0.458
   trunk, two clkbuf_16 at the far end   clkbuf_8   0.200    1000     0.0158   0.2079   0.645  0.048  0.558
   clock gate, 4 clkbuf_16               sdlclkp_1  0.200    150      0.0316   0.0604   0.895  0.003  0.922
   clock gate, 8 clkbuf_16               sdlclkp_1  0.200    200      0.0632   0.1016   1.329  0.007  1.535
   clock gate, 4 clkbuf_16               sdlclkp_2  0.200    150      0.0316   0.0604   0.656  0.003  0.493
   clock gate, 8 clkbuf_16               sdlclkp_2  0.200    200      0.0632   0.1016   0.881  0.007  0.812
   clock gate, 4 clkbuf_16               sdlclkp_4  0.200    150      0.0316   0.0604   0.536  0.003  0.304
   clock gate, 8 clkbuf_16               sdlclkp_4  0.200    200      0.0632   0.1016   0.669  0.007  0.479
   ====================================  =========  =======  =======  =======  =======  =====  =====  ========

.. table:: leaf pins

   ============================  ==============
   pin                           capacitance pF
   ============================  ==============
   sdfxtp_1 CLK                  0.0017
   sdfrtp_1 CLK                  0.0024
   sdlclkp_4 CLK                 0.0042
   memory clk0 and clk1, larger  0.0069
   ============================  ==============

The trunk is a chain of clkbuf_16, each driving its share of wire and two clkbuf_16 inputs at the
far end, so that every stage can fork. The table gives a stage repeated until its input slew is its
own output slew. The delay per mm falls with the spacing, but slowly past 800 um, while the slew
keeps growing. The budget takes the widest spacing whose slew stays within 0.30 ns at ss (about 0.2
ns at the typical corner), which is 800 um. A trunk of length L then has ceil(L / 800) equal stages.

.. table:: repeated clkbuf_16 trunk

   ==========  =====  =====  =====  =====  ======
   spacing um  cell   wire   slew   ns/mm  chosen
   ==========  =====  =====  =====  =====  ======
   200         0.288  0.003  0.117  1.454
   300         0.321  0.006  0.144  1.090
   400         0.355  0.009  0.172  0.910
   500         0.388  0.014  0.200  0.804
   600         0.422  0.019  0.228  0.735
   700         0.455  0.025  0.257  0.686
   800         0.488  0.032  0.287  0.650  yes
   900         0.522  0.040  0.317  0.624
   1000        0.555  0.048  0.349  0.603
   1100        0.588  0.058  0.382  0.587
   1200        0.622  0.068  0.416  0.575
   1300        0.656  0.079  0.451  0.566
   1400        0.691  0.091  0.487  0.559
   1500        0.726  0.104  0.524  0.553
   1600        0.762  0.117  0.562  0.550
   ==========  =====  =====  =====  =====  ======

The model was checked against the timer on the present latest paths, where each hop's Liberty delay
at the timer's own slew and load stands beside the timer's delay (tables under "Present trees
against the floor"). The two agree within 12 ps on every net up to 1.2 mm. On the 2.1 mm net from
the clk_core root the lumped load overstates the delay by 73 ps, since the timer lets the wire's
resistance shield part of its capacitance. The floors below are therefore slightly pessimistic.

Floor
~~~~~

The floor of a sink is the insertion of a path built for it alone: the driving cell into the root
mux placed beside the port, the root mux (the netlist's cell), a clkbuf_16 trunk over the Manhattan
distance, and its leaf. An ungated register's leaf is a clkbuf_16 driving 16 registers on 150 um of
wire, and a memory's leaf a clkbuf_16 beside the pin. A gated register's leaf is an sdlclkp_4 with
its registers kept together, driving 4 to 16 clkbuf_16 directly or through one clkbuf_16, whichever
is faster for the gate's register count. Each of those drives an equal share of the registers on a
wire that grows with the square root of their number. For clk_half the path passes a clkbuf_8 beside
the divider's clock pin, the divider's CLK to Q, ``u_clk_div.u_buf`` and the clk_half root mux, each
on 20 um of wire. It is taken with the divider where it stands (2642.96, 977.71) and with the
divider beside the clk_core root. The floor leaves out skew balancing, which can only add to it, and
the derate, which adds 5%. Each row gives the sink of its class with the highest floor.

.. table:: floor of each sink class, clkbuf_16 trunk at up to 800 um, without derate

   ========  ==================================================  ==============================================  ========  ============  ============  =====  ======  ======  =======
   clock     class                                               sink with the highest floor                     distance  trunk length  trunk stages  floor  target  margin  present
   ========  ==================================================  ==============================================  ========  ============  ============  =====  ======  ======  =======
   clk_core  lockup latch                                        scan_lockup_7_1/GATE_N                          1237      1237          2             1.523  3.500   +1.977  5.023
   clk_core  memory clock pin                                    u_start_phase_b.u_macro/clk1                    3303      3303          5             2.896  3.500   +0.604  4.972
   clk_core  other gated register                                u_rot_v.out_e11[3]$_DFF_P_/CLK                  2222      2222          3             2.892  3.500   +0.608  4.991
   clk_core  sequence-table register                             u_seq_table.entries[4].fields[102]$_DFF_P_/CLK  1945      1945          3             2.625  3.500   +0.875  5.125
   clk_core  ungated register                                    u_gearbox.beat_data[96]$_DFFE_PP_/CLK           2483      2483          4             2.425  3.500   +1.075  4.978
   clk_core  west input register                                 u_rot_v.data_e0[8]$_DFF_P_/CLK                  1754      1754          3             1.933  3.500   +1.567  4.998
   clk_core  other gated register, gates split to 114 registers  u_rot_v.out_e11[3]$_DFF_P_/CLK                  2222      2222          3             2.732  3.500   +0.768  4.991
   hclk      lockup latch                                        scan_lockup_0_0/GATE_N                          1890      1890          3             1.985  3.500   +1.515  2.338
   hclk      ungated register                                    u_ahb.bus_reset$_DFF_PN1_/CLK                   431       431           1             1.006  3.500   +2.494  2.381
   clk_half  ungated register, divider where it is               u_gearbox.out_line_count[21]$_DFF_PP0_/CLK      1248      3477          5             4.418  4.000   -0.418  4.958
   clk_half  ungated register, divider at the clk_core root      u_gearbox.east_data[97]$_DFF_PP0_/CLK           2511      2511          4             3.833  4.000   +0.167  4.909
   ========  ==================================================  ==============================================  ========  ============  ============  =====  ======  ======  =======

The paths of the classes within 0.3 ns of each clock's highest floor follow.

.. table:: floor path of clk_core to u_start_phase_b.u_macro/clk1 (memory clock pin, trunk 3303 um)

   =================  =====================================  =======  =======  =====  =====  =====  =======
   section            stage                                  slew in  load pF  cell   wire   slew   arrival
   =================  =====================================  =======  =======  =====  =====  =====  =======
   port and root mux  driving cell into the root mux, 20 um  0.000    0.0063   0.030  0.000  0.057  0.030
   port and root mux  mux2_4 A0 to X, 20 um                  0.057    0.0117   0.308  0.000  0.108  0.338
   trunk              clkbuf_16, 661 um                      0.108    0.1426   0.380  0.023  0.245  0.741
   trunk              clkbuf_16, 661 um                      0.245    0.1426   0.442  0.023  0.246  1.205
   trunk              clkbuf_16, 661 um                      0.246    0.1426   0.442  0.023  0.246  1.670
   trunk              clkbuf_16, 661 um                      0.246    0.1426   0.442  0.023  0.246  2.135
   trunk              clkbuf_16, 661 um                      0.246    0.1426   0.442  0.023  0.246  2.600
   leaf               clkbuf_16 to the memory pin, 50 um     0.246    0.0165   0.296  0.000  0.065  2.896
   =================  =====================================  =======  =======  =====  =====  =====  =======
.. table:: floor path of clk_core to u_rot_v.out_e11[3]$_DFF_P_/CLK (other gated register, trunk 2222 um)

   =================  =====================================  =======  =======  =====  =====  =====  =======
   section            stage                                  slew in  load pF  cell   wire   slew   arrival
   =================  =====================================  =======  =======  =====  =====  =====  =======
   port and root mux  driving cell into the root mux, 20 um  0.000    0.0063   0.030  0.000  0.057  0.030
   port and root mux  mux2_4 A0 to X, 20 um                  0.057    0.0117   0.308  0.000  0.108  0.338
   trunk              clkbuf_16, 741 um                      0.108    0.1580   0.397  0.028  0.269  0.763
   trunk              clkbuf_16, 741 um                      0.269    0.1580   0.469  0.028  0.269  1.259
   trunk              clkbuf_16, 741 um                      0.269    0.1580   0.469  0.028  0.269  1.756
   clock gate         sdlclkp_4 to one clkbuf_16, 20 um      0.269    0.0117   0.390  0.000  0.102  2.145
   behind the gate    clkbuf_16 to 8 clkbuf_16, 200 um       0.102    0.1016   0.332  0.007  0.184  2.485
   leaf               clkbuf_16 to 45 registers, 252 um      0.184    0.1255   0.396  0.011  0.218  2.892
   =================  =====================================  =======  =======  =====  =====  =====  =======
.. table:: floor path of clk_core to u_rot_v.out_e11[3]$_DFF_P_/CLK (other gated register, gates split to 114 registers, trunk 2222 um)

   =================  =====================================  =======  =======  =====  =====  =====  =======
   section            stage                                  slew in  load pF  cell   wire   slew   arrival
   =================  =====================================  =======  =======  =====  =====  =====  =======
   port and root mux  driving cell into the root mux, 20 um  0.000    0.0063   0.030  0.000  0.057  0.030
   port and root mux  mux2_4 A0 to X, 20 um                  0.057    0.0117   0.308  0.000  0.108  0.338
   trunk              clkbuf_16, 741 um                      0.108    0.1580   0.397  0.028  0.269  0.763
   trunk              clkbuf_16, 741 um                      0.269    0.1580   0.469  0.028  0.269  1.259
   trunk              clkbuf_16, 741 um                      0.269    0.1580   0.469  0.028  0.269  1.756
   clock gate         sdlclkp_4 to 4 clkbuf_16, 150 um       0.269    0.0604   0.561  0.003  0.304  2.319
   leaf               clkbuf_16 to 29 registers, 202 um      0.304    0.0886   0.407  0.006  0.166  2.732
   =================  =====================================  =======  =======  =====  =====  =====  =======
.. table:: floor path of clk_core to u_seq_table.entries[4].fields[102]$_DFF_P_/CLK (sequence-table register, trunk 1945 um)

   =================  =====================================  =======  =======  =====  =====  =====  =======
   section            stage                                  slew in  load pF  cell   wire   slew   arrival
   =================  =====================================  =======  =======  =====  =====  =====  =======
   port and root mux  driving cell into the root mux, 20 um  0.000    0.0063   0.030  0.000  0.057  0.030
   port and root mux  mux2_4 A0 to X, 20 um                  0.057    0.0117   0.308  0.000  0.108  0.338
   trunk              clkbuf_16, 648 um                      0.108    0.1403   0.378  0.022  0.242  0.737
   trunk              clkbuf_16, 648 um                      0.242    0.1403   0.438  0.022  0.242  1.197
   trunk              clkbuf_16, 648 um                      0.242    0.1403   0.438  0.022  0.242  1.657
   clock gate         sdlclkp_4 to 4 clkbuf_16, 150 um       0.242    0.0604   0.551  0.003  0.304  2.211
   leaf               clkbuf_16 to 29 registers, 202 um      0.304    0.0886   0.407  0.006  0.166  2.625
   =================  =====================================  =======  =======  =====  =====  =====  =======
.. table:: floor path of hclk to scan_lockup_0_0/GATE_N (lockup latch, trunk 1890 um)

   =================  =====================================  =======  =======  =====  =====  =====  =======
   section            stage                                  slew in  load pF  cell   wire   slew   arrival
   =================  =====================================  =======  =======  =====  =====  =====  =======
   port and root mux  driving cell into the root mux, 20 um  0.000    0.0063   0.030  0.000  0.057  0.030
   port and root mux  mux2_4 A0 to X, 20 um                  0.057    0.0117   0.308  0.000  0.108  0.338
   trunk              clkbuf_16, 630 um                      0.108    0.1368   0.374  0.021  0.237  0.733
   trunk              clkbuf_16, 630 um                      0.237    0.1368   0.432  0.021  0.237  1.185
   trunk              clkbuf_16, 630 um                      0.237    0.1368   0.432  0.021  0.237  1.638
   leaf               clkbuf_16 to 16 registers, 150 um      0.237    0.0563   0.344  0.003  0.120  1.985
   =================  =====================================  =======  =======  =====  =====  =====  =======
.. table:: floor path of clk_half to u_gearbox.out_line_count[21]$_DFF_PP0_/CLK (ungated register, divider where it is, trunk 3477 um)

   =========================  =====================================  =======  =======  =====  =====  =====  =======
   section                    stage                                  slew in  load pF  cell   wire   slew   arrival
   =========================  =====================================  =======  =======  =====  =====  =====  =======
   port and root mux          driving cell into the root mux, 20 um  0.000    0.0063   0.030  0.000  0.057  0.030
   port and root mux          mux2_4 A0 to X, 20 um                  0.057    0.0117   0.308  0.000  0.108  0.338
   trunk                      clkbuf_16, 708 um                      0.108    0.1518   0.390  0.026  0.259  0.754
   trunk                      clkbuf_16, 708 um                      0.259    0.1518   0.458  0.026  0.259  1.237
   trunk                      clkbuf_16, 708 um                      0.259    0.1518   0.458  0.026  0.259  1.721
   trunk                      clkbuf_8 to the divider clock, 15 um   0.259    0.0046   0.283  0.000  0.050  2.004
   divider and clk_half root  sdfxtp_2 CLK to Q, 20 um               0.050    0.0095   0.671  0.000  0.102  2.675
   divider and clk_half root  clkbuf_2 to the root mux, 20 um        0.102    0.0089   0.221  0.000  0.096  2.896
   divider and clk_half root  mux2_8 A0 to X, 20 um                  0.096    0.0117   0.289  0.000  0.084  3.185
   trunk                      clkbuf_16, 676 um                      0.084    0.1457   0.373  0.024  0.250  3.581
   trunk                      clkbuf_16, 676 um                      0.250    0.1457   0.447  0.024  0.250  4.052
   leaf                       clkbuf_16 to 16 registers, 150 um      0.250    0.0676   0.362  0.003  0.136  4.418
   =========================  =====================================  =======  =======  =====  =====  =====  =======
.. table:: floor path of clk_half to u_gearbox.east_data[97]$_DFF_PP0_/CLK (ungated register, divider at the clk_core root, trunk 2511 um)

   =========================  =====================================  =======  =======  =====  =====  =====  =======
   section                    stage                                  slew in  load pF  cell   wire   slew   arrival
   =========================  =====================================  =======  =======  =====  =====  =====  =======
   port and root mux          driving cell into the root mux, 20 um  0.000    0.0063   0.030  0.000  0.057  0.030
   port and root mux          mux2_4 A0 to X, 20 um                  0.057    0.0117   0.308  0.000  0.108  0.338
   trunk                      clkbuf_8 to the divider clock, 15 um   0.108    0.0046   0.215  0.000  0.049  0.553
   divider and clk_half root  sdfxtp_2 CLK to Q, 20 um               0.049    0.0095   0.670  0.000  0.102  1.223
   divider and clk_half root  clkbuf_2 to the root mux, 20 um        0.102    0.0089   0.221  0.000  0.096  1.444
   divider and clk_half root  mux2_8 A0 to X, 20 um                  0.096    0.0117   0.289  0.000  0.084  1.734
   trunk                      clkbuf_16, 628 um                      0.084    0.1364   0.362  0.021  0.236  2.117
   trunk                      clkbuf_16, 628 um                      0.236    0.1364   0.431  0.021  0.236  2.569
   trunk                      clkbuf_16, 628 um                      0.236    0.1364   0.431  0.021  0.236  3.021
   trunk                      clkbuf_16, 628 um                      0.236    0.1364   0.431  0.021  0.236  3.473
   leaf                       clkbuf_16 to 16 registers, 150 um      0.236    0.0676   0.356  0.003  0.136  3.833
   =========================  =====================================  =======  =======  =====  =====  =====  =======

Present trees against the floor
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each table is the clock path of the latest sink, hop by hop, without the derate. A hop is a driver
and the net it drives. "Cell" is the timer's delay from the driver's input to its output and
"Liberty" the table's delay at the same slew and load. "Wire" is the net's delay to the next pin on
the path. The port hop gives the driving cell's share, which the timer puts on the port's net.

.. table:: present clock path of u_seq_table.entries[19].fields[82]$_DFF_P_/CLK, clk_core, 6_final.odb ss_100C_1v60 extracted, without derate (with it: 5.491)

   ===  =========================================  ===============  ======  =======  =======  =======  =====  =======  =====  =======  =====  =================
   hop  driver                                     cell             fanout  wire um  load pF  slew in  cell   Liberty  wire   arrival  slew   section
   ===  =========================================  ===============  ======  =======  =======  =======  =====  =======  =====  =======  =====  =================
   1    clk_core port                              buf_4 (driving)  1       29       0.0120   0.000    0.050  0.050    -      0.050    0.077  port and root mux
   2    clkbuf_0_clk_core/X                        clkbuf_16        1       9        0.0042   0.077    0.200  0.200    0.000  0.250    0.047  port and root mux
   3    u_clk_mux_core.u_cell/X                    mux2_4           1       9        0.0096   0.047    0.294  0.294    0.000  0.544    0.097  port and root mux
   4    clkbuf_0__00513_/X                         clkbuf_16        2       2143     0.3772   0.097    0.546  0.619    0.090  1.181    0.600  trunk
   5    clkbuf_2_0_0__00513_/X                     clkbuf_16        6       935      0.2069   0.600    0.646  0.658    0.023  1.849    0.331  trunk
   6    clkbuf_3_0_0__00513_/X                     clkbuf_8         1       1        0.0082   0.331    0.324  0.324    0.000  2.173    0.060  trunk
   7    clkbuf_4_0__f__00513_/X                    clkbuf_16        2       273      0.0646   0.060    0.272  0.273    0.003  2.448    0.127  trunk
   8    clkbuf_5_0__f__00513_/X                    clkbuf_8         1       1        0.0044   0.127    0.223  0.223    0.000  2.671    0.048  trunk
   9    clkbuf_leaf_3__00513_/X                    clkbuf_8         2       40       0.0213   0.048    0.229  0.229    0.000  2.901    0.087  trunk
   10   clkbuf_leaf_11__00513_/X                   clkbuf_16        7       251      0.0801   0.087    0.299  0.302    0.006  3.205    0.149  trunk
   11   u_seq_table.entries[19].u_icg.u_cell/GCLK  sdlclkp_2        1       2        0.0084   0.149    0.337  0.337    0.000  3.542    0.103  clock gate
   12   clkbuf_0__00533_/X                         clkbuf_16        4       866      0.2060   0.103    0.439  0.445    0.010  3.992    0.325  behind the gate
   13   clkbuf_2_2_0__00533_/X                     clkbuf_8         2       300      0.0835   0.325    0.469  0.473    0.006  4.467    0.238  behind the gate
   14   clkbuf_3_2__f__00533_/X                    clkbuf_8         2       250      0.0710   0.238    0.411  0.412    0.002  4.880    0.206  behind the gate
   15   clkbuf_leaf_7__00533_/X                    clkbuf_16        10      243      0.0701   0.206    0.344  0.346    0.005  5.229    0.135  leaf
   ===  =========================================  ===============  ======  =======  =======  =======  =====  =======  =====  =======  =====  =================
.. table:: present clock path of u_cmd_fifo.u_sync_write_peer_reset.stage2$_DFF_P_/CLK, hclk, 6_final.odb ss_100C_1v60 extracted, without derate (with it: 2.501)

   ===  =======================  ===============  ======  =======  =======  =======  =====  =======  =====  =======  =====  =================
   hop  driver                   cell             fanout  wire um  load pF  slew in  cell   Liberty  wire   arrival  slew   section
   ===  =======================  ===============  ======  =======  =======  =======  =====  =======  =====  =======  =====  =================
   1    hclk port                buf_4 (driving)  1       22       0.0102   0.000    0.044  0.044    -      0.044    0.070  port and root mux
   2    clkbuf_0_hclk/X          clkbuf_16        2       408      0.0888   0.070    0.300  0.304    0.008  0.352    0.162  port and root mux
   3    u_clk_mux_hclk.u_cell/X  mux2_4           1       348      0.0696   0.162    0.555  0.558    0.007  0.913    0.340  port and root mux
   4    clkbuf_0__00579_/X       clkbuf_16        3       853      0.1554   0.340    0.490  0.495    0.010  1.413    0.257  trunk
   5    clkbuf_2_0__f__00579_/X  clkbuf_16        2       1209     0.2250   0.257    0.525  0.534    0.021  1.960    0.354  trunk
   6    clkbuf_leaf_1__00579_/X  clkbuf_16        20      202      0.0812   0.354    0.418  0.420    0.004  2.382    0.152  leaf
   ===  =======================  ===============  ======  =======  =======  =======  =====  =======  =====  =======  =====  =================
.. table:: present clock path of u_gearbox.out_line_count[1]$_DFF_PP0_/CLK, clk_half, 6_final.odb ss_100C_1v60 extracted, without derate (with it: 5.208)

   ===  ===========================  ===============  ======  =======  =======  =======  =====  =======  =====  =======  =====  =========================
   hop  driver                       cell             fanout  wire um  load pF  slew in  cell   Liberty  wire   arrival  slew   section
   ===  ===========================  ===============  ======  =======  =======  =======  =====  =======  =====  =======  =====  =========================
   1    clk_core port                buf_4 (driving)  1       29       0.0120   0.000    0.050  0.050    -      0.050    0.077  port and root mux
   2    clkbuf_0_clk_core/X          clkbuf_16        1       9        0.0042   0.077    0.200  0.200    0.000  0.250    0.047  port and root mux
   3    u_clk_mux_core.u_cell/X      mux2_4           1       9        0.0096   0.047    0.294  0.294    0.000  0.544    0.097  port and root mux
   4    clkbuf_0__00513_/X           clkbuf_16        2       2143     0.3772   0.097    0.546  0.619    0.127  1.218    0.625  trunk
   5    divider_tap15549/X           clkbuf_8         1       13       0.0046   0.625    0.434  0.434    0.000  1.652    0.059  trunk
   6    u_clk_div.divided$_DFF_P_/Q  sdfxtp_2         3       304      0.0727   0.059    1.014  1.024    0.004  2.670    0.574  divider and clk_half root
   7    u_clk_div.u_buf/X            clkbuf_2         1       21       0.0095   0.574    0.412  0.412    0.000  3.083    0.104  divider and clk_half root
   8    u_clk_mux_half.u_cell/X      mux2_8           2       331      0.0814   0.104    0.441  0.443    0.005  3.529    0.242  divider and clk_half root
   9    clkbuf_1_0_0_net126/X        clkbuf_16        1       277      0.0494   0.242    0.338  0.339    0.003  3.870    0.107  trunk
   10   clkbuf_2_0_0_net126/X        clkbuf_16        2       955      0.1943   0.107    0.427  0.435    0.019  4.316    0.310  trunk
   11   clkbuf_3_0__f_net126/X       clkbuf_16        2       79       0.0345   0.310    0.348  0.348    0.001  4.664    0.088  trunk
   12   clkbuf_leaf_1_net126/X       clkbuf_16        15      160      0.0704   0.088    0.291  0.292    0.005  4.960    0.136  leaf
   ===  ===========================  ===============  ======  =======  =======  =======  =====  =======  =====  =======  =====  =========================

The sections of each path are set against the floor of the same sink below. A negative loss is a
section where the floor spends more, because it drives more load from the gate or keeps the trunk
slew within 0.30 ns.

.. table:: latest sink of each clock, present path against the floor for the same sink

   ========  =========================  ============  =======  ============  =====  ======
   clock     section                    present hops  present  floor stages  floor  lost
   ========  =========================  ============  =======  ============  =====  ======
   clk_core  port and root mux          3             0.544    2             0.338  +0.207
   clk_core  trunk                      7             2.661    2             0.704  +1.957
   clk_core  clock gate                 1             0.337    1             0.530  -0.193
   clk_core  behind the gate            3             1.338    0             0.000  +1.338
   clk_core  leaf                       1             0.349    1             0.413  -0.064
   clk_core  total                      15            5.229    6             1.985  +3.245
   hclk      port and root mux          3             0.913    2             0.338  +0.576
   hclk      trunk                      2             1.046    1             0.314  +0.732
   hclk      leaf                       1             0.422    1             0.307  +0.115
   hclk      total                      6             2.382    4             0.959  +1.423
   clk_half  port and root mux          3             0.544    2             0.338  +0.207
   clk_half  trunk                      5             2.243    6             2.485  -0.242
   clk_half  divider and clk_half root  3             1.876    3             1.181  +0.695
   clk_half  leaf                       1             0.296    1             0.357  -0.061
   clk_half  total                      12            4.960    12            4.361  +0.599
   ========  =========================  ============  =======  ============  =====  ======

Clock gates and memory pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each of the 64 sequence-table gates drives 114 registers, and the rotators' two gates 356 each. The
spread is the width and height of the box around a gate's registers. The last column but one is the
time from the gate's clock pin to its latest register, which a gate with its registers together
would bring to the figure in the caption.

.. table:: clock gates of clk_core, 6_final.odb ss_100C_1v60 extracted (a gate with its registers together: 0.952 ns from the gate's clock pin)

   ========================  =====  =========  =================  ==================  ===========================  =========================================  ===============
   gates                     count  registers  spread um, median  spread um, largest  gate clock, median / latest  gate to latest register, median / largest  latest register
   ========================  =====  =========  =================  ==================  ===========================  =========================================  ===============
   sequence table            64     114        987 x 503          1130 x 677          3.220 / 3.513                1.908 / 2.365                              5.229
   u_regs.u_data_icg.u_cell  1      32         163 x 421          163 x 421           4.175 / 4.175                0.930 / 0.930                              5.105
   u_rot_h.u_icg.u_cell      1      356        1960 x 201         1960 x 201          3.087 / 3.087                1.999 / 1.999                              5.086
   u_rot_v.u_icg.u_cell      1      356        1961 x 188         1961 x 188          3.156 / 3.156                1.878 / 1.878                              5.034
   ========================  =====  =========  =================  ==================  ===========================  =========================================  ===============

The memories' clock pins sit on the macros' edges as the floorplan turns them, with the port 1 pins
(``clk1``) facing the die edge. The table gives each memory's farther pin as placed and after the
turn of the macro that brings it nearest the clk_core port, with the floor of that pin.

.. table:: memory clock pins, Manhattan distance from the clk_core port and the floor of the farther pin

   =======================  ===========  ===================  =======  =====  ======================  ================  ==============
   memory                   orientation  pins                 farther  floor  best turn               farther after it  floor after it
   =======================  ===========  ===================  =======  =====  ======================  ================  ==============
   u_curv_a.u_macro         MX           clk0 1107 clk1 79    1107     1.419  mirrored left to right  705               1.054
   u_curv_b.u_macro         MX           clk0 429 clk1 708    708      1.056  as placed               708               1.056
   u_run_phase.u_macro      R0           clk0 2159 clk1 2134  2159     2.036  as placed               2159              2.036
   u_run_rate.u_macro       R0           clk0 1741 clk1 2559  2559     2.399  mirrored top to bottom  2162              2.038
   u_start_phase_a.u_macro  R0           clk0 2953 clk1 2673  2953     2.554  turned 180              2883              2.526
   u_start_phase_b.u_macro  R0           clk0 2274 clk1 3303  3303     2.896  mirrored top to bottom  2887              2.528
   u_start_rate_a.u_macro   MX           clk0 1850 clk1 822   1850     1.916  mirrored left to right  1448              1.552
   u_start_rate_b.u_macro   MX           clk0 1172 clk1 1451  1451     1.553  as placed               1451              1.553
   =======================  ===========  ===================  =======  =====  ======================  ================  ==============

Conclusions
~~~~~~~~~~~

The floor that distance sets is well under the clk_core and hclk targets. clk_core's is 2.90 ns,
0.60 ns under 3.5 ns, and two classes of sinks set it within 5 ps of each other: the clock pin
``clk1`` of ``u_start_phase_b`` on the north edge of the north-east corner, 3,303 um from the port
(five trunk stages), and the rotators' gated registers, whose single gate per rotator drives 356
registers out to 2,222 um. The sequence-table registers follow at 2.63 ns and the ungated registers
at 2.43 ns. The west input registers, at 1.93 ns, set nothing. hclk's floor is 1.99 ns (the lockup
latch ``scan_lockup_0_0``, 1,890 um from the hclk port), and its present tree meets the target. With
the derate every floor grows by 5%, so clk_core's would be 3.04 ns.

The present clk_core tree misses by where it spends time, not by distance. Its latest register
stands 815 um from the port, and its path of 15 hops costs 5.23 ns against 1.99 ns for a path built
for it. The trunk from the root mux to the gate's clock pin takes 2.66 ns in seven hops against 0.70
ns in two: a single clkbuf_16 drives 2.1 mm of wire from the root to the band and leaves a 0.60 ns
slew, which costs the next stage 0.65 ns, and two clkbuf_8 that each drive one load on 1 um of wire
add 0.55 ns. Behind the gate, three buffer levels serve the entry's 114 registers, spread like those
of the other entries over about 1,000 x 500 um, and take 1.34 ns. A clkbuf_16 between the port and
the root mux adds 0.20 ns. The hclk root mux stands 420 um south of its port, which costs 0.58 ns
over the floor and is harmless at 2.38 ns.

clk_half cannot meet its target with the divider where it is. Its path runs 2,124 um east to the
divider and then up to 1,353 um back west to the gearbox's ``out_line_count`` registers, and even
built for itself it needs 4.42 ns, 0.42 ns over the target. With the divider beside the clk_core
root, which puts it on a shortest path from the port to every clk_half sink, the floor is 3.83 ns
and the margin 0.17 ns. The divider chain itself costs 1.18 ns at the floor (CLK to Q of sdfxtp_2,
clkbuf_2, mux2_8) against 1.88 ns now, where the divider's output drives 304 um of wire and three
loads and leaves the buffer a 0.57 ns slew. Since the specification also keeps the clk_half leaves
within 0.6 ns of the clk_core registers they exchange data with, a clk_half tree at 3.83 ns holds
those clk_core registers between 3.23 and 3.5 ns.

In principle the three changes save the following.

* Keeping each gate's registers together in the placement brings a sequence-table branch from its
  gate's clock pin to its last register in 0.95 ns, against 1.91 ns for the median gate now and
  2.37 ns for the worst: 0.96 to 1.41 ns for each gated branch.
* A designed trunk of clkbuf_16 at up to 800 um takes any clk_core sink from the root mux to its
  leaf buffer in at most five stages (2.26 ns for the farthest pin), against 2.66 ns that the
  present tree spends on the trunk of a register only 815 um away. With both changes the clk_core
  tree could in principle be balanced at the floor of its farthest sinks, 2.90 ns.
* Turning the corner memories so that their farther clock pin faces the band brings
  ``u_start_phase_b`` from 3,303 to 2,887 um and its floor from 2.90 to 2.53 ns, and
  ``u_start_phase_a`` from 2.55 to 2.53 ns. The clk_core floor then sits at the rotators'
  2.89 ns, so the turn gains nothing unless each rotator's gate is also split into gates of 114
  registers, which brings the floor to 2.73 ns. The turn also takes the port 0 data edge of those
  memories away from the band, which the floorplan chose to face it.

Limits of the budget
~~~~~~~~~~~~~~~~~~~~

No tree was built for this page, and no floor was checked by one. The floor uses Manhattan
distances with no detour round the memories, leaves skew balancing out, and assumes trunk buffers
can stand wherever the path needs them, whereas cells cannot stand on the memories (the last stage
to a memory's far pin runs over the macro). Only ss was budgeted. The typical-corner slew, the ff
corner, the shift mode (scan_clk through the three roots) and the forwarded ``east_clk``, whose
path to the east port would lengthen with the divider moved west, were not.
