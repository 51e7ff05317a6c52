First whole sign-off run
========================

The first ``signoff run signoff/bsync.toml`` on a routed layout was made from a
clean checkout of commit ``6d4e79c`` with the back-end scripts that commit
``71fd736`` then added (``make final`` from synthesis, 10 minutes on 8 threads,
then 26 minutes of sign-off). It ended SIGNOFF FAIL with 19 checks passed.

What passed
-----------

design, size (32,936 synthesized cells), bench, coverage, mutants (27 of 30 and
20 of 20), gatesim, equiv, rtl, corners, clocks, sdc, constrained, exceptions,
grid, placement, macros, routing (0 router violations), lvs (213 of 213 items)
and goals. Setup slack at ss is +0.489 ns in func and +12.5 ns in shift; hold at
ff in func is +0.133 ns.

What failed, and what followed
------------------------------

============  ==============================================  =====================================
check         report line                                     fix
============  ==============================================  =====================================
structure     2 latches not listed: scan_lockup_0_0,          lockup latches and HTRANS bit 0 listed
              scan_lockup_7_1; unread input htrans[0]         under [[allow]] (commit after 71fd736)
crossings     984 crossings with no entry, among them         the reset bypass made a kit mux so that
              core_rst_n to 514 clk_core registers            case analysis follows it; crossings
                                                              listed
parasitics    130 of 46,172 loaded nets without parasitics,   port buffers named with brackets, to be
              scan_in[3], west_data_h[0] and more             renamed by the flow
power, ir     the parasitics do not fit the layout            follows from parasitics
electrical    73 SRAM address and mask pins over the          listed under [[timing.macro_pin]]
              views' 0.04 ns (worst 1.107 ns at ss)
slack         hold/shift/ff -0.016 ns, west_data_h[5] to      open: the shift ECO margin
              u_rot_h.data_e0[5], 2 endpoints
antenna       3 nets, the worst an SRAM port-1 tie on met4,   open: end gaps without rows
              ratio 10,890 against 2,774
drc           npc.2, 1 marker at (2496.04, 776.80)            open: conb_1 padding
record        runs/signoff.csv has no row                     needs a run with --record
============  ==============================================  =====================================

Before this run the sign-off setup check had failed by 1.86 ns on hresetn into the core's
peer-reset synchronizers (run record "Hold repair and the repair rounds on extracted wires");
commit ``6d4e79c`` starts that crossing at an hclk register, and the path now meets.

Figures
-------

=======================================  ==============
figure                                   value
=======================================  ==============
die (um)                                 2992.76 x 1903.96
core area (mm2)                          5.514
utilization, cells, taps and macros      48.7%
placed cells                             45,127
cell area (um2)                          539,958
wire length (m)                          3.45
setup slack, func ss (ns)                +0.489
hold slack, func ff (ns)                 +0.133
hold slack, shift ff (ns)                -0.016
port skew (ns)                           0.177
=======================================  ==============

The project's hold report on the same layout gave 3.37% of the cell area in
hold buffers, and the clock report failed clk_core insertion (4.90 ns at ss,
target 3.5) and clk_half insertion (4.36 ns, target 4.0).

Not run
-------

No [[fault]] entries exist yet, so the faults check was not applicable, and the
scan shift simulation through the chains did not exist at this run.
