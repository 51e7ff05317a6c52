Release 1.7
===========

Builds
------

Every build ran ``make final`` in a build folder of its own, the compact ones with
``OUTLINE=compact``. Power, setup, hold and register clock slew are the sign-off's (``signoff run
--only slack,electrical,clocks,power,ir,grid,macros,placement,antenna,routing,goals`` with its
own ``--out``, or the whole run); skews and insertion without the derates come from ``make
reports`` on the final layout, at ss.

=================  ===========  ==========================================  =======  =======  =======
build              flow         what differs                                mW       setup    hold
=================  ===========  ==========================================  =======  =======  =======
compact first      ``5eb2a1b``  first compact floorplan, no west margin     104.11   0.285    0.151
compact seed 1     ``7fc6ead``  west margin, clock roots on legal sites,    -        -        -
                                the placer's own seed (seed 1): power
                                stage stopped, built twice alike
compact seed 2     ``7fc6ead``  ``PLACE_SEED=2``, 4 threads                 102.66   0.487    0.145
compact seed 3     ``7fc6ead``  ``PLACE_SEED=3``, 4 threads                 102.74   0.590    0.147
compact seed 4     ``7fc6ead``  ``PLACE_SEED=4``, 4 threads                 102.62   0.577    0.150
compact release    ``13468f0``  seed 2 as the outline's own, 4 threads      102.66   0.487    0.145
block              ``7fc6ead``  ``make final``, 8 threads: 1.6's layout     102.01   0.366    0.136
block seed 2       ``7fc6ead``  ``PLACE_SEED=2``, 4 threads                 102.05   0.490    0.149
block seed 3       ``7fc6ead``  ``PLACE_SEED=3``, 4 threads                 104.44   0.326    0.142
=================  ===========  ==========================================  =======  =======  =======

The compact seeds by ``make reports`` (skews with the derates, insertion without them, at ss,
crossing skew from clk_core to clk_half and back) and the sign-off's register clock slew and
cell area:

========  =====================  =====================  =============  ========  ============
seed      skew clk_core /        insertion clk_core /   crossing       slew ps   cell area
          clk_half / hclk /      clk_half / hclk ns                              um2
          scan_clk
========  =====================  =====================  =============  ========  ============
2         0.427 / 0.255 /        3.351 / 3.237 /        -0.243 /       141.6     596,085
          0.190 / 0.427          1.199                  0.239
3         0.718 / 0.279 /        3.231 / 3.367 /        0.821 /        141.6     594,364
          0.330 / 0.718          1.357                  -0.565
4         0.381 / 0.407 /        3.222 / 3.339 /        0.351 /        148.0     590,471
          0.259 / 0.436          1.339                  0.194
========  =====================  =====================  =============  ========  ============

Seeds 2 and 4 meet every target of the derivative; seed 3 passes the sign-off but its clk_core
tree keeps 0.718 ns of skew at ss, and 0.821 ns at the crossing from clk_core to clk_half, over
the 0.6 ns target (``make reports`` fails it). Seed 2 is the release build: the compact outline
places with it (``PLACE_SEED ?= 2`` for ``OUTLINE=compact``), and ``make final OUTLINE=compact``
rebuilt seed 2's final DEF, netlists and chain list byte for byte at the same thread count. The
block's seeds 2 and 3 are 1.6's flow at other seeds, read by the sign-off's slack check: seed 3
keeps 0.326 ns on ``west_data_h[27]`` (0.095 ns under its stage's 0.421 ns) and 104.44 mW, as it
did in release 1.6, and since the block must keep 1.6's layout its flow takes no west margin.

The first compact build (the first floorplan, before the west margin) passed the placement, grid,
macro, antenna, electrical, slack, routing, power and IR checks, and failed three targets::

    FAIL  clocks       14 of 16 items passed, 341 s
            fail slew/func/tt_025C_1v80: 195.38 ps (at most 150), u_clk_div.divided$_DFF_P_/CLK; 1 of 10842 pins over
            fail power_mw: 104.11 (at most 104)
            fail cell_area_um2: 6.0462e+05 (at most 6e+05)
    figures: ... power_mw=104.11 period_ns=10 setup_slack_ns=0.28524 hold_slack_ns=0.15097 aspect=1.5998

Its setup of 0.285 ns was on ``west_data_v[23]``, which the power stage had kept at 0.469 ns
(section Setup between the stage and the sign-off). The divider's clock pin took 195 ps, since the
divider stood 18 sites east of the root mux on the clk_core root net; the clock cells now take
legal sites of their own beside the root mux (``flow/place.tcl``), and on seeds 2 and 3 the worst
register clock pin takes 141.6 ps. The stage's recovery kept no step on this build, since setup
sat at the floor after the func round (0.201 ns before it, 0.421 after).

The default build, with the placer's own seed, stopped in the power stage, and so did seed 1,
whose logs are the same line for line (the placer's own seed is 1): its recheck read
0.403 ns at func ss against the margin of 0.41 ns, on ``u_sincos.cos_v_e8[2]`` to
``u_rot_v.in_phase_cos_low_e9[22]``, a multiplier path whose launch clock arrives 0.466 ns after
its capture clock. The stage's last three repair passes found nothing more to gain on it::

    power: worst setup at ss 0.412 ns after the recovery, 0.391 with the macros at 1.90
    power: worst setup at ss 0.380 ns on the new routes, 0.380 with the macros at 1.90
    power: worst setup at ss 0.398 ns on the new routes, 0.392 with the macros at 1.90
    power: worst setup at ss 0.403 ns on the new routes, 0.392 with the macros at 1.90
    recheck func ss_100C_1v60 setup worst 0.403 ns, margin 0.410

The compact outline therefore places with seed 2, an input of its configuration in the Makefile,
as the block keeps the placer's own.

The block's build rebuilt release 1.6's layout: its synthesized netlist, final DEF, routed
netlists (``bsync.v``, ``bsync.pg.v``) and scan chain list have the same SHA-256 sums as the 1.6
release build's, and so do its LEF, Liberty, SDF and SPEF views. Two files differ. The hand-off
SDC lacks the two lines that 1.6 appended after the timer's writer, since the writer writes
clk_core's edge uncertainty itself (section Duty-cycle listing). The GDS differs in 518 records,
all of them BGNLIB and BGNSTR records, which hold the time stamps.

Setup between the stage and the sign-off
----------------------------------------

On the 1.6 release build the sign-off read 0.366 ns at func ss on ``west_data_h[24]`` where the
power stage's recheck read 0.446 ns as its worst (0.447 ns on the west ports). The layout tool's
timer, given the sign-off's own parasitics of that layout
(``build/signoff/bsync/parasitics/ss_100C_1v60.spef``) in place of the flow's extraction, reads
that path at 0.3665 ns, the sign-off's figure; with the flow's extraction it reads 0.5228 ns on the
final layout. The whole difference is therefore the extraction, not the constraints or the timer.
Net by net, the sign-off's extraction reads all nets of over 5 fF at a median of 0.916 times the
flow's (24,216 nets), and the 66 nets behind the west port buffers at a median of 1.009 times,
from 0.889 to 1.237; on the path of ``west_data_h[24]`` its port buffer's net reads 57.7 fF
against 48.9 fF, since the sign-off finds more coupling to the neighbouring west data wires that
run beside it over the band. A path of long parallel wires behind small buffers, as the west
ports' are, so reads slower by the sign-off and an internal path faster.

On the first compact build the sign-off read 0.285 ns on ``west_data_v[23]``, which the flow's
extraction puts at 0.469 ns, 0.184 ns more: the last two ``buf_2`` of that path drive 115.8 and
73.4 fF by the sign-off against 111.3 and 69.5 fF by the flow, and its first buffer 52.6 against
45.0 fF. There the west bus passes through the 282 um window of the west column. The compact
outline's repairing stages (placement, clock, route, ECO and power, and the power stage's
recheck) therefore time the west inputs 0.20 ns later than the constraints do, the largest
difference read rounded up (``flow/outline_margin.tcl``); the block takes no margin, so that its
layout stays release 1.6's. With it, the west ports' worst by the flow's extraction and by the
sign-off's:

===============  =============  ==============  ==========
build            flow           sign-off        difference
===============  =============  ==============  ==========
1.6 release      0.447 (0.523)  0.366           0.080
compact first    0.469          0.285           0.184
compact seed 2   0.629          0.581           0.048
compact seed 3   0.808          0.735           0.073
===============  =============  ==============  ==========

The first column is the stage's recheck (for 1.6, the final layout's own extraction in
brackets), the others the layout tool's timer on the final layout with each extraction
(``report_checks`` from the west ports, ss, func). The sign-off's whole slack check on seeds 2 and
3 reads 0.487 and 0.590 ns, both above 0.35 ns, on paths away from the west ports. The power
stage's margin comment (``flow/power_procs.tcl``) states the 0.080 ns read on 1.6 and its cause.

Duty-cycle listing
------------------

``make duty-paths`` lists, at ss with the layout tool's extraction, the worst read path out of
the macros from the falling edge of ``clk0``, the worst path between rising edges of clk_core and
any path from a rising to a falling edge, once with the constraints and once, in a session of its
own, with the hand-off SDC read back, and holds each uncertainty to the constraints' own
figures (``clk_core_setup_uncertainty`` 0.36 ns, ``duty_cycle_loss`` 2% of the period). On the
1.7 builds::

    constraints/bsync_func.sdc at ss_100C_1v60: clk_core setup uncertainty 0.360 ns, duty-cycle loss 0.200 ns, 0.560 ns between opposite edges

    block    constraints   fall to rise  0.560  0.560  0.772  u_curv_a.u_macro to u_engine.table_read_data[11]
    block    constraints   rise to rise  0.360  0.360  0.432  west_data_h[26] to u_rot_h.data_e0[26]
    block    constraints   rise to fall  no path
    block    hand-off SDC  fall to rise  0.560  0.560  0.757
    block    hand-off SDC  rise to rise  0.360  0.360  0.440
    block    hand-off SDC  rise to fall  no path
    compact  constraints   fall to rise  0.560  0.560  0.589  u_curv_a.u_macro to u_engine.table_read_data[9]
    compact  constraints   rise to rise  0.360  0.360  0.416  u_engine.angle_e1[2] to u_sincos.angle_e2[17]
    compact  hand-off SDC  fall to rise  0.560  0.560  0.571
    compact  hand-off SDC  rise to fall  no path

The hand-off SDC's read path keeps 0.015 to 0.018 ns less, since the views' SDC carries no input
driving cell and clk_core's edge into the root mux is sharper there. A session that writes only
``write_sdc`` on the final database writes both edge pairs itself::

    set_clock_uncertainty -rise_from [get_clocks {clk_core}] -fall_to [get_clocks {clk_core}]  -setup 0.5600

so the views session no longer appends them, and checks instead that both stand in the written
SDC at the constraints' figure. ``make duty-paths-bad`` sees the check fail on constraints
without the loss (``FAIL tests/cases/duty_no_loss.sdc: fall to rise setup uncertainty 0.360 ns
against 0.560 ns``), on the hand-off SDC with its edge pairs taken out, and on a listing cut
short (exit 2, ``no end line``), on both outlines. Both targets run in ``make signoff``.

Drift runs and the FIFO bench
-----------------------------

``make sim-drift`` builds the top-level bench with ``tb/bsync_tb_drift.sv`` bound into it, which
measures both clocks' periods and bins the hclk edges at which the command FIFO's write pointer
steps and the response FIFO's synchronizer takes a new pointer into 20 bins of clk_core's period;
``scripts/drift_check.py`` passes a run only where every period is within 0.001 ns of the one
asked, each clock has 1,000 edges and every bin is used::

    test=ahb,seed=3,hclk_ns=20.1         BENCH PASS  drift PASS
        clk_core 10.0000 ns over 36005 edges, hclk 20.1000 ns over 17913 edges, commands 20/20 bins over 1619 edges, responses 20/20 bins over 1619 edges
    test=workload,seed=9,hclk_ns=19.9    BENCH PASS  drift PASS
        clk_core 10.0000 ns over 60214 edges, hclk 19.9000 ns over 30259 edges, commands 20/20 bins over 2092 edges, responses 20/20 bins over 2092 edges

``make sim-drift-bad`` sees it fail on a run judged against another period, on hclk at 20.0 ns,
where the edges fall in one bin, and on a log without its response line. The FIFO unit bench
draws hclk's first edge from the seed, 0 to 0.99 of clk_core's period after a clk_core edge, and
seeds 1 to 8 pass at 10.0 ns with first edges from 0.2 to 9.1 ns; ``make sim-fifo-bad`` still
fails its three bad FIFOs. No failure was found.

IR drop and the trial route
---------------------------

The sign-off's IR check, sources at both ends of every met5 strap at the west and east die
edges: block 0.382% on vccd1 and 0.318% on vssd1, compact 0.380% and 0.382%, against 3% per
rail. The project's estimate on the placed layouts (``make ir-estimate``) reads 1.250% and 0.711%
on the block and 1.006% and 0.572% on the compact outline, so the estimate at placement is
pessimistic by two to three times and the compact grid, with its turned-ring straps, is no
weaker than the block's. ``make turned-pins-route OUTLINE=compact`` on the release build's
pre-route database::

    turned u_start_phase_a.u_macro  R90    pins  91 reached  91 (met4 75, met3 16)
    turned u_start_phase_b.u_macro  MXR90  pins  91 reached  91 (met4 75, met3 16)
    turned u_start_rate_a.u_macro   MYR90  pins  91 reached  91 (met4 75, met3 16)
    turned u_start_rate_b.u_macro   R270   pins  91 reached  91 (met4 75, met3 16)
    turned pins: 0 pins without wire, 0 routing violations

Pictures
--------

.. image:: pictures/release-1-7-compact.png

The compact release build's final DEF, drawn by ``scripts/placement_picture.py`` as ``make
placement-picture OUTLINE=compact`` runs it: the
start tables turned in columns at the ends, the run tables north and the curvature tables south
of the band, west pins in the west column's window, east pins in the east column's window, AHB
north and scan, clock and reset south. The block's layout is 1.6's
(``pictures/release-1-6.png``, redrawn with the same legend and pins).

Release runs
------------

Each configuration was run whole on its release build, first with ``--record`` and then with
``--release``, each with its own ``--out``:

==========================================  ======================  ==========  =========
run                                         verdict                 checks      time
==========================================  ======================  ==========  =========
``signoff/bsync.toml --record``             SIGNOFF PASS            29 passed   26m32s
``signoff/bsync_compact.toml --record``     SIGNOFF PASS            29 passed   24m27s
``signoff/bsync.toml --release``            SIGNOFF PASS            30 passed   31m23s
``signoff/bsync_compact.toml --release``    SIGNOFF PASS            30 passed   25m30s
==========================================  ======================  ==========  =========

The release runs compared every recorded figure (record 21 of 21 on the block, 22 of 22 on the
compact configuration, whose aspect goal is recorded too). Excerpts::

    PASS  lvs          195 of 195 items passed, 1483 s        (block)
    PASS  lvs          198 of 198 items passed, 1459 s        (compact)
    PASS  ir           2 of 2 items passed                    (compact: vccd1 0.37956 %, vssd1 0.38239 %)
    PASS  goals        11 of 11 items passed, 0 s             (compact: die, width, height, aspect 1.5998)
    SIGNOFF PASS bsync: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS bsync_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

CI and the release run
----------------------

CI (``.ci/run`` in a fresh clone with an empty ``HOME``) on ``305bf55`` failed in ``ci-compact``
after 16m43s, at the flow checks of the compact placed layout::

    CHECK FAIL: macro u_start_phase_a.u_macro has orientation R90
    CHECK FAIL: macro u_start_phase_b.u_macro has orientation MXR90
    CHECK FAIL: macro u_start_rate_a.u_macro has orientation MYR90
    CHECK FAIL: macro u_start_rate_b.u_macro has orientation R270
    Error: checks.tcl, 81 4 checks failed

The macro check of ``flow/checks.tcl`` allowed N and FS alone. It now allows the four turns for
the start tables on the compact outline, where the macro's LEF declares R90 symmetry, and still
fails any other orientation (``7f5dea9``). ``make ci-compact`` then passed on
the compact build. The check runs in CI only, so no layout changed.

``make signoff`` in a fresh clone of ``305bf55`` had by then built both outlines: their final
DEFs, routed netlists, chain lists, hand-off SDC, LEF and ss Liberty, and the synthesized
netlist, were byte for byte those of the release builds (the compact one at 8 threads against
the release build's 4). It was stopped during the sign-off's DRC and LVS, so that the release
run starts from the release commit.

CI on ``7f5dea9`` (fresh clone, empty ``HOME``) passed in 14m6s, both outlines
through placement with their flow checks, the floorplan check's spoiled compact layout and the
early sign-off of each configuration among its steps.

The first ``make signoff`` in a fresh clone of ``7f5dea9`` built both outlines and ran the
project's checks, but both sign-off runs stopped at once::

    SIGNOFF ERROR: /var/cache/rel17-build/signoff/bsync holds files that signoff did not write; give another --out

The sign-off processes of the stopped run on ``305bf55`` had written a ``report.json`` into the
new build folder while they were being stopped, after it was made anew. The folders were
removed and ``make signoff`` was run again in the same clone; make found every build up to date,
and both sign-off runs said SIGNOFF PASS with 30 checks (record 21 of 21 and 22 of 22, LVS 195 and
198 of 198). Of the project's checks the compact outline's ``sim-scan`` and ``sim-scan-bad``
failed::

    cat: build/sim/scan-compact/lengths.txt: No such file or directory
    /bin/sh: 1: cannot create build/sim/scan-compact/good/verilator.log: Directory nonexistent
    make[2]: *** [tools/scan.mk:86: sim-scan] Error 2

``tools/scan.mk`` is read at the top of the Makefile, before the outline's settings, so the
targets and prerequisites of its rules (expanded as the file is read) named ``build/sim/scan``
for both outlines while their recipes named ``build/sim/scan-compact``: the compact run built its
bench in the block's folder and ran it from its own, and the two outlines' scan runs shared one
input folder side by side. The outline's settings now come before the includes (``1f65337``, the
release commit), and ``make -n sim-scan OUTLINE=compact`` names ``build/sim/scan-compact``
throughout. That run was stopped and ``make signoff`` started anew in a fresh clone of
``1f65337``.

CI on the release commit ``1f65337`` (fresh clone, empty ``HOME``) passed in 15m19s, beside the
release run.

``make signoff`` in a fresh clone of the release commit ``1f65337`` with an empty ``HOME`` built
both outlines side by side (final DEFs, routed netlists, chain lists and hand-off SDCs byte for
byte those of the release builds) and ended with exit 0 after 69m40s::

    == block
    SIGNOFF PASS bsync: 30 passed; not applicable: frozen, rebuilt, levels, faults
    == compact
    SIGNOFF PASS bsync_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

Record 21 of 21 and 22 of 22, LVS 195 and 198 of 198. Every project check of each outline
(reports and their bad inputs, risk paths, duty paths and their bad inputs, equivalence, gate-level
runs, hand-off checks, scan shift and its bad input) and every shared simulation (four-state,
drift and its bad inputs, reset and SRAM clock bad inputs, FIFO, converter) passed.
