Data-path power and the power stage (release 1.3)
=================================================

Release 1.2 (flow of commit ``a539a08``) spends 119.99 mW on the workload by sign-off's power
check, 29.23 mW of it in the sequential and combinational groups. The runs below look for that
power at its cause in the data path, on the 1.2 layout, and change the power recovery stage so
that it keeps release 1.2's sign-off margins. The clock trees are left as they are. The runs were
built without the spare-cell islands, on the power branch of the work.

Each run was built with ``make THREADS=4 final`` from the commit named, on the 1.2 build, so that
only the stages that the change reaches ran again. It was judged by ``make run-figures`` (the
workload estimate, about 1.3 mW over sign-off's) and by the sign-off with ``--only
power,timing,antenna`` on the final layout. The per-instance figures come from the sign-off's
power table (``power/instances.tsv``), grouped by the name that the flow gives each kind of cell.

Where the data path spends its power
------------------------------------

============================  =======  ========  ================================================
Cells                         Count    Power mW  Where they come from
============================  =======  ========  ================================================
synthesized logic             20,498   6.43
``rebuffer*``                 4,951    4.39      timing-driven global placement
``remap*``                    3,643    2.52      logic rebuilt by the setup repairs
``max_length*``               1,419    0.91      repeaters of the clock stage's 300 um limit
``hold*``                     2,827    0.79      hold repairs, five stages
registers                     10,330   13.44
============================  =======  ========  ================================================

Figures of release 1.2, by sign-off.

Setup buffers. The 4,951 ``rebuffer*`` cells are not the setup repairs' answer to the final
paths: 5,155 of them are there after global placement (``3_1_global_place``), before any setup
repair of the flow. Timing-driven placement buffers and sizes on its rough places with ideal
clocks, and keeps what it added. On the final layout 3,065 of them lie on paths with 2 ns or more
of setup at ss (1.0 mW) and 810 on paths under 1 ns (2.6 mW), chiefly the multiplier operands of
the rotators (``sample_delay[7]``) and the SRAM outputs. The 1.2 worst setup of +0.354 ns is a
half-cycle path into the lockup latch ``scan_lockup_7_1``, which the power stage's floor of
0.25 ns had set. Taking the placer's trees out at detailed placement (the 3,229 cells of the
trees whose loads all see the root's polarity) was tried and not kept: the repairs that follow
put back 916 slew buffers and some 1,800 buffers of their own, the data path came out within
0.1 mW of the same flow without it in the estimate, and the flow's setup fell to 0.309 ns.

Repeaters. The 300 um limit of ``repair_design -max_wire_length`` was set for the met4 side-area
antenna rule (run record "Antennas on the routed layout"), not for slew: the repair sizes each
repeater, and a buf_4 meets the 1.5 ns limit less 30% at ss over about 1,300 um. With the repeaters
and the tree in, the clock stage's setup repair started from -2.6 ns (the placed layout had +0.7
ns) and mended it by growing 11,859 cells and taking out 4,220 buffers. At 450 um the stage added
2,100 repeaters in place of 4,480 and grew 7,485 cells, and the repeaters' power fell from 0.91 to
0.50 mW, though the port buffers then drove the long wires themselves (+0.24 mW). At 1,000 um a 632
um met4 run into an inv_1 broke the side-area rule (4,096 against 2,952), which put the limit at
about 450 um. The 450 um layout was not kept either: sign-off read its SRAM read paths up to 0.175
ns under the flow (0.321 ns of setup at ss against the flow's 0.492, on wires that now ran longer
between repeaters), and the routed ECO's clock balance came out with 752 cells in place of 1,160,
which took the crossing skew from 0.266 to 0.419 ns. The limit stays at 300 um.

Hold cells. The clock stage's 467 hold cells sit mostly on the east outputs, in chains of delay
cells, and 431 of them end on paths with 0.4 to 1.0 ns of hold at ff. The east outputs keep 0.73 ns
more than they need once the layout is extracted and east_clk leaves earlier. The shift ECO round
added 1,971 cells for 59 failing ends, since its repair also pads ends that meet narrowly; 1,447 of
them end between 0.15 and 0.25 ns at ff. The clock stage's 0.1 ns margin is not what over-repairs:
its cells on other paths end 0.15 to 0.4 ns at ff.

The power stage
---------------

The stage of 1.2 repaired hold in func only, with no margin, rechecked at zero slack, and
recovered setup down to 0.25 ns. Its 1.2 figure of +0.354 ns rested on the lockup path reading
0.11 ns more at sign-off than in the flow (0.244 ns). The stage now keeps release 1.2's sign-off
margins by the figures derived in the layout reports (Layout reports, section Power recovery):

* a survey of func hold, then a shift round, then a func round on the sign-off's constraints, so
  that no later repair takes from the func setup that the last round keeps;
* hold cells taken back where 0.17 ns stays in both modes (the east outputs give most);
* setup repaired to the recovery floor of 0.45 ns before the recovery and again after the new
  routes while a path is under 0.42 ns;
* recovery in steps of 0.05 ns from 0.85 ns, the cells of the ten worst paths of each end near a
  step kept at their size during it, since the layout tool drops a whole step when one end
  finishes under it;
* hold repaired to 0.13 ns in func and 0.14 ns in shift;
* antennas repaired again on the detailed routes, and two more diodes on a net that brings over
  90 um of met4 to an SRAM input, whose 0.06 um2 of gate the router's check reads eight times too
  low;
* root muxes and the divider found by query (``clock_mux``, ``clock_divider``);
* rechecks in both modes at ss, tt and ff with 0.06 ns of setup and 15 ps of hold.

On the 1.2 layout the stage takes back 902 hold cells in shift and 16 in func, keeps four
recovery steps (0.85, 0.80, 0.75 and 0.45 ns; 3,796 cells resized) and repairs setup once more
after the routes (0.350 ns, then 0.449 ns at ss)::

    power: 902 hold cells taken back in shift
    power: floor 0.85 ns, 1772 cells resized
    power: floor 0.80 ns, 872 cells resized
    power: floor 0.75 ns, 236 cells resized
    power: floor 0.45 ns, 916 cells resized
    power: worst setup at ss 0.350 ns on the new routes
    power: worst setup at ss 0.449 ns on the new routes
    recheck func ss_100C_1v60 setup worst 0.449 ns, margin 0.060
    recheck shift ff_n40C_1v95 hold worst 0.055 ns, margin 0.015

Runs
----

===  =======  ==============================================  ======  =====  ==============  ==============  ===================  =======
Run  Commit   Change                                          Power   Clock  Seq. and comb.  Setup, func ss  Hold, func/shift ff  Antenna
===  =======  ==============================================  ======  =====  ==============  ==============  ===================  =======
1.2  a539a08  release 1.2                                     119.99  16.61  29.23           +0.354          0.113/0.101          pass
1    (trial)  1b77924 with repeaters at 1,000 um              119.09  15.89  29.05           +0.834          0.113/0.113          1 net
2    3671162  repeaters at 450 um, recovery in steps          119.14  16.09  28.90           +0.392          0.112/0.072          2 nets
3    7b73bd2  shift survey, hold margins, setup after routes  119.17  16.09  28.93           +0.406          0.130/0.117          1 net
4    cc8c19e  diodes at SRAM inputs                           119.17  16.09  28.93           +0.406          0.130/0.117          pass
5    9a7eeed  shift round first, func last                    119.03  16.10  28.78           +0.371          0.123/0.120          pass
6    c4e495a  take-back at 0.17 ns                            119.02  16.09  28.78           +0.321          0.123/0.119          pass
7    d1bdabd  repeaters at 300 um, cells near a step kept     119.53  16.63  28.75           +0.641          0.130/0.116          pass
===  =======  ==============================================  ======  =====  ==============  ==============  ===================  =======

Powers and slacks are the sign-off's, in mW and ns. Runs 1 to 6 have the 450 um or 1,000 um
repeaters, whose 0.5 mW lower clock power came from the ECO's balance (fewer clock cells, larger
skew), not from the data path. Runs 2 and 6 miss 1.2's setup or hold, and runs 1 to 3 break the
antenna rule. Run 7 (``d1bdabd``) is the candidate, and the later commits of the power stage
build its layout byte for byte. Its estimate is 120.8 mW against 1.2's 121.3.

Release 1.2 against run 7
-------------------------

==========================================  ==============  ==============
Figure                                      1.2             run 7
==========================================  ==============  ==============
workload power, sign-off                    119.99 mW       119.53 mW
clock                                       16.61           16.63
sequential                                  13.44           13.40
combinational                               15.79           15.34
macro                                       74.15           74.15
hold cells                                  2,827, 0.79 mW  1,962, 0.41 mW
``rebuffer*``                               4,951, 4.39     4,951, 4.33
``remap*``                                  3,643, 2.52     3,643, 2.51
``max_length*``                             1,419, 0.91     1,419, 0.90
synthesized logic                           20,498, 6.43    20,498, 6.40
registers                                   10,330, 13.44   10,330, 13.40
placed cells                                49,893          49,134
standard-cell area                          565,635 um2     560,276 um2
hold cells, share of the cell area          2.57%           1.71%
setup func ss / tt / ff                     0.354 / 2.869   0.641 / 3.058
                                            / 3.867         / 3.958
setup shift ss / tt / ff                    12.58 / 12.99   12.59 / 12.99
                                            / 13.21         / 13.22
hold func ss / tt / ff                      0.450 / 0.227   0.447 / 0.228
                                            / 0.113         / 0.130
hold shift ss / tt / ff                     0.450 / 0.220   0.447 / 0.224
                                            / 0.101         / 0.116
slew, capacitance and fanout (electrical)   pass            pass
register clock slew, worst                  143.7 ps        143.7 ps
==========================================  ==============  ==============

Slacks in ns, by sign-off. The data path spends 0.48 mW less (sequential and combinational),
0.38 mW of it in the hold cells and the rest in the cells that the recovery downsized.

Clock figures by the clock report (``make reports``) move with the stage's new routes:

======================================  =======  ======
Figure, ss                              1.2      run 7
======================================  =======  ======
clk_core skew                           0.355    0.381
scan_clk skew in shift                  0.388    0.410
clk_half skew                           0.192    0.187
hclk skew                               0.347    0.347
clk_core insertion, without derates     3.304    3.326
clk_half insertion                      3.255    3.250
crossing, clk_core to clk_half          0.266    0.256
crossing, back                          0.088    0.103
======================================  =======  ======

The stage's routes run beside clk_core's trunk 3, whose wire gained 8.6 fF (2.9%) of coupling
with no wire of its own changed, so its latest sink arrives 0.018 ns later. Every figure stays
within its target.

What failed or was left
-----------------------

* The recovery with ``-sequence size,unbuffer`` took out no buffer. A take-back of repair buffers
  on paths with slack to spare, judged in the session, passed a ``nor4_1`` driving 543 um,
  since the timer kept the driver net's own parasitics for the joined net; after routing it read
  -6.6 ns at ss, and it was dropped.
* Hold margins of 0.16 and 0.17 ns took the hold cells to 2.70% of the cell area.
* On the 300 um layout the stage without the cells near a step kept dropped every step, and the
  data path rose 0.29 mW over 1.2's in the estimate.
* The placer's buffering is kept by the placement stage's settings and stays open, as do the
  shift ECO round's padding of ends that meet, the stage's coupling onto clock trunks, and hold
  at ss 3 ps under 1.2's (0.447 against 0.450 ns in both modes).
* Only the power, timing and antenna checks of the sign-off were run on each candidate. On run 7
  ``make reports``, ``make reports-bad`` and ``make final-checks`` passed (routed netlist proved
  equal, gate-level runs alike); DRC, LVS and IR drop were not run.

Taken into the 1.3 base
-----------------------

The base of release 1.3 took the power stage as it stood at ``9a7eeed``, with repeaters every 450
um, since its flow was frozen and signed off before the later commits: ``c4e495a`` (hold cells
taken back while 0.17 ns stays) and the candidate ``d1bdabd`` (repeaters every 300 um again, since
at 450 um the sign-off read the SRAM read paths up to 0.175 ns below the flow on one run, and the
cells near each recovery step kept at their size). On the 1.3 base the 450 um repeaters left
sign-off setup at +0.452 ns and the crossing skew at 0.271 ns (run record "Release 1.3 base and ECO
layout"). The candidate's 119.53 mW was not built with the spares. The third power attempt of the
1.3 base, recovery with the paths near the floor kept, is none of the runs above: it was tried by
hand on int1's routed database with scripts that were not committed, and every trial took its
result back.
