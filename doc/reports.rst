Layout reports
==============

The layout reports judge the final layout against the project's hold, clock and crossing targets
and the slew limit at the SRAM inputs.
``flow/dump_figures.tcl`` reads the layout once for each mode (func, shift) and corner
(ss_100C_1v60 with the kit's max RC rules, ff_n40C_1v95 with its min rules), each in a session of
the layout tool of its own. A session extracts the parasitics, then reads the mode's constraints,
so that the port budgets take the mean clock arrival of the extracted trees, and writes one figure
file. Three scripts read the figure files, a fourth reads the SRAM pin figures (section SRAM
input slew), a fifth the clock paths of the crossing registers (section Crossing clock paths), a
sixth the arrivals of the scan_en network (section Scan enable network), a seventh the paths of
the SRAMs at their late derate of 1.90 (section SRAM paths at the macros' derate), and each
prints a report:

=============================  ============================================================
Script                         Report
=============================  ============================================================
scripts/hold_report.py         worst hold of each path class, hold-buffer area of each class
scripts/clock_report.py        insertion delay and skew of each clock, skew at the register
                               pairs between clk_core and clk_half
scripts/gray_report.py         launch latency, path delay and slack of each Gray pointer bit
scripts/sram_report.py         worst slew at the SRAM inputs by pin kind and corner
scripts/crossing_report.py     the clk_core crossing registers that reach their root mux
                               through a delay cell
scripts/scan_enable_report.py  worst arrival and slew of the scan_en network at the scan
                               enable pins, against one scan_clk period less the port budget
scripts/sram_path_report.py    worst setup slack into and out of each SRAM at ss, with the
                               macros' late derate at 1.90, in func and shift
=============================  ============================================================

``make reports`` runs the four sessions, three more for the SRAM pins, one for the crossing clock
paths, one for the scan_en network, two for the SRAM paths, one for the loads of the lockup
latches (section Lockup latch loads), and the seven scripts, keeps each report in
``build/bsync/reports`` and shows it, and fails after the last report if any of them failed.
``make signoff`` runs it after the sign-off. Another layout is read with its database and a
report folder of its own, here the final database of ``make final`` in a clone of commit
``af3474f`` (``$REF``)::

    make reports DUMP_DB=$REF/build/bsync/6_final.odb REPORTS=$OUT/reports THREADS=4

The hold-cell list and the netlist are then taken from the database's folder
(``5_4_power.hold_cells.txt``, ``final/bsync.v``), unless ``HOLD_CELLS`` and ``REPORT_NETLIST``
name others. Clock arrivals are the timer's late arrivals, with the constraints' 5% derate.

Figure files
------------

A figure file starts with ``figures MODE CORNER PARASITICS`` and ends with ``end``. Every line in
between is one record, and a reader stops on any line it cannot parse.

==================  ===========================================================================
Record              Contents
==================  ===========================================================================
``layout``          the database read
``tree``            a pin of a clock tree, its clock, late arrival and slew
``sink``            a clock sink (register, latch, macro, clock gate, divider), its early and
                    late arrival and slew
``crossing``        func only: a startpoint behind an endpoint of a path from clk_core to
                    clk_half or back
``hold``            launch clock, capture clock, endpoint kind (pin, port, macro, scan),
                    endpoint and slack of the worst hold path of one clock pair at one endpoint
``hold_cell_list``  the hold-cell list, the names it holds and how many of them the layout has
``hold_cell``       a hold cell, its master and area, the clocks whose data reach its input
                    and the endpoints that its output reaches
``gray_paths``      func only: the number of Gray pointer registers found
``gray``            func only: one pointer bit with its clocks, launch and capture latency,
                    path delay and slack
``cell_area``       standard-cell area without taps, fill and decaps
==================  ===========================================================================

Hold by path class
------------------

A timed hold path is one record: the worst hold or removal path of one pair of launch and
capture clocks at one endpoint, in one mode at one corner. The dump searches every pair of the
mode's clocks in turn, so an endpoint that two clocks reach (a gearbox or tag register, say)
gives a path of each pair. A search without clocks follows, and adds any endpoint whose worst
path no pair gave. Paths from inputs without an input delay carry no hold check and are not
timed.

Each path takes the class of the first rule that it meets:

=====  =====================================================  ==============
Rule   Path                                                   Class
=====  =====================================================  ==============
1      launch clock and capture clock differ                  cross-domain
2      shift mode, or launched by scan_clk                    scan shift
3      endpoint is a pin of an SRAM macro                     macro pins
4      endpoint is the SCD or SCE pin of a scan flop          scan shift
5      every other path                                       same-domain
=====  =====================================================  ==============

The rules are tried in order and the last one takes what is left, so every timed hold path
falls in exactly one class. A path without a launch or a capture clock meets no rule and stops
the report. east_clk is a clock of its own, so the east port's paths from clk_half are
cross-domain, as are the gearbox paths between clk_core and clk_half. In func the constraints
take the scan inputs out of hold, so rule 4 finds nothing there on the present constraints.

The report gives, for each class and corner, the number of paths and the worst slack, and the
worst path of each class with its mode, clocks and endpoint. A negative slack is printed as it
is, with a note that the hold verdict is the sign-off's, and does not fail the report.

Each hold cell is charged to one class, that of the tightest hold path that it sits on at ff.
A cell sits on a path when the path's endpoint is among those that the cell's output reaches
and the path's launch clock is among those whose data reach the cell's input. Func paths are
tried first, because a cell that serves a functional path also serves the scan path beside it.
A cell on no func hold path (on a scan chain, or on a port path that only shift times) is
charged by the shift paths, so to scan shift. A cell on no timed path at all is listed as
``no hold path``. The report gives the count and area of the cells of each class and their share
of the standard-cell area. The whole share must stay under 8%, or the report fails.

The report fails with exit status 2 on an unreadable or incomplete figure file, a missing mode
or corner, an endpoint and clock pair given twice, a path that it cannot class, a class without
paths at a corner, a figure file without its hold-cell list record, and a list with names that
the layout lacks. The dump itself stops when the hold-cell list is missing, so that no layout is
reported with a hold-buffer area of zero. A share over the budget gives exit status 1.

Clock report
------------

For each clock in func and for scan_clk over the three trees in shift, the report gives the
number of sinks (registers, latches and macros), the earliest and latest arrival and their
difference as skew. Insertion is judged at ss against the specification's 3.5 ns for clk_core
and hclk and 4.0 ns for clk_half. Skew is judged at both corners against 0.6 ns.

The crossing between clk_core and clk_half is measured at every register pair, in each
direction. The dump takes every endpoint of a path from one clock to the other and every
startpoint in the fan-in of that endpoint. The report keeps the startpoints that are register
clock pins of the launching tree, and leaves out lockup latches, scan inputs, ports and ties,
which carry no data in func. The skew of a pair is the capture register's arrival less the launch
register's. The report gives the number of pairs, launching and capturing registers, and the
pair whose skew is largest in size, in each direction at each corner, and judges it against
0.6 ns. A direction without pairs at a corner stops the report, as does a crossing register
without a clock arrival.

No constraint file limits slew on clock paths (``set_max_transition -clock_path``). The only
transition limit is the design-wide 1.5 ns, so the report measures no clock slew, and clock-pin
slew is left to the sign-off's clock check. The report reads the constraints and stops if one of
them sets such a limit, which it would otherwise not judge.

Crossing clock paths
--------------------

A clk_core register that exchanges data with clk_half must reach the clk_core root mux without a
delay cell, so that its balance against clk_half comes from the tree's own stages. The report
holds the layout to that rule. ``flow/crossing_paths.tcl`` reads the layout at ss with the func
constraints and takes the crossing registers from the clock procedures (``crossing_registers``:
every register that launches a path from clk_core to clk_half or captures one from clk_half). From
each register's clock pin it walks back, driver by driver, through the clock or ``A`` input of
each cell, up to the clk_core root mux, and writes ``crossing_paths.txt``: a line ``crossing
paths DATABASE``, one ``path`` line for each register with every cell on its way and its master,
and ``end``. The session stops where no register crosses, where a path has no driver before the
root mux, and where it passes a cell without a clock input or more than 32 cells.

``scripts/crossing_report.py`` counts a cell as a delay cell when its master is one of the kit's
delay families (``clkdlybuf4s``, ``dlygate4sd``, ``dlybuf4s``, ``dlymetal6s``) or its name holds
``delay`` or ``wait``, as the buffers that the flow adds only to delay do: the clock stage's
first-level pads (``clk_core_tree_delay*``) and the ECO's cells (``clock_delay*``,
``crossing_wait*``). It lists each register that waits with its delay cells, then the count of
registers and the depth of their paths. Any waiting register gives exit status 1. A missing,
malformed or cut-short file, or one without registers, gives 2.

On the base of release 1.3 (release commit ``68f08ec``) the report failed::

    crossing clock paths: 179 clk_core registers, 5 to 8 cells below the root mux
    FAIL 162 of 179 crossing registers wait on a delay cell

since that base kept release 1.2's crossing balance, in which only seven registers had a branch
of their own. On the release build (flow of ``21f9e5f``, ``make final`` and ``make reports``) the
180 crossing registers hang on the crossing branch of release 1.4 (Clocks, section Crossing
branch), and the report passes::

    crossing clock paths: 180 clk_core registers, 5 to 5 cells below the root mux
    no crossing register waits on a delay cell

``make crossing-bad`` still fails the layout with two delay cells added, as it must.

Scan enable network
-------------------

``scan_en`` is held by case analysis in both modes (1 in shift, 0 in func), so neither mode times
the network of buffers and inverters that carries it from its port to the scan enable (SCE) pin of
every scan flop and clock gate. The report times that network on its own.
``flow/scan_enable_paths.tcl`` reads the final layout at ss_100C_1v60, extracts it with the kit's
max RC rules, reads the shift constraints and takes the case off ``scan_en``. The port keeps the
scan ports' driver (buf_4) and their late budget, 10 ns after scan_clk at the reference register of
the port budgets. The session walks the network from the port through buffers and inverters,
passing over antenna diodes, and stops where it reaches any other pin. It then lists every SCE pin
of the layout and writes ``scan_enable_paths.txt``, which starts with
``scan_enable shift ss_100C_1v60 extracted`` and ends with ``end``:

=============  ===================================================================================
Record         Contents
=============  ===================================================================================
``layout``     the database read
``port``       the time from which the port's arrivals count, the reference register with its
               clock arrival, and the budget (the difference of the two)
``stage``      the input of a buffer or inverter of the network, its master, depth and slew
``pin``        an SCE pin that the network reaches, its kind (``flop`` or ``gate``), master and
               depth, its arrival from the port, its slew and its setup slack with the budget
``spare``      the SCE pin of a spare flop, tied low with the rest of its inputs
``unreached``  an SCE pin off the network, with its net and that net's driver
``untimed``    an SCE pin on the network without an arrival or a setup check
=============  ===================================================================================

Arrivals are the later and slews the larger of rise and fall, with the constraints' 5% derate. An
arrival from the port includes the driver's own delay.

A change of ``scan_en`` may come up to 10 ns after a scan_clk edge, the late input budget of the
scan ports in shift, and must have reached every SCE pin by the next edge, one period of 50 ns
later. The bound is therefore 50 - 10 = 40 ns from the port. ``scripts/scan_enable_report.py``
takes the period and the budget from the shift constraints, and stops if the session timed the
port with another budget. It gives the count, latest arrival (from the port and with the budget) and
worst slew of each kind, the SCE pins of the netlist, the depth of the network and its worst slew
at any input, and the wait that a tester must leave between a change of ``scan_en`` and the next
scan_clk edge at the ports. That wait is the period less the port's arrival origin and the smallest
setup slack, so it includes the capturing clock's latency, the setup time and the clock
uncertainty. A pin later than the bound, a pin in an ``unreached`` or ``untimed`` record, or a
network that reaches another pin is a failure. The report gives exit status 1 on a late, unreached
or untimed pin, and 2 on a missing, malformed or cut-short file, a file without its port line or
without flop or gate pins, a budget other than the constraints', and SCE pins other than those of
the netlist (spares included). The session stops on a layout that is not routed.

On the release build (flow of ``21f9e5f``, ``make final``), ``make reports`` gives:

==========  =====  =========  ===========  =====
Kind        Pins   From port  With budget  Slew
==========  =====  =========  ===========  =====
scan flop   10339  13.421     23.422       0.886
clock gate  863    16.091     26.091       1.069
all         11202  16.091     26.091       1.069
==========  =====  =========  ===========  =====

Figures are in ns against the bound of 40 ns from the port, so the report passes with 23.9 ns to
spare. The latest pin is the test enable of a sequence-table gate copy, and the clock gates
include the clock stage's gate copies and the eight SRAM clock gates. The netlist holds 11,255 SCE
pins, of which 53 belong to spare flops, tied low. The network has 914 buffers and inverters, up
to 24 from the port, which the placement repairs built against a fanout bound of 24. The layout
stages that read the flow's constraints time it against scan_clk, since those leave ``scan_en``
free, while the two modes of the power stage and of the sign-off do not. The smallest setup slack
is 20.749 ns with the budget, which gives a tester's wait of 15.767 ns. The specification states
the tester's wait from the arrival at the port (Nautical-BSYNC specification, section Scan). On
the first layout with the report (commit ``33adda7``, flow of ``a1d8502``) the latest arrival was
13.894 ns.

Clock figures
-------------

``make clock-figures`` runs ``flow/clock_judge.tcl`` on the final layout for each mode at ss, tt
and ff, each in a session of its own on extracted wires, and writes
``clock_figures_MODE_CORNER.txt`` beside the reports. For each tree it gives the 20 latest sinks
with their arrivals without and with the derates and their places, the earliest sink, the skew,
and the latest sink's clock path hop by hop (driver, cell, fanout, the span of its net, slew,
delay and arrival), and in func the range of clk_core's crossing registers against the clk_half
sinks. Arrivals count from the clk_core port, from the hclk port for hclk, and from the scan_clk
port in shift, where ``test_mode`` is held at 1. The clock stage and the route stage write the
same figures of their own database (``4_1_cts.clock_figures.txt`` on placed wires,
``5_1_global_route.clock_figures.txt`` on the global routes), so that a change to the trees is
judged at both before detailed routing. The figures judge nothing; the clock report above does.

Run figures
-----------

A trial of the clock trees is judged by ``report_run_figures PREFIX LABEL HOLD_CELLS``
(``flow/run_figures.tcl``) on the database of the session. It needs the three corners of
``flow/setup.tcl`` and the constraints that the stage has read, and writes
``PREFIX.run_figures.txt``, which ends with ``end``:

=================  ===========================================================================
Section            Contents
=================  ===========================================================================
clock cells        count and area of the clock network's cells by tree (clk_core, clk_half,
                   hclk, and the scan_clk branches) and kind, with the total and its share of
                   the standard-cell area
hold cells         count and area of the cells of the hold-cell list that the layout holds
slack              worst setup slack at ss_100C_1v60 and worst hold slack at ff_n40C_1v95,
                   func mode, with the derates
power              workload power at tt_025C_1v80 by group, clock, sequential, combinational
                   and macro, and the total
insertion          latest and earliest sink and skew of each tree at ss without the derates,
                   and the register pair of largest skew from clk_core to clk_half and back
clock figures      the clock figures of the section above, latest paths hop by hop included
=================  ===========================================================================

Func mode is held by the case values of the func constraints on ``test_mode``, ``scan_en``,
``scan_clk`` and ``scan_in``, which are taken off again. The clock figures leave the
derates at 1.0, so the procedure puts the constraints' own back afterwards.

Each tree is walked from its root mux, the one cell inside ``u_clk_mux_core``,
``u_clk_mux_half`` or ``u_clk_mux_hclk`` (the procedure stops if a wrapper holds none or
several), forward through buffers, delay cells and clock gates to the registers, latches and
macros, and back from the mux's functional input to its port or to the divider. The scan_clk
branches are walked back from the muxes' scan inputs. The kind comes from the name:

==========  ==================================================================================
Kind        Cells
==========  ==================================================================================
root        the root muxes, and the divider with its buffer on clk_half
trunk       ``*_trunk_*``
fan         ``*_fan_*`` (release 1.1)
hub         ``*_hub_*``, and the top level ``<tree>_l<N>_*`` of release 1.1 where N is above 1
first       ``*_first_*``, and ``clk_core_tree_l1_*`` of release 1.1
leaf        ``*_leaf_*``, ``clk_core_memory_*``, and ``<tree>_l1_*`` of release 1.1 trees
            without leaves of their own name
gate_copy   clock gates named ``gate_copy_*``
gate        the netlist's own clock gates
delay       ``*delay*`` (``clock_delay*``, ``scan_delay*``, ``east_clk_delay_*``) and
            ``crossing_*``
other       any other cell on a clock net, listed by master and name
==========  ==================================================================================

On the final layout of 1.1 the other cells are the antenna diodes and load cells on the clock
nets and the ``east_clk`` port buffer on clk_half, and the two scan_clk drivers beside the muxes.

Workload activity
~~~~~~~~~~~~~~~~~

``make activity`` writes ``build/sim/activity/workload.saif``. The bench's workload run
(``+test=workload``) is simulated on the synthesized netlist without cell delays, with the scan
runs' register models, wrapped in ``scripts/workload_activity.sv``, which records the activity
of ``bsync`` from ``traffic_start_ns`` to ``traffic_end_ns`` and ends the run there. A whole run
before it gives the window and must end ``BENCH PASS``. ``scripts/activity_saif.py`` keeps the
window's toggles and high time of each net under the flat names of the netlist. The procedure
gives each net that the layout holds to its driver's output pin, since the power tool takes
activity at pins only, and the tool propagates the rest (buffers and gate copies of the layout,
the clock nets from the clocks). The synthesized netlist is the same for every trial while the
RTL is frozen, so one activity file serves every run. A missing activity file stops the
procedure, and so does a file that names no net of the layout.

The macros' Liberty gives only their clock pins' internal power. The sign-off adds 5.0 mW per
SRAM (``power.macro_mw`` of its locked limits, which the procedure reads), and the macro group
and the total include that allowance, as the sign-off's figures do.

Estimate against the sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the final layout of 1.1 (``make run-figures``, extracted at each corner) against the power
figures of that build's whole sign-off:

==============  ========  ========  ==========
Group           Estimate  Sign-off  Difference
==============  ========  ========  ==========
clock           31.48     31.53     -0.05
sequential      13.61     13.55     +0.06
combinational   17.26     16.13     +1.13
macro           74.15     74.15     0.00
total           136.5     135.4     +1.1
==============  ========  ========  ==========

Figures are mW. The estimate is 1.1 mW (0.8%) high, all of it combinational. The activity
annotates 33,489 of the layout's 52,810 nets, and the rest, chiefly the repair buffers, hold
cells and clock cells that the synthesized netlist lacks, carry the tool's propagated activity,
which is the likely source; the difference was not traced further. A trial's estimate is
therefore read against 1.1's 136.5 mW, so the 120.0 mW goal corresponds to an estimate of
about 121 mW. The insertion figures are those of
``make clock-figures`` (3.373, 3.735 and 1.969 ns). The hold slack, +0.108 ns at ff, is the
sign-off's. The setup slack, +0.084 ns at ss on ``u_regs.response_data[17]``, is 32 ps under
the sign-off's +0.116 ns, since the stages' constraints and extraction are not the sign-off's.
The crossing pairs give 0.525 ns (clk_core to clk_half) and 0.488 ns (back) without the
derates, where the clock report gives 0.551 and 0.512 ns with them.

On the clock stage's database of 1.1 (``4_1_cts.odb``, placed wires) the procedure gives
134.3 mW (clock 29.1 mW), 3,127 clock cells of 64,646 um2 in 566,418 um2 of standard cells, and
clk_core 3.399 ns, clk_half 3.737 ns and hclk 1.953 ns. These arrivals lie 2 to 29 ps after
the figures that the stage wrote in its own session (3.384, 3.708 and 1.951 ns), since a
session that reads the database back estimates the wires anew.

On the final layout of 1.2 (flow of commit a539a08, ``make run-figures``) against the power
check of that build's whole sign-off:

==============  ========  ========  ==========
Group           Estimate  Sign-off  Difference
==============  ========  ========  ==========
clock           16.59     16.61     -0.02
sequential      13.50     13.44     +0.06
combinational   17.04     15.79     +1.25
macro           74.15     74.15     0.00
total           121.3     119.99    +1.3
==============  ========  ========  ==========

Figures are mW. The estimate is again 1.3 mW high, all of it combinational.

On the base of release 1.3 (release commit ``68f08ec``, ``make run-figures``) against the power
check of its whole sign-off run:

==============  ========  ========  ==========
Group           Estimate  Sign-off  Difference
==============  ========  ========  ==========
clock           16.46     16.46     0.00
sequential      13.54     13.49     +0.05
combinational   16.89     15.72     +1.17
macro           74.15     74.15     0.00
total           121.0     119.82    +1.2
==============  ========  ========  ==========

Figures are mW, and the difference again lies in the combinational group. The same run gives
4,022 clock cells of 49,882 um2, 8.77% of the 568,528 um2 of standard cells, and 2,096 hold
cells (1.83%).

The clock stage and the route stage call the procedure on their own databases
(``4_1_cts.run_figures.txt`` on placed wires, ``5_1_global_route.run_figures.txt`` on the global
routes), with ``flow/run_figures.tcl`` and the activity file in their stamps. ``make run-figures`` writes ``6_final.run_figures.txt`` beside the reports.
It takes about 3 s in a stage. Another database is judged by hand with
``flow/run_judge.tcl``, which estimates or extracts as ``make clock-figures`` does::

    env RUN_DB=build/bsync/4_1_cts.odb RUN_PREFIX=/tmp/4_1_cts \
        RUN_HOLD_CELLS=build/bsync/4_1_cts.hold_cells.txt $LAYOUT /tmp/4_1_cts.log flow/run_judge.tcl

``make clock-picture PICTURE_STAGE=STAGE`` draws the clock nets of ``STAGE.def`` as lines from
each driver to its loads, over the die and the macros, into
``build/bsync/pictures/STAGE-clock-nets.png``. Macro loads are drawn to the macro's origin.
``make run-figures-bad`` shows the procedure stopping on a missing activity file.

``make placement-picture`` draws ``scripts/placement_picture.py`` on the final DEF, or on the DEF
that ``PICTURE_DEF`` names, into ``build/bsync/pictures/NAME-placement.png``. Standard cells are
coloured by the units of the unit spans (Floorplan and power grid, section Unit spans), macros are
drawn as outlines, and each pin is a short bar out from its edge of the die, coloured by
interface: the west and east pins and the AHB pins in the colour of the unit that serves them,
the scan pins and the clock and reset pins in colours of their own. The legend below the die names
every colour and the sides on which each group of pins stands. Die, placements, orientations and
pins are read from the DEF, and the sizes of cells and macros from the cell LEF and the SRAM views,
so that another outline or a turned macro is drawn as it stands. A master without a size in the
LEF stops the script with exit status 2.

Gray pointers
-------------

The FIFOs between hclk and clk_core synchronize their write and read pointers in Gray code, and
the constraints bound each pointer bit from its launching register to the first synchronizer
stage at half a clk_core period, clock latency aside. The report lists every bit at ss and ff with its launch and
capture clock, the late arrival at the launching register (latency), the path delay from the
launching edge, their sum (arrival), the late arrival at the capturing register, and the slack
against the bound. The bound and the periods are read from the constraints, with clk_core's
period from design.json, which the constraints read.

The expected bits are those that the RTL declares, the pointer widths of ``bsync_cdc_fifo``
times its instances. The netlist's pointer registers must be the same set. At each corner
every expected bit must appear exactly once, or the report stops and names the missing or extra
bits. A func figure file without the Gray section stops it too.

For each pointer the report gives the spread of its bits' arrivals at their capturing registers
(arrival less capture latency). Two bits of successive pointer steps change a launch period
apart, so a spread of one launch period or more could deliver them out of order, and fails the
report. A negative slack against the bound is printed with a note and left to the sign-off's
slack check.

SRAM input slew
---------------

``flow/sram_pins.tcl`` reads the layout once for each corner (ss_100C_1v60, tt_025C_1v80 and
ff_n40C_1v95), each in a session of its own, extracts the parasitics with that corner's rules and
reads the func constraints. It writes ``sram_pins_CORNER.txt``, which starts with ``sram_pins func
CORNER extracted`` and ends with ``end``. Between them, a ``macro`` record names each SRAM
instance and its master, and a ``pin`` record gives each connected input of it, with its late
rise and fall slew and the master of its driver. A layout without routed wires stops the session.

``scripts/sram_report.py`` takes the larger of the rise and fall slew of each pin and gives, for
each corner and pin kind (``addr``, ``din``, ``wmask``, ``csb``, ``web`` and ``clk``, both ports),
the number of pins, the worst slew with its pin and driver, and the limit. The limits are the
``max_transition`` of each input in the run-time SRAM views that the flow reads, so the report
judges the value that the repairs were given. Every pin but the clock pins is judged. The clock
pins are shown for reference only, since their slew is set by the clock trees and judged by the
sign-off's clock check. A pin over its limit at any corner fails the report with exit status 1,
and the ten worst of those pins are listed.

The report stops with exit status 2 on an unreadable or incomplete figure file, a missing corner,
corners that list different pins, a macro without pins of every kind, a master without a view,
and a judged pin without a limit in its view.

SRAM paths at the macros' derate
--------------------------------

The constraints and the sign-off derate the macros' typical view by 1.10, the compiler's own
process spread. The specification (section Memory timing) holds their spread over supply and
temperature as setup slack at ss instead: every path into and out of a macro must keep zero slack
or more with the macros' late derate at 1.90 on their delays and setup checks. This report judges
that on the final layout.

``flow/sram_paths.tcl`` reads the layout at ss_100C_1v60 in one session for each mode (func,
shift), extracts it with the kit's max RC rules, reads the mode's constraints, and then sets the
late derate of the power stage (``memory_late_derate`` of ``flow/power_procs.tcl``) on the
macros. The constraints take clk_core's period from design.json, so the report follows the speed
grade. The session writes ``sram_paths_MODE.txt``, which starts with ``sram_paths MODE CORNER
DERATE extracted`` and ends with ``end``, with the layout read and one record for each path:

=========  ===========================================================================
Record     Contents
=========  ===========================================================================
``into``   the worst setup path to one connected macro input (address, data, select,
           write enable, mask): startpoint, endpoint and slack
``out``    for each macro, the worst setup path through its read data to one endpoint:
           the read data pin where the timer starts it, the endpoint and slack
=========  ===========================================================================

``scripts/sram_path_report.py`` gives for each mode and macro the number of paths and the worst
slack into it and out of it, and the worst path of each mode. A path under zero slack fails the
report with exit status 1, and the ten worst such paths are listed. An unreadable or cut-short
file, a mode missing or given twice, files of two layouts, and a mode without paths into the
macros (or, in func, out of them) give exit status 2. The session stops on a layout that is not
routed.

Read data leave the macros after the falling edge of their clock and are captured at the next
rising edge, so the read paths are half-cycle paths and their slack follows the period. The
power stage's margins do not: its setup margin of 0.18 ns and hold margin of 0.04 ns are what the
sign-off read under the stage's own timing of the same layout, and its take-back threshold and
recovery steps are figures of the stage's estimates, none of them a share of a period (Closure of
the known risks, section Power recovery). They stand as they are at 10.0 ns.

The power stage's recovery floor rests on this report. Its func round repairs setup and recovers
power with the macros at 1.90 down to the setup margin, and its recheck at ss fails a layout whose
worst setup at 1.90 lies under it, on the stage's own extraction. This report then reads the
layout at the same derate on the final database, after the route mend stage and the final stage.
The 0.18 ns between the floor and the report's bound of zero covers the routes that the route
mend stage changes and the distance to the sign-off's extraction, which read up to 0.171 ns under
the stage on the SRAM read paths. The report judges the macros' paths alone, in both modes,
where the floor binds every path of func.

On the final layout of the flow of ``864be0b``, built with clk_core at 12.0 ns since the 1.4 RTL
does not pass the power stage at 10.0 ns (run record "Constraints and reports of the 10.0 ns
grade"), the report passes at both periods. Worst slacks in ns, each mode at ss with the macros at
1.90:

==========================  ========  ========
Paths                       12.0 ns   10.0 ns
==========================  ========  ========
func, out of the macros     1.249     0.249
func, into the macros       2.695     0.695
shift, out of the macros    19.136    19.136
shift, into the macros      39.555    39.555
==========================  ========  ========

The worst read path is ``u_start_phase_b.u_macro/dout0[18]`` to
``u_engine.table_read_data[18]``, and the worst path into a macro ends at
``u_start_rate_a.u_macro/din0[5]``. The read paths lose half the change of the period and the
paths into the macros all of it.

Duty-cycle listing
------------------

The constraints state clk_core's setup uncertainty once (``clk_core_setup_uncertainty``, 0.36 ns)
and add the duty-cycle loss (``duty_cycle_loss``, 2% of the period) between opposite edges, so a
path from a falling to a rising edge of clk_core, or from a rising to a falling one, takes 0.56 ns
at 10.0 ns and a path between rising edges 0.36 ns. ``make duty-paths`` shows that the timer
applies these figures on the final layout, with the constraints and with the hand-off SDC.

``flow/duty_paths.tcl`` reads the layout at ss_100C_1v60, extracts it with the kit's max RC rules
and reads the func constraints, or the SDC named by ``DUTY_SDC``. It writes a listing that starts
with ``duty_paths CORNER SDC`` and the layout, then a line ``stated setup uncertainty BASE
duty-cycle loss LOSS`` from the constraints' variables where the SDC defines them. Three sections
follow, each a full path report with the clock paths expanded: the worst read path out of the
macros (from their ``clk0`` pins), the worst path between rising edges of clk_core, and the worst
path from a rising to a falling edge. Where the timer finds no path of the last kind, the section
says ``no path``. The listing ends with ``end``.

``make duty-paths`` writes ``duty_paths.txt`` with the constraints and ``duty_paths_handoff.txt``
in a session of its own with the hand-off SDC (``HANDOFF_SDC``, by default ``handoff/bsync_func.sdc``
beside ``DUMP_DB``). ``scripts/duty_report.py`` takes the stated figures from the first listing and
holds every listing to them. A path must run between the edges that its section names and take
the base uncertainty between rising edges and base plus loss between opposite ones, to within
0.0005 ns. A figure that differs gives exit status 1. An unreadable or cut-short listing, a
missing section, a read path or rising-edge path reported as absent, and a first listing that
states no figures give exit status 2. The session stops on a layout that is not routed.

The hand-off SDC carries no driving cell on the inputs (Hand-off, section Views), so
the clk_core port takes a sharper edge there, and the read path keeps 0.015 ns less slack than
with the constraints on the 1.6 release build. The uncertainty is the same.

Lockup latch loads
------------------

The func constraints leave the paths from the functional clocks into the lockup latches untimed
(``constraints/bsync_lockups.sdc``). Each latch hands a scan chain from one clock tree to the next,
and drives only scan data pins, which scan_en at 0 leaves unread, so what it takes outside shift
reaches no register. Timed, these would be half-cycle paths of the launching clock (release 1.1's
worst setup path, 0.1216 ns at ``scan_lockup_7_1/D`` at 12.0 ns). ``flow/lockup_fanout.tcl``
proves the premise on the layout. It follows the output of every ``scan_lockup_*`` latch through
buffers, inverters and delay cells, passes over antenna diodes and over gates whose outputs are
unused, and accepts only the SCD pin of a scan flop and a ``scan_out`` port. Any other pin, a latch
that reaches nothing or has no output, and a layout without latches stop the session. It writes
``lockup_loads.txt``: a line ``lockup fanout DATABASE``, one ``latch`` line for each pin or port
reached, and ``end``. ``make lockup-proof`` runs it on the final database, and ``make reports``
shows the file. With ``DUMP_DB`` it reads another database, the placement's among them.

Spare islands
-------------

``make spare-islands``, one of ``make final-checks``, runs ``scripts/spare_islands.py`` on the
final DEF. The script finds the spares by their names (``spare_<island>_<kind>_<n>``), and lists
each island's centre, its cells and the units that it serves with the distance of each unit's
farthest cell, then the mix of each island and, for each unit, its farthest cell from the nearest
island. Distances are in x plus y, from the island's centre to each cell named after a unit
(``u_<unit>.``), macros, tie cells and clock cells aside. The check fails with exit status 1
where a unit cell lies more than 400 um from every island, a spare name breaks the pattern, a
kind stands in more than one master (a repair resized a spare), or a net on a spare pin reaches
a cell that is no spare or is not driven by the LO output of one spare tie cell alone. An unreadable DEF, or one without spares,
gives exit status 2. With ``SPARE_DOC=doc/handoff.rst`` the script also writes its tables into
that file's generated block, naming the commit ``SPARE_COMMIT`` as the flow that built the layout.

On the base of release 1.3 (release commit ``68f08ec``) it passes with 480 spare cells in 15
islands, the farthest unit cell 367 um from its island (``u_seq_table``). It judges the base
only. On the ECO layout the taken spares' pins are joined to the logic, and the script lists
those nets as faults.

ECO layout
----------

The ECO layout (``flow/spare_eco.mk``) has checks of its own, which ``make signoff`` runs after
the ECO's sign-off:

================  ==============================================================================
Target            Work
================  ==============================================================================
``eco-checks``    ``make reports`` on the ECO's database and hold-cell list, with its own report
                  folder (``build/bsync_eco/reports``), the scan shift of every chain, ``eco-paths``,
                  and the proof of the routed netlist, the bench runs at gate level and the
                  hand-off check, all three against the patched RTL and bench; each runs whatever
                  the others give
``eco-paths``     the worst setup and hold through the outputs of the taken spares, each mode at
                  ss and ff in a session of its own (``flow/spare_eco_paths.tcl``), into
                  ``spare_paths_MODE_CORNER.txt``; a report, which fails only on a session that
                  does not end
``eco-bad``       the bad inputs of the stage (section Bad inputs)
================  ==============================================================================

The stage itself (``make eco-route``) rechecks setup, hold and the pin limits of each mode at ss
and ff with ``flow/power_check.tcl`` and removes its database on a failure. On the ECO layout of
the release commit ``68f08ec`` the 12 taken spares reach 97 endpoints, with setup +0.628 ns at ss
and hold +0.335 ns at ff in func (the worst hold is the spare flop's own loop), and the ECO's
reports give the base's figures but for the crossing check above.

Bad inputs
----------

``make reports-bad`` shows every check failing once. It runs the scripts on the static bad
inputs in ``tests/cases`` and on copies of the layout's own figure files that
``tests/cases/figures_faults.py`` alters in one place each, and passes only where each check
ends with the status and message below. It runs ``make crossing-bad``, ``make scan-enable-bad``,
``make sram-paths-bad`` and ``make lockup-proof-bad`` first, and ``make run-figures-bad`` gives
the last row.

======================  ============  ==========================================================
Bad input               Exit status   Message
======================  ============  ==========================================================
cut_short               2             no end line, the dump was cut short
bad_number              2             not a number in a sink line
missing_corner          2             no figures for shift at ff
hold_unclassed          2             cannot class the hold path (no launch clock)
hold_empty_class        2             no hold paths in the class macro pins at ss
hold_no_list            2             no hold-cell list
hold_negative           not 2         the note that same-domain misses hold by 0.012 ns
slew_limit              2             the constraints limit clock-path slew
crossing_one_way        2             no register pairs from clk_half to clk_core
gray_netlist            2             netlist registers differ from the RTL
gray_missing_bit        2             u_rsp_fifo.read_pointer_gray[1] missing at ss
gray_no_section         2             no Gray pointer section
gray_out_of_order       1             the bits of one pointer land a period apart
dump_no_list            not 0         the dump stops on a missing hold-cell list
sram_limit_low          1             SRAM pin slews over their limit, with views whose limit
                                      is set to 0.10 ns
sram_kit_views          2             no transition limit on a data pin, with the kit's views
sram_missing_corner     2             no SRAM pin figures at ff_n40C_1v95
sram_not_routed         not 0         the session stops on the placed layout, which is not routed
recheck_negative        not 0         the power stage's recheck finds negative slack in func at
                                      ss, with ``tests/cases/recheck_tight.sdc`` (2 ns more
                                      setup uncertainty on clk_core)
recheck_not_routed      not 0         the recheck stops on the placed layout, which is not routed
sram_paths_slow         1             SRAM paths under zero slack, from a func session that reads
                                      ``tests/cases/sram_paths_slow.sdc`` (a late derate of 10.0
                                      on the macros) after the specification's derate
sram_paths_cut_short    2             no end line, with the layout's own func SRAM path file cut
                                      to 20 lines
lockup_functional       not 0         ``scan_lockup_0_0 reaches pin``, on a copy of the layout
                                      that ``tests/cases/lockup_functional.tcl`` writes with the
                                      D input of the flop that the latch feeds by SCD moved onto
                                      the latch's output net
crossing_delay          1             ``bad_crossing_cell (clkdlybuf4s25_1)`` among the cells
                                      that a register waits on, in the layout that
                                      ``tests/cases/crossing_delay_cell.tcl`` writes with a
                                      clkdlybuf4s25_1 under a plain name and a clkbuf_1 named as
                                      a delay ahead of two crossing registers
crossing_delay_named    1             ``bad_crossing_delay (clkbuf_1)``, on the same layout
crossing_cut_short      2             no end line, with the layout's own crossing path file cut
                                      to three lines
scan_enable_cut         1             ``bad_scan_enable_flop/SCE`` is not on the scan_en network,
                                      in a copy of the layout that
                                      ``tests/cases/scan_enable_cut.tcl`` writes with the spare
                                      flop ``spare_n1_sdff_0``, whose enable is tied low, under
                                      a plain name
scan_enable_slow        1             scan enable pins arrive after 40.000 ns, from a session
                                      that reads ``tests/cases/scan_enable_slow.sdc`` (a late
                                      derate of 8.0 on every data cell) after the constraints
scan_enable_cut_short   2             no end line, with the layout's own scan_en file cut to
                                      100 lines
scan_enable_netlist     2             scan enable pins differ from the file, with a copy of the
                                      netlist in which the first plain ``sdfxtp`` flop is renamed
scan_enable_not_routed  not 0         the scan_en session stops on the placed layout, which is
                                      not routed
run_no_activity         not 0         the run figures stop on a missing activity file
======================  ============  ==========================================================

The two ``crossing_delay`` cases want each added cell named on its register's line, whatever else
waits there, since on the base of release 1.3 the two registers that the case delays already wait
on tree pads or ECO cells and the report's count alone does not move.

``make spare-islands-bad`` runs the spare islands check on ``tests/cases/spares_far.def``, a DEF
of a near and a far unit cell and one island of three spares, and passes only where it ends
with exit status 1 and ``FAIL  u_far: a cell 2025 um from the nearest island, over 400 um``.

``make eco-bad`` holds the ECO's steps to their bad inputs:

====================  ============  ==========================================================
Bad input             Exit status   Message
====================  ============  ==========================================================
eco_no_spares         2             ``no free spare cells``: the edits on
                                    ``tests/cases/spare_eco_no_spares.v`` and ``.def``, a
                                    netlist and layout without spares
eco_wrong_net         not 0         ``is not on u_regs.run``: the stage with
                                    ``tests/cases/spare_eco_wrong_net.tcl``, which moves a pin
                                    off a net that it is not on
eco_not_spare         not 0         ``no spare cell``: the stage with
                                    ``tests/cases/spare_eco_not_spare.tcl``, which takes a
                                    design register as a spare
base_restart          -             ``BENCH FAIL``, with a read of LINE_COUNT, BURST_COUNT or
                                    OUT_LINE_COUNT after a restart that returns non-zero where
                                    the model says 0: the patched bench's restart run on the
                                    base's routed netlist
====================  ============  ==========================================================

Power recovery
--------------

The power stage (Closure of the known risks, section Power recovery) rechecks its result with the
layout tool on its own extraction and takes margins for the sign-off's different timer and
extraction. On the base of release 1.3 (release commit ``68f08ec``) the stage's rechecks
(``5_4_power.MODE.CORNER.log``) and the slack check of the whole sign-off run read:

=====  ======  ==============  ===============  =============  ==============
mode   corner  setup, recheck  setup, sign-off  hold, recheck  hold, sign-off
=====  ======  ==============  ===============  =============  ==============
func   ss      0.441           0.452            0.566          0.527
func   tt      2.828           2.775            0.263          0.249
func   ff      3.779           3.721            0.141          0.134
shift  ss      12.292          12.723           0.141          0.430
shift  tt      12.828          13.070           0.058          0.208
shift  ff      13.106          13.264           0.017          0.116
=====  ======  ==============  ===============  =============  ==============

Slacks are in ns. These rechecks failed a mode and corner under 0.06 ns of setup or 0.015 ns of hold.
From release 1.4 the margins are 0.18 ns of setup, also at ss with the macros' late derate at 1.90,
and 0.04 ns of hold (Closure of the known risks, section Power recovery).
At the worst setup the sign-off reads 0.011 ns above the recheck, and the func hold at ff 0.007 ns
under it. The shift hold of the recheck lies at the ``east_clk`` output, which the recheck times
against the late arrival of scan_clk's reference register (section Differences from the
sign-off), so the recheck keeps 2 ps over its margin at ff where the sign-off reads 0.116 ns.

Differences from the sign-off
-----------------------------

The reports and the sign-off time the same constraints on the same layout with two timers and
two extractions. Their hold figures on port paths differ for the reasons below, measured on the
frozen layout of commit ``af3474f``'s flow. The sign-off figures are those of its slack check on
that layout's DEF with the constraints of that commit, the reports' those of ``make reports`` at
commit ``a68d9d1`` on the same layout. None of the differences is a fault of the reports, so the reports were left as
they are.

Output ports against a reference register. The port budgets count from a reference register
near the mean clock arrival (``at_mean_arrival``). For an output's hold the layout tool takes the
reference register's late arrival, less the credit for the clock path that it shares with the
launching register. The sign-off's figures follow the reference register's early arrival. The
reports are therefore tighter by the derate on the reference register's own branch, up to 10%
of its latency. In shift every output counts from scan_clk's reference register. In func the AHB
outputs count from hclk's and the scan outputs from clk_core's, while the east outputs count
from east_clk, which is a generated clock at the port and has no reference register.

==============================  =====  =======  ========  ================
Outputs, mode, corner           Count  Worst,   Worst,    Sign-off less
                                       reports  sign-off  reports
==============================  =====  =======  ========  ================
every output, shift, ff         181    0.054    0.210     0.085 to 0.203
every output, shift, ss         181    0.224    0.697     0.255 to 0.570
AHB and scan outputs, func, ff  42     0.369    0.387     -0.008 to 0.166
AHB and scan outputs, func, ss  42     1.253    1.313     0.009 to 0.324
east outputs, func, ff          138    0.636    0.623     -0.021 to 0.016
east outputs, func, ss          138    3.918    3.865     -0.103 to -0.005
==============================  =====  =======  ========  ================

Figures are in ns. The worst output in shift is ``east_clk`` at both corners. With the
sign-off's SPEF read into the layout tool, so that only the timers differ, ``east_clk`` in shift
at ff gives 0.023 ns against the sign-off's 0.210 ns, and ``hrdata[0]`` in func at ss 1.275 ns
against 1.371 ns. The reference register of the latter arrives at 2.522 ns late, and the credit
for its shared path is 0.144 ns.

Input ports against a reference register. Both launch at the reference register's early arrival
and give no credit for a shared clock path, so they agree. From ``west_data_v[8]`` into
``u_rot_v`` in shift at ff the reports give 0.360 ns and the sign-off 0.357 ns.

Extraction. The reports take the layout tool's own extraction and the sign-off OpenROAD's, both
from the kit's rules. At ff the reports' wire capacitance is 3.8% higher and their resistance
2.3% lower, and their clock arrivals are 0.012 to 0.073 ns earlier (0.039 ns on average). At ss
they are 0.004 ns later to 0.125 ns earlier. With the sign-off's SPEF read into the layout tool,
its arrivals at every register clock pin match the sign-off's within 1 ps at ff and 4 ps at ss.

The 0.10 ns of the earlier record. The run record "Routed layout and hand-off views" set the sign-off's worst hold,
0.039 ns in shift at ff from ``west_data_v[19]`` (0.044 ns from ``west_data_v[8]``), against the
reports' 0.139 ns. The sign-off's SPEF of that layout had no parasitics on the nets of the port
buffers, whose instance names held brackets, so it timed those wires as empty and the path as
too short (run record "Parasitics, SRAM tie antennas and shift hold on the final layout"). The 0.139 ns was the reports' worst scan shift figure
at ff, which lies on another path. The flow's port buffers have plain names since, and the same
path now agrees within 3 ps.

The final layout. On the layout that ``make final`` builds at commit ``e928fd8``, ``make reports``
gives 0.051 ns as its worst hold (scan shift at ff), and the whole sign-off of the same build gives
0.105 ns (func and shift at ff). The two figures lie on different paths. Every path of shift mode
falls in the scan shift class (rule 2), so that class's worst is an output port, ``east_clk``,
and not a path of the scan chains:

============================================================  =======  ========
Path, shift at ff                                             Reports  Sign-off
============================================================  =======  ========
output ``east_clk``, the reports' worst                       0.051    0.201
output ``hrdata[5]``, the next in both                        0.224    0.405
``u_rot_v.sample_delay[2][30]`` to ``[3][30]`` (D), the
sign-off's worst                                              0.111    0.105
``u_rot_v.sample_delay[2][12]`` to ``[3][12]`` (SCD), the
worst scan chain path of both                                 0.117    0.115
============================================================  =======  ========

Figures are hold slack in ns. On the register paths the two agree within 6 ps, the difference of
the two extractions: over the 10,332 sinks of shift at ff the sign-off's clock arrivals are 0.006
to 0.062 ns later than the reports' (0.043 ns on average). The outputs differ by 0.150 and
0.181 ns, about the spread of scan_clk's reference register ``u_engine.sram_run_phase_din[10]``
in the reports, which arrives at 1.684 ns early and 1.862 ns late (1.773 ns without the derates).
The reports take its late arrival for an output's hold, as above, and so are lower. The other
possible causes are the same in both: the constraints of the mode with their 0.05 ns hold
uncertainty and 5% derates, propagated clocks, the ff corner, and the netlist with the shift
stage's hold cells. The reports' figure is therefore not a fault of the layout, and the hold
verdict stays the sign-off's.
