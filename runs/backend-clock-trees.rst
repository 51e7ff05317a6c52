Clock trees from the placed depth-64 netlist
============================================

The clock-tree stage (``flow/cts.tcl``) was run six times on the same placed database, each run
taken through global and detailed routing, the two repair rounds on extracted wires, fill and the
project's clock report (``make reports``). Every figure below is from the final layout at
ss_100C_1v60 with extracted wires and the constraints' 5% derates, unless it says otherwise.

Tree options
------------

Scratch runs of the tree builder alone (14 s each) tried cluster sizes of 20 to 40, diameters of
80 to 400 um, a slew aim scaled 0.8 to 1.2, skew bounds of 0.15 to 0.5 ns, clock gates of size 4,
and copies of every clock gate per 200 to 500 um of its registers. None brought the latest
clk_core register under 3.8 ns by the builder's own estimate, and none under 4.3 ns once routed
and extracted. The long pole is the sequence table: each of its 64 entries has one clock gate
whose 114 registers the placer spread over about 900 by 500 um (the rotators' two gates span
1,870 um), so every gated branch needs three or four levels behind its gate, and the builder pads
the ungated branches to match::

    u_clk_mux_core.u_cell/X (mux2_8)       fanout 4   0.257 pF   0.672   0.911
    clkbuf_leaf_1__00513_/X (clkbuf_16)    fanout 21  0.390 pF   0.853   1.763
    clkbuf_2_1_0__00513_/X (clkbuf_8)      fanout 1   0.015 pF   0.460   2.224
    clkbuf_3_3_0__00513_/X (clkbuf_8)      fanout 1   0.101 pF   0.373   2.597
    clkbuf_4_4__f__00513_/X (clkbuf_16)    fanout 9   0.244 pF   0.535   3.132
    clkbuf_leaf_82__00513_/X (clkbuf_8)    fanout 26  0.089 pF   0.491   3.624
    u_gearbox.first_stage[12]$_DFF_P_/CLK                                3.626

Copying the gates shortened the gated branches (gates 1.2 to 1.4 ns ahead of the last register,
against 2.2) but not the tree as a whole, so the gates are left as they are.

Divider tap and scan branches
-----------------------------

Run 1 tapped the divider from the nearest tree nets, which all lie late in the tree, and the
builder also held the clk_half and hclk trees back to match clk_core. Run 2 let no tree wait for
another, took the tap from the whole trunk with the wires estimated for each try, gave the
divider's buffer net no tree of its own, and gave each scan_clk branch its own driver at the port
before the delay cells were counted. The first try had matched the clk_half branch against a
clk_core arrival that the hclk branch's long wire, still on the port, had slowed by a nanosecond.

Run 3 bounded the skew at 0.25 ns and the sink slew at 0.35 ns, which took clk_core's skew from
0.78 to 0.32 ns and put the clk_half leaves within 0.1 ns of the clk_core registers they exchange
data with. Sign-off's clock check then found 143 register clock pins over its 150 ps at the
typical corner, the worst the divider's pin on the bare tap wire (308 ps), and the divider's
reset register 2.8 ns from the mean scan_clk arrival on a port path in shift. Run 6 leaves only
the divider register on the early tap, puts a buffer beside it, and bounds the sink slew at
0.2 ns.

=====  ==========  ==========  ==========  ==========  ===========  ===========
Run    clk_core    clk_core    clk_half    crossing    shift        hclk
       latest      skew        latest      skew        skew         latest
=====  ==========  ==========  ==========  ==========  ===========  ===========
1      4.53        0.76        4.97        1.13        0.76         1.99
2      4.53        0.78        4.51        0.70        0.78         2.02
3      4.63        0.32        4.55        0.10        0.48         2.24
6      5.10        0.27        4.93        0.11        0.32         1.89
12     5.25        0.33        4.99        0.18        0.33         1.94
=====  ==========  ==========  ==========  ==========  ===========  ===========

Times are in ns. Run 1 was measured on its detailed route, before the repair rounds. Run 12 is the
last, with the repeaters of the run record "Antennas on the routed layout" on the data wires. At ff
its trees reach 1.86 (clk_core), 1.76 (clk_half) and 0.70 ns (hclk), with skews of 0.11 ns or less.

What still fails
----------------

The insertion targets (3.5 ns for clk_core, 4.0 ns for clk_half from the clk_core port) are
missed by 1.75 and 1.0 ns. The typical-corner slew limit costs about 0.4 ns of the clk_core
figure. The insertion can come down only with the sequence table's entries placed together, or
with the gated registers of each entry grouped by the placement, which is outside the clock
stage. The clk_half figure follows clk_core, since its leaves are balanced against the clk_core
crossing registers. The 5% late derate is included in every figure, and would account for
0.25 ns of clk_core's.
