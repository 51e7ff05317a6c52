Release 1.8
===========

The fault
---------

The hclk side learned of a core reset only by synchronizing ``core_reset``, the output of the
core's reset synchronizer on clk_core (``u_cmd_fifo.u_sync_write_peer_reset`` for the AHB
subordinate's refusal, ``u_rsp_fifo.u_sync_read_peer_reset`` for the response FIFO's
``empty``). clk_core comes from a reference-locked generator and need not run while
``core_rst_n`` is low. Without it ``core_reset`` kept its old or power-up value, so the port took
a transfer after ``core_rst_n`` fell, pushed the command and waited for a response that never
came. At power-up before clk_core ran, a read either hung the same way or, with the response
FIFO's write pointer at another value than 0 (it has no clear on the clk_core side), completed
OKAY with a stale word of the FIFO's storage. The core clock bench (Testbench, section Core reset
without clk_core) shows both on the design of release 1.7, every one of its twelve runs failing::

    TB ERROR 3156.4 ns: write SEQ_LEN (0004) not served within 40 hclk cycles, hreadyout low since the address phase at 2356.4 ns
    TB ERROR 1176.4 ns: read PARAMS completed OKAY with hrdata de0f8567, the stale word of the response FIFO, while the core is in reset

The mend
--------

The two hclk synchronizers of the core reset now carry the core's running level, and
``core_rst_n``, ORed with ``test_mode`` in a kit ``or2_1`` so that scan never clears, clears
their first stage asynchronously (``rtl/bsync_peer_reset_sync.sv``). The second stage takes the
clear at the next hclk edge, so the AHB subordinate and the response FIFO see the reset as a
synchronized level by the second hclk edge after the assertion, whether or not clk_core runs.
The release still passes both stages after ``core_reset`` falls.

The first form of the mend (``b4dc578``) cleared both stages. A review of the change worked the
assertion close to an hclk edge through it and showed that ``core_reset_seen`` then reached the
subordinate's ``hreadyout``, ``hresp`` and ``hrdata`` registers between edges, by paths about 1 ns
apart, so that a waiting read whose response was already in the FIFO could complete OKAY with
``hrdata`` at zero (design review K2). The second form (``4bad6e1``) clears the first stage
alone. The same review found the FIFO unit bench leaving the new inputs open (K4, mended with a
raw core reset and a stand-in for the new synchronizer) and a ``core_rst_n`` pulse that the core
misses but the hclk side sees, which leaves the FIFO sides disagreeing until the next reset (K3,
excluded at the interface, which no longer allows a low pulse shorter than 300 ns).

The constraints bound the release into the first stage's reset pin at one clk_core period,
without clock latency, for recovery, and except removal, because ``core_reset`` falls only a
clk_core period after the core's synchronizer takes the release, so the stage's data input still
holds the reset when the clear releases. On the block's placed design the recovery paths read
7.42 ns of slack at ss. In shift ``test_mode`` holds the clear off by case analysis.

Bench
-----

``make sim-core-clock`` runs eight runs that stop clk_core in a core reset and four that power up
without it, each of which must end every transfer with ERROR within 40 hclk cycles, change
nothing and read back as written after clk_core starts and ``core_rst_n`` is released.
``make sim-core-clock-bad`` runs them on a copy of the top whose clears are tied high (the design
before the mend) and passes only when each fails with its expected first error. On the release
RTL: 12 of 12 pass, and seeds 1 to 200 of each test at 10.0 ns and 1 to 100 at 12.0 ns and with
hclk at 20.1 ns pass 800 of 800; on the copy all 800 fail, 351 with a stale read and 449 with a
hang.

The sign-off runs the bench as an extra bench of both configurations, without the module that
lays down power-up states. With the new RTL its mutant draw takes ``test_mode`` inverted at the
``or2_1``, which only removes the clear in func mode; the locked bench, whose clk_core never
stops, misses it::

    FAIL  mutants      1 of 2 items passed, 350 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
            note: survivor 16 (all): rtl/bsync.sv:84: u_clk_mux_core.test_mode inverted at pin B of u_core_rst_hclk

With the extra bench the run catches it (``bsync_tb_core_clock.test=power_up,seed=1``) and
mutants pass with 26 of 30 and the control draw. The sign-off counts an extra bench except at a
release, where the locked bench alone gives 25 of 30 (83.3%).

Builds
------

Each outline was laid out once from the mended RTL with release 1.7's flow, the block by ``make
final`` at 8 threads in ``build/bsync``, the compact outline by ``make final OUTLINE=compact`` at
4 threads with placement seed 2 in ``build/compact``. Both passed the flow's checks through
placement, the early sign-off and the equivalence of the stitched netlist before the layout went
on. Power, setup, hold and the register clock slew are the sign-off's (the whole ``signoff run
--record`` on each build); skews, insertion without the derates and the hold-buffer share come
from ``make reports`` at ss.

==================  ==============================================  =======  =======  =======
build               what differs                                    mW       setup    hold
==================  ==============================================  =======  =======  =======
block               the 1.7 flow on the 1.8 RTL                     102.22   0.469    0.145
compact, first      the 1.7 flow on the 1.8 RTL, seed 2             102.69   0.558    0.134
compact, release    the first build with the root trunk stage       102.76   0.557    0.118
==================  ==============================================  =======  =======  =======

The first compact build passed every check of the sign-off but one::

    FAIL  clocks       14 of 16 items passed, 1290 s
            fail slew/func/tt_025C_1v80: 176.18 ps (at most 150), u_clk_div.divided$_DFF_P_/CLK; 1 of 10842 pins over

The divider is the one register on the clk_core root net, which the kit's ``mux2_8`` drives, so
its clock slew follows the net's whole load. On the compact build the eight ``clkbuf_16`` trunks
of the clk_core tree stood up to 152.6 um from the root mux, in the channel between the two south
SRAMs where the clock stage legalized them, and the net carried 0.06 to 0.07 pF of pins and
0.04 pF of wire; on the block build they stand within 15 um of it and the divider reads 142.3 ps.
The flow's own extraction read 0.1792 ns at tt, against the sign-off's 176.18 ps.

The stage ``5_5_root`` (``flow/root_trunks.tcl``) fixes it by ECO on the power stage's routed
database: every other cell locked, the trunks are legalized beside the root mux (up to 23.4 um
from it), the root net and the trunks' outputs are routed again with the antenna passes of the
other rounds, and the stage stops where the divider's clock slew at tt is over 150 ps. The
sectors' arrivals moved by a few ps, and a path of ``u_rot_h`` then read 0.407 ns at ss against
the stage's 0.41 ns margin, which the power stage's rechecks refused on the first try; the stage
now repairs setup to its margins as the power stage does (one cell resized, 0.414 ns) before the
guard. The rechecks at ss, tt and ff in both modes pass, and the finish stage reads the stage's
database on the compact outline alone. The block's final stage, rebuilt by the same flow, wrote
the same DEF, netlists and hand-off views, and a GDS that differs only in its BGNLIB and BGNSTR
time stamps.

==================================  ==================  ===================
figure                              compact, first      compact, release
==================================  ==================  ===================
divider clock slew at tt, sign-off  176.18 ps           143.69 ps
skew at ss, clk_core / clk_half     0.373 / 0.304 ns    0.408 / 0.304 ns
insertion at ss, clk_core           3.223 ns            3.222 ns
crossing skew at ss                 0.349 / 0.102 ns    0.342 / 0.103 ns
hold at ff, shift, sign-off         0.134 ns            0.118 ns
==================================  ==================  ===================

The block's and the release compact build's other figures are in the release notes (section
Release 1.8). The compact hold in shift fell by 16 ps, on the crossing from the gearbox's beat
registers into the east registers, and keeps 0.018 ns over the 0.10 ns kept.

Release runs
------------

Each configuration was run whole on its build with ``--record``, with its own ``--out``:

==========================================  ======================  ==========  =========
run                                         verdict                 checks      time
==========================================  ======================  ==========  =========
``signoff/bsync.toml --record``             SIGNOFF PASS            29 passed   73m
``signoff/bsync_compact.toml --record``     SIGNOFF PASS            29 passed   53m
==========================================  ======================  ==========  =========

The runs shared the machine with the builds and with CI, so their DRC took 73 and 52 minutes.
Excerpts::

    PASS  crossings    7 of 7 items passed                    (block: reset/core_rst_n, 3 crossings)
    PASS  mutants      2 of 2 items passed                    (all: 83.3% by the design's own bench alone)
    PASS  lvs          207 of 207 items passed                (block)
    PASS  lvs          214 of 214 items passed                (compact)
    PASS  clocks       16 of 16 items passed                  (compact: 143.69 ps at u_clk_div.divided)
    SIGNOFF PASS bsync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS bsync_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``--release`` was not run on the 1.8 builds then: the ``--record`` runs already showed that
mutants at a release count the design's own bench alone, 25 of 30, under its 85%. The section
Release bars below gives the ``--release`` runs after the top-level bench took its clk_core-stop
rounds.

CI and the release run
----------------------

CI (``.ci/run`` in a fresh clone of ``dd6462c`` with an empty ``HOME``) passed in 35m30s, both
outlines through placement with their flow checks, the early sign-off of each configuration, the
core clock bench and its bad input among its steps. Later commits up to the release commit add
records and documents.

``make signoff`` in a fresh clone of the release commit ``1eaeb5a`` with an empty ``HOME`` built
both outlines at 8 threads: the synthesized netlist, both final DEFs and routed netlists, the
chain lists, the hand-off SDCs, LEFs and ss Liberty were byte for byte those of the release builds
(the compact one built at 4 threads). Both sign-off runs said SIGNOFF PASS with 30 checks, the
record compared 21 of 21 and 22 of 22 figures, and every project check passed, exit 0 in
107m59s::

    PASS  lvs          207 of 207 items passed, 2649 s        (block)
    PASS  lvs          214 of 214 items passed, 2429 s        (compact)
    PASS  record       21 of 21 items passed, 0 s             (block)
    PASS  record       22 of 22 items passed, 0 s             (compact)
    SIGNOFF PASS bsync: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS bsync_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release bars
------------

Commit ``50d1dd5`` takes ``tb/bsync_tb.sv`` and ``tb/bsync_tb_east.sv`` over unchanged from the
specification's locked copy: test ``core_reset`` (``+test=core_reset +seed=4``) ends with four core
resets in which clk_core stops, with no or one rising edge after the fall of ``core_rst_n``, and
seven transfers that must each end with ERROR (Testbench, section Core reset with clk_core
stopped). RTL, constraints and flow are the release commit's but for one comment in
``flow/outline_margin.tcl`` (``d834b36``).

On the release RTL with the new bench:

* ``signoff run signoff/bsync.toml --only lock,bench,mutants,coverage``: lock 3 of 3, the twelve
  runs pass, mutants 26 of 30 (86.7%) and 20 of 20 by the design's own bench alone, coverage
  99.4% of lines and 98.9% of branches by it alone. Mutant 14, ``test_mode`` inverted at pin B of
  ``u_core_rst_hclk``, is caught by ``test=core_reset,seed=4``. The same change made by hand on a
  copy of the RTL fails that run with ``transfer at 001c not served in 40 cycles``, the first
  transfer of the first round (a read of PARAMS).
* ``make sim-runs``: the twelve runs pass, 8.9 s one after another, ``core_reset`` 0.40 s.
* ``make sim-reset-bad`` fails as expected (``east: 61 releases, 0 with the first clk_half edge at
  clk_core edge 5``), and ``make sim-xcheck`` passes.
* The workload activity file, rebuilt because the bench's files are its inputs, is byte for byte
  the one of the 1.8 builds, so no layout stage takes a new input from it.

The comment change of ``flow/outline_margin.tcl`` after the release builds changed the floorplan
stage's content stamp, so ``make final`` at ``50d1dd5`` redid every layout stage of both outlines
(the block at 8 threads, the compact outline at 4 threads with placement seed 2). The final DEFs,
routed netlists (with and without power pins), hand-off LEFs, Liberty, SDF, SPEF, SDC and chain
lists are byte for byte those of the release builds; each GDS differs only in its BGNLIB record
and its BGNSTR records (time stamps), every other record alike.

``signoff run --release`` on each build, with its own ``--out``, both runs side by side:

==========================================  ======================  ==========  =========
run                                         verdict                 checks      time
==========================================  ======================  ==========  =========
``signoff/bsync.toml --release``            SIGNOFF PASS            30 passed   38m
``signoff/bsync_compact.toml --release``    SIGNOFF PASS            30 passed   31m
==========================================  ======================  ==========  =========

Excerpts (block, then compact where it differs)::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  bench        17 of 17 items passed, 34 s
    PASS  coverage     3 of 3 items passed, 42 s
    PASS  gatesim      24 of 24 items passed, 562 s     (synth and final, each run from seed1,
                                                         seed2, seed3 and ones)
    PASS  mutants      2 of 2 items passed, 643 s
            all 86.667 % (at least 85), 26 of 30 caught
            control 100 % (at least 70), 20 of 20 caught (3 others proved equivalent)
            14,all,caught,"test=core_reset,seed=4",rtl/bsync.sv:84: ... inverted at pin B of u_core_rst_hclk
    PASS  lvs          207 of 207 items passed, 2157 s
    PASS  lvs          214 of 214 items passed, 1898 s  (compact)
    PASS  drc          3 of 3 items passed, 2275 s
    PASS  record       21 of 21 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s       (compact)
    SIGNOFF PASS bsync: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS bsync_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

The figures equal the ``--record`` runs': power 102.22 / 102.76 mW, setup +0.469 / +0.557 ns,
hold +0.145 / +0.118 ns (the worst of both modes), and the record check compares every recorded
figure. The four survivors are the four of the top-level bench's list (Testbench,
section Mutants that the bench does not catch).

Pictures
--------

.. image:: pictures/release-1-8-block.png

.. image:: pictures/release-1-8-compact.png

The final DEFs of the release builds, drawn by ``scripts/placement_picture.py`` as ``make
placement-picture`` runs it on each outline.
