Parasitics, SRAM tie antennas and shift hold on the final layout
================================================================

A whole sign-off run of the depth-64 layout failed on three layout faults: 130 of 46,172 loaded
nets without full parasitics (which also stopped power and ir), three antenna nets, and a shift
hold miss at ff. Runs 14 and 15 below were both built from the same synthesized netlist with
``make final``. Run 14 is the flow as it stood and run 15 carries the fixes. Each was checked with
``signoff run signoff/bsync.toml --only parasitics,antenna,slack,routing``.

Port buffer names
-----------------

The clock stage put a buffer beside every input port whose first load stands over 150 um away,
and named it after the port, so that ``scan_in[3]`` gave the instance ``port_scan_in[3]13045``.
Sign-off's SPEF names such an instance with underscores (``port_west_data_h_5_12776``), so the
timer could not match the buffer's pins, and both nets of each buffer lost their parasitics::

    fail ss_100C_1v60: 140 of 48065 loaded nets have no or partial parasitics (unrouted or open?):
        scan_in[0], scan_in[1], scan_in[2], scan_in[3], scan_in[4] and 135 more
    error run: the parasitics do not fit the layout (instance port_scan_in\[3\]13045:A not found)

``flow/cts.tcl`` now maps the brackets to underscores before it names the buffer and its net
(``port_scan_in_3_``, to which the tool adds its number). No other instance made by the flow has
a bus index inside its name. With the renaming alone, on run 14's floorplan, the repair rounds
added exactly the same cells as before.

East strip
----------

The port 1 pins of the east SRAMs (``u_start_phase_b`` and ``u_start_rate_b``) face the core's
east edge, and the 20 um end gap there lay wholly in the macros' halo, so it held no rows. Their
tie cells stood in the band beside the SRAM row:

======================================  ============  ============
Tie of the east SRAMs' pins             Run 14 (um)   Run 15 (um)
======================================  ============  ============
``addr1[0]``, ``addr1[1]`` (top edge)   427 to 431    107 to 113
``csb1`` (east edge, far end)           409 to 419    22
``addr1[2]`` to ``addr1[6]``            82 to 117     21 to 23
======================================  ============  ============

Distances run from the pin to the tie cell's origin. The east end gap is now 36.10 um, the
20 um halo and a 16.10 um strip of rows, which the south row's pin gap gives up (65.86 um in
this floorplan, against the 60 um that it needs). Tapcell puts a tap in every second strip row,
and sign-off's placement check passes on them. A soft blockage keeps global placement out of the
strip, so that only the ties, diodes and repair buffers use it. The strip is narrower than the met4 strap pitch, and in this floorplan only a
vssd1 strap crossed it, so ``flow/pdn.tcl`` adds a met4 strap of the missing net there, at least
4 um from the other net's strap (vccd1 at 2979.10 um). ``check_power_grid`` finds both nets
connected, and ``scripts/check_floorplan.py`` passes on the placed layout with no cell in a
halo. The ties now stand as near their pins as those of the other six SRAMs. The top edge pins
still need about 110 um of wire, which is also the case at the western SRAMs, where such pins pass.

Shift hold
----------

The whole run missed hold in shift at ff by 0.016 ns from ``west_data_h[5]`` into
``u_rot_h.data_e0[5]``. That port net was one of those without parasitics, so sign-off timed its
wire as empty. With the parasitics matched, the same path holds 0.318 ns, and the worst hold of
either mode is 0.134 ns on a register path. The shift round's margin therefore stays at 0.06 ns.

Results
-------

======================================  ===========================  ===========================
Sign-off item                           Run 14                       Run 15
======================================  ===========================  ===========================
parasitics                              0 of 3, 140 nets partial     3 of 3
antenna                                 0 of 1, 3 nets (5,189 to     1 of 1
                                        5,219 against 2,774)
slack                                   48 of 48                     48 of 48
routing                                 6 of 6                       6 of 6
worst setup, worst hold (ns)            0.680, 0.068                 1.018, 0.134
wire length (m)                         3.508                        3.519
======================================  ===========================  ===========================

Run 14's failing antenna nets were all on ``u_start_phase_b``::

    fail nets: 3 nets break an antenna rule: net7408 on met4 at u_start_phase_b.u_macro/addr1[1]
    (ratio 5204.93, at most 2773.88), net7463 on met4 at u_start_phase_b.u_macro/addr1[0] (ratio
    5188.93, at most 2773.88), net7478 on met4 at u_start_phase_b.u_macro/csb1 (ratio 5219.33, at
    most 2773.88)

The whole run before these runs had a tie on ``u_start_phase_b.u_macro/addr1[0]`` at a ratio of
10,890 and two long signal nets just over their limit (3,028 and 3,000 against 2,952). Its
flow still read the constraints before the extracted wires and repaired antennas with a 50%
margin. Run 14, with the present 75% margin, had no signal net over its limit, and neither had
run 15.

Hold cells
----------

The move of the east SRAMs changed the placement, and the clock tree of run 15 came out longer.
By the clock stage's own estimate at ss its latest clk_core sink (a sequence table entry) stands
at 5.30 ns, against 4.71 ns in run 14. Hold cells through global routing stayed alike (2,639
against 2,598), but the repair rounds on extracted wires added 4,665 against 2,246. In the func
round most of them went onto the shift paths between sequence table entries (their SCD pins):

========================  ===========  ===========
Final layout              Run 14       Run 15
========================  ===========  ===========
cells (no fill or taps)   47,611       51,691
cell area (um2)           567,294      578,007
hold cells                4,844        7,304
hold cell area (um2)      24,531       34,444
share of cell area        4.32%        5.96%
========================  ===========  ===========

The share stays under the limit of 8%.

Other checks of run 15
----------------------

``--only placement,grid,power,ir,clocks,electrical`` passed placement (4 of 4), grid (7 of 7),
power (4 of 4, 113.77 mW), clocks (16 of 16) and electrical (19 of 19). The ir check now runs,
and passes vssd1, but stops on vccd1::

    error drop/vccd1: power.sources: ['met5', 1.0, 1879.04] lies on no wire of vccd1

The source list in ``signoff/bsync.toml`` fits a core of 686 rows, as the earlier netlist gave.
The present netlist gives 681, so the topmost vccd1 strap of that list lies above the core and
is not drawn. Run 14 has the same core, so the strip does not cause this.

``--only drc`` failed on three npc.2 markers in the band, each where an o21ai abuts an and2_0
(``_39874_`` and ``_39877_`` at 2234.76, 787.68 um, and two more near 2265 and 2280 um). None
lies in the strip, whose 16 tie cells have only fill or the row end beside them.

Not checked
-----------

LVS and the function checks were not run on run 15.
