Clocks
======

Nautical-BSYNC has three functional clocks. clk_core enters at the south pin gap and hclk at the
north AHB gap, and each passes a root mux that selects scan_clk in shift mode. clk_half is divided
from clk_core by the divider register, whose output is buffered and passes its own root mux. The
specification (section Clocks) sets the insertion delay at ss_100C_1v60, without the constraints' 5%
late derate, at 3.5 ns for clk_core and hclk and at 4.0 ns for clk_half, counted from the clk_core
port through the divider, and the skew at 0.6 ns in each domain and between clk_core and clk_half at
every crossing pair.

==========  ==============================  ==================================================  ================
Clock       Root mux (cell in the netlist)  Sinks                                               Insertion target
==========  ==============================  ==================================================  ================
clk_core    ``u_clk_mux_core.u_cell``       9,885 registers, 67 clock gates of the netlist, 16  3.5 ns
                                            memory clock pins, 1 lockup latch
hclk        ``u_clk_mux_hclk.u_cell``       274 registers, 1 lockup latch                       3.5 ns
clk_half    ``u_clk_mux_half.u_cell``       170 registers                                       4.0 ns
==========  ==============================  ==================================================  ================

The trees are built by the flow's clock stage (``flow/cts.tcl`` with ``flow/clock_tree.tcl``), not
by the layout tool's tree builder, whose binary trees of six to ten levels set the insertion of
release 1.0 (section Budget of the release 1.0 trees below). Release 1.1 met the insertion targets
with separate trunks to 54 hubs, 1,985 clock-gate copies of six registers each and 3,359 balance
cells from the routed ECO, at 31.5 mW of clock power on the workload. The structure below shares
the trunks, gates high and balances by cell size, and the section Planned paths and clock power
derives its stage delays and power.

Structure
---------

Each tree is built from its sinks up. A level groups the cells below it by location, splitting a
group along its longer side into shares of whole groups until it holds at most a count of cells
within a half-perimeter span, and places a buffer at each group's centroid, sized to its load
(Cell sizes). Every clk_core register passes the same number of stages between the root and
itself: a gated register a gate copy and a leaf, an ungated one a first-level buffer and a leaf.

=========================  =================================  ======================  ==================
Level                      Cell                               Group limit             clk_core, final
=========================  =================================  ======================  ==================
root mux                   mux2_8 (resized from the netlist)  -                       1
sector trunk               clkbuf_16, beside the root         8 sectors of hubs       8
branch repeater            clkbuf_16 before balance           one for each hub        131
hub                        clkbuf_16 before balance           12 cells in 300 um      131
gate copy                  sdlclkp_2 or sdlclkp_4 by load,    24 registers in 400 um  623 copies (344
                           sdlclkp_1 to sdlclkp_4 after the                           sdlclkp_4, 175
                           balance                                                    sdlclkp_2, 104
                                                                                      sdlclkp_1) and the
                                                                                      67 netlist gates
first-level buffer         clkbuf_4, 8 or 16 by load          8 leaves in 400 um      64
leaf, gated                clkbuf_4, 8 or 16 by load          12 registers in 250 um  1,215
leaf, ungated              clkbuf_4, 8 or 16 by load          16 registers in 150 um  203, 16 of them
                                                                                      beside the memory
                                                                                      clock pins
=========================  =================================  ======================  ==================

Sectors. The hubs are split into eight sectors of equal count by location. Each sector has one
trunk repeater beside the root mux, whose wire runs to the sector's centroid. There one branch
repeater for each hub of the sector stands, driving that hub's wire. Every hub thus sits two
repeaters from the root, and the trunk wire from the root to a sector is shared by its 14 to 18
hubs, where release 1.1 ran a trunk of its own to each. Eight sectors keep the root mux's load
to eight trunk inputs and the divider, so that it needs no fan buffers.

Gating high. Each of the 67 clock gates is copied once per group of at most 24 of its registers
within 400 um, on the same enable and test enable, and each copy drives leaves of its own group.
The tree above a gate runs every cycle, and below it only while the gate is enabled. The
sequence table's 64 gates, with 7,296 registers behind them, are enabled only while the table is
loaded, which the workload does before its traffic, so most of the 1,215 gated leaves are idle
while the clocks above them run. Gating higher than one copy per 400 um group made the copy's stage too
slow: groups of 32 registers in 500 um gave 509 copies and took clk_core to 3.503 ns on the final
layout. The copies are ordinary cells of the netlist (``gate_copy_N_<gate>``). For the project's
own proof of the routed netlist against the RTL, ``scripts/merge_gate_copies.py`` merges the copies
back into their gates in the check's copy of the netlist, once it has shown that each copy's
enable, test enable and clock are its gate's.

Gated and ungated registers. A hub drives gate copies and first-level buffers alike, and both
drive leaves, so a gated register and an ungated one pass the same stages.

Crossing branch. The crossing registers are the clk_core registers that exchange data with
clk_half, 180 in the RTL of release 1.4:

==================================================  =========  ==============================
registers                                           count      place
==================================================  =========  ==============================
gearbox beat data and beat attributes               140        east, beside the clk_half
                                                               east registers
gearbox beat take and first, clear_pending,         7          gearbox, west part
stopped_clear, count_clear_request
register file ``response_data``                     32         centre, beside
                                                               ``out_line_count``
second stage of the clk_core reset synchronizer     1          near the root mux
==================================================  =========  ==============================

The clock stage and the ECO take them from the timer by the database's names and stop where the
count is not 180. They hang on a branch of their own, tapped from the clk_core root net beside
the divider, which never gets a delay cell:

=============  ===========================================  ============================
level          cell                                         group limit
=============  ===========================================  ============================
tap, 3 stages  clkbuf_1 to clkbuf_16, beside the divider    one chain
trunk          clkbuf_1 to clkbuf_16, beside the last tap   8 leaves in 1,200 um
leaf           clkbuf_1 to clkbuf_16 by load                16 registers in 150 um
=============  ===========================================  ============================

The three taps stand for the divider, its buffer and the clk_half root mux, and the trunks and
leaves are built as clk_half's, so that a crossing register passes as many stages from the
clk_core root as a clk_half register and the two track over the corners. The near regions
(the reset synchronizer, the west gearbox registers, the register file) lead the east gearbox
on the same taps, and no size slows a cell with a light load. Each region therefore has a trunk
of its own, which the balance may weaken to a slew of 0.8 ns on its long wire, rather than a
place on a hub of the rest of clk_core. Two earlier branches failed. Release 1.2's took only the
seven registers whose names matched unescaped, and the first branch of all 179
(runs/clock_trees_1_3.rst) hung its leading cells on hubs of the rest of clk_core, which left
clk_core's skew at 0.44 to 0.56 ns. The record of this one is runs/crossing_1_4.rst.

clk_half and hclk have leaves of 16 registers in 150 um and one trunk repeater beside their root
mux for each region of at most 8 leaves in 600 um, whose wire drives the region's leaves. clk_half
thus has three stages fewer than clk_core between its root mux and its registers, which the
divider's clock to output, its buffer and the clk_half root mux take up. The root muxes, the
divider and its buffer are resized to mux2_8, sdfxtp_4 and clkbuf_8, since each drives a root.
The stages find the root muxes as the cells of the clock mux wrappers and the divider as the
register behind the clk_half mux's functional input, and stop with a message where such a query
finds none or several. Every cell and net of the trees is marked dont_touch once built.

Cell sizes
~~~~~~~~~~

A tree cell's load is the input capacitance of its loads from the Liberty and a wire of 1.3 times
the half-perimeter of the cell and its loads at the extracted 0.192 fF/um of the clock nets. The
size is the smallest whose delay at ss stays near 0.4 ns at that load (ss Liberty, 0.2 ns input
slew):

=========  =================  ===================================
Family     Size               Largest load
=========  =================  ===================================
clkbuf     clkbuf_4           0.035 pF (0.39 ns)
clkbuf     clkbuf_8           0.070 pF (0.39 ns)
clkbuf     clkbuf_16          beyond (0.44 ns at 0.16 pF)
sdlclkp    sdlclkp_2          0.030 pF (0.49 ns)
sdlclkp    sdlclkp_4          beyond
=========  =================  ===================================

A leaf of 16 registers in 150 um (about 0.065 pF) thus is a clkbuf_8, where release 1.1 used a
clkbuf_16 for every leaf. The trunk, branch and hub cells start as clkbuf_16 and are sized by the
balance.

Balance
~~~~~~~

The trees are balanced at the clock stage on placed wires, and clk_core once more on the routed
database. The aims follow from the targets (specification, section Clocks): insertion 3.5 ns for
clk_core and hclk and 4.0 ns for clk_half at ss without the derates, skew 0.6 ns. The clock
report measures skew on arrivals with the 5% late derate.

1. Size. Each tree is balanced toward an aim 0.1 ns ahead of its latest sink, since weaker cells
   lose more than strong ones on the routed wires. From the root down, a cell whose sinks all end
   more than the tolerance ahead of the aim (0.1 ns on clk_core, 0.03 ns on the smaller trees) is
   resized within its family (clkbuf_2 to clkbuf_16, sdlclkp_1 to sdlclkp_4) to the size that
   brings its latest sink closest to the aim without passing it, while its output slew stays
   within 0.20 ns at ss where it drives registers or memories, for sign-off's 150 ps register clock
   slew at tt, and within 0.40 ns elsewhere. Near sectors thus wait on their own weaker drivers.
   This resized 1,031 clk_core cells on the final layout of 1.2 (flow of ``a539a08``) and 1,067 on
   the base of 1.3 (``68f08ec``).
2. Crossing. The crossing branch is left out of the size balance and sized on its own toward
   the mean clk_half sink, but never past the rest of clk_core's aim. The taps take the size
   that brings the mean crossing register nearest the aim, then each trunk and leaf the size that
   brings its own latest register nearest it, clkbuf_1 included and on either side, and at last
   the taps the latest crossing register, so that no trunk sized before them passes the aim. Each
   of these passes repeats until no cell changes.
3. First level. A gate copy or first-level buffer of the rest of clk_core whose sinks still end
   more than 0.15 ns ahead of the aim waits on a delay cell at its input (292 on the final layout
   of 1.2, 288 on the 1.3 base, 390 on the flow of ``7734a86``). No trunk, branch or hub has
   one, and the crossing branch has none. The clk_half leaves, which sit right below its trunks,
   wait likewise where they end more than 0.05 ns ahead (6 leaves). Their delay cells and those of
   the east_clk shift branch are the delay cells that the run figures count on clk_half. hclk's
   leaves do not: near its port they lead by less than the smallest delay cell, which took hclk's
   skew from 0.35 to 0.50 ns when tried.
4. Routed ECO (``flow/eco.tcl``, func round). A clk_core clock pin that leads the latest register
   by more than the window gets a buffer ahead of it, the whole leaf where all its loads are early.
   The window is the 0.6 ns target less 0.25 ns kept in hand for the routing and the cell steps,
   0.35 ns on derated arrivals. A cell whose loads then end past the latest register is resized
   to a clkbuf_8 or clkbuf_16, and taken out where even that passes it. The crossing registers
   are left out of it. A clk_half pad that the routed trunks carried past the latest unpadded
   clk_half sink is made stronger or taken out, and a clk_half leaf whose registers end more than
   0.1 ns past the mean clk_half sink is sized toward that bound, since its trunk is a clkbuf_16
   already. The crossing branch is then sized again as at the clock stage, toward the mean
   clk_half sink but never past the latest of the other clk_core registers, less 0.03 ns. On the
   final layout of the flow of ``7734a86`` the round adds 262 cells, none on the crossing branch,
   and resizes 25 crossing cells. The balance cells are the leaves whose sinks the routed wires
   left more than 0.35 ns ahead: the balance by size cannot slow a leaf with a light load, and the
   tree stage judges placed wires, on which a weak driver's long net reads faster than it routes.
5. Shift. The shift round realigns the three trees for scan_clk (scan_clk in shift).

No aim of the stages rests on one layout: the numbers above are the targets less the margins
stated with them. Apart from the crossing branch and the clk_half steps of the ECO, these are the
flow's figures on the base of release 1.3, unchanged from release 1.2. The section Derivation of
the flow's figures derives other values from the committed runs, which the flow does not use.

clk_half and east_clk
~~~~~~~~~~~~~~~~~~~~~

The divider, its next-state gate, its buffer and the clk_half root mux are placed beside the
clk_core root mux in the south pin gap, so that the divider's clock pin is the clk_core root net
itself (an early, unbalanced sink) and the clk_half trunks start on a shortest way to their sinks.
The divider's output then crosses the band once, on the clk_half trunks.

The forwarded ``east_clk`` port is driven by its port buffer, which in func takes the clk_half
trunk net that drives the leaf the buffer first hung on, through a mux on test_mode beside it
(``east_clk_select``). east_clk thus leaves with the clk_half registers, a mux and the port buffer
after the trunk where the registers have a leaf. In shift the mux takes the same net through delay
cells, since there the port's hold is judged against the mean scan_clk arrival at the registers
(``at_mean_arrival`` in the shift constraints). The port's earliest arrival is its late arrival
less 10% (the 5% late and 5% early derates), and it must follow the mean by the 0.05 ns hold
uncertainty, so the shift branch waits until the late arrival lies after the mean by a tenth of
the mean, 0.05 ns, and 0.15 ns kept in hand for the routed wires. The delay cells are selected
in shift only and never reach the formatter's interface. Release 1.1 put them on the port
buffer's input in both modes, so east_clk left 0.56 ns after the clk_half registers in func.

scan_clk in shift
~~~~~~~~~~~~~~~~~

In shift scan_clk reaches the three root muxes from its port in the south pin gap. The clk_core
and clk_half muxes stand beside it, and the hclk mux at the north gap is reached by a trunk of two
clkbuf_16 repeaters. The clk_half and hclk branches get delay cells beside their muxes, sized to
the gap, until the mean arrival of each tree lies within 0.12 ns of clk_core's at the clock stage.
The ECO's shift round aligns them again after the func round has moved the trees, this time by
their midpoints, halfway between each tree's earliest and latest sink, so that the spread over the
three trees stays near that of the widest (R9).

Planned paths and clock power
-----------------------------

The planned stage delays come from ``sky130_fd_sc_hd__ss_100C_1v60.lib`` and a wire model fitted
to the final layout of release 1.2 (flow of commit ``a539a08``). That calibration, the first table
below, is fitted by ``scripts/clock_plan.py`` to the 1,844 clock nets of 100 um or more of that
layout, read from ``build/arrivals/a539a08_final.txt``, and was not fitted again on the 1.3
base. A net's load is its pins and its
wire, at one capacitance per um under 1 mm and a lower one on the longer trunks, which run on the
upper layers with less coupling. The cell's output slew takes the whole load, and its delay the
load less the share of the wire that the wire's resistance shields. The wire delay and the
far-end slew term are the Elmore delay times a fitted scale each. Each level takes the mean routed
wire of its nets on that layout, the far and near sectors its longest and shortest trunk, and
every cell is sized by its load as the clock stage sizes it before the balance. The plan thus
gives the structure's own paths, without the slowing of the balance and the ECO's delay cells.

The clock power takes the internal energy of each cell from ``sky130_fd_sc_hd__tt_025C_1v80.lib``
at its slew and load and the switching power of the wire and pins it drives, at 1.8 V and each
clock's frequency, with the same wire model. Levels below the sequence-table gates count as idle,
and the rotator and register-file gates as enabled. The built layout is read from the output of
``flow/clock_arrivals.tcl`` on ``6_final.odb`` (section Derivation of the flow's figures), and
the tables are the unedited output of::

    lib=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib
    python3 scripts/clock_plan.py --liberty $lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
        --tt-liberty $lib/sky130_fd_sc_hd__tt_025C_1v80.lib --ohm-per-um 0.432 --ff-per-um 0.192 \
        --built build/arrivals/a539a08_final.txt

The first three tables check the model against the timer on the built layout, at ss without the
derate. The second and third replay built nets and paths with their own wires and loads, so they
isolate the wire model, and set the uncalibrated model of release 1.2's plan (lumped load, Elmore
wire delay, ln 9 times the Elmore delay in the slew, 0.192 fF/um) beside the calibrated one.

.. table:: wire model fitted to the 1,844 clock nets of 100 um or more of the built layout

   =========================================  ============  ==========
   figure                                     uncalibrated  calibrated
   =========================================  ============  ==========
   wire capacitance under 1000 um, fF/um      0.192         0.196
   wire capacitance from 1000 um on, fF/um    0.192         0.148
   wire delay, times the Elmore delay         1.000         0.624
   far-end slew term, times the Elmore delay  2.197         1.132
   shielding length, um                       none          4400
   =========================================  ============  ==========

.. table:: each level of the built trees, stage delay (cell and wire) and far-end slew at ss without the derate, timer against the model on the same slew in, wire and loads, worst error

   ================  ====  =============  =============  ============  =========================  ========================  =======================  ======================
   level             nets  wire um, mean  delay, median  slew, median  delay error, uncalibrated  slew error, uncalibrated  delay error, calibrated  slew error, calibrated
   ================  ====  =============  =============  ============  =========================  ========================  =======================  ======================
   ECO delay         1160  8              0.292          0.061         +0.002                     +0.004                    -0.001                   +0.004
   branch            131   310            0.538          0.278         +0.040                     +0.020                    -0.010                   +0.006
   first-level       64    165            0.269          0.125         +0.019                     +0.007                    +0.007                   +0.005
   gate copy         623   122            0.468          0.220         +0.006                     +0.006                    +0.002                   +0.006
   hub               131   121            0.398          0.195         +0.009                     +0.005                    +0.004                   +0.005
   leaf, gated       1213  146            0.300          0.138         +0.006                     +0.005                    -0.003                   +0.005
   leaf, ungated     205   94             0.294          0.145         +0.004                     -0.033                    +0.002                   -0.033
   netlist gate      66    124            0.486          0.266         +0.003                     +0.006                    +0.001                   +0.006
   sector trunk      8     1536           0.618          0.457         +0.116                     +0.060                    +0.032                   +0.009
   tree-stage delay  292   6              0.253          0.121         -0.000                     +0.005                    -0.000                   +0.005
   clk_half delay    6     3              0.281          0.082         -0.000                     +0.004                    -0.000                   +0.004
   clk_half leaf     19    76             0.442          0.181         +0.002                     +0.005                    -0.001                   +0.005
   clk_half trunk    6     2050           0.656          0.544         +0.141                     +0.100                    -0.021                   -0.004
   hclk leaf         22    90             0.378          0.148         +0.002                     +0.005                    +0.001                   +0.005
   hclk trunk        6     573            0.430          0.273         +0.082                     +0.043                    +0.010                   +0.005
   ================  ====  =============  =============  ============  =========================  ========================  =======================  ======================

.. table:: latest sink of each tree, built path from the root net down replayed by the model, arrival at ss without the derate

   ========  ==============================================  =====  =======  =====  ===========================  ========================  =========================  ======================
   tree      sink                                            cells  arrival  slew   arrival error, uncalibrated  slew error, uncalibrated  arrival error, calibrated  slew error, calibrated
   ========  ==============================================  =====  =======  =====  ===========================  ========================  =========================  ======================
   clk_core  u_seq_table.entries[43].fields[60]$_DFF_P_/CLK  6      3.304    0.147  +0.133                       +0.004                    +0.045                     +0.004
   clk_half  u_gearbox.east_data[121]$_DFF_PP0_/CLK          2      3.255    0.197  +0.175                       +0.006                    -0.021                     +0.004
   hclk      scan_lockup_0_0/GATE_N                          2      1.411    0.056  +0.100                       +0.002                    +0.011                     +0.001
   ========  ==============================================  =====  =======  =====  ===========================  ========================  =========================  ======================

.. table:: planned path, clk_core, gated register, far sector (1952 um trunk), ss_100C_1v60

   =============================================  =========  =======  =======  =======  =====  =====  =====  =======
   stage                                          cell       wire um  load pF  slew in  cell   wire   slew   arrival
   =============================================  =========  =======  =======  =======  =====  =====  =====  =======
   port into the root mux                         buf_4      20       0.0090   0.000    0.040  0.000  0.068  0.040
   root mux to the sector trunks and the divider  mux2_8     90       0.0825   0.068    0.430  0.002  0.248  0.472
   sector trunk to the branch repeaters           clkbuf_16  1952     0.3600   0.248    0.620  0.113  0.588  1.206
   branch repeater to its hub                     clkbuf_8   310      0.0687   0.588    0.555  0.003  0.208  1.764
   hub to gate copies                             clkbuf_16  121      0.0745   0.208    0.352  0.002  0.145  2.118
   gate copy to its leaves                        sdlclkp_4  122      0.0323   0.145    0.424  0.001  0.187  2.543
   leaf to its registers                          clkbuf_8   146      0.0493   0.187    0.349  0.001  0.157  2.893
   =============================================  =========  =======  =======  =======  =====  =====  =====  =======

.. table:: planned path, clk_core, ungated register, far sector (1952 um trunk), ss_100C_1v60

   =============================================  =========  =======  =======  =======  =====  =====  =====  =======
   stage                                          cell       wire um  load pF  slew in  cell   wire   slew   arrival
   =============================================  =========  =======  =======  =======  =====  =====  =====  =======
   port into the root mux                         buf_4      20       0.0090   0.000    0.040  0.000  0.068  0.040
   root mux to the sector trunks and the divider  mux2_8     90       0.0825   0.068    0.430  0.002  0.248  0.472
   sector trunk to the branch repeaters           clkbuf_16  1952     0.3600   0.248    0.620  0.113  0.588  1.206
   branch repeater to its hub                     clkbuf_8   310      0.0687   0.588    0.555  0.003  0.208  1.764
   hub to first-level buffers                     clkbuf_16  121      0.0736   0.208    0.351  0.002  0.144  2.117
   first-level buffer to leaves                   clkbuf_8   165      0.0655   0.144    0.359  0.002  0.196  2.478
   leaf to its registers                          clkbuf_8   94       0.0460   0.196    0.347  0.001  0.149  2.827
   =============================================  =========  =======  =======  =======  =====  =====  =====  =======

.. table:: planned path, clk_core, gated register, near sector (1001 um trunk), ss_100C_1v60

   =============================================  =========  =======  =======  =======  =====  =====  =====  =======
   stage                                          cell       wire um  load pF  slew in  cell   wire   slew   arrival
   =============================================  =========  =======  =======  =======  =====  =====  =====  =======
   port into the root mux                         buf_4      20       0.0090   0.000    0.040  0.000  0.068  0.040
   root mux to the sector trunks and the divider  mux2_8     90       0.0825   0.068    0.430  0.002  0.248  0.472
   sector trunk to the branch repeaters           clkbuf_16  1001     0.2190   0.248    0.517  0.039  0.356  1.028
   branch repeater to its hub                     clkbuf_8   310      0.0687   0.356    0.457  0.003  0.206  1.488
   hub to gate copies                             clkbuf_16  121      0.0745   0.206    0.351  0.002  0.145  1.841
   gate copy to its leaves                        sdlclkp_4  122      0.0323   0.145    0.424  0.001  0.187  2.266
   leaf to its registers                          clkbuf_8   146      0.0493   0.187    0.349  0.001  0.157  2.616
   =============================================  =========  =======  =======  =======  =====  =====  =====  =======

.. table:: planned path, clk_half, register, longest region (2483 um), ss_100C_1v60

   =============================================  =========  =======  =======  =======  =====  =====  =====  =======
   stage                                          cell       wire um  load pF  slew in  cell   wire   slew   arrival
   =============================================  =========  =======  =======  =======  =====  =====  =====  =======
   port into the root mux                         buf_4      20       0.0090   0.000    0.040  0.000  0.068  0.040
   root mux to the sector trunks and the divider  mux2_8     90       0.0825   0.068    0.430  0.002  0.248  0.472
   divider, clock to output                       sdfxtp_4   75       0.0223   0.248    0.844  0.000  0.134  1.316
   divider buffer to the clk_half root mux        clkbuf_8   60       0.0169   0.134    0.258  0.000  0.079  1.575
   clk_half root mux to the region repeaters      mux2_8     80       0.0631   0.079    0.398  0.001  0.203  1.973
   region repeater to its leaves                  clkbuf_16  2483     0.4014   0.203    0.601  0.145  0.665  2.720
   leaf to its registers                          clkbuf_8   76       0.0425   0.665    0.534  0.001  0.147  3.254
   =============================================  =========  =======  =======  =======  =====  =====  =====  =======

.. table:: planned path, hclk, register, longest region (1772 um), ss_100C_1v60

   ================================  =========  =======  =======  =======  =====  =====  =====  =======
   stage                             cell       wire um  load pF  slew in  cell   wire   slew   arrival
   ================================  =========  =======  =======  =======  =====  =====  =====  =======
   port into the root mux            buf_4      20       0.0090   0.000    0.040  0.000  0.068  0.040
   root mux to the region repeaters  mux2_8     80       0.0631   0.068    0.393  0.001  0.203  0.434
   region repeater to its leaves     clkbuf_16  1772     0.2960   0.203    0.546  0.079  0.481  1.059
   leaf to its registers             clkbuf_8   90       0.0451   0.481    0.466  0.001  0.150  1.526
   ================================  =========  =======  =======  =======  =====  =====  =====  =======

.. table:: planned paths against the sinks behind the built trunk of the same length, ss without the derate

   ======================================================  ===================  =================  ================  =================================  =====================
   path                                                    trunk slew, planned  trunk slew, built  arrival, planned  built, earliest / median / latest  planned less earliest
   ======================================================  ===================  =================  ================  =================================  =====================
   clk_core, gated register, far sector (1952 um trunk)    0.588                0.528              2.893             2.981 / 3.060 / 3.258              -0.088
   clk_core, ungated register, far sector (1952 um trunk)  0.588                0.528              2.827             2.981 / 3.060 / 3.258              -0.155
   clk_core, gated register, near sector (1001 um trunk)   0.356                0.306              2.616             2.975 / 3.076 / 3.293              -0.359
   clk_half, register, longest region (2483 um)            0.665                0.592              3.254             3.240 / 3.245 / 3.255              +0.015
   hclk, register, longest region (1772 um)                0.481                0.495              1.526             1.411 / 1.411 / 1.411              +0.114
   ======================================================  ===================  =================  ================  =================================  =====================

.. table:: planned clock power, tt_025C_1v80, 1.8 V, clk_core 83.33 MHz, clk_half 41.67 MHz, hclk 50 MHz

   ========  ================================  =========  =====  =======  ======  =======  =======  =======  =================  ===========  ============  ========
   clock     level                             cell       cells  running  fanout  wire um  load pF  slew in  internal fJ/cycle  internal uW  switching uW  total uW
   ========  ================================  =========  =====  =======  ======  =======  =======  =======  =================  ===========  ============  ========
   clk_core  root mux                          mux2_8     1      yes      9.0     90       0.0827   0.040    114.1              9.5          22.3          31.8
   clk_core  sector trunk                      clkbuf_16  8      yes      16.4    1536     0.2959   0.156    183.2              122.2        639.2         761.4
   clk_core  branch repeater                   clkbuf_8   131    yes      1.0     310      0.0650   0.336    88.8               969.3        2299.4        3268.7
   clk_core  hub                               clkbuf_8   131    yes      5.8     121      0.0495   0.126    89.8               980.6        1749.9        2730.4
   clk_core  first-level buffer                clkbuf_8   64     yes      2.6     165      0.0430   0.100    89.8               478.9        743.7         1222.6
   clk_core  gate, rotators and register file  sdlclkp_4  42     yes      1.8     122      0.0314   0.100    80.8               282.8        356.6         639.4
   clk_core  gate, sequence table              sdlclkp_4  648    no       1.8     122      0.0316   0.100    27.3               1475.1       0.0           1475.1
   clk_core  leaf, ungated                     clkbuf_8   165    yes      11.2    94       0.0393   0.089    89.7               1233.1       1751.6        2984.7
   clk_core  leaf, rotators and register file  clkbuf_8   75     yes      9.9     146      0.0472   0.109    90.0               562.2        955.3         1517.5
   clk_core  leaf, sequence table              clkbuf_8   1,180  no       6.2     146      0.0402   0.110    0.0                0.0          0.0           0.0
   clk_half  divider                           sdfxtp_4   1      yes      3.0     75       0.0226   0.156    152.6              6.4          3.1           9.4
   clk_half  divider buffer                    clkbuf_8   1      yes      1.0     60       0.0168   0.082    86.9               3.6          2.3           5.9
   clk_half  clk_half root mux                 mux2_8     1      yes      6.0     80       0.0631   0.048    111.5              4.6          8.5           13.2
   clk_half  clk_half region repeater          clkbuf_16  6      yes      3.2     2050     0.3111   0.126    184.0              46.0         252.0         298.0
   clk_half  clk_half leaf                     clkbuf_4   19     yes      8.9     76       0.0316   0.358    45.3               35.8         81.2          117.0
   hclk      hclk root mux                     mux2_8     1      yes      6.0     80       0.0631   0.040    111.6              5.6          10.2          15.8
   hclk      hclk region repeater              clkbuf_16  6      yes      3.7     573      0.1279   0.126    183.1              54.9         124.3         179.2
   hclk      hclk leaf                         clkbuf_8   22     yes      12.5    90       0.0408   0.146    88.9               97.7         145.3         243.0
   clk_core  total                                                                                                                                         14631.6
   clk_half  total                                                                                                                                         443.5
   hclk      total                                                                                                                                         438.0
   all       total                                                                                                                                         15513.0
   ========  ================================  =========  =====  =======  ======  =======  =======  =======  =================  ===========  ============  ========

Errors of the plan. On each built net, with the timer's input slew and the net's own wire and
loads, the calibrated model gives every level's stage delay within 0.032 ns and its far-end slew
within 0.033 ns, where the uncalibrated model was up to 0.141 ns and 0.100 ns high on the trunks.
Replayed along the built path of each tree's latest sink, it gives the arrival within 0.045 ns
and the slew within 0.004 ns (uncalibrated up to 0.175 ns). The planned paths themselves, on mean
wires and cells sized by load, give the trunk slews within 0.073 ns of the built trunks of the
same length (0.588 ns against 0.528 ns at 1,952 um, where the uncalibrated plan gave 0.943 ns at
1,900 um) and stay under every target: clk_core 2.893 ns on the far gated path, clk_half 3.254 ns
and hclk 1.526 ns, where release 1.2's plan gave 3.896, 4.100 and 1.499 ns. The built sinks behind
the far trunk arrive 0.088 to 0.365 ns later than the planned path, since the ECO holds them
within its window of the latest sink, and the near sector's 0.359 to 0.677 ns later, since the
balance slows it to the far sectors. The longest hclk region drives a single lockup latch, which
arrives 0.114 ns before the planned path with its eight leaves. The planned cells are those that
the load chooses, so the planned gate copy is an sdlclkp_4. The balance then slows the near
branches by size, down to sdlclkp_1 on 104 copies, among them the copy on the latest clk_core
path (section Structure gives the final mix).

The planned clock power is 15.5 mW against the sign-off's 16.61 mW on the final layout (power
check). The plan leaves out the 1,160 ECO delay cells, the 292
tree-stage delay cells and the scan_clk and east_clk branches. Its use remains the comparison of
levels: the branch and hub levels and the running leaves carry most of the clock power, the idle
sequence table leaves none, and a gate copy costs its internal power whether enabled or not,
which is why the copies are fewer and the trunks shared.

Figures of the final layout
---------------------------

The figures come from the final layout built by the flow of commit ``a539a08`` (``make final``,
then ``make clock-figures``, which runs ``flow/clock_judge.tcl`` for each mode and corner in a
session of its own on extracted wires). Times are ns from the clk_core port (from the hclk port
for hclk, and from the scan_clk port in shift), without the derates unless marked. In shift each
tree carries scan_clk.

.. table:: clock arrival at the sinks, final layout of the flow of a539a08

   =====  ============  ========  ======  =======  ========  =====
   mode   corner        tree      latest  derated  earliest  skew
   =====  ============  ========  ======  =======  ========  =====
   func   ss_100C_1v60  clk_core  3.304   3.469    2.966     0.338
   func   ss_100C_1v60  clk_half  3.255   3.418    3.072     0.183
   func   ss_100C_1v60  hclk      1.411   1.482    1.081     0.331
   func   tt_025C_1v80  clk_core  1.792   1.881    1.585     0.207
   func   tt_025C_1v80  clk_half  1.744   1.831    1.638     0.106
   func   tt_025C_1v80  hclk      0.772   0.811    0.580     0.192
   func   ff_n40C_1v95  clk_core  1.180   1.239    1.024     0.156
   func   ff_n40C_1v95  clk_half  1.143   1.200    1.070     0.073
   func   ff_n40C_1v95  hclk      0.506   0.531    0.383     0.123
   shift  ss_100C_1v60  clk_core  3.611   3.791    3.272     0.338
   shift  ss_100C_1v60  clk_half  3.604   3.784    3.421     0.183
   shift  ss_100C_1v60  hclk      3.572   3.750    3.241     0.331
   shift  tt_025C_1v80  clk_core  1.959   2.057    1.753     0.207
   shift  tt_025C_1v80  clk_half  2.002   2.103    1.897     0.106
   shift  tt_025C_1v80  hclk      1.937   2.034    1.745     0.192
   shift  ff_n40C_1v95  clk_core  1.292   1.356    1.135     0.156
   shift  ff_n40C_1v95  clk_half  1.325   1.391    1.252     0.073
   shift  ff_n40C_1v95  hclk      1.267   1.330    1.144     0.123
   =====  ============  ========  ======  =======  ========  =====

The crossing registers of clk_core lie between 2.994 and 3.212 ns at ss and the clk_half sinks
between 3.072 and 3.255 ns. The clock report (``make reports``) gives, on derated arrivals at ss,
the crossing skew as 0.266 ns (clk_core to clk_half) and 0.088 ns (clk_half to clk_core), and the
skews as 0.355 ns (clk_core), 0.192 ns (clk_half), 0.347 ns (hclk) and 0.388 ns over the three
trees in shift. hclk's skew is larger than release 1.1's 0.171 ns: its leaves near the port lead
by less than the smallest delay cell, and the balance by size cannot slow a light leaf
(runs/clock_trees_1_2.rst).

Derivation of the flow's figures
--------------------------------

The margins and tolerances of the clock stage and of the routed ECO are derived here from three
kinds of measurement: the shift of each sink's clock arrival from one stage to the next in the
committed runs, the change of setup and hold slack from the ECO to the layouts after it together
with the differences to the sign-off that the records give, and the delay steps of the cells at
their loads in ``sky130_fd_sc_hd__ss_100C_1v60.lib``.

===  =======  =====================  ==========================================================
run  commit   leaf / tree slew, ss   note
===  =======  =====================  ==========================================================
2    19e9ee8  0.25 / 0.45 ns         the trees of run 1 (cfcc6b4), which gives the same figures
                                     up to the ECO, and an ECO setup margin of 0
4    111e402  0.20 / 0.40 ns         no delay cells at the clk_half leaves
5    a539a08  0.20 / 0.40 ns         release 1.2, whose rebuild from the release commit 7f5a697
                                     repeats every figure to the last digit
===  =======  =====================  ==========================================================

Runs 4 and 5 carry the present tree settings and are the basis of every derived value. Run 2 is
given for comparison, since its weaker leaves moved more on the routed wires.

``flow/clock_arrivals.tcl`` reads one stage database in a session of its own at ss, with the
func constraints and their 5% late derate, as the clock report takes them. It writes the arrival
and slew of every sink of the three trees, the slews, load and delay of every tree cell and of the
scan_clk and east_clk branches, and the worst slack of every endpoint within 1 ns of failing. The
points of each run and their wires:

======================  ========================  ==============================================
point                   database                  wires
======================  ========================  ==============================================
clock stage             ``4_1_cts.odb``           placement estimate by the slow corner's rules
global route            ``4_2_shift_hold.odb``    global routes with the route stage's settings
routed                  ``5_1_route.odb``         the ECO's extraction of it (``5_2_eco.ss.spef``)
ECO's view              ``5_2_eco.odb``           the same extraction, so the ECO's new cells have
                                                  no wires, as the ECO saw them when it repaired
after the ECO           ``5_2_eco.odb``           the shift round's extraction (``5_3_eco.ss.spef``)
before the power stage  ``5_3_eco.odb``           ``5_4_power.before.ss.spef``
final                   ``6_final.odb``           extracted in the session
======================  ========================  ==============================================

The ECO's view and the points after it were also taken at ff for hold, the final layout at tt for
the register clock slew, and the clock stage and the final layout in shift for the scan_clk
branches. A session that reads the clock stage's database back estimates its wires anew, so its
latest clk_core arrival is 3.249 ns where the stage wrote 3.223 ns (run 5, derated). On the final
layout the sessions repeat the clock report's skews of every run.

``ARRIVALS_WIRES`` takes ``placed``, ``global``, ``extract`` or a SPEF file, and
``ARRIVALS_CORNER`` and ``ARRIVALS_MODE`` default to ss and func. The files are named by run and
point (``cts``, ``global``, ``routed``, ``ecoview``, ``eco``, ``shiftround``, ``final``, the same
with ``_ff``, ``final_tt``, ``cts_shift`` and ``final_shift``), for example::

    env ARRIVALS_DB=$RUN/build/bsync/5_2_eco.odb ARRIVALS_WIRES=$RUN/build/bsync/5_2_eco.ff.spef \
        ARRIVALS_CORNER=ff_n40C_1v95 ARRIVALS_OUT=build/arrivals/a539a08_ecoview_ff.txt \
        $LAYOUT build/arrivals/a539a08_ecoview_ff.log flow/clock_arrivals.tcl

where ``$RUN`` is a clone of the run's commit after ``make final``. The tables below are the
unedited output of::

    lib=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib
    python3 scripts/clock_derivation.py --arrivals build/arrivals --run 5=a539a08 --run 4=111e402 \
        --run 2=19e9ee8 --liberty $lib/sky130_fd_sc_hd__ss_100C_1v60.lib

.. table:: arrival shifts of the same sinks, run 5, ss_100C_1v60 with the late derate, ns

   ========  ===========================  =====  ======  ================  ======  ======  ===========  =============
   tree      step                         sinks  mean    5% to 95%         least   most    latest sink  worst past it
   ========  ===========================  =====  ======  ================  ======  ======  ===========  =============
   clk_core  clock stage to global route  9,902  +0.026  -0.054 to +0.074  -0.096  +0.146  +0.015       0.131
   clk_core  clock stage to routed        9,902  +0.033  -0.091 to +0.169  -0.127  +0.282  +0.216       0.066
   clk_core  routed to ECO                9,902  +0.173  +0.002 to +0.404  -0.035  +0.657  +0.004       0.654
   clk_core  ECO to final                 9,902  +0.005  -0.004 to +0.014  -0.017  +0.113  -0.002       0.115
   clk_half  clock stage to global route  170    +0.018  -0.026 to +0.042  -0.046  +0.125  +0.023       0.102
   clk_half  clock stage to routed        170    +0.009  -0.013 to +0.048  -0.042  +0.048  -0.012       0.060
   clk_half  routed to ECO                170    +0.008  +0.007 to +0.010  +0.006  +0.010  +0.007       0.004
   clk_half  ECO to final                 170    +0.007  +0.002 to +0.012  +0.000  +0.013  +0.005       0.008
   hclk      clock stage to global route  275    -0.001  -0.006 to +0.005  -0.015  +0.058  +0.058       0.000
   hclk      clock stage to routed        275    -0.015  -0.026 to -0.004  -0.026  +0.107  +0.107       0.000
   hclk      routed to ECO                275    +0.002  +0.000 to +0.002  +0.000  +0.002  +0.001       0.001
   hclk      ECO to final                 275    -0.000  -0.003 to +0.001  -0.003  +0.001  +0.000       0.001
   ========  ===========================  =====  ======  ================  ======  ======  ===========  =============

.. table:: worst shift past the latest sink, scatter and skew of each run, ns

   ===  ========  =======================  =============================  =================  ================  ==================  ===========
   run  tree      past the latest, routed  past the latest, global route  deviation, routed  skew, ECO's view  skew after the ECO  skew, final
   ===  ========  =======================  =============================  =================  ================  ==================  ===========
   5    clk_core  0.066                    0.131                          0.070              0.354             0.351               0.355
   5    clk_half  0.060                    0.102                          0.019              0.187             0.187               0.192
   5    hclk      0.000                    0.000                          0.010              0.346             0.346               0.347
   4    clk_core  0.048                    0.133                          0.063              0.351             0.352               0.363
   4    clk_half  0.192                    0.104                          0.028              0.346             0.346               0.350
   4    hclk      0.000                    0.000                          0.010              0.349             0.350               0.346
   2    clk_core  0.126                    0.186                          0.066              0.350             0.369               0.396
   2    clk_half  0.060                    0.021                          0.023              0.299             0.298               0.304
   2    hclk      0.000                    0.000                          0.008              0.334             0.335               0.339
   ===  ========  =======================  =============================  =================  ================  ==================  ===========

.. table:: size steps at the median loads and input slews of the clock stage of run 5, sky130_fd_sc_hd__ss_100C_1v60, ns

   ==================  =====  =======  =======  =====================================  =============================
   cells               count  load pF  slew in  delay, size 1 up to the largest        step, each size to the next
   ==================  =====  =======  =======  =====================================  =============================
   clk_core leaf       1,418  0.0380   0.232    0.673 / 0.449 / 0.416 / 0.348 / 0.321  0.225 / 0.033 / 0.067 / 0.027
   clk_half leaf       19     0.0411   0.522    0.793 / 0.577 / 0.553 / 0.476 / 0.444  0.216 / 0.024 / 0.077 / 0.032
   hclk leaf           22     0.0494   0.274    0.832 / 0.530 / 0.471 / 0.388 / 0.352  0.301 / 0.059 / 0.084 / 0.035
   clk_core gate copy  623    0.0384   0.156    0.648 / 0.517 / 0.448                  0.131 / 0.069
   ==================  =====  =======  =======  =====================================  =============================

.. table:: delay cells of run 5 at ss with the late derate, ns

   ======================  ===============  =====  ===============  ===============  ============================  ======================
   place                   cell             count  load pF, median  slew in, median  delay, least / median / most  Liberty at the medians
   ======================  ===============  =====  ===============  ===============  ============================  ======================
   clk_core first level    clkbuf_1         263    0.0056           0.223            0.150 / 0.262 / 0.324         0.251
   clk_core first level    clkdlybuf4s15_1  20     0.0051           0.159            0.337 / 0.420 / 0.483         0.390
   clk_core first level    clkdlybuf4s25_1  9      0.0034           0.049            0.479 / 0.485 / 0.549         0.459
   clk_half leaves         clkbuf_1         6      0.0031           0.343            0.255 / 0.273 / 0.281         0.252
   scan_clk branches       clkbuf_1         3      0.0071           0.071            0.150 / 0.214 / 0.227         0.208
   scan_clk branches       clkdlybuf4s15_1  1      0.0046           0.078            0.366 / 0.366 / 0.366         0.349
   scan_clk branches       clkdlybuf4s25_1  1      0.0026           0.301            0.583 / 0.583 / 0.583         0.555
   scan_clk branches       clkdlybuf4s50_1  1      0.0032           0.051            0.829 / 0.829 / 0.829         0.789
   scan_clk branches, ECO  clkbuf_1         2      0.0083           0.101            0.229 / 0.247 / 0.266         0.236
   ======================  ===============  =====  ===============  ===============  ============================  ======================

.. table:: leaves by their output slew at ss on placed wires, against the register clock slew at tt on the final layout

   ===  =====================  ======  ===========  ===========================
   run  leaf slew, placed, ss  leaves  worst ratio  worst register slew, tt, ps
   ===  =====================  ======  ===========  ===========================
   5    0.00 to 0.15           879     0.707        97.9
   5    0.15 to 0.18           350     0.728        123.9
   5    0.18 to 0.20           184     0.678        128.0
   5    0.20 to 0.22           23      0.620        127.1
   5    0.22 to 0.30           7       0.604        134.7
   4    0.00 to 0.15           868     0.702        99.2
   4    0.15 to 0.18           362     0.702        118.7
   4    0.18 to 0.20           182     0.720        131.8
   4    0.20 to 0.22           24      0.648        129.9
   4    0.22 to 0.30           7       0.584        132.4
   2    0.00 to 0.15           664     0.726        97.6
   2    0.15 to 0.18           324     0.718        119.0
   2    0.18 to 0.20           200     0.708        129.0
   2    0.20 to 0.22           134     0.724        158.6
   2    0.22 to 0.30           121     0.680        167.3
   ===  =====================  ======  ===========  ===========================

.. table:: worst setup at ss and hold at ff from the ECO's own view to the routed layout, ns

   ===  =================  =========================  ================  =========================  ================  =======================  ============================  ========================
   run  setup, ECO's view  setup, before power stage  worst setup drop  worst drop at a gate copy  hold, ECO's view  hold, func round routed  worst hold drop under 0.2 ns  hold, before power stage
   ===  =================  =========================  ================  =========================  ================  =======================  ============================  ========================
   5    0.805              0.768                      0.055             0.040                      0.121             0.101                    0.037                         0.120
   4    0.629              0.580                      0.048             0.040                      0.118             0.096                    0.034                         0.120
   2    0.241              0.180                      0.233             0.233                      0.113             0.107                    0.027                         0.122
   ===  =================  =========================  ================  =========================  ================  =======================  ============================  ========================

The sinks that the routed wires carry furthest past the latest sink hang on light leaves of weak
drivers. In run 4 two clk_half leaves on clkbuf_4 moved 0.175 ns while the latest clk_half sink
moved back 0.017 ns. In run 5, whose early clk_half leaves wait on delay cells, the worst
clk_half sink moved 0.060 ns past the latest. hclk's latest sink moves the most of its tree in
every run. The step from routed to the ECO is the ECO's own balance.

Derived values
~~~~~~~~~~~~~~

Each value follows from the tables above, with runs 4 and 5 as the basis. Values are in ns,
rounded to 0.01 ns, margins and limits toward the safe side.

==================================  =============  ===========================  =====================================================
figure                              flow           derived                      basis
==================================  =============  ===========================  =====================================================
aim ahead of the latest sink        0.1 on every   clk_core 0.07, clk_half      The worst shift of a sink past its tree's latest sink
(clock stage)                       tree           0.20, hclk 0.00, or 0.20     from the clock stage to the routed layout: 0.066,
                                                   where one value serves all   0.192 and 0.000 ns.
                                                   trees
balance tolerance, clk_core         0.1            0.07                         The deviation of clk_core's placed-to-routed shifts,
                                                                                0.063 to 0.070 ns, within which a placed gap does not
                                                                                foretell the routed one.
balance tolerance, clk_half and     0.03           0.03                         The smallest size step on their leaf loads, 0.024 to
hclk                                                                            0.035 ns, which exceeds their deviation (0.010 to
                                                                                0.028 ns).
leaf slew at ss, placed             0.20           0.20                         Sign-off's 150 ps at tt divided by the worst ratio of
                                                                                routed tt to placed ss slew, 0.728, and by 1.014 for
                                                                                sign-off's extraction, gives 0.203 ns.
tree slew at ss, placed             0.40           0.40, bound by no            A leaf's output slew changes by less than 0.01 ns for
                                                   measured figure              input slews of 0.2 to 0.6 ns, the shift past the
                                                                                latest shows no trend with the slew into a leaf, and
                                                                                routed tree slews stay under 0.7 ns (0.673 ns,
                                                                                run 4) against sign-off's 1.5 ns.
first-level pad, clk_core           0.15           0.26                         The median clkbuf_1 pad, 0.262 ns: a cell that leads
                                                                                the aim by less is carried past the latest sink once
                                                                                the aim equals the worst shift past it.
leaf pad, clk_half                  0.05           0.14                         Half the clkbuf_1 pad at a clk_half leaf, 0.273 ns:
                                                                                a leaf that leads by less ends farther from the aim
                                                                                with the pad than without it.
scan_clk branch, stop               0.12           0.11 at the clock stage,     Half the median clkbuf_1 at the root mux inputs,
                                                   0.12 in the ECO's shift      0.214 ns at the clock stage and 0.247 ns in the
                                                   round                        ECO, since no cell narrows a smaller gap.
scan_clk branch, cell choice        0.06           0.06                         Half the stop band, so that the residual gap lands
                                                                                in its middle.
ECO reserve (window 0.6 less it)    0.25           0.26 (window 0.34)           1.2's clk_core skew margin, 0.245 ns, which the base
                                                                                layout keeps, and the worst growth of the skew over
                                                                                the window up to the final layout, 0.013 ns.
ECO setup margin                    0.1            0.06                         The worst setup drop of an endpoint from the ECO's
                                                                                view to the layout before the power stage, 0.055 ns.
ECO hold margin, func               0.03           0.05                         The worst hold drop at ff of an endpoint under
                                                                                0.2 ns, 0.037 ns, and 0.007 ns by which sign-off's
                                                                                func hold at ff lies under the flow's on 1.2.
==================================  =============  ===========================  =====================================================

Aim. The aim covers the worst shift past the latest sink, so that no balanced sink passes the
latest once routed. With 0.1 ns, run 4's two clk_half leaves passed the latest by 0.028 ns
(3.433 against 3.406 ns routed). The global routes move the sinks differently (0.131 ns past the
latest for clk_core), but the ECO judges the detailed routes.

Pads. A clk_core first-level cell that leads the aim by less than a clkbuf_1 pad ends past the
aim, and by the aim's own figure past the latest sink once routed. On the clock stage of 1.2, 28
of the 292 pads went to cells that led by less than 0.25 ns, and the derived value leaves those to
the ECO's window. clk_half has no balance after the clock stage, so its pads aim at the nearest
arrival instead. The six leaves padded on 1.2 led by 0.29 to 0.37 ns, so 0.14 ns pads the same
six.

ECO reserve. The ECO ends each run at most 0.004 ns over its window in its own view, and the
skew then grows by 0.001 ns (run 5) and 0.012 ns (run 4) to the final layout, 0.046 ns in run 2.
The routed wires and the cell steps therefore need 0.013 ns. The rest of the reserve keeps
clk_core's skew at 1.2's 0.355 ns or under.

Setup and hold margins. The ECO repairs setup and hold while its new cells have no wires, so
endpoints lose slack once those cells are routed. The setup drop reaches 0.055 ns in runs 4 and 5
(0.040 ns at a gate copy's enable) and 0.233 ns in run 2, at a gate copy's enable, on the trees
of 0.25 ns leaves. The sign-off reads setup 0.141 ns above the flow on 1.2's worst endpoint
(``scan_lockup_7_1/D``, 0.354 against 0.213 ns) and 0.032 ns above it on 1.1 (Layout reports,
section Estimate against the sign-off), so the timers add nothing to the setup margin. The hold
drop is that of the func round's own routed result. After the shift round the worst func hold is
back at 0.120 to 0.122 ns on every run, which the func margin does not count on. The sessions time
the func constraints, as the clock report does, where the ECO repairs on the flow's, so their
worst slacks differ from the ECO's log (0.121 against 0.062 ns of hold on run 5). The drops
compare each endpoint with itself. The sign-off's func
hold at ff is 0.007 ns under the flow's on 1.2 (0.113 against 0.120 ns), and 0.006 ns on the
register paths of the layout of Layout reports, section Differences from the sign-off.

The flow does not use the derived values. The base of release 1.3 keeps release 1.2's figures:
an aim 0.1 ns ahead of the latest sink, balance tolerances of 0.1 ns (clk_core) and 0.03 ns,
pads at 0.15 ns (clk_core first level) and 0.05 ns (clk_half leaves), an ECO reserve of 0.25 ns,
and ECO margins of 0.1 ns for setup and 0.03 ns for func hold. The clock branch of the work built
the derived values (runs/clock_trees_1_3.rst), on trees that also carried a crossing branch of all
179 registers, and each build lost a margin that release 1.3 may not give:

=========================================  ===========  =================  =================
figure                                     1.2          all derived        clk_half and ECO
                                           (a539a08)    values (8bacdba)   setup at 1.2's
                                                                           (d2db8aa)
=========================================  ===========  =================  =================
setup, func at ss, sign-off                +0.354       +0.259             +0.805
skew at ss, clk_core / clk_half            0.355 /      0.440 /            0.482 /
                                           0.192        0.319              0.182
skew in shift at ss                        0.388        0.573              0.482
crossing skew at ss, to clk_half / back    0.266 /      0.329 / 0.245      0.401 / 0.101
                                           -0.088
clk_core pads / ECO cells                  292 / 1,160  248 / 658          248 / 553
workload power, sign-off                   119.99 mW    119.31 mW          119.59 mW
=========================================  ===========  =================  =================

Skews are in ns, from the clock report on derated arrivals. With every derived value (``8bacdba``)
clk_half's aim of 0.20 ns and leaf pad of 0.14 ns padded no clk_half leaf, so clk_half's skew rose
to 0.319 ns, and the ECO's 0.06 ns setup margin left the sign-off's setup at 0.259 ns.
``d2db8aa`` set those three back to 0.1, 0.05 and 0.1 ns and regained setup and clk_half's skew,
but clk_core's skew, the shift skew and the crossing skews stayed over release 1.2's. Neither set
of figures was taken into the base. A derived value can replace the flow's once a build with it
passes the clock report and the sign-off with no margin under 1.2's. Not derived here are the
shift round's hold margin (0.06 ns), the crossing window (0.15 ns) and the clock stage's hold
margin on placed wires (0.1 ns), which no measurement above bounds. The worst ratio of the slews
rests on the layout tool's extraction at tt, which lies 0.3% (run 5, at the divider) to 1.4%
(run 2, worst register) under the sign-off's.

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
