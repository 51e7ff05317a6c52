Crossing by construction in release 1.4
=======================================

The crossing check of ``make reports`` fails where a clk_core register that exchanges data with
clk_half reaches its root mux through a delay cell. Release 1.2 and 1.3 failed it (162 of 179
registers) because ``crossing_registers`` returned the timer's names, whose brackets are not
escaped, so that only seven registers got the crossing branch and the other 172 waited on
first-level pads and ECO cells like any early pin. A first branch of all 179 without pads
(``c8b13ad``, run record "Clock trees of release 1.3") hung its leading cells on hubs of the rest
of clk_core and left clk_core's skew at 0.44 to 0.56 ns, so release 1.3 kept the 1.2 balance. The
1.4 base (``a1d8502``, the main tree with the SRAM clock gates) still had the name fault and failed
the check with 49 of 180 registers.

Every figure below was built with ``make THREADS=4 final`` in one build folder from the commit
named, and read with ``make reports``, ``make clock-figures`` and ``make run-figures``. Sign-off
figures come from ``signoff run signoff/bsync.toml --only slack,electrical`` on the final layout.
Skews are the clock report's on derated arrivals, insertion is without the derates, and the
power is the layout tool's estimate at tt.

Crossing registers
------------------

``crossing_registers`` now returns the database's names (``90b2dd9``), and the clock stage and
the ECO stop unless they find exactly 180. The 1.3 base had 179. The 1.4 RTL adds the gearbox's
``count_clear_request``, a clk_core register whose output clears ``out_line_count`` at clk_half.

=====================================================  =====
registers                                              count
=====================================================  =====
gearbox beat data and beat attributes                  140
gearbox beat take and first, ``clear_pending``,        7
``stopped_clear``, ``count_clear_request``
register file ``response_data``                        32
clk_core reset synchronizer, second stage              1
=====================================================  =====

Structure
---------

The crossing registers hang on a branch of their own (``25eca18``), tapped from the clk_core root
net beside the divider. Three taps stand for the divider, its buffer and the clk_half root mux,
and trunks and leaves follow as on clk_half, so that every crossing register sits five cells below
the clk_core root mux, as a clk_half register does below it. The branch gets no delay cell. It is
sized by cell size alone toward the mean clk_half sink, never past the rest of clk_core: the taps
by the mean crossing register, each trunk and leaf by its own latest register, then the taps by
the latest crossing register (``7734a86``). The near regions (the reset synchronizer, the west
gearbox registers and the register file) have trunks of their own, which may slew to 0.8 ns on
their long wires, in place of the hubs of the rest of clk_core that the first attempt hung them
on. The first-level pads stay on the rest of clk_core, whose leaves hold no crossing register.
The ECO leaves the crossing registers out of its delay cells and sizes the branch again on
extracted wires. It also makes a clk_half pad stronger or takes it out where the routed trunks
carried it past the latest unpadded clk_half sink, and (``425a023``) sizes a clk_half leaf that
ends more than 0.1 ns past the mean clk_half sink, since that leaf's trunk is a clkbuf_16
already.

The crossing report on the final layout of ``7734a86``::

    crossing clock paths: 180 clk_core registers, 5 to 5 cells below the root mux
    no crossing register waits on a delay cell

and the clock report::

    clk_core to clk_half ss        956     148      170   0.292  u_gearbox.beat_attr0[3]$_DFFE_PP_/CLK to u_gearbox.east_tag[5]$_DFFE_PP0P_/CLK
    clk_half to clk_core ss         32      32       32   0.185  u_gearbox.out_line_count[0]$_DFF_PP0_/CLK to u_regs.response_data[0]$_DFFE_PP_/CLK
    clock targets met

The branch tracks clk_half over the corners (``make clock-figures``, without the derates): the
crossing registers end at 3.007 to 3.205 ns at ss, 1.626 to 1.723 ns at tt and 1.068 to 1.130 ns
at ff, the clk_half sinks at 3.013 to 3.340, 1.588 to 1.767 and 1.032 to 1.150 ns.

The eight SRAM clock gates stay clk_core tree cells, each 23 to 74 um from its macro's clock pin,
and the clock pins end at 2.94 to 3.06 ns at ss without the derates (limit 3.5 ns).

Figures
-------

=====================================  =========  =========  =========  =========  =========  =========
figure                                 1.3 base   c8b13ad    1.4 base   25eca18    425a023    7734a86
                                       68f08ec               a1d8502
=====================================  =========  =========  =========  =========  =========  =========
crossing registers on a delay cell     162/179    0/179      49/180     0/180      0/180      0/180
skew ss, clk_core                      0.353      0.538      0.362      0.391      0.380      0.365
skew ss, clk_half                      0.163      0.185      0.198      0.390      0.355      0.343
skew ss, hclk                          0.359      0.270      0.380      0.334      0.336      0.326
skew ss, scan_clk in shift             0.360      0.538      0.462      0.466      0.439      0.410
skew ff, clk_core                      0.153      -          0.164      0.175      0.165      0.155
skew ff, clk_half                      0.080      0.095      0.095      0.144      0.127      0.124
skew ff, hclk                          0.126      0.088      0.131      0.116      0.116      0.116
skew ff, scan_clk in shift             0.153      -          0.177      0.195      0.177      0.190
crossing ss, to clk_half               0.271      0.380      0.411      0.366      0.387      0.292
crossing ss, back                      -0.137     -0.273     -0.393     0.118      -0.171     0.185
crossing ff, to clk_half               -0.071     -          0.113      -0.101     -0.092     0.085
crossing ff, back                      0.044      -          -0.087     0.085      0.081      0.096
insertion ss, clk_core                 3.281      3.293      3.110      3.271      3.260      3.205
insertion ss, clk_half                 3.247      3.257      3.181      3.386      3.356      3.340
insertion ss, hclk                     1.447      1.431      1.368      1.370      1.373      1.364
setup, func ss                         +0.452     +0.302     +0.638     +0.532     +0.783     +0.739
hold, func ff                          +0.134     +0.117     +0.135     +0.128     +0.127     +0.131
setup, shift ss                        +12.72     -          +12.58     +12.49     +12.49     +12.43
hold, shift ff                         +0.116     -          +0.125     +0.123     +0.120     +0.113
sign-off electrical                    pass       not run    pass       fail       fail       pass
ECO clock cells (clk_core)             1,091      899        235        528        528        262
clock power, estimate (mW)             -          -          15.4       15.9       15.9       15.6
power, estimate (mW)                   121.0      120.9      86.8       87.6       87.9       87.3
clock cells                            -          3,884      3,340      3,726      3,726      3,449
hold cells                             2,096      2,814      1,677      2,071      2,089      1,944
=====================================  =========  =========  =========  =========  =========  =========

Skews, crossing skews and insertion are in ns, setup and hold in ns by the sign-off. The 1.3 base
figures are those of the run record "Release 1.3 base and ECO layout" and ``signoff/pending``, from
a layout without the SRAM clock gates, so that its power does not compare with 1.4's. ``c8b13ad``
was built on the 1.3 placement without the spares, and its setup and hold are the flow's.
``25eca18`` was built before its comments were reworded, and its clock stage gave the same database
byte for byte under ``425a023``.

What failed
-----------

The sign-off's electrical check failed on the builds of ``25eca18`` and ``425a023``, on one
data-path net at ss in both modes: ``max_length16427/X`` drove 82.05 fF (at most 81.49), and
``rebuffer809/A`` and ``antload495/A`` saw 1.505 and 1.504 ns (at most 1.5). The buffer was a
buf_2 up to the ECO. The power stage's recovery made it a clkbuf_1 and its antenna repair then
added an inv_16 load, after the stage's last repair of slew and load limits, and the stage's own
recheck, on the layout tool's extraction, read no violation. On the first build of the branch
the recheck itself stopped the power stage on a buf_2 at 0.08 pF (``max_length15362``). The 1.4
base passes with its worst pin at 78.25 of 81.49 fF (``max_length15630/X``), and so does
``7734a86``, but the power stage leaves no margin on those limits for the sign-off's extraction.

At the clock stage of ``425a023`` the crossing branch ended at 3.109 to 3.487 ns (derated)
against its aim of 3.210 ns, since the taps' last pass on the mean crossing register carried the
register file's weak trunk past the aim. ``7734a86`` sizes the taps last by the latest register
(2.801 to 3.177 ns), which also halved the ECO's balance cells (262, against 235 on the 1.4
base, whose clock stage padded 320 first-level cells to this branch's 390). clk_half's skew
(0.343 ns at ss) stays above the 1.4 base's 0.198 ns: the trunk of the gearbox's east tag
registers runs 2,127 um at a 0.68 ns slew once routed, past what the clock stage's leaf pads
foresaw, and the ECO's pad and leaf sizing takes back only part of it.

Not run: the whole sign-off, its clocks check (register clock slew at tt) and its power check.
The rest of clk_core keeps its hubs and first-level pads as in release 1.3.

On the release netlist
----------------------

Merged on main, the branch met the release netlist: the SRAM gates' closing-edge registers, the
spare islands placed by the units' medians and the power stage's mend step. The release build of
``e3325b7`` (``make final`` at 8 threads, ``make reports``) passes the crossing check, with all 180
registers 5 cells below the root mux, but two skews keep less than 0.1 ns under the 0.6 ns
target:

============================================  ==============  ==============
figure (ns, at ss, derated)                   ``7734a86``     ``e3325b7``
============================================  ==============  ==============
skew clk_core / clk_half / hclk               0.365 / 0.343   0.515 / 0.341
                                              / 0.326         / 0.318
skew in shift over the three trees            0.410           0.525
crossing to clk_half / back                   0.292 / 0.185   0.412 / -0.292
crossing registers (plain)                    -               2.842 to 3.096
============================================  ==============  ==============

The branch's 90 east gearbox registers lead its latest by about 0.25 ns at ss. Their trunk is a
clkbuf_16 on a 1,400 um wire and their leaves clkbuf_8 of 15 registers, and no smaller size keeps
the trunk within 0.8 ns or a leaf within 0.20 ns of slew, so the sizing cannot slow them, and
clk_core's skew runs from them to the main tree's latest register.

A trial on the branch ``int14`` sized the regions once more toward the earliest region's latest
register after their own sizing, and then the taps to the aim. At the ECO the crossing registers
spread over 2.886 to 3.178 ns (derated) against 2.987 to 3.249 ns without it, so the spread did not
narrow, and the build stopped in the power stage's recheck on the shift hold at ``east_clk``
(0.021 ns against 0.04 ns), the recheck's known reading against the late scan_clk reference
(Layout reports, section Power recovery). The trial was not taken. The two skews stay open in
``signoff/pending`` as ``crossing_skew_hand``, with the first attempt (``c8b13ad``, 0.44 to
0.56 ns) and this one, and a third, structurally different attempt is still to be made.

Third attempt
-------------

The east gearbox registers could not be slowed because the cell that could slow them, their trunk,
drove the long wire itself. The third attempt moves the region's own cell to the far end of that
wire. Each region of crossing leaves (8 leaves in 1,200 um) gets a repeater at its centroid
(``clk_core_crossing_region_N``), driven by a trunk of its own beside the taps, and the tap chain
is cut from three cells to two, so that a crossing register still passes five cells below the
root mux: two taps, the trunk, the region repeater and the leaf, where a clk_half register passes
the divider, its buffer, the root mux, its trunk and its leaf. The leaves group 16 registers
within 300 um in place of 150 um. The trunk now carries the long wire to a single repeater pin,
and the repeater drives its few leaves on short wires, so that it can be weakened to a clkbuf_2
or clkbuf_4 within the branch's 0.8 ns slew limit. The balance passes (taps by the mean crossing
register, then each trunk, repeater and leaf by its own latest register, then the taps by the
latest) and the ECO's sizing of the branch are unchanged, and no cell of the branch is a delay
cell or carries a delay name.

Every variant was judged at the clock stage (``4_1_cts.log``, derated) of ``make cts`` on this
branch, against the same stage built from main:

===============================================  ================  ==================================
clock stage                                      crossing          note
                                                 registers
===============================================  ================  ==================================
main at ``976c53a`` (flow of ``e3325b7``),       2.975 to 3.207    the east gearbox registers at
three taps, a trunk for each region                                2.963 to 2.980
one trunk for each direction, sharing its wire   2.967 to 3.230    east gearbox 3.066 to 3.078, but
with the region repeaters                                          the middle region's lone
                                                                   registers 2.960
as above, regions within 400 um                  2.632 to 3.206    regions of a single register
                                                                   cannot be slowed
as above, taps sized first by the earliest       2.967 to 3.230    no cell changed
crossing register
leaves within 300 um, a trunk for each           2.937 to 3.244    the middle region 2.920 to 3.017
direction                                                          on the near regions' trunk
leaves within 300 um, a trunk for each region    3.035 to 3.206    taken (``bbeddc8``)
===============================================  ================  ==================================

A cell on a light load is not slowed by a smaller size: on a region repeater with one register
below it, clkbuf_1 to clkbuf_16 gave 2.596 to 2.645 ns at ss, and clkbuf_1 was among the fastest.
Regions of one or two registers therefore have to share their repeater with heavier leaves, and
a region that shares its trunk with a near region keeps no trunk size of its own, which is why the
trunks are not shared. On the taken variant the clock stage reads::

    tree clk_core_crossing: 3 regions
    balance: 55 crossing cells resized toward 3.210 ns, crossing registers 3.035 to 3.206
    cts: 9903 clk_core sinks 2.817 to 3.286 ns, 170 clk_half 3.056 to 3.295, 275 hclk 1.169 to 1.415, crossing registers 3.035 to 3.206

and the east gearbox's 120 registers end at 3.177 to 3.191 ns on a clkbuf_4 region repeater
(0.39 ns of slew). The ECO's func round reads::

    eco: 697 clock cells for balance, 0 taken back for passing the latest, 15 crossing cells resized toward 3.313 ns, crossing registers 3.164 to 3.320

against 2.987 to 3.249 ns on the release netlist.

The first build stopped in the power stage's recheck, at 0.180 ns of setup against the 0.180 ns
margin on a clk_core path inside the rotator (``u_sincos.cos_e7[4]`` to ``u_rot_h.in_phase_e8[16]``):
the setup repair on the new routes had brought the path to the margin less a fraction of a
picosecond three times over. ``5f21501`` aims that repair 0.01 ns over the margin, after which the
recheck reads 0.194 ns. It changes no clock cell.

The final layout of ``5f21501`` (``make final`` at 8 threads, ``make reports``, ``make
clock-figures``) and the sign-off's slack, electrical and clocks checks, against the release build
of ``e3325b7``:

============================================  ==============  ==============
figure                                        ``e3325b7``     ``5f21501``
============================================  ==============  ==============
skew ss, clk_core / clk_half / hclk           0.515 / 0.341   0.374 / 0.428
                                              / 0.318         / 0.330
skew ss, scan_clk in shift                    0.525           0.464
skew ff, clk_core / clk_half / hclk           0.178 / 0.130   0.154 / 0.171
                                              / 0.110         / 0.115
skew ff, scan_clk in shift                    -               0.228
crossing ss, to clk_half / back               0.412 / -0.292  0.348 / -0.169
crossing ff, to clk_half / back               0.118 / 0.081   0.111 / 0.090
crossing registers at ss (plain)              2.842 to 3.096  3.021 to 3.220
crossing registers on a delay cell            0 of 180        0 of 180
insertion ss, clk_core / clk_half / hclk      3.332 / 3.301   3.235 / 3.353
                                              / 1.440         / 1.427
setup, func ss (sign-off)                     +0.428          +0.229
hold, func ss / tt / ff (sign-off)            0.490 / 0.241   0.534 / 0.228
                                              / 0.130         / 0.121
setup, shift ss (sign-off)                    +12.37          +12.46
hold, shift ss / tt / ff (sign-off)           0.402 / 0.158   0.519 / 0.228
                                              / 0.072         / 0.120
============================================  ==============  ==============

Skews are the clock report's, on derated arrivals, in ns. The clock report reads::

    func   ss     clk_core                 9903     3.022     3.396   0.374
    shift  ss     scan_clk                10348     3.322     3.786   0.464
    clk_core to clk_half ss        956     148      170   0.348  u_gearbox.beat_data[59]$_DFFE_PP_/CLK to u_gearbox.east_data[59]$_DFF_PP0_/CLK
    clk_half to clk_core ss         32      32       32  -0.169  u_gearbox.out_line_count[16]$_DFF_PP0_/CLK to u_regs.response_data[16]$_DFFE_PP_/CLK
    clock targets met
    crossing clock paths: 180 clk_core registers, 5 to 5 cells below the root mux
    no crossing register waits on a delay cell

The crossing registers no longer set clk_core's earliest sink, which is now a register of the
rest of clk_core at 2.878 ns (plain), so clk_core's skew is the ECO's window and the main tree's
spread again.

The sign-off (``signoff run signoff/bsync.toml --only slack,electrical,clocks``) on the same
layout::

    PASS  electrical   19 of 19 items passed, 113 s
    PASS  slack        48 of 48 items passed, 113 s
    PASS  clocks       16 of 16 items passed, 259 s
    figures: period_ns=12 setup_slack_ns=0.22873 hold_slack_ns=0.12034

The attempt succeeded: every skew of the clock report is within 0.5 ns at ss and ff in both
modes, no crossing register waits on a delay cell, and setup and hold are met. Two figures moved
the other way. clk_half's skew at ss rose from 0.341 to 0.428 ns, with its latest sinks on the
east trunk (``clk_half_tree_trunk_3``, 2,338 um of wire at 0.709 ns of slew), and the shift skew
of 0.464 ns now runs from clk_core's earliest register to those sinks, so it keeps 0.036 ns to the
0.5 ns bound. The sign-off's setup slack at ss fell from +0.428 to +0.229 ns, on the power stage's
recovery toward its 0.18 ns margin. ``make run-figures`` gives 4,368 clock cells, 89.3 mW in all
and 17.3 mW for the clock (estimate at tt), where ``7734a86`` had 3,449 cells and 15.6 mW. The
ECO added 697 balance cells here and 262 there.

A rebuild at ``0a8204d``, which changes comments only, gave the same clock stage, ECO and clock
report lines, and ``make crossing-bad`` still fails on its two delay cells and its cut file.

Not checked: the release build's run figures (power, clock cells) for a like comparison, the whole
sign-off, and ``make ci`` and ``make final-checks`` on this branch. The row ``crossing_skew_hand``
of ``signoff/pending`` and the crossing text of Closure (three taps, the release build's skews)
describe main and are left as they are.

The third attempt was first not taken for release 1.4. Its layout, built by ``make final`` from
``0a8204d`` and read by ``signoff run signoff/bsync.toml --only
bench,size,placement,routing,power,slack,constrained,exceptions`` on main after the merge, failed
the sign-off's routing check on one cut::

    FAIL  routing
        fail rules/Cut_Spacing/mcon: 1 in .../routing/violations.txt: spare_seqtable8_low_0 at 1359.070 607.920 um

a tie cell's net in a spare island, where the router reached pin A of a spare ``xor2_2`` with an
mcon too close to the cell's own mcon of pin B.

Taken for the release
---------------------

The attempt was merged again (``bb690d2``) with the scan reorder of the ECO's shift round and
built from scratch at 8 threads. Its clock stage and clock ECO repeated the lines above exactly.
The sign-off's routing check failed again on the same cut, and its antenna check, which the first
reading had not run, on one met4 net; the route mend stage (``21f9e5f``) mends both
(run record "Release 1.4", section Route mend). That build, run m of the release record, is the 1.4
layout, and the whole sign-off passed on it. ``make reports`` on it::

    func   ss     clk_core                 9903     3.023     3.393   0.370
    func   ss     hclk                      275     1.165     1.498   0.333
    func   ss     clk_half                  170     3.097     3.518   0.421
    shift  ss     scan_clk                10348     3.315     3.783   0.468
    func   ff     clk_core                 9903     1.046     1.203   0.158
    func   ff     hclk                      275     0.416     0.532   0.116
    func   ff     clk_half                  170     1.057     1.226   0.169
    shift  ff     scan_clk                10348     1.154     1.387   0.232
    clk_core to clk_half ss        956     148      170   0.345  u_gearbox.beat_data[59]$_DFFE_PP_/CLK to u_gearbox.east_data[59]$_DFF_PP0_/CLK
    clk_half to clk_core ss         32      32       32  -0.174  u_gearbox.out_line_count[16]$_DFF_PP0_/CLK to u_regs.response_data[16]$_DFFE_PP_/CLK
    clk_core to clk_half ff        956     148      170   0.110  u_gearbox.beat_take1$_SDFFE_PP0P_/CLK to u_gearbox.east_data[111]$_DFF_PP0_/CLK
    clk_half to clk_core ff         32      32       32   0.089  u_gearbox.out_line_count[0]$_DFF_PP0_/CLK to u_regs.response_data[0]$_DFFE_PP_/CLK
    clock targets met
    crossing clock paths: 180 clk_core registers, 5 to 5 cells below the root mux
    no crossing register waits on a delay cell

Every skew stays within 0.5 ns at ss and ff in both modes, with 0.032 ns to that bound at least
(the shift skew at ss), and no crossing register waits on a delay cell, so the row
``crossing_skew_hand`` has left ``signoff/pending``. clk_half's skew at ss (0.421 ns against the
second form's 0.341) and the setup at ss, which the power stage's recovery takes toward its margin
(+0.420 ns by the sign-off, where ``5f21501`` gave +0.229), are the figures that moved the other
way; the first is listed with the margins under release 1.2's.
