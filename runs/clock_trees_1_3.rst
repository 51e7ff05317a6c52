Clock trees of release 1.3
==========================

Each run below was built with ``make THREADS=4 final`` in the flow's own build folder from the
commit named, starting at the clock stage (the placed database is that of 1.2, byte for byte), and
judged by ``make reports``, ``make run-figures`` and sign-off's power check (``signoff run
signoff/bsync.toml --only power --out build/signoff/NAME``, with ``slack,clocks`` where named). The
1.2 figures are those of the layout of ``a539a08``. Skews are the clock report's on derated
arrivals, insertion is without the derate, and the power estimate is the layout tool's at tt, which
reads 1.1 to 1.3 mW above sign-off's. The runs were built without the spare-cell islands, on the
clock branch of the work.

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

==========================  ============  ============  =============  ============  ============
figure                      1.2           c8b13ad       eab569b,       8bacdba       d2db8aa
                            a539a08       crossing      4cf171a        derived       final
==========================  ============  ============  =============  ============  ============
power, sign-off             119.99 mW     not run       119.81 mW      119.31 mW     119.59 mW
clock power, sign-off       16.61 mW      not run       16.18 mW       15.71 mW      15.72 mW
power, estimate             121.3 mW      120.9 mW      121.2 mW       120.4 mW      121.0 mW
clock cells                 4,098         3,884         3,996          3,557         3,466
clk_core pads / ECO cells   292/1,160     329/899       333/1,012      248/658       248/553
insertion core/half/hclk    3.304/        3.293/        3.369/         3.260/        3.223/
                            3.255/1.411   3.257/1.431   3.324/1.757    3.249/1.430   3.243/1.433
skew ss core/half/hclk      0.355/        0.538/        0.590/         0.440/        0.482/
                            0.192/0.347   0.185/0.270   0.202/0.192    0.319/0.262   0.182/0.252
skew ff half/hclk           0.077/0.129   0.095/0.088   0.093/0.081    0.120/0.092   0.082/0.090
shift skew, ss              0.388         0.538         0.590          0.573         0.482
crossing to half/back, ss   0.266/        0.380/        0.451/         0.329/        0.401/
                            -0.088        -0.273        -0.303         0.245         0.101
setup, func ss              +0.354        +0.302        +0.373         +0.259        +0.805
                            (sign-off)    (flow)        (flow)         (sign-off)    (sign-off)
hold, ff worst              +0.101        +0.117        +0.106         +0.113        +0.111
                            (sign-off)    (flow)        (flow)         (sign-off)    (sign-off)
hold cells                  2,828         2,814         3,308          2,866         2,626
standard-cell area, um2     565,635       564,439       574,148        565,426       566,641
==========================  ============  ============  =============  ============  ============

The sign-off power of ``d2db8aa`` by class: clock 15.72, sequential 13.42, combinational 16.31,
macros 74.15 mW. Against 1.2 the clock lost 0.89 mW (ECO cells 0.66 mW against 1.28, tree pads 0.77
against 0.87, the crossing branch 0.48 mW), and the combinational logic gained 0.52 mW. The clocks
check passed on ``8bacdba`` and ``d2db8aa`` (register clock slew at tt 141.2 and 139.6 ps).

Taken into the 1.3 base
-----------------------

The base of release 1.3 took the clock cells found by query (``477aa47``), the crossing check
(``a00ab8a``) and the hclk attempt with its reversal (``eab569b``, ``5d98fcc``), and kept release
1.2's crossing balance, ECO cells and stage figures: with the crossing branch of all 179 registers
and the changes after it, clk_core's skew stayed at 0.44 to 0.56 ns and the crossing skew at 0.33
to 0.43 ns at ss, against 0.355 and 0.266 ns in 1.2, which release 1.3 may not give away. The
crossing check therefore fails on the 1.3 base (run record "Release 1.3 base and ECO layout").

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

Derivation of the clock figures
-------------------------------

The margins and tolerances of the clock stage and of the routed ECO were derived from three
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

The flow does not use the derived values. The builds with them (``8bacdba``, every derived value,
and ``d2db8aa``, clk_half's aim and pad and the ECO's setup margin set back) are those of the
section Clock power above, and each lost setup or skew margin against release 1.2, so the flow
keeps release 1.2's figures (Clocks, section Balance). Not derived are the shift round's hold
margin (0.06 ns), the crossing window (0.15 ns) and the clock stage's hold margin on placed wires
(0.1 ns), which no measurement above bounds. The worst ratio of the slews rests on the layout
tool's extraction at tt, which lies 0.3% (run 5, at the divider) to 1.4% (run 2, worst register)
under the sign-off's.

Balance counts of the 1.3 base
------------------------------

The clock stage and the ECO's func round of the base of release 1.3 (release build ``68f08ec``)
against the final layout of 1.2 (``a539a08``), as Clocks gave them in release 1.3:

==============================================  ==========  ==========
figure                                          1.2         1.3 base
==============================================  ==========  ==========
clk_core cells resized by the balance           1,031       1,067
crossing branch cells resized                   -           4
first-level pads, clk_core                      292         288
ECO clock cells, clk_core                       1,160       1,091
ECO cells for the crossing                      0           0
==============================================  ==========  ==========
