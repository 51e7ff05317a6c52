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
compact default    ``7fc6ead``  west margin, clock roots on legal sites,    -        -        -
                                the placer's own seed: power stage stopped
compact seed 2     ``7fc6ead``  ``PLACE_SEED=2``, 4 threads                 102.66   0.487    0.145
compact seed 3     ``7fc6ead``  ``PLACE_SEED=3``, 4 threads                 102.74   0.590    0.147
=================  ===========  ==========================================  =======  =======  =======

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

The default build, with the placer's own seed, stopped in the power stage: its recheck read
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
