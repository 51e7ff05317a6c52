Route mend removed (release 1.5)
================================

Release 1.4's flow ended with a route mend stage (``5_5_mend``) between the power stage and the
final stage. After one more antenna repair on the detailed routes it applied two remedies listed
for that layout: a diode beside ``rebuffer17383/A`` on ``net15520``, where the sign-off's antenna
check read a met4 side-area ratio of 3071.81 against 2952.08 and the layout tool read 1114.44, and
the tie net ``spare_seqtable8_low_0`` routed again with mcon kept clear of a box, where the router
had reached pin A of a spare xor2_2 with an mcon 0.17 um from the cell's own mcon of pin B (run
record "Release 1.4", section Route mend). The stage, its script and its list are gone, and the
final stage reads the power stage's database.

Every build below is ``make final`` on the 1.4 RTL with clk_core at 10.0 ns (design.json, not
changed), read with ``signoff run signoff/bsync.toml --only antenna,routing --out
build/signoff/mend15`` (``mend15b`` for run b). Run a1 started from an empty build folder at 4
threads, and runs a2 and a3 rebuilt in it from the first stage whose inputs had changed. Run b
started from an empty second folder at 8 threads, between a2 and a3.

=====  ===========  =======  ===========================================  ==========  ========
run    commit       threads  flow                                         antenna     routing
=====  ===========  =======  ===========================================  ==========  ========
a1     ``d3df1c3``  4        margin 80, passes on the detailed routes,    fail        pass
                             two diodes on long SRAM inputs
a2     ``e4a498e``  4        a buf_2 beside long SRAM inputs              pass        pass
b      ``289fdb5``  8        each pass ends with a detailed route         pass        pass
a3     ``c1b07af``  4        the same, with two comments changed          pass        pass    
=====  ===========  =======  ===========================================  ==========  ========

Cause
-----

The sign-off's layout checks read the platform's technology LEF and merged cell LEF
(``sky130_fd_sc_hd.tlef`` and ``sky130_fd_sc_hd_merged.lef`` of the sky130hd platform, as its
export script in ``build/signoff/mend15/layout`` lists), while the flow reads the kit's. The two
cell LEFs differ where both findings lie. The kit's lists 0.4347 um2 of gate area on the pin of
``diode_2``, which the layout tool's antenna check adds to the gates that a wire's area is divided
by, where the platform's lists only its diffusion, as the rule has it. The kit's LEF draws no cut
inside a cell, where the platform's draws each cell's mcons, so the router cannot see the mcon that
joins pin B's met1 to its li1 in an xor2_2. With both inputs on one tie net, nothing else keeps the
router's mcon on pin A's li1 off it.

The antenna finding is met in the repairs. The route stage repaired antennas on the global routes
only, the ECO rounds likewise, and the power stage once more on its detailed routes, all at a
margin of 75%, and every stage's last detailed route was judged by the tool's own check alone. The
margin is derived in Closure of the known risks, section Route mend: the finding's net reads 3071.8
/ 1114.4 = 2.756 times under the rule, which needs 63.7%, and 80% covers one diode at any gate of
the library and two at an inv_1.

Fix
---

``d3df1c3`` sets the margin to 80% in the route, ECO and power stages and repairs again on each
stage's detailed routes until a pass adds no cell. Run a1 then failed the antenna check on an SRAM
input::

    FAIL  antenna      0 of 1 items passed, 123 s
        fail nets: 1 nets break an antenna rule: net10004 on met4 at u_start_phase_a.u_macro/addr0[4] (ratio 4624.27, at most 4016.96)

The net runs about 164 um of met4 (277.5 um2 of side area) from an inv_12 to the SRAM pin, whose
run-time view lists 0.06 um2 of gate, and carried the power stage's two diodes for SRAM inputs with
over 90 um of met4. The layout tool read 298.53 there, 15.5 times under the rule, far outside any
margin, and each diode raises the allowed ratio by only about 170. ``e4a498e`` puts a buf_2 beside
such a pin in place of the diodes, so that the long run ends at a gate that the margin covers. Run
a2 placed 4 of them, and both checks passed::

    PASS  antenna      1 of 1 items passed, 97 s
    PASS  routing      6 of 6 items passed, 218 s

``289fdb5`` ends every pass on the detailed routes with a detailed route, also when the repair
added no cell, since the repair also draws bridges there (4 bridges on 306 nets in a pass of run
a2's power stage that added no cell).

In run a2's route stage the repair on the global routes found 2,229 nets over the margin and added
673 diodes; the first pass on the detailed routes found 5,674, drew 7,571 bridges on them and added
950 diodes. The stage's own lines::

    route: antenna pass 1 on the detailed routes, 950 diodes and load gates
    route: antenna pass 2 on the detailed routes, 0 diodes and load gates

No router or pin-access setting of the layout tool keeps a via off a cut that the cell LEF leaves
out (the tools' README, section Notes), and none of the runs above broke the spacing. The release
flow therefore reads the platform's cell LEF, which draws those cuts, so that the router sees them
(run record "Release 1.5").

Results
-------

Runs a1 to a3 and b against release 1.4's run m at 12.0 ns (run record "Release 1.4", section Route
mend), which failed both checks without its mend stage and passed them with it. The final DEFs of
runs a2, b and a3 are the same byte for byte: the flows of b and a3 differ from a2's only in the
routed passes that add no cell, which changed no wire, and 8 threads gave the layout of 4.

=====================================  ===================  ===================  ===============
figure                                 release 1.4, run m   run a1               runs a2, b, a3
=====================================  ===================  ===================  ===============
antenna check, without listed          fail, ``net15520``   fail, ``net10004``   pass
remedies                               3071.81 against      4624.27 against
                                       2952.08              4016.96
routing check, without listed          fail, one mcon cut   pass                 pass
remedies
listed remedies                        2                    none                 none
antenna margin                         75%                  80%                  80%
long SRAM inputs                       two diodes each      two diodes each      a buf_2 beside
                                                            (8 diodes)           the pin (4)
diodes, antenna load gates and         -                    -                    1,130, 733, 51
antenna buffers
wire length                            -                    3,779,120 um         3,779,213 um
setup at ss in func (recheck)          0.242 ns at 12.0 ns  0.194 ns             0.194 ns
=====================================  ===================  ===================  ===============

Setup is the power stage's recheck at ss with the macros at 1.10, against its margin of 0.18 ns.
Cell counts come from the final DEF, wire length from the routing check.

Not run
-------

The whole sign-off, and its drc, lvs, slack and power checks, were not run on any of these layouts,
nor ``make reports``. No build of release 1.4's flow was made at 10.0 ns, so the table compares
against the 1.4 record. Release 1.4's route mend script, run by hand on run a2's power stage
database, repaired antennas in two passes (50 cells, then none) and then stopped on its list::

    Error: route_mend.tcl, 77 route mend: no net net15520

The cut spacing at a cell's own mcon is not held by the flow of these runs, and its absence here
rests on these routes alone: 298 cells of the placement have two or more inputs on one net (run
a1's ``3_4_spares``). None of these runs read the platform's merged LEF, which gives the router the
cells' cuts and the antenna check the rule's reading. The layout stages read it from ``33321a2``
on (run record "Release 1.5"). A pass on the detailed
routes that adds no cell does not mean that no net is over the margin: each stage's last pass
still found about 300 nets over it (``Found 305 antenna violations``) that the repair left as
they were, and a session of its own on run a2's power stage database, without the constraints
and with the clock nets free, added 47 load gates and 3 diodes at a margin of 75% to nets that the
stage had left. The sign-off's antenna check is the only judge of those nets.
