Placement with the port registers at their pins, release 1.6
==============================================================

Release 1.5 keeps the compact centre of release 1.4: the logic gathers round the middle SRAMs,
the west ports' registers stand 1.2 to 2.2 mm from their pins, and the sign-off's least setup
slack on the 1.5 release build is a west port (``west_data_v[11]`` to ``u_rot_v.data_e0[11]``,
0.237 ns at ss). Two forms of a data order with unit regions cost 5.6 mW and missed clk_core's
insertion (run record "Placement by unit, release 1.5"). This third form keeps the centre and
anchors only the cells at the pins, before global placement (``flow/place.tcl`` of ``efd6894``):

* ``u_clk_mux_core`` beside ``clk_core``'s pin in the south gap, the divider, its buffer, its
  next-state gate and ``u_clk_mux_half`` beside it, and ``u_clk_mux_hclk`` beside ``hclk``'s pin,
  each found by query;
* the 68 registers that take the west inputs (the endpoints of the fanout of the ``west_*``
  ports) at the band's west edge, each level with its pin;
* the 138 registers that drive ``east_data``, ``east_valid`` and ``east_tag`` (the startpoints
  of their fanin) at the east edge.

The anchors are held while the placer runs and legalized with everything else after it. The
crossing registers were not grouped, since the crossing skew stayed within 0.6 ns without it on
two of the three seeds.

Runs
----

Every build runs ``make final`` with the constraints that time the duty cycle (``0ef3f37``) and
the power stage's margins of release 1.6 (``8cdc90d``). Seed 1 is the global placement's own
seed, built at 8 threads with the flow of ``e0a6e11``; seeds 2 and 3 were built at 4 threads with
``PLACE_SEED``, from the same flow. The last column is the flow of ``5e229fa`` (clock roots
anchored, port registers free, the release flow) at its own seed and 4 threads. Placement figures
are the worst setup at ss on placed wires and ideal clocks from ``3_3_place.unit_paths.txt``;
those of seeds 2 and 3 were overwritten by a rebuild started without ``PLACE_SEED`` and are not
given. The global route figures come from ``5_1_global_route.timing.txt`` and
``.run_figures.txt``, the overflow from the first global route's line in ``5_1_route.log``. The
power is the sign-off's workload power (``signoff run --only power``), the rest of the final
figures ``make reports`` and ``flow/run_judge.tcl`` on each final database. Seeds 2 and 3 ran the
workload with the testbench of ``e0a6e11``, seed 1 and the release flow with that of ``c7756ce``
(hclk's start phase drawn from the seed), which moves the traffic window by 12 ns in 180 us.

Release 1.5's figures are those of its release build (``36a76a4``), timed without the duty-cycle
uncertainty, which takes 0.2 ns from the SRAM read paths, and built with the power stage's margins
of release 1.5. Its global route log was not kept, so its overflow is not given, nor its clock cells'
count at the route stage.

==========================================  ==========  ==========  ==========  ==========  ==========
item                                        1.5         seed 1      seed 2      seed 3      roots only
==========================================  ==========  ==========  ==========  ==========  ==========
placement: west ports to registers (ns)     2.378       3.873       -           -           2.260
placement: registers to east ports (ns)     6.260       7.216       -           -           5.849
placement: into the SRAMs (ns)              2.584       2.731       -           -           2.775
placement: SRAM read data (ns)              1.113       0.973       -           -           0.940
placement: clk_core, worst (ns)             0.640       0.590       -           -           0.873
global route: clk_core setup (ns)           0.480       0.420       0.570       0.450       0.710
global route: east outputs setup (ns)       1.720       1.960       2.030       2.040       1.240
global route: clk_core insertion (ns)       3.242       3.162       3.156       3.333       3.159
global route: clk_core skew (ns)            0.475       0.453       0.481       0.843       0.503
global route: crossing skew bound (ns)      0.458       0.328       0.390       0.673       0.353
global route: edges over capacity           -           2,403       1,256       1,294       2,642
global route: power estimate (mW)           104.2       107.0       104.3       107.9       104.7
global route: clock power estimate (mW)     22.3        25.4        23.4        26.9        23.4
final: workload power, sign-off (mW)        100.80      104.90      102.58      106.31      102.02
final: clock power, sign-off (mW)           21.98       25.11       23.00       26.95       22.82
final: clock cells                          4,490       5,137       4,415       6,214       4,836
final: standard-cell area (um2)             573,349     601,874     593,365     613,948     594,274
final: hold cells                           1,441       4,384       3,955       4,776       4,397
final: setup at ss, stage's recheck (ns)    0.192       0.493       0.533       0.496       0.425
final: SRAM read paths at 1.90 (ns)         0.318       0.205       0.430       0.266       0.449
final: clk_core / clk_half / hclk           3.315 /     3.221 /     3.179 /     3.358 /     3.228 /
insertion at ss (ns)                        3.468 /     3.207 /     3.284 /     3.248 /     3.195 /
                                            1.407       1.552       1.696       1.655       1.365
final: clk_core / clk_half / hclk skew      0.423 /     0.385 /     0.386 /     0.361 /     0.365 /
at ss (ns)                                  0.387 /     0.388 /     0.376 /     0.457 /     0.336 /
                                            0.285       0.580       0.561       0.560       0.273
final: scan_clk skew in shift, ss (ns)      0.423       0.580       0.563       0.559       0.449
final: crossing skew at ss, to clk_half /   0.490 /     -0.300 /    0.314 /     -0.573 /    0.316 /
back (ns)                                   -0.236      0.214       0.160       0.408       -0.085
==========================================  ==========  ==========  ==========  ==========  ==========

The west ports gain 1.5 ns at placement and the east outputs about 1 ns, as planned, and the
SRAM read paths, the clk_core insertion and the global route congestion stay as they were. The
cost is in the clock trees. With the west registers at the edge, clk_core reaches a column 1.2 mm
west of the logic and clk_half one at the east edge. Every seed of the anchored flow has more
clock cells and clock power than the free placement, by 0.2 to 4.1 mW at the sign-off, and hclk's
skew rises to 0.56 to 0.58 ns against 0.27 to 0.29 ns. Two of the three seeds miss the power goal of
104.0 mW (104.90 and 106.31 mW) and two miss the cell area goal of 600,000 um2 (601,874 and
613,948 um2). Seed 3 also reaches 3.358 ns of clk_core insertion and -0.573 ns of crossing skew,
within their limits of 3.5 and 0.6 ns by less than 0.15 ns.

Decision
--------

The port register anchors are not taken into release 1.6, and the data order is listed as missed
after three forms (release notes, section Open items). The clock root anchors cost nothing: with
them alone the release flow keeps the centre's power and its clock figures (last column and the
run record "Release 1.6", section Spread), the clk_core root mux stands beside its pin, and the
floorplan description and the clocks description agree on where the divider is. The best anchored
figure, seed 2, kept 102.58 mW and every target. What limits the form is the clock network that
a register column at each end of the 3 mm band needs, which the free placement does not have to
build.

.. image:: pictures/placement-1-6-ports.png

The picture is ``$PYTHON_EXE scripts/placement_picture.py`` on the final DEF of seed 2: the west
registers stand in a column at the west edge, and the gearbox's output registers at the east edge.
