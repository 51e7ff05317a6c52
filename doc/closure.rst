Closure of the known risks
==========================

Each risk that the requirements name is answered below by a figure of the final layout. The
figures come from ``make reports risk-paths`` on the layout that ``make final`` builds at commit
``e928fd8`` (runs/backend-closure.rst): the hold and clock reports of doc/reports.rst, and the worst
paths of ``flow/closure_paths.tcl``, each mode and corner in a session of its own with extracted
wires and the constraints' derates. Slacks are in ns. Paths that touch an SRAM rest on its
typical-only view, derated by 10%, and are estimates.

clk_half behind clk_core
------------------------

clk_half is divided on the block, so its tree starts a divider delay behind clk_core. The divider
is clocked from an early tap of the clk_core tree, and the ECO round delays the clk_half root
until its leaves lie within 0.15 ns of the clk_core registers they exchange data with. The worst
hold at ff in each direction:

==============================  ========  ==========================================  ===============
direction                       slack ff  path                                        clock arrivals
==============================  ========  ==========================================  ===============
clk_core to clk_half, gearbox   0.472      ``beat_data`` to ``east_data``               1.832, 1.815
clk_core to clk_half, reset     0.680      ``stopped_clear`` to a reset pin            1.852, 1.818
clk_half to clk_core, tags      0.533      ``out_line_count`` to ``response_data``      1.837, 1.873
==============================  ========  ==========================================  ===============

Clock arrivals are at the launching and capturing register, at ff. The skew between the two
trees over every register pair that exchanges data is 0.134 ns at ss and 0.057 ns at ff,
against 0.6 ns.

SRAM address and write-data pins
--------------------------------

The SRAM pins are driven from registers beside the macros, so their hold paths are short. Their
worst hold slack at ff is 0.208 ns (``u_run_phase.u_macro/din0[10]``), and 11 hold cells (97.6 um2) were
spent on them. Read data leaves the macro after the falling edge and is registered on the next
rising edge. Its worst setup slack at ss is 1.152 ns (``u_curv_b.u_macro/dout0[19]`` to ``u_engine.table_read_data[19]``), and the worst setup into
the macros' inputs is 1.480 ns.

Line-start notice
-----------------

A line start leads its first sample by exactly 8 cycles. The specification's table (section
"Line-start notice") spends them on the scheduler's decision (T+1), the entry fields (T+2), the
pin registers (T+3), two table reads with their data registered half a cycle after the macros'
falling edge (T+4 to T+6), the first phase P(0) (T+6) and the slope D(0) (T+8), with one cycle to
spare before the slope is first used. Every testbench run drives the notice at exactly 8 cycles,
and ``+test=workload`` does so for every line at full rate. The worst setup slack of each stage at
ss:

============================================  ========
stage (endpoints)                             slack ss
============================================  ========
scheduler decision (``u_sched``)              1.300
pin registers (address, chip select)          1.914
table read data                               1.152
first phase (``node_phase``, ``start_node``)  1.645
slope (``slope``)                             5.212
============================================  ========

Scan chains across three trees
------------------------------

In shift mode scan_clk drives all three trees through their root muxes, and a chain passes from
one tree to another through a lockup latch. Two chains cross trees:

===================  =========================  ============  =============
latch                crossing                   into it, ff   out of it, ff
===================  =========================  ============  =============
``scan_lockup_0_0``  hclk tree to clk_core      1.421         24.998
``scan_lockup_7_1``  clk_core tree to clk_half  1.074         24.969
===================  =========================  ============  =============

The worst scan-shift hold of all at ff is 0.051 ns, and scan_clk's skew over the three trees is
0.424 ns at ss. ``make sim-scan`` shifts a pattern through every chain of the final netlist in
the simulator and compares it at the scan outputs: all eight chains (1,291 to 1,292 flops) pass
in both the two-state and the four-state run, and a copy with chain 3 broken fails (``make
sim-scan-bad``).

Fixed latency
-------------

The specification's stage budget (section "Pipeline and latency") takes 14 clk_core cycles from
the west input register to the clk_half edge that launches the beat, against the limit of 16. A
stage added anywhere costs two cycles, since slot 0 is loaded and launched on clk_half edges, so
exactly one such pair is spare. The workload run of the testbench measures a latency of 14
cycles with a spread of 0 over every sample of three bursts (``FIGURE latency_cycles 14``,
``FIGURE latency_spread_cycles 0``), and the gate-level run of the routed netlist prints the same
figures (``make gate-sim``).
