Release 1.3 metal-only change
=============================

Release 1.3 clears LINE_COUNT, BURST_COUNT and OUT_LINE_COUNT at a restart (Interface, section
"Counters at a restart (release 1.3)"). The change is made on the routed layout of the base, the
1.2 flow with its spare-cell islands, and takes nothing but those spares: every cell of the base
keeps its master and its place, fill included. The stage routes on met1 to met4 and their vias,
with the pin-access shapes on the cells' li1 pins, and leaves ports, pins, the outline, the clock
tree's cells and the met5 grid as they are. Of the layers, the sign-off's frozen check held via4
and met5 alone (section Sign-off).

The main tree keeps the 1.2 RTL. The change is ``eco/rtl.patch``, which make applies to a copy in
``build/eco``, and its synthesis (``make eco-synth``) is the reference that the changed layout is
proved against. The layout of the change is built in ``build/bsync_eco`` by ``make eco-final``.

Figures on this page come from the base and the change that ``make final eco-final`` builds with
the flow of the release commit ``68f08ec``, and from the whole sign-off run of
``signoff/bsync_eco.toml`` on them (run record "Release 1.3 ECO on the base with spares"). The
comparison of the synthesized netlists was made on the earlier build of ``ee65a1c``, and the patch
and the synthesis script have not changed since.

The function
------------

A restart is the write of CTRL with RUN at 1 while RUN is 0, decoded in ``u_regs`` in the cycle W
that executes it. In the RTL the decode is ``restart_write``, the term that has always loaded the
``restart`` register.

==================  ===================================================================
counter             clear in the patched RTL
==================  ===================================================================
LINE_COUNT          core reset or ``restart_write``, at the end of W
BURST_COUNT         the same
OUT_LINE_COUNT      east clear (core reset or ``clear_pending``) or
                    ``count_clear_request``, at the clk_half edge after W+1
==================  ===================================================================

``u_gearbox.count_clear_request`` is the one register that the change adds. It is in the clk_core
domain, has no reset, and loads ``restart_write | restart`` at each clk_core edge where ``half`` is
high, which lies between clk_half edges, so that it holds its value across the clk_half edge that
takes it.

The change in the synthesized netlists
--------------------------------------

The base synthesis (``build/bsync/synth/bsync.v``) and the patched one
(``build/bsync_eco/synth/bsync.v``) name their gates and nets afresh, but keep the names of the
registers. Compared register by register (the sign-off's equivalence check, given the base layout
and the patched synthesis), the next state of exactly 96 registers differs, the 32 bits of each
counter, and the patched netlist has the one added register. Every other register's next state is
the same. In both netlists each counter is a register group whose own gates feed
nothing else, and the clear enters that cone where the reset does:

==================  ============  ==============================  ==============================
group               registers     base synthesis                  patched synthesis
==================  ============  ==============================  ==============================
line and burst      64            229 own gates, the reset on 45  216 own gates, reset and decode
                                  of their pins, from the core    joined once ahead of them and
                                  reset and from ``or2b`` of      entering 4 pins
                                  reset and ``notice[0]``
out line            32            93 own gates, the east clear    97 own gates, east clear and
                                  on 32 pins                      ``count_clear_request`` on 8
==================  ============  ==============================  ==============================

So the change is the same in both: wherever a counter's own gates read the reset, they read the
reset or the clear instead, in the same polarity. The patched synthesis forms that OR once, deep in
the cone. In the layout it is formed at the pins where the reset enters the cone, since the gates
of the cone cannot change.

Mapping onto the layout
-----------------------

``scripts/spare_eco.py`` finds the change in the base's routed netlist (``build/bsync/final``).
It takes each group's registers by name, their fan-in up to registers and ports, and the gates
whose every load lies in the group (its own gates). An own pin whose net carries the reset from
outside is an entry. Each entry net is traced up through buffers and inverters to its source and
a polarity; the entry pins are moved to a spare OR of the source and the clear, or a spare NOR
where the pin reads the source inverted. The source is read from the nearest net that carries it
in its own polarity.

==================================  ====================  =====  ==============================
pins that read                      nets of the base      pins   spare
==================================  ====================  =====  ==============================
core reset (line, burst)            ``net2199`` (8),      12     or2 of reset and decode
                                    ``net5502`` (4)
core reset inverted (line, burst)   ``net12908`` (4),     7      nor2 of the same
                                    ``net7365`` (2),
                                    ``_01751_`` (1)
``_01762_`` (line, burst)           ``_01762_``           15     or2 of ``_01762_`` and decode
``_01762_`` inverted (line, burst)  ``_01763_``           11     nor2 of the same
east clear (out line)               ``net6407`` (11),     13     or2 of east clear and request,
                                    ``net13543`` (2)             twice
east clear inverted (out line)      ``net12799``          6      nor2 of the same
==================================  ====================  =====  ==============================

``_01762_`` is an ``or2b`` of the core reset and the inverse of ``u_sched.notice[0]``, so it is
high whenever the reset is, and OR with the decode gives the reset or the decode there too.

Two more parts are built from spares:

- The decode. The gate that loads ``restart`` (``_46171_``, ``nor3_1``) is the NOR of ``run``,
  the core reset and the rest of the decode. A spare ``nor2`` of its two inputs other than the
  reset gives ``restart_write`` itself. The weak ``nor3_1`` keeps its one load, and the two
  drivers of its inputs take one load more each. OR of the reset and the decode is the reset or
  ``restart_write``, as in the RTL.
- The request register, a spare ``sdfxtp_2`` with its scan inputs left tied low, so it is on no
  scan chain and the scan test does not reach it. A spare ``mux2``
  loads it with a spare ``or2`` of the decode and ``restart`` where ``u_gearbox.half`` is high,
  and holds it otherwise. Its clock pin joins the nearest clk_core leaf whose root is that of
  ``u_gearbox.half``, ``clknet_clk_core_tree_leaf_1263``; no cell of the tree changes. Its output
  net is named ``u_gearbox.count_clear_request``, as the register of the RTL.

The edits move 64 pins of base cells and take 11 spares, all in the island beside ``u_regs`` and
``u_sched``, and the stage's repair takes one more. The distance is from the spare to each cell
that its output drives:

=====================  ========  =============================================  ====  ============
spare                  cell      function                                       pins  distance um
=====================  ========  =============================================  ====  ============
``spare_regs_nor2_1``  nor2_2    decode                                         5     13 to 34
``spare_regs_or2_3``   or2_2     decode or ``restart``                          1     18
``spare_regs_mux2_1``  mux2_2    next state of the request register             1     6
``spare_regs_sdff_2``  sdfxtp_2  ``u_gearbox.count_clear_request``              4     6 to 41
``spare_regs_or2_4``   or2_2     core reset or decode                           12    47 to 113
``spare_regs_nor2_5``  nor2_2    the same, inverted                             7     44 to 88
``spare_regs_or2_1``   or2_2     ``_01762_`` or decode                          15    10 to 116
``spare_regs_nor2_0``  nor2_2    the same, inverted                             11    27 to 109
``spare_regs_or2_5``   or2_2     east clear or request                          12    7 to 96
``spare_regs_or2_2``   or2_2     the same, for ``out_line_count[0]``            1     727
``spare_regs_nor2_2``  nor2_2    the same, inverted                             6     26 to 85
``spare_n3_buf_1``     buf_4     repair: the farther 5 of the 11 loads of       5     55 to 154
                                 ``spare_regs_nor2_0``
=====================  ========  =============================================  ====  ============

``out_line_count[0]`` has its adder gate at the gearbox's east end, 727 um from the island. Its net
is 777.6 um long when routed and reads 0.166 pF and 1.32 ns at ss, within ``or2_2``'s limits but
over twice the reach that the spare cells now derive (Floorplan and power grid, section Spare
cells; run record "Release 1.3 ECO on the base with spares", section Limits of the change). Its pin
gets a spare OR of its own, which keeps that wire off the ten other pins' net; an island near the
pin would have needed the request register's output on the same long wire. The last row is the
repair of the stage below, which took a buffer of island ``n3`` for the farther half of the loads
of the NOR that first missed the slew limit at ss.

Pins are split over more than one spare when a spare would drive more than 16 of them or a box of
over 250 um in half perimeter, at the widest gap between pins. A spare is chosen for the least wire
to its inputs and loads, preferring a two-input gate of size 2.

The stage
---------

``make eco-final`` runs, each step redone only when the content of its inputs changes:

1. ``build/bsync_eco/edits.tcl`` from ``scripts/spare_eco.py`` on the base's final netlist and
   DEF, with the report ``edits.txt`` (all that this page lists of the edits).
2. ``flow/spare_eco.tcl`` on ``build/bsync/6_final.odb``, the routed and filled base. It applies
   the edits, checking that each pin is on the net that its edit names and that each cell taken
   is a free spare, takes up the wires of every net that gained or lost a pin, routes them again
   incrementally, globally and in detail, and cures antenna faults with metal bridges alone (the
   router's option is in the tool notes), since no diode may be added. It then times the layout in func at ss and ff on its own
   extraction: a changed net over a slew or load limit gets a spare buffer for its farther half of
   loads, and a path through the change with under 0.05 ns of hold slack a spare delay cell ahead
   of its end, for up to three rounds. It stops on an antenna fault, a violation left by the
   router, and any cell added, removed, moved or resized, then connects the supplies and writes the
   database, DEF and netlists.
3. Setup, hold and the pin limits in func and shift at ss and ff, each in a session of its own on
   its own extraction, as for the base's power stage; a miss removes the database.
4. The GDS, streamed as the base's, and the hand-off views, each corner in a session of its own.

``make eco-checks`` runs the project's checks on the changed layout: the clock, hold, Gray pointer
and SRAM reports (into ``build/bsync_eco/reports``), the worst setup and hold through the taken
spares (``make eco-paths``), scan shift through every chain, the proof of the routed netlist against
the patched RTL, the gate-level runs of the patched bench (workload, ahb, core_reset and both
restart runs) against the same runs on the patched RTL, and the hand-off check. ``make eco-bad``
shows each guard of the stage failing on its bad input in ``tests/cases``, and the restart run of
the patched bench failing on the base's routed netlist. ``make signoff`` runs all of this after the
base's sign-off and checks.

Sign-off
--------

``signoff/bsync_eco.toml`` holds the patched design file and synthesis, the changed layout, and
the table ``[frozen]`` against the base's final DEF. Its ``keep`` list holds the ports, the base's
cells (the same masters in the same places, fill included), the clock tree, the pins, their order
and the outline. Its ``layers`` list names the layers that must stay as the base has them, which is
how the sign-off's frozen check reads the key, and it holds via4 and met5 alone. The check
therefore compared no shape on li1, mcon, met1 to met4 or via to via3, and that the change kept
to met1 to met4, their vias and the pin access on li1 and mcon rests on the router's layer
settings. The spare flop of the request register joins a clock leaf, which the clock tree item
counts as a change. ``except`` allowed it by the pattern ``spare_*_sdff_*``, which names all 32
spare flops where the change meant ``spare_regs_sdff_2`` alone, so it would have passed a clock
change at any of them. A later change names each excepted instance and each held layer exactly
(Nautical-BSYNC hand-off, section Spare cells).
