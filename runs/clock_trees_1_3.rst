Clock trees of release 1.3
==========================

The 1.3 clock work took up five findings of a reading of the 1.2 flow: the crossing branch, clock
cells found by names, hclk's skew, clock power and the derived figures of the clock stage and the
ECO. Each run below was built with ``make THREADS=4 final`` in the flow's own build folder from the
commit named, starting at the clock stage (the placed database is that of 1.2, byte for byte), and
judged by ``make reports``, ``make run-figures`` and sign-off's power check (``signoff run
signoff/bsync.toml --only power --out build/signoff/NAME``, with ``slack,clocks`` where named). The
1.2 figures are those of the layout of ``a539a08``. Skews are the clock report's on derated
arrivals, insertion is without the derate, and the power estimate is the layout tool's at tt, which
reads 1.1 to 1.3 mW above sign-off's.

The runs of this record were built without the spare-cell islands, on the clock branch of the
work. The base of release 1.3 took the clock cells found by query (``477aa47``), the crossing
check (``a00ab8a``) and the hclk attempt with its reversal (``eab569b``, ``5d98fcc``), and kept
release 1.2's crossing balance, ECO cells and stage figures: with the crossing branch of all 179
registers and the changes after it, clk_core's skew stayed at 0.44 to 0.56 ns and the crossing
skew at 0.33 to 0.43 ns at ss, against 0.355 and 0.266 ns in 1.2, which release 1.3 may not give
away. The crossing check therefore fails on the 1.3 base (runs/release_1_3.rst).

Crossing branch
---------------

In 1.2 the crossing registers were taken from the timer's names, whose brackets are not escaped,
and compared with the database's, whose brackets are. Only the seven crossing registers without a
bus index got the crossing branch; the other 172 hung on ordinary leaves. The crossing hubs were
also named like every clk_core hub, so the first-level pads reached them, and the ECO delayed the
crossing registers like any other early pin. On the 1.2 layout the new crossing report says::

    FAIL u_regs.response_data[9]$_DFFE_PP_/CLK waits on clock_delay23737 (clkbuf_4)
    crossing clock paths: 179 clk_core registers, 5 to 8 cells below the root mux
    FAIL 162 of 179 crossing registers wait on a delay cell

``crossing_registers`` now returns the database's names, the branch is named ``clk_core_crossing_*``
(leaves, first-level buffers, hubs and branch repeaters), the pads and the ECO leave it alone and
``crossing_wait`` is gone. Sized alone, the branch led the rest of clk_core by up to 0.9 ns at the
clock stage, since no size slows a near hub enough. Its cells that lead therefore hang lower, on a
clkbuf_8 or clkbuf_16 hub or first-level buffer within 300 um whose output brings them nearest the
aim, tried on the placed wires one at a time (21 of them on the final flow), and the ECO sizes the
branch once more on the extracted wires. A first ECO variant that also moved crossing leaves on
the routed database, without new parasitics, hung them behind a first-level pad, which the report
caught (``FAIL 3 of 179``), and took clk_core to 3.385 ns; it was not kept.

The report runs in ``make reports``; ``make crossing-bad`` adds a clkdlybuf4s25_1 under a plain name
and a clkbuf_1 named as a delay ahead of two crossing registers, and cuts the file short::

    crossing_delay: exit 1, FAIL 2 of 179 crossing registers wait on a delay cell
    crossing_cut_short: exit 2, crossing_report: build/bsync/reports/bad/crossing_paths_cut_short.txt: no end line

The ECO's shift round on the new trees left east_clk's hold in shift at ff at -0.019 ns, which
failed the power stage's recheck: the clock stage sizes east_clk's shift branch at ss, and in 1.2
the shift round's delay on the clk_half mux happened to carry it. The round now adds delay cells on
the shift branch until that hold keeps 0.06 ns (none to two cells on the runs below).

Clock cells by query
--------------------

The sink dump, the scan stitch, the floorplan check and the clock budget found the root muxes, the
divider and its buffer by the names that the RTL and synthesis gave. They now use the clock
procedures' queries, or in the Python checks one query by connectivity (the floorplan check takes
the muxes whose select input comes from scan_clk and whose other input comes from the clk_core or
hclk port or from a register; the budget takes the cell that drives the clk_half mux), and stop on
none or several. The stitched chains and the placed database were byte for byte those of 1.2, the
budget's tables are unchanged on the 1.2 layout, and on ``tests/cases/floorplan_bad.def`` with the
real chain list the floorplan check ends with ``FAIL 0 root muxes of hclk take scan_clk and the
functional clock, where one is expected``.

hclk skew
---------

Every hclk region repeater stood beside the root mux, so the near region's leaves hung on a short
wire and led. The attempt (``eab569b``) put each region's repeater at its region's centroid behind
one trunk beside the root: hclk's skew fell to 0.192 ns at ss and 0.081 ns at ff (0.347 and 0.129
ns in 1.2), but hclk's insertion rose from 1.411 to 1.757 ns, a smaller margin than 1.2's, so it was
reverted (``5d98fcc``). Without it hclk reads 0.252 and 0.090 ns on the last run, still above 1.1's
0.171 and 0.061 ns, and clk_half 0.082 ns at ff against 1.1's 0.069 ns. The project's pending row
is now ``hclk_skew_margin``.

Clock power
-----------

The ECO's delay cells cost 1.28 mW at sign-off on 1.2, the tree's pads 0.87 mW. A running
clkbuf_4 takes 43 fJ a cycle at tt, a clkbuf_2 25 fJ and a clkbuf_1 16 fJ, while the clkdlybuf4s
cells take 47 to 66 fJ. Choosing the whole leaf's cell by its gap (``4cf171a``) cut the ECO cells'
power to 0.91 mW, but its larger cells passed the latest register once routed and took clk_core to
3.369 ns; a clkbuf_2 for every whole leaf (``07c820c``) replaced it. The derived figures
(``8bacdba``) cut the tree pads from 329 to 248 and the ECO cells from 899 to 658, but clk_half's
aim of 0.20 ns with a 0.14 ns pad padded no clk_half leaf (skew 0.319 ns) and the ECO's 0.06 ns
setup margin left sign-off's setup at 0.259 ns; both went back to 1.2's figures (``d2db8aa``),
which keeps the other derived values. One shared pad at a hub's input, tried at the clock stage on
the derived figures, gave 255 pads against 248 and was dropped.

==========================  ==========  ==========  =============  ==========  ==========
figure                      1.2         c8b13ad     eab569b,       8bacdba     d2db8aa
                            a539a08     crossing    4cf171a        derived     final
==========================  ==========  ==========  =============  ==========  ==========
power, sign-off             119.99 mW   not run     119.81 mW      119.31 mW   119.59 mW
clock power, sign-off       16.61 mW    not run     16.18 mW       15.71 mW    15.72 mW
power, estimate             121.3 mW    120.9 mW    121.2 mW       120.4 mW    121.0 mW
clock cells                 4,098       3,884       3,996          3,557       3,466
clk_core pads / ECO cells   292 / 1,160 329 / 899   333 / 1,012    248 / 658   248 / 553
insertion core/half/hclk    3.304/      3.293/      3.369/         3.260/      3.223/
                            3.255/1.411 3.257/1.431 3.324/1.757    3.249/1.430 3.243/1.433
skew ss core/half/hclk      0.355/      0.538/      0.590/         0.440/      0.482/
                            0.192/0.347 0.185/0.270 0.202/0.192    0.319/0.262 0.182/0.252
skew ff half/hclk           0.077/0.129 0.095/0.088 0.093/0.081    0.120/0.092 0.082/0.090
shift skew, ss              0.388       0.538       0.590          0.573       0.482
crossing to half/back, ss   0.266/      0.380/      0.451/         0.329/      0.401/
                            -0.088      -0.273      -0.303         0.245       0.101
setup, func ss              +0.354      +0.302      +0.373         +0.259      +0.805
                            (sign-off)  (flow)      (flow)         (sign-off)  (sign-off)
hold, ff worst              +0.101      +0.117      +0.106         +0.113      +0.111
                            (sign-off)  (flow)      (flow)         (sign-off)  (sign-off)
hold cells                  2,828       2,814       3,308          2,866       2,626
standard-cell area, um2     565,635     564,439     574,148        565,426     566,641
==========================  ==========  ==========  =============  ==========  ==========

The sign-off power of ``d2db8aa`` by class: clock 15.72, sequential 13.42, combinational 16.31,
macros 74.15 mW. Against 1.2 the clock lost 0.89 mW (ECO cells 0.66 mW against 1.28, tree pads 0.77
against 0.87, the crossing branch 0.48 mW), and the combinational logic gained 0.52 mW. The clocks
check passed on ``8bacdba`` and ``d2db8aa`` (register clock slew at tt 141.2 and 139.6 ps).

Open
----

* Workload power is 119.59 mW at sign-off on the final flow, over the 1.3 goal of 119.0 mW; the
  derived figures alone reached 119.31 mW at a smaller setup margin.
* With no delay cell in the crossing branch, its registers lead the rest of clk_core after routing:
  clk_core's skew (0.482 ns), the shift skew (0.482 ns) and the crossing skews (0.401 and 0.101
  ns) are over 1.2's 0.355, 0.388, 0.266 and 0.088 ns, though under the 0.6 ns target. The leading
  registers are ``u_core_rst_sync.u_sync.stage2`` (alone on its leaf) and some gearbox registers,
  for which no host within 300 um lands by the aim on the placed wires.
* clk_half's skew at ff (0.082 ns) is over 1.2's 0.077 ns.
* ``flow/scan_stitch.tcl`` now reads ``flow/clock_procs.tcl``, which the scan stitch stage's content
  stamp does not list.
* Run ``c8b13ad`` had no sign-off run, and ``eab569b``/``4cf171a`` none of slack; figures marked
  "flow" are the run figures' and the power stage's rechecks.
