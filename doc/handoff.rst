Nautical-BSYNC hand-off
=======================

``bsync`` is delivered as one hard macro with 325 signal pins and two supplies, the 10.0 ns grade
of release 1.8. Two outlines of the same design are built from one set of scripts, one for each
slot:

=========  ==================  ==========================  ==============================
outline    die (um)            views                       built by
=========  ==================  ==========================  ==============================
block      3012.08 x 1890.36   ``build/bsync/handoff``     ``make final``
compact    2697.90 x 1686.36   ``build/compact/handoff``   ``make final OUTLINE=compact``
=========  ==================  ==========================  ==============================

The block outline fills the block's own slot. The compact outline fits a second chip's smaller slot
of at most 2700.0 x 1687.5 um. It keeps the block's RTL, netlist, ports, clocks, modes and
constraints, and stands the four start tables as columns at the die's west and east ends (Floorplan
and power grid, section Compact outline). The views of the two outlines carry the same pin names,
directions, sides and layers and the same constraints, whose hand-off copies differ only in the
register that each outline's port budgets take as its mean clock arrival (section Timing at the
pins) and in the spare flops that they name (section Spare cells). The pin positions, the LEF, the
GDS, the routed netlist, the timing models, the SDF, the SPEF and the scan order differ, so a chip
takes every view from the folder of its own slot and never mixes the two. Each timing corner is
written in a layout-tool session of its own, with its own extraction, so that no view carries
another corner's delays.

Figures on this page come from the release builds of 1.8, unless a figure names another run:

* the block build, ``make final THREADS=8`` in ``build/bsync``, placed with the default seed, and
* the compact build, ``make final OUTLINE=compact THREADS=4`` in ``build/compact``, placed with
  seed 2, whose final stage reads the root trunk stage that follows the power stage there and sets
  the clk_core sector trunks beside the root mux (Closure of the known risks, section Route mend).

Each build was read by ``make reports``, ``make reports-bad``, ``make risk-paths``, ``make
duty-paths``, ``make clock-figures`` and ``make run-figures``, by ``make final-checks`` and ``make
sim-scan`` on its own views and netlist, and by a whole sign-off run (section Checks).

Views
-----

Both views folders hold the same files, each written for its own layout:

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
                         with the ``east_clk`` arc and clk_core's minimum
                         pulse width added
``bsync_<corner>.sdf``   delays of every cell and net of ``bsync.v`` for     ``handoff-check``
                         gate-level simulation, every arc with a value
                         (the timer's option for it is in the tool notes)
``bsync_<corner>.spef``  parasitics of the corner, extracted in its session  ``handoff-check`` (header)
``bsync.v``              routed netlist, scan stitched, fill cells removed   ``eq-final``, ``gate-sim``,
                                                                             ``handoff-check`` (ports)
``bsync_func.sdc``,      the constraints as the views read them (no input    ``duty-paths`` (func, read back at
``bsync_shift.sdc``      driving cells)                                      ss), presence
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
(5% on cells and nets), so the chip applies its own. In the SDF of each corner 5,841 IOPATH rows
on the block outline and 5,834 on the compact one, of non-unate cells (such as ``xor2``), repeat
the pins of an arc of the other sense, and a simulator may take only the later row.

The model writer leaves out path exceptions with ``-through`` or ``-to``, so it times the ports
behind them as ordinary synchronous ones. ``core_rst_n`` has two such paths, and each Liberty
gives it arcs against two clocks (section Timing at the pins):

* against clk_core, a setup and a hold on both edges, which stand for the input of the core's
  reset synchronizer, whose path the constraints bound at one clk_core period and whose hold they
  cut;
* against hclk, a setup and a hold on the rising edge alone (``setup_rising`` and
  ``hold_rising``), which stand for the recovery and removal of the asynchronous clear that
  ``core_rst_n``, through the kit or2 ``u_core_rst_hclk`` with ``test_mode``, puts on the first
  stage of the two hclk synchronizers of the core reset (``u_cmd_fifo.u_sync_write_peer_reset``
  and ``u_rsp_fifo.u_sync_read_peer_reset``).

The hand-off SDC ``bsync_func.sdc`` keeps the exceptions that the model drops. For the clear they
are a ``set_max_delay -ignore_clock_latency`` of one clk_core period, 10.0 ns, from the
``core_rst_n`` port to the ``RESET_B`` pins of the two first stages, and a ``set_false_path
-hold`` over the same paths, so that removal is not timed. The constraints set no input delay on
``core_rst_n`` in func. Its assertion is asynchronous and reaches hclk whether or not clk_core
runs, and its release is asynchronous to hclk by design, since the first stage's data input still
holds the reset when the clear releases (Nautical-BSYNC specification, section Resets). The chip
therefore need not align ``core_rst_n`` with hclk, and the hclk arcs are not a requirement on it.
A chip timer that reads the Liberty alone with an input delay on ``core_rst_n`` would time the
release against hclk, so the chip takes the two exceptions from the hand-off SDC or cuts those
arcs. The bound itself lies inside the block: the sign-off reads the release at the two
``RESET_B`` pins with 7.661 ns of slack at ss against the 10.0 ns on the block outline and
7.707 ns on the compact one. In shift ``test_mode`` holds the clear off.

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
stop at 0.04 ns of input slew, and the layout reaches up to 0.169 ns at ss on the block outline
and 0.170 ns on the compact one (SRAM slew report of ``make reports``), so every SRAM setup, hold
and clock-to-output figure of either outline is extrapolated from flat typical tables and is an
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
From release 1.5 the core takes the word of a register or sequence entry read in the cycle in
which it executes the read and answers one clk_core cycle later, so such a read holds ``hreadyout``
low one clk_core cycle longer than a write (Nautical-BSYNC interface, section AHB-Lite port).
``hburst``, ``hprot`` and ``htrans[0]`` drive nothing, so the timing model gives them no arc.

The sides and layers above hold for both outlines, and each outline's LEF gives its own pin
positions. The spans below are pin centres in um from the die's lower left corner, read from the
two LEF files:

======================================  =====  ====================  ====================
pins                                    side   block                 compact
======================================  =====  ====================  ====================
``west_*`` (66)                         west   y 821.78 to 1119.62   y 744.26 to 942.82
``east_data``, ``east_valid``,          east   y 847.62 to 1050.26   y 745.62 to 940.10
``east_tag`` (138)
``east_clk``                            east   y 945.54              y 843.54
``hclk``, ``hresetn`` and the AHB-Lite  north  x 1281.79 to 1714.19  x 1031.55 to 1666.35
ports (99)
``hclk``                                north  x 1516.39             x 1414.27
south pins (21)                         south  x 1473.15 to 1522.83  x 1222.91 to 1474.99
``clk_core``                            south  x 1496.15             x 1347.11
``scan_clk``                            south  x 1500.29             x 1351.25
======================================  =====  ====================  ====================

Supplies
--------

``vccd1`` and ``vssd1`` are met5 straps, horizontal and running the whole die width from the west
to the east edge, where the chip feeds them at both ends. The LEF obstructs met5 over the whole
block as well, pins included, so the chip's supply wires meet the straps at the die edges. Each
outline's LEF gives its own straps, with centres in um from the die's south edge (k from 0):

=======  =====  ===================================  ======================================
outline  net    straps of 3.20 um                    straps of 1.60 um
=======  =====  ===================================  ======================================
block    vccd1  30 at y = 79.04 + 60 k (to 1819.04)  none
block    vssd1  31 at y = 49.04 + 60 k (to 1849.04)  none
compact  vccd1  27 at y = 79.04 + 60 k (to 1639.04)  4 at y = 24.67, 696.51, 989.89, 1661.73
compact  vssd1  27 at y = 49.04 + 60 k (to 1609.04)  4 at y = 21.27, 699.91, 986.49, 1665.13
=======  =====  ===================================  ======================================

The compact outline's narrow straps run along the met4 sides of the turned start tables' rings,
one of each net 1.8 um apart at each side (Floorplan and power grid, section Compact outline).
``handoff-check`` finds every strap of the final layout among the LEF's power pins, 30 and 31 on
the block outline and 31 and 31 on the compact one.

The drop analysis of the grid (Floorplan and power grid, section Power grid) takes 190 mW for the
cells at the typical corner and 5 mW for each of the eight SRAMs, about 127 mA per net. A chip that
runs the SRAMs harder than 5 mW each must repeat it. The whole sign-off run of each build gives the
static drop and the power of the workload run at the typical corner, against the limit of 3% and
the goal of 104.0 mW (Nautical-BSYNC specification, section Power):

======================================  ================  ================
figure                                  block             compact
======================================  ================  ================
static drop on ``vccd1``                0.3991%, 7.18 mV  0.3757%, 6.76 mV
static drop on ``vssd1``                0.3146%, 5.66 mV  0.3765%, 6.78 mV
workload power (mW)                     102.22            102.76
clock                                   22.91             23.15
sequential                              19.31             19.35
combinational                           17.11             17.35
SRAMs                                   42.90             42.90
internal, switching, leakage            35.76, 26.34,     36.02, 26.61,
                                        0.13              0.13
======================================  ================  ================

Of each total, 40 mW is the 5 mW for each SRAM that the limits add to their Liberty. ``make
run-figures`` estimates 102.9 mW on the block outline, 23.0 mW of it in the clock network, and
103.5 mW on the compact one, 23.3 mW of it in the clock network.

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

The chip balances its clock pins to the insertion below, which differs between the outlines. The
first table gives what the timing model carries: rise edges, without derates, from a clock edge at
the pin with no transition, as each corner's view session prints them (``views_<corner>.log``). The
session prints clk_half apart, counted from the clk_core port through the divider. The clk_core
pin's clock tree paths take in the clk_half registers. On the block outline clk_core's latest
register comes after clk_half's at every corner, so the maximum on that pin is a sequence-table
register. On the compact outline it does so at tt and ff, but at ss clk_half's latest register comes
0.051 ns after clk_core's, so there the Liberty's maximum on the clk_core pin is that register's
3.208 ns. The minimum is the divider register (``u_clk_div.divided$_DFF_P_``) on both. ``east_clk``
is the arrival at the east port after the clk_core edge.

=======  ================  ========  ========  ========  ========  ========  ========  ========
outline  corner            clk_core  clk_core  clk_half  clk_half  hclk      hclk      east_clk
                           min (ns)  max (ns)  min (ns)  max (ns)  min (ns)  max (ns)  (ns)
=======  ================  ========  ========  ========  ========  ========  ========  ========
block    ``ss_100C_1v60``  0.3910    3.1137    2.7220    2.9943    1.0226    1.3344    3.2828
block    ``tt_025C_1v80``  0.2234    1.6816    1.4315    1.6039    0.5513    0.7269    1.7593
block    ``ff_n40C_1v95``  0.1540    1.0979    0.9297    1.0545    0.3655    0.4741    1.1531
compact  ``ss_100C_1v60``  0.3993    3.1564    2.9182    3.2077    1.0178    1.2656    3.5039
compact  ``tt_025C_1v80``  0.2289    1.7174    1.5630    1.7164    0.5534    0.7102    1.8741
compact  ``ff_n40C_1v95``  0.1579    1.1235    1.0168    1.1196    0.3695    0.4695    1.2226
=======  ================  ========  ========  ========  ========  ========  ========  ========

The latest and earliest registers behind these figures are:

=======  ========================================  ======================================  ====================================
outline  clk_core maximum                          clk_half earliest and latest            hclk earliest and latest
=======  ========================================  ======================================  ====================================
block    ``u_seq_table.entries[1].fields[94]``     ``u_gearbox.out_line_count[28]``,       ``u_rsp_fifo.u_sync_write_pointer``
         at every corner                           ``u_gearbox.east_data[88]``             ``.stage1[2]``, the lockup latch
                                                                                           ``scan_lockup_0_0``
compact  ``u_seq_table.entries[53].fields[99]``    ``u_gearbox.out_line_count[21]`` at ss  ``u_cmd_fifo.storage[3][27]``,
         at every corner                           and tt and ``out_line_count[0]`` at     ``scan_lockup_0_0``
                                                   ff, ``u_gearbox.east_data[116]``
=======  ========================================  ======================================  ====================================

The lockup latch ``scan_lockup_0_0`` has an hclk leaf of its own.

The views carry no driving cell on the clock ports. With the constraints' ``buf_4`` at the port
each tree's latest sink sees its clock later at ss, by 0.062 to 0.094 ns on the block outline and
0.065 to 0.103 ns on the compact one, which the second table includes. It gives each tree's latest
sink in each mode and corner, without the derates and with them, from the clk_core port (the hclk
port for hclk, the scan_clk port in shift). The block's rows come from ``make clock-figures``
(``reports/clock_figures_<mode>_<corner>.txt``), whose func rows at ss and ff equal the clock
report's, and the compact build's from the same target on its own build, whose func rows at ss
and ff equal its clock report's too.

=======  ================  =====  ==============  ==============  ==============
outline  corner            mode   clk_core (ns)   clk_half (ns)   hclk (ns)
=======  ================  =====  ==============  ==============  ==============
block    ``ss_100C_1v60``  func   3.176 / 3.335   3.057 / 3.210   1.428 / 1.499
block    ``ss_100C_1v60``  shift  3.479 / 3.653   3.528 / 3.705   3.562 / 3.740
block    ``ff_n40C_1v95``  func   1.119 / 1.175   1.076 / 1.130   0.506 / 0.532
block    ``ff_n40C_1v95``  shift  1.229 / 1.290   1.291 / 1.355   1.259 / 1.322
block    ``tt_025C_1v80``  func   1.715 / 1.801   1.637 / 1.719   0.777 / 0.816
block    ``tt_025C_1v80``  shift  1.880 / 1.974   1.955 / 2.053   1.929 / 2.025
compact  ``ss_100C_1v60``  func   3.222 / 3.383   3.273 / 3.437   1.369 / 1.437
compact  ``ss_100C_1v60``  shift  3.506 / 3.681   3.512 / 3.687   3.474 / 3.647
compact  ``ff_n40C_1v95``  func   1.146 / 1.203   1.142 / 1.199   0.505 / 0.530
compact  ``ff_n40C_1v95``  shift  1.249 / 1.312   1.290 / 1.355   1.291 / 1.356
compact  ``tt_025C_1v80``  func   1.752 / 1.840   1.751 / 1.839   0.765 / 0.804
compact  ``tt_025C_1v80``  shift  1.907 / 2.003   1.954 / 2.052   1.957 / 2.054
=======  ================  =====  ==============  ==============  ==============

The model writer does not carry a clock generated on an output, so ``flow/views.tcl`` adds an arc to
the ``east_clk`` pin of each Liberty after the model is written. The arc runs from the rising edge
of clk_core (``rising_edge``, ``non_unate``) and holds the corner's arrival and transition at the
port, without derates, as the view log prints them. Both edges of ``east_clk`` count from the
clk_core edge that launches them through the divider, the falling one launched a clk_core period
after the rising one. A clock that the chip generates on the pin therefore takes its latency from
the arc, and none has to be set by hand. The values are scalars taken at the 0.020 pF load of the
constraints, so they follow neither the chip's load on ``east_clk`` nor the transition of its
clk_core. The port buffer (``output126``, a buf_4) hangs on a clk_half leaf, so the port leaves
after the latest clk_half register, at ss by 0.29 ns on the block outline (3.283 against 2.722 to
2.994 ns in the view session) and by 0.30 ns on the compact one (3.504 against 2.918 to 3.208 ns).
In shift test_mode hands the clk_half root to scan_clk, and the port carries scan_clk through the
same cells. The shift constraints therefore make ``east_clk`` a clock generated from scan_clk at
the port, with no output budget, as func makes it one generated from clk_half
(``bsync_shift.sdc``). The port has the same cells in both modes (Clocks, section clk_half and
east_clk).

=======  ================  =========  =========  ===============  ===============
outline  corner            rise (ns)  fall (ns)  rise transition  fall transition
                                                 (ns)             (ns)
=======  ================  =========  =========  ===============  ===============
block    ``ss_100C_1v60``  3.2828     3.4208     0.1408           0.0919
block    ``tt_025C_1v80``  1.7593     1.8574     0.0850           0.0516
block    ``ff_n40C_1v95``  1.1531     1.2005     0.0620           0.0374
compact  ``ss_100C_1v60``  3.5039     3.5590     0.1481           0.0952
compact  ``tt_025C_1v80``  1.8741     1.9307     0.0897           0.0536
compact  ``ff_n40C_1v95``  1.2226     1.2468     0.0649           0.0385
=======  ================  =========  =========  ===============  ===============

The SRAMs launch their read data at the falling edge of ``clk0``, and the engine captures it at
the next rising edge of clk_core, so these paths have one phase of clk_core only. clk_core may
reach its pin with a duty cycle of 48 to 52% (Nautical-BSYNC interface, section Ports), and the
constraints time these paths for the shorter phase. The timing model keeps no internal path, so
chip timing cannot see them, and a chip clock with a shorter phase would pass unnoticed. Each
Liberty therefore states a minimum pulse width of 4.8 ns, high and low, at the clk_core pin: 0.48
of the period that design.json gives. ``flow/views.tcl`` writes it as ``min_pulse_width_high``
and ``min_pulse_width_low`` and as the pin's ``min_pulse_width`` arc, since chip timers differ in
which of the two they read. The arc replaces the model's own tables, which come from the cells
alone and are far shorter, and the session stops if one of those ever exceeds the stated width.
Every view session of both 1.8 builds printed ``clk_core pulse width: 4.8000 ns high and low``.
When the width was first stated, on a view of release 1.5's layout, OpenSTA at tt failed a
clk_core of 10.0 ns with 4.7 ns high, or 4.7 ns low, by 0.10 ns in its pulse width check. That
read was not repeated on the 1.8 views, whose attributes and arc ``handoff-check`` reads at every
corner (section Checks).

Reset sequence
--------------

Both resets are active low and must be held for at least 300 ns (30 clk_core and 15 hclk cycles).
They may be asserted and released in any order (Nautical-BSYNC specification, section Resets).
clk_core need not run while ``core_rst_n`` is low, but it must run for at least the last 300 ns
before ``core_rst_n`` is released, since the core clears on its edges.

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
   both FIFOs. ``core_rst_n`` also clears the first stage of the two hclk synchronizers of the core
   reset directly, so hclk sees the core in reset by the second hclk edge after ``core_rst_n``
   falls, whether or not clk_core runs. AHB transfers get ERROR while the core is seen in reset,
   which lasts until at most 6 hclk cycles after ``core_rst_n`` rises.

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
and 1.50 ns on scan_clk, with 0.05 ns for hold on each. Inside the block, the SRAMs' clock pins
take an uncertainty of their own in both hand-off SDCs, with both kinds given: setup 0.72 ns in
func and 1.50 ns in shift, the largest of the mode's clocks, and hold 0.075 ns (Specification,
section Memory timing). The east outputs change only just after
a rising edge of ``east_clk`` and the formatter captures them at the next one (Nautical-BSYNC
interface, section East port).

The timing model gives the figures below at 0.020 pF and a clock edge of zero transition, from
the clock edge at the block's pin: the largest setup and hold, and the range of clock to output,
over each group, as ``python3 scripts/pin_timing.py build/bsync/handoff`` (or
``build/compact/handoff``) lists them. The last rows subtract the rise value of each outline's
``east_clk`` arc. On both outlines ``core_rst_n`` has a negative setup and a hold of up to
1.884 ns at ss against clk_core, which stand for the synchronizer input whose hold the constraints
cut, and against hclk a setup and a negative hold on its rising edge alone, which stand for the
release of the clear of the hclk synchronizers, bounded and excepted in the hand-off SDC (section
Views).

=========================================  =======  ==============  ==============  ==============
figure                                     outline  ss (ns)         tt (ns)         ff (ns)
=========================================  =======  ==============  ==============  ==============
west setup, hold                           block    1.323, 1.611    0.589, 0.885    0.273, 0.619
west setup, hold                           compact  0.918, 1.512    0.360, 0.853    0.132, 0.596
``core_rst_n`` setup, hold to clk_core     block    -1.266, 1.854   -0.760, 1.039   -0.521, 0.695
``core_rst_n`` setup, hold to clk_core     compact  -1.202, 1.884   -0.739, 1.052   -0.510, 0.714
``core_rst_n`` rise setup, hold to hclk    block    1.143, -0.511   0.595, -0.279   0.390, -0.189
``core_rst_n`` rise setup, hold to hclk    compact  1.161, -0.434   0.547, -0.179   0.320, -0.084
AHB input setup, hold                      block    2.211, 0.172    0.987, 0.069    0.626, 0.041
AHB input setup, hold                      compact  2.546, 0.054    1.147, 0.096    0.722, 0.018
AHB clock to output                        block    2.156 - 2.885   1.144 - 1.550   0.749 - 1.017
AHB clock to output                        compact  2.138 - 2.633   1.127 - 1.436   0.733 - 0.944
east clock to output from clk_core         block    7.107 - 8.739   3.715 - 4.532   2.441 - 2.975
east clock to output from clk_core         compact  7.400 - 8.548   3.868 - 4.471   2.517 - 2.952
east outputs after ``east_clk`` leaves     block    3.824 - 5.456   1.956 - 2.773   1.288 - 1.822
east outputs after ``east_clk`` leaves     compact  3.896 - 5.044   1.994 - 2.597   1.294 - 1.729
=========================================  =======  ==============  ==============  ==============

Test mode and scan
------------------

In shift ``test_mode`` and ``scan_en`` are 1 and scan_clk drives the three clock roots. The reset
synchronizers are bypassed, the east registers' clear is held off and ``scan_en`` is the test
enable of every clock gate. Outside test the chip holds ``test_mode``, ``scan_en``, ``scan_clk``
and ``scan_in`` low.

In func ``scan_out`` toggles and carries nothing. The chains end on functional flops, whose
outputs reach the ports whatever the mode, so the chip must not read ``scan_out`` outside shift.
The func constraints keep these paths timed with an output budget of 1.0 ns against clk_core,
which is why the timing model gives ``scan_out`` clock-to-output arcs from clk_core.

Every register of the netlist is a scan register, the 17 first stages of the synchronizers included,
and only the spare flops are not. ``flow/scan_stitch.tcl`` orders them by clock tree (hclk,
clk_core, clk_half), each tree in columns of 100 um from west to east, up and down in turn, cuts the
list into eight chains of equal length, and places a lockup latch where a chain passes from one tree
to the next. A synchronizer's first stage must not end its tree's run ahead of a lockup latch, since
the latch would load its net. The shift round of the ECO (stage ``5_3_eco``) therefore reorders the
routed chains: the nearest earlier flop of the same run is moved in behind such a first stage by
moving the heads of the routed scan links, and the stitch and the clock trees stay as placed. On
both 1.8 builds no first stage ended a run ahead of a latch, and the round moved nothing
(``5_3_eco.log``: ``scan reorder: 0 flops moved``). The stitch follows the placement, so the
flops beside the two lockup latches differ between the outlines:

=======  ================================  =========================================
outline  into ``scan_lockup_0_0``          into ``scan_lockup_7_1``
=======  ================================  =========================================
block    ``u_ahb.hrdata[26]`` (chain 0)    ``u_gearbox.slot0_e12[0]`` (chain 7)
compact  ``u_ahb.hrdata[25]`` (chain 0)    ``u_gearbox.slot0_e12[33]`` (chain 7)
=======  ================================  =========================================

``scan_chains.txt`` is the chain list that the round leaves (``5_3_eco.scan_chains.txt``) and gives
each chain from ``scan_in[N]`` to ``scan_out[N]`` as ``chain N MEMBERS NAME ...``, lockup latches
included. The shift length of a chain is its number of flops. The chains of both outlines have
the same lengths and trees:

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

``make sim-scan`` shifts a pattern through every chain of the final netlist and ``make
sim-scan-bad`` fails on a copy with chain 3 one flop short. On both builds every chain passed in the
two-state and the four-state run, and the short copy failed in both. ``handoff-check`` read the
chain lengths above in both scan orders.

Spare cells
-----------

The layout holds spare gates, scan flops and tie cells in islands for changes in metal alone
(Floorplan and power grid, section Spare cells). A spare is named ``spare_<island>_<kind>_<n>``.
Each island's tie cells ``spare_<island>_tie_<n>`` drive from their LO output the nets
``spare_<island>_low_<n>``, each of which ties every input of up to seven spares, clock and reset
pins included, and their HI outputs are open. No spare output is connected. The spares, their tie
cells and the tie nets are dont_touch in the database. A spare flop lies on no clock tree and no
scan chain, and the spare ``sdfrtp_2`` is held in reset by its tied ``RESET_B``.

An ECO takes the pins that it uses off their tie net, clears the dont_touch flag of the cells and
nets that it changes, and routes the new nets in metal. Its sign-off configuration names its
exceptions exactly. The ``except`` list of its ``[frozen]`` table names each instance that may
change by its full name (such as ``spare_regs_sdff_2``), never by a pattern that takes in other
spares, and ``layers`` lists the layers held unchanged, li1 and mcon included wherever the change
does not touch them. Release 1.3 held via4 and met5 alone and excepted every spare flop by pattern
(run record "Release 1.3 ECO on the base with spares", section Limits of the change).

A centre below is the mean of the island's cell origins in the final DEF, and an island's spread
the largest distance of its cells from that centre. A distance is in x plus y from the centre to
the origin of a unit's cell, and a unit is served by the island nearest to each of its cells.
``make spare-islands`` checks the final DEF against these rules and the 300 um reach (Floorplan
and power grid, section Spare cells), and with ``SPARE_DOC=doc/handoff.rst`` writes the text
between the two comments below again.

The text below is that of the 1.8 block build, written by ``make spare-islands`` on its final DEF,
and every rule was met. The layout has 364 spare cells in 27 islands, and its farthest unit cell
stands 266 um from its island (a ``u_regs`` cell, served by ``seqtable1``). The islands follow the
block's placement, which sets the divider and the clk_half root mux beside the clk_core root mux
in the south pin gap (Floorplan and power grid, section Clock roots). Both of ``u_clk_div``'s
other registers, ``stop`` and ``reset_delay``, stand in the gap too and are served by ``clkdiv1``,
the island that the spares stage placed there for them, the farther 17 um from it. The divider
itself and its buffer are clock cells and are not counted.

The same target on the final DEF of the compact build found every rule met on 325 spare cells in
24 islands, with the farthest unit cell 251 um from its island (a ``u_sincos`` cell, served by
``roth1``). There too both of ``u_clk_div``'s registers are served by ``clkdiv1`` in the south
gap, the farther 25 um from it. The compact outline's islands are not listed here.

.. spare islands: generated text begins

Generated by ``scripts/spare_islands.py`` from ``build/bsync/final/bsync.def``: 364 spare cells in
27 islands.

==============  ================  =====  ===========  =========================================================
island          centre x, y (um)  cells  spread (um)  units served, farthest cell (um)
==============  ================  =====  ===========  =========================================================
``curva1``      817.2, 454.4      13     21.1         u_curv_a 11, u_start_rate_a 6
``runphase1``   821.0, 1441.6     13     10.6         u_run_phase 19, u_start_phase_a 17
``seqtable1``   970.8, 1024.4     13     15.1         u_regs 266, u_seq_table 222, u_sched 200, u_engine 162
``seqtable7``   1026.4, 772.5     13     14.1         u_seq_table 217, u_sched 175, u_engine 95
``seqtable3``   1052.8, 1271.7    13     24.7         u_seq_table 237, u_engine 189, u_sched 169
``seqtable11``  1236.1, 656.8     13     18.2         u_seq_table 211, u_sched 178
``seqtable9``   1270.1, 885.9     13     18.3         u_engine 253, u_seq_table 243, u_regs 211, u_sched 197
``seqtable5``   1293.0, 1321.7    13     11.6         u_sched 255, u_engine 254, u_seq_table 243, u_regs 233
``regs1``       1448.6, 1649.4    13     18.0         u_ahb 246, u_rsp_fifo 205, u_cmd_fifo 179, u_regs 141,
                                                      u_engine 136
``seqtable6``   1483.3, 675.8     13     24.3         u_seq_table 258, u_regs 205, u_engine 202, u_sched 184
``regs``        1492.8, 1085.2    26     33.9         u_seq_table 257, u_engine 222, u_sched 220, u_regs 217,
                                                      u_gearbox 192, u_core_rst_sync 124
``clkdiv1``     1494.2, 43.3      13     24.5         u_clk_div 17
``curvb1``      1495.8, 407.6     13     11.7         u_curv_b 8
``engine1``     1561.9, 1465.7    13     18.0         u_seq_table 223, u_sched 223, u_engine 221, u_regs 206,
                                                      u_rsp_fifo 199, u_ahb 146
``seqtable2``   1707.3, 736.1     13     11.5         u_seq_table 246, u_sched 224, u_engine 176
``seqtable10``  1743.0, 1267.1    13     17.3         u_seq_table 217, u_engine 188, u_regs 187, u_gearbox 180,
                                                      u_sched 176
``seqtable4``   1770.2, 908.1     13     15.1         u_seq_table 255, u_engine 226, u_sched 215, u_rot_h 197
``seqtable8``   1866.3, 1108.1    13     22.7         u_seq_table 215, u_sched 202, u_gearbox 173, u_rot_v 164,
                                                      u_rot_h 140
``engine2``     1877.4, 1439.9    13     20.3         u_sincos 198, u_engine 170, u_sched 169, u_seq_table 160,
                                                      u_run_rate 140
``rotv3``       2082.2, 1032.1    13     20.3         u_gearbox 191, u_sincos 185, u_rot_h 143, u_sched 129,
                                                      u_rot_v 128
``sincos1``     2110.4, 1276.7    13     8.2          u_sincos 194, u_start_phase_b 191
``roth1``       2186.0, 836.1     13     18.6         u_start_rate_b 215, u_rot_h 176, u_sincos 168
``rotv2``       2302.7, 1074.2    13     22.2         u_sincos 208, u_rot_v 201, u_gearbox 188, u_rot_h 186
``roth3``       2420.4, 775.0     13     22.9         u_sincos 224, u_rot_h 204
``rotv1``       2522.1, 1126.1    13     21.0         u_rot_v 234, u_sincos 226
``roth2``       2592.5, 858.3     13     16.8         u_gearbox 257, u_rot_v 240, u_rot_h 192
``gearbox1``    2917.6, 944.0     13     16.6         u_gearbox 156
==============  ================  =====  ===========  =========================================================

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

===================  =====  ===========================  ===================  ==================  =============
unit                 cells  island nearest the centroid  centroid to it (um)  farthest cell (um)  its island
===================  =====  ===========================  ===================  ==================  =============
``u_ahb``            52     ``regs1``                    153                  246                 ``regs1``
``u_clk_div``        2      ``clkdiv1``                  5                    17                  ``clkdiv1``
``u_cmd_fifo``       222    ``regs1``                    48                   179                 ``regs1``
``u_core_rst_sync``  3      ``regs``                     122                  124                 ``regs``
``u_curv_a``         1      ``curva1``                   11                   11                  ``curva1``
``u_curv_b``         1      ``curvb1``                   8                    8                   ``curvb1``
``u_engine``         709    ``engine1``                  136                  254                 ``seqtable5``
``u_gearbox``        472    ``roth2``                    158                  257                 ``roth2``
``u_regs``           255    ``regs``                     85                   266                 ``seqtable1``
``u_rot_h``          559    ``roth1``                    139                  204                 ``roth3``
``u_rot_v``          559    ``rotv2``                    40                   240                 ``roth2``
``u_rsp_fifo``       166    ``engine1``                  125                  205                 ``regs1``
``u_run_phase``      1      ``runphase1``                19                   19                  ``runphase1``
``u_run_rate``       1      ``engine2``                  140                  140                 ``engine2``
``u_sched``          181    ``regs``                     25                   255                 ``seqtable5``
``u_seq_table``      7296   ``seqtable9``                211                  258                 ``seqtable6``
``u_sincos``         356    ``rotv2``                    155                  226                 ``rotv1``
``u_start_phase_a``  1      ``runphase1``                17                   17                  ``runphase1``
``u_start_phase_b``  1      ``sincos1``                  191                  191                 ``sincos1``
``u_start_rate_a``   1      ``curva1``                   6                    6                   ``curva1``
``u_start_rate_b``   1      ``roth1``                    215                  215                 ``roth1``
===================  =====  ===========================  ===================  ==================  =============

.. spare islands: generated text ends

No change has taken a spare of either outline, so every spare is free. ``make spare-islands``
reads the final DEF of the build, and on the DEF of a layout whose change has taken spares it
fails on every net that joins a taken spare to the design. That failure was seen on the ECO
layout of release 1.3 (release commit ``68f08ec``, Layout reports, section Spare islands), and no
later layout has taken a spare.

Checks
------

``HANDOFF_BUILD`` names the build folder (``build/bsync`` by default, ``build/compact`` with
``OUTLINE=compact``), ``HANDOFF_VIEWS`` its views (``HANDOFF_BUILD/handoff``) and ``HANDOFF_WORK``
the folder of the results (``build/handoff_checks``, or ``build/handoff_checks-compact``). ``make handoff-views`` writes the views of another build into
``HANDOFF_WORK/views`` with ``flow/views.tcl`` (``VIEW_BUILD``, ``VIEW_HANDOFF``) and links its
GDS, netlist and scan order there. When it runs in the same make call, the checks read those views
by default. ``make final-checks`` runs every check and its bad input.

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
                    ports and the GDS labels, on their pin shapes;       must add exactly the two pin failures.
                    obstructions cover met1 to met4; the power pins are  A views folder whose ss Liberty has no
                    the met5 straps of the DEF; each Liberty has every   pulse width attributes at clk_core and
                    port, supply pins, arcs on every port that func      whose ff Liberty holds its low phase
                    does not hold and that something loads, its clock    to 0.40 of the period; it must add
                    tree paths equal to the session's insertion (to      exactly those two failures
                    1 ps) and to the figures report (to 0.15 ns, which   (``handoff-check-bad``)
                    covers the input driving cell there), and at
                    clk_core a minimum pulse width of 0.48 of
                    design.json's period, high and low, in its
                    attributes and its arc; ff clock-to-output below
                    0.75 of ss with tt between; each SDF parses whole,
                    names its corner's voltage and temperature, matches
                    the netlist's instances and orders ss, tt and ff;
                    SPEF headers; scan order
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

On 1.8, ``make final-checks`` ran on each build, once for the block and once with
``OUTLINE=compact``, every target with its bad input:

=====================  ==============================================  ==============================
target                 block                                           compact
=====================  ==============================================  ==============================
``eq-final``           equivalent (exit 0), after the merge of 1,044   the same, after the merge of
                       gate copies into their 67 gates                 1,073 copies
``eq-final-bad``       not equivalent, with the difference at          the same
                       ``hresp``
``eq-merge-bad``       the merge refuses a copy with another test      the same
                       enable and one with another enable
``gate-sim``           workload, ahb and core_reset pass on the RTL    the same
                       and on the routed netlist, with 6, 1 and 1
                       FIGURE lines alike
``gate-sim-bad``       the ahb run ends ``BENCH FAIL``                 the same
``handoff-check``      0 failures, ``east_clk`` among the ports with   the same, with the figures
                       arcs in each Liberty, and at clk_core a         report 0.063 ns after the
                       minimum pulse width of 4.800 ns high and low    Liberty at the first sink
                       in each; the figures report's clk_core
                       insertion at ss lies 0.060 ns after the
                       Liberty's at the first sink, within the
                       0.15 ns allowed for the input driving cell
``handoff-check-bad``  exactly the two failures on the renamed pin     the same four lines
                       and exactly the two pulse width failures below
``spare-islands``      every rule met (section Spare cells)            the same
``spare-islands-bad``  the island 2,025 um from a unit's cell fails    the same
=====================  ==============================================  ==============================

Each corner of both outlines passed with a line such as::

    pass  Liberty ss_100C_1v60: clk_core minimum pulse width 4.800 ns high and low, 0.48 of the 10.0 ns period, in its attributes and its arc

and the bad input added exactly these four failures on each outline::

    FAIL  GDS pin labels are the LEF pins (327 and 327): GDS only hresp; LEF only hresp_n
    FAIL  LEF signal pins are the netlist's ports (325 and 325): LEF only hresp_n; netlist only hresp
    FAIL  Liberty ff_n40C_1v95: clk_core minimum pulse width 4.800 ns high and low, 0.48 of the 10.0 ns period, in its attributes and its arc: low attribute 4; low arc 4
    FAIL  Liberty ss_100C_1v60: clk_core minimum pulse width 4.800 ns high and low, 0.48 of the 10.0 ns period, in its attributes and its arc: high attribute missing; low attribute missing

The whole sign-off run of the block build (``signoff run --record``) said SIGNOFF PASS, with 29
checks passed and five not applicable (frozen, rebuilt, levels, faults and record). Its clocks check
passed all 16 items, with a register clock slew at tt (``clock_slew_ps``) of 142.298 ps against 150
ps at the divider's clock pin (``u_clk_div.divided$_DFF_P_/CLK``) and none of the 10,842 pins over
(Clocks, section Figures of the layout). The run proved 173 outputs and the next states of 10,848
registers equal to the synthesized netlist, ran 12 of the testbench's runs on the synthesized and on
the routed netlist from four starting states each (24 of 24 items), and passed LVS (207 of 207
items), DRC (0 violations), antenna, routing, slack, crossings, power, IR drop and its 7 goals.

The whole sign-off run of the compact build (``signoff run signoff/bsync_compact.toml --record``)
said SIGNOFF PASS with 29 checks passed and the same five not applicable. Its clocks check passed
all 16 items, with a register clock slew at tt of 143.689 ps at the same divider pin and none of
the 10,842 pins over. The run proved the same 173 outputs and 10,848 registers' next states equal
to the synthesized netlist, passed the same 24 gate-level items, and passed LVS (214 of 214
items), DRC (0 violations), antenna, routing, slack, crossings, power, IR drop and its 11 goals,
among them the slot's width and height, the aspect ratio within 1% of 1.6 and a standard-cell area
of 597,197 um2 against 600,000 um2.

Open items
----------

Both 1.8 builds are signed off by their whole sign-off runs and pass ``make reports``, ``make
reports-bad``, ``make risk-paths``, ``make duty-paths``, ``make final-checks`` and ``make
sim-scan`` with their bad inputs (section Checks). ``make setup-classes`` was not run on them. On
neither layout does a synchronizer's first stage end a run ahead of a lockup latch, so the scan
reorder's bad input makes a stitched copy in which one does and wants the reorder to mend it
(Closure of the known risks, section Scan chains across three trees).

The skews of the clock report stay within 0.5 ns on both outlines, at ss with the late derate:

=====================================  =======  =======
figure at ss (ns)                      block    compact
=====================================  =======  =======
clk_core skew, func and shift          0.387    0.408
scan_clk skew over the three trees     0.475    0.414
clk_half skew                          0.286    0.304
hclk skew                              0.327    0.260
crossing skew, clk_core to clk_half    -0.251   0.342
crossing skew, clk_half to clk_core    0.312    0.103
clk_core insertion without derates     3.176    3.222
=====================================  =======  =======

The largest crossing skew leaves a chip-level change to the clock ports' drivers or loads 0.288 ns
of the 0.6 ns target on the block outline and 0.258 ns on the compact one, and the clk_core
insertion keeps 0.324 and 0.278 ns under the specification's 3.5 ns. On the block outline the
sign-off's least setup slack is 0.469 ns at ss in func, on the SRAM read path from
``u_start_rate_a.u_macro/dout0[11]`` to ``u_engine.table_read_data[11]`` (an estimate), and its
least hold is 0.145 ns at ff in shift, from ``u_gearbox.beat_data[83]`` to
``u_gearbox.east_data[83]``, and 0.149 ns at ff in func, at ``u_rot_v.sample_delay[5][17]``. On the
compact outline the least setup slack is 0.557 ns at ss in func, from ``u_sincos.cos_h_e8[2]`` to
``u_rot_h.in_phase_cos_low_e9[23]``, and the least hold 0.118 ns at ff in shift, from
``u_gearbox.beat_data[125]`` to ``u_gearbox.east_data[125]``, and 0.147 ns at ff in func, at the
``east_data[18]`` port. The SRAMs have a typical view only, so every SRAM figure at ss and ff is the
typical one derated (section Views).

Neither outline's flow has a route mend stage or a listed remedy (Closure of the known risks,
section Route mend). The compact outline's root trunk stage moves the clk_core sector trunks and
routes their nets after the power stage, and it repairs setup alone: its rechecks read the shift
hold at ff at 0.120 ns, exactly the stage's hold margin, at ``u_gearbox.east_data[125]``, where the
sign-off reads 0.118 ns. The sign-off's antenna and routing checks pass on both layouts. Wires drawn
after a stage's last repair are judged by those checks alone, so a metal change must be read by them
again.
