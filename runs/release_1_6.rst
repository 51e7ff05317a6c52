Release 1.6
===========

Builds
------

Every build ran ``make final`` in a build folder of its own. Power is the sign-off's workload
power (``signoff run --only power``, or the whole run), setup and hold the sign-off's slack check
where the whole run was made and otherwise the power stage's recheck at func ss and at ff, and
the rest ``make reports`` on the final layout.

=========  ===========  ==============================================  =======  =======  =======
build      flow         what differs                                    mW       setup    hold
=========  ===========  ==============================================  =======  =======  =======
ports      ``e0a6e11``  port registers and clock roots at their pins,   104.90   0.493    0.123
                        three seeds (run record "Placement with the     102.58   0.533    0.132
                        port registers at their pins, release 1.6")     106.31   0.496    0.145
a          ``5e229fa``  clock roots at their pins only, 8 threads       102.02   0.414    0.146
norec      ``5ec4fce``  release flow with ``RECOVERY=off``              103.31   0.608    0.150
release    ``5ec4fce``  release flow, 8 threads                         102.01   0.366    0.136
seed 2     ``5ec4fce``  release flow, ``PLACE_SEED=2``, 4 threads       102.06   0.423    0.152
seed 3     ``5ec4fce``  release flow, ``PLACE_SEED=3``, 4 threads       104.45   0.421    0.155
=========  ===========  ==============================================  =======  =======  =======

Build a, the first release build, passed every check of the whole sign-off but one::

    FAIL  clocks       14 of 16 items passed, 451 s
            fail slew/func/tt_025C_1v80: 150.8 ps (at most 150), u_clk_div.divided$_DFF_P_/CLK; 1 of 10842 pins over
            fail slew/shift/tt_025C_1v80: 150.8 ps (at most 150), u_clk_div.divided$_DFF_P_/CLK; 1 of 10842 pins over
    SIGNOFF FAIL bsync (not signed off): 28 passed; failed: clocks

The divider is the one register on the clk_core root net, beside the root mux, the eight trunk
inputs and the first crossing tap. The clock stage left that tap at clkbuf_2, and the ECO's
crossing sizing took it to clkbuf_16, whose input of 7.4 fF against 2.2 fF took the divider's
clock pin from about 0.227 to 0.250 ns at ss (0.143 to 0.153 ns at tt by the layout tool's
extraction). The ECO now steps a tap back down where its sizing takes a register clock pin on the
tap's input net past 0.20 ns at ss or past its slew before the sizing (``5ec4fce``). On the
release build the taps stay at clkbuf_4 and clkbuf_1 and the pin keeps 0.232 ns at ss::

    eco: crossing taps sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_1, register clock pins on their input nets 0.232 ns at ss, bound 0.232

Seed 2 of the release flow stopped once in the power stage: the mend's one repair left
``u_curv_a.u_macro/din0[29]`` at 0.22 ns against the SRAM inputs' 0.20 ns, and the recheck failed
the stage. The mend now repairs again while a pin is over its limit, up to three passes
(``b81211a``), and seed 2 passed on the second pass. A layout that the first pass clears takes the
same commands as before: build a's flow rebuilt with the new mend gave its final DEF and netlist
byte for byte.

Duty cycle
----------

The constraints add 2% of the period to the setup uncertainty between opposite edges of clk_core
(``0ef3f37``). ``make duty-paths`` on the release build lists the worst read path out of the
macros and the worst path between rising edges at ss, by the layout tool's extraction::

    fall to rise: read paths out of the macros at ss
    Startpoint: u_curv_a.u_macro
    Endpoint: u_engine.table_read_data[11]$_DFFE_PP_
      -0.560   12.303   inter-clock uncertainty
                0.772   slack (MET)
    rise to rise: clk_core at ss
    Startpoint: west_data_h[26] (input port clocked by clk_core)
    Endpoint: u_rot_h.data_e0[26]$_DFF_P_
      -0.360   12.364   clock uncertainty
                0.432   slack (MET)

The sign-off's slack check reads the same constraints and passes (48 of 48 items). The SRAM path
report of ``make reports`` times every path into and out of the macros with their late derate at
1.90::

    worst func: 0.426 ns, out the macros, u_curv_a.u_macro/dout0[11] to u_engine.table_read_data[11]$_DFFE_PP_/D
    every path into and out of the macros keeps zero slack or more

Release 1.5's release build kept 0.318 ns there without the duty-cycle loss. The synthesis reads
the same constraints, so its netlist changed with them (34,672 cells against 34,680). The hand-off's
``bsync_func.sdc`` carries both edge pairs as the timer's SDC writer keeps them. The copies that
``f1f70c3`` appended only repeated them and were dropped later (run record "Duty-cycle listing and
hand-off SDC, release 1.6"). Every corner's Liberty states a minimum pulse width of
4.8 ns high and low at ``clk_core`` (``handoff-check``).

Margins and the recovery
------------------------

The power stage repairs and recovers to 0.41 ns of setup at ss and 0.18 ns on the macros' paths
at 1.90, and the stage and the ECO rounds repair hold to 0.12 ns (Closure of the known risks,
section Power recovery). norec is the release flow with ``RECOVERY=off`` from the release build's
ECO database, so that the two differ only in the take-back and the downsizing:

===========================================  ===========  ===========
figure                                       norec        release
===========================================  ===========  ===========
workload power, sign-off                     103.31 mW    102.01 mW
clock / sequential / combinational power     22.79 /      22.79 /
                                             19.33 /      19.27 /
                                             18.29 mW     17.05 mW
setup at ss, func, sign-off                  -            0.366 ns
setup at ss, func, stage's recheck           0.608 ns     0.446 ns
hold at ff, func / shift, stage's recheck    0.150 /      0.150 /
                                             0.150 ns     0.150 ns
cells the func round changed                 21           3,110
===========================================  ===========  ===========

The recovery buys 1.30 mW, nearly all of it in combinational power, so the stage is kept. Its
call at 0.50 ns resized 3,085 cells, the calls at 0.65, 0.60 and 0.55 ns were taken back whole by
the layout tool, and those at 0.45 and 0.41 ns found nothing more; the func round took back 7 hold
cells. Release 1.5 recovered down to 0.18 ns and bought about 1.3 mW for 0.245 ns of setup and
0.03 ns of shift hold on its own layout, so the floor of 0.41 ns buys as much here.

By the sign-off the release build keeps 0.366 ns of setup at ss in func and 0.149 and 0.136 ns of
hold at ff in func and shift. The sign-off read 0.080 ns under the stage's recheck at func ss
(0.366 ns on the west port ``west_data_h[24]`` against the stage's worst of 0.446 ns, on a
rotator path, with the west ports from 0.447 ns), more than the 0.06 ns that the setup margin
allows for away from the macros, so the release keeps only 0.016 ns over its 0.35 ns. The cause was
not traced. The west ports' input budget counts from the mean clk_core arrival, which each timer
takes on its own extraction, so a port path can move with the whole tree's mean. Build a read 0.414 ns there against the stage's 0.425 ns. The margin is listed as a
weakness in the release notes. The hold margin costs area: the release build has 4,383
hold cells (20,532 um2, 3.45% of the cell area) against 1,441 (1.44%) in release 1.5, 3,453 of
them on scan shift paths, whose hold at ff lay between 0.06 and 0.12 ns.

Spread
------

The release flow built at three placement seeds. Skews on derated arrivals and insertion without
the derates, at ss unless named, from ``make reports``; power from the sign-off.

=======================================  ===============  ===============  ===============
figure                                   seed 1           seed 2           seed 3
=======================================  ===============  ===============  ===============
workload power (mW)                      102.01           102.06           104.45
clock power (mW)                         22.79            23.11            25.02
clk_core / clk_half / hclk skew, ss      0.363 / 0.336 /  0.375 / 0.367 /  0.409 / 0.227 /
                                         0.276            0.306            0.299
scan_clk skew in shift, ss               0.431            0.482            0.409
crossing skew, ss, to clk_half / back    0.274 / 0.116    0.391 / 0.166    -0.227 / 0.214
clk_core / clk_half / hclk skew, ff      0.159 / 0.154 /  0.144 / 0.153 /  0.152 / 0.112 /
                                         0.098            0.107            0.103
scan_clk skew in shift, ff               0.170            0.169            0.196
insertion, clk_core / clk_half / hclk    3.209 / 3.175 /  3.280 / 3.372 /  3.278 / 3.219 /
                                         1.365            1.444            1.429
SRAM paths at 1.90 (ns)                  0.426            0.394            0.192
hold cells                               4,383            4,699            4,503
=======================================  ===============  ===============  ===============

Every skew stays within 0.5 ns and every insertion within its target on all three seeds. Seed 3
misses the power goal of 104.0 mW by 0.45 mW: its clk_core tree took 731 balance cells in the ECO
(495 and 565 on the other two) and 25.02 mW of clock power. The release build is seed 1. Seeds 2
and 3 ran the workload with the testbench of ``e0a6e11`` (hclk's start drawn before the fix of
``c7756ce``), which moves the traffic window by 12 ns in 180 us.

Release build
-------------

The release build is ``make final`` at 8 threads from ``5ec4fce``, read by the whole ``signoff run
signoff/bsync.toml --record`` and by ``make reports``, ``make reports-bad``, ``make risk-paths``,
``make run-figures``, ``make duty-paths``, ``make final-checks`` and the simulations. The picture is
its final DEF, drawn by ``make placement-picture`` (cells by unit, pins by interface).

.. image:: pictures/release-1-6.png
   :width: 600

From the sign-off's run::

    PASS  crossings    7 of 7 items passed, 100 s
    PASS  slack        48 of 48 items passed, 276 s
    PASS  power        4 of 4 items passed, 409 s
    PASS  clocks       16 of 16 items passed, 453 s
    PASS  lvs          195 of 195 items passed, 1340 s
    PASS  drc          3 of 3 items passed, 1430 s
    PASS  goals        7 of 7 items passed, 0 s
    figures: ... cell_area_um2=5.946e+05 wire_length_um=3.894e+06 power_mw=102.01 period_ns=10 setup_slack_ns=0.36554 hold_slack_ns=0.13611 ...
    SIGNOFF PASS bsync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

From the clock report::

    insertion  corner  without derates  with them  limit
    clk_core   ss                3.209      3.370    3.5
    hclk       ss                1.365      1.433    3.5
    clk_half   ss                3.175      3.334    4.0
    clock targets met

From the hold report::

    scan shift        24157     0.563    24157     0.150       3453     14403.8   2.42%
    all               37977              37977                 4383     20532.2   3.45%

The register clock slew is the sign-off's clocks check (``clock_slew_ps`` in its figures), since
the constraints set no clock-path slew limit that the project's clock report could read::

    slew/func/tt_025C_1v80 141.85 ps (at most 150), u_clk_div.divided$_DFF_P_/CLK; 0 of 10842 pins over
    slew/shift/tt_025C_1v80 141.85 ps (at most 150), u_clk_div.divided$_DFF_P_/CLK; 0 of 10842 pins over

The scan enable report gives the scan_en budget at the ports::

    tester: scan_en must change 13.088 ns before the scan_clk edge at the ports, for u_start_rate_a.u_clk0_icg.u_cell/SCE (setup slack 23.440 ns with the budget)
    PASS every scan enable pin within 40.000 ns of the port

The scan shift simulation through all eight chains of the routed netlist (``make sim-scan``) and
its bad input (``make sim-scan-bad``) said:

::

    shifting 4065 cycles into chains of 1355 to 1355 flops
    chain 0: 1355 flops, pattern of 2710 bits seen after 1355 cycles
    ...
    chain 7: 1355 flops, pattern of 2710 bits seen after 1355 cycles
    BENCH PASS

in the two-state and the four-state run, and the bad input, whose chain 3 is cut short by one
flop, failed as it should::

    TB ERROR chain 3: 1387 of 2710 bits wrong (0 unknown), the pattern leaves after 1354 cycles instead of 1355

Every other project check passed on the release build: the reports with the SRAM paths at 1.90
and the lockup proof, every bad input of ``reports-bad`` (both scan reorder cases among them),
the risk paths, ``final-checks`` (the routed netlist's proof, the gate-level runs, the hand-off
checks with the pulse width, the spare islands), the four-state run, the drift runs, and the
reset, SRAM clock, FIFO and converter simulations with their bad inputs.

Release mode
------------

``signoff run signoff/bsync.toml --release --out build/signoff/release`` on the release build,
which holds the release bars with nothing open, said::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  mutants      2 of 2 items passed, 280 s
    PASS  slack        48 of 48 items passed, 288 s
    PASS  clocks       16 of 16 items passed, 464 s
    PASS  lvs          195 of 195 items passed, 1400 s
    PASS  drc          3 of 3 items passed, 1469 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS bsync: 30 passed; not applicable: frozen, rebuilt, levels, faults

in 24 minutes 36 seconds, with every other check passing. CI (``.ci/run``) passed in a fresh
clone of the release commit ``7aa4cbb`` with an empty ``HOME`` in 12 minutes 19 seconds.

Release run
-----------

``make signoff`` ran in a fresh clone of the release commit ``7aa4cbb``, beside the locked limits
and with an empty ``HOME``, at 8 threads, and ended after 56 minutes 40 seconds with exit 0. The
sign-off said::

    PASS  lock         3 of 3 items passed, 2 s
    PASS  crossings    7 of 7 items passed, 96 s
    PASS  slack        48 of 48 items passed, 152 s
    PASS  clocks       16 of 16 items passed, 360 s
    PASS  lvs          195 of 195 items passed, 1291 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS bsync: 30 passed; not applicable: frozen, rebuilt, levels, faults

with every other check passing. The synthesized netlist, the routed netlist, the final DEF, the
chain list and the hand-off SDC are byte for byte those of the release build. Every project check
passed: the reports with the SRAM paths at 1.90, every bad input of ``reports-bad`` (the scan
reorder's move case said ``no longer ends its run``), the risk paths, ``final-checks`` (``handoff
check: 0 failures``), the four-state run, the drift runs, the reset, SRAM clock, FIFO and converter
simulations with their bad inputs, and scan shift through all eight chains with its bad input.

Run table
---------

The rows ``placement-1-6-*`` and ``release-1.6-*`` of the run table are the builds above. Setup
and hold come from the sign-off's slack check where the whole run was made (build a and the
release build) and otherwise from the power stage's recheck, setup at func ss and hold the worse
of func and shift at ff. The cell area is the sign-off's, or that of ``make reports`` on the final
layout (the port-register seeds and seeds 2 and 3 of the release flow).

Every field of the table holds a figure or the words "not measured" with the reason. "log not
kept" marks a figure that the flow printed but that neither a record nor a kept log gives, and
where a record gives a related count it follows in parentheses (the gcell edges over the adjusted
capacity where the record does not say that they kept free tracks). The figures filled for this
release come from these sources:

=========================  ==========================================================================
column                     source
=========================  ==========================================================================
power_mw                   the sign-off's workload power from the run records and from the figures
                           that runs/signoff.csv held at each recorded commit; a value marked
                           "(estimate)" is the layout tool's workload estimate at tt, given where
                           the sign-off's power check was not run
overflow                   the release build's route log (``5_1_route.log``: 2,642 gcell edges over
                           the adjusted capacity by 3,191 tracks, every one with free tracks); norec
                           starts from that build's ECO database and shares its routes, and the
                           release run rebuilt the same layout byte for byte
cells                      the release build's final DEF, fill, taps and SRAMs aside (51,335 cells
                           of 594,596.5 um2, the sign-off's cell area); the release run's DEF is the
                           same byte for byte
cell_area_um2              ``make reports`` on seeds 2 and 3 of the release flow (595,869.0 and
                           602,046.2 um2)
=========================  ==========================================================================

The power recovery on the 1.1 layout resized 2,233 cells and added or removed none, so its row
keeps the 52,884 cells of 1.1 and its area is 1.1's less the 5,454 um2 that the resized cells
lost (run record "Power recovery on the 1.1 layout"). The two trials of the 1.4 RTL at the clock
stage and the retiming record's build before the change give the worst class of ``make
setup-classes`` after the tree, and every class there is positive.

Power against release 1.5
-------------------------

The whole sign-off run of the release build gave 102.01 mW in the workload run at the typical
corner, against 100.80 mW on the release build of 1.5 (flow of ``36a76a4``). The clock draws
0.81 mW more and the logic 0.34 mW more, and the registers and the SRAMs about the same:

=============  ===========  ===========
group          1.6 (mW)     1.5 (mW)
=============  ===========  ===========
clock          22.79        21.98
sequential     19.27        19.21
combinational  17.05        16.71
SRAMs          42.90        42.90
total          102.01       100.80
=============  ===========  ===========

Of the 1.6 total, 35.10 mW is internal, 26.79 mW switching and 0.13 mW leakage power, and 40 mW
the 5 mW for each SRAM that the limits add to their Liberty. ``make run-figures`` estimates
102.8 mW on the same layout, 23.0 mW of it in the clock network.
