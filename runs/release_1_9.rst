Release 1.9
===========

The finding
-----------

The SRAMs' clock pins (``clk0`` and ``clk1`` of the eight macros) took an uncertainty of their
own in both modes, ``set_clock_uncertainty -hold 0.075``, with no setup value. An uncertainty set
on a pin takes the place of the clock's there, and the tools read a pin that is given one kind
alone in three ways. Tried on three registers with ``-hold`` alone on the middle one's clock pin
(clock uncertainty 0.36 ns setup, 0.05 ns hold, 10 ns period):

==============================  ===========================================  ================
tool                            setup at the pin                             setup slack
==============================  ===========================================  ================
``sta`` 3.1.0, OpenROAD 26Q2    none                                         9.19 ns
the layout tool                 the clock's 0.36 ns                          8.83 ns
the synthesis                   the pin's where larger, else the clock's     (SDC-002 note)
==============================  ===========================================  ================

The sign-off's timing runs in OpenROAD, so release 1.8's sign-off timed every setup check into the
macros (address, data, mask and enables of port 0) with no uncertainty, 0.36 ns short of clk_core's
in func and 1.50 ns short of scan_clk's in shift, while the flow timed them with clk_core's. The
paths into the macros had room for it: on a build whose sign-off figures equal 1.8's (the first
form below), the SRAM path report, which times them at ss with the macros at a late derate of 1.90
and clk_core's 0.36 ns, read 1.954 ns or more in func and 40.814 ns or more in shift.

The mend
--------

The pins now take both kinds. Hold stays 0.075 ns. The setup value cannot name a clock, and the
sign-off's ``sdc`` check holds it to every clock of the mode, so the sign-off's modes give the
pins the largest setup uncertainty of their clocks: 0.72 ns in func (clk_half's; clk_core, the
only clock that reaches the pins there, has 0.36 ns) and 1.50 ns in shift (scan_clk's). The flow's
constraints give them clk_core's 0.36 ns. ``constraints/bsync_memories.sdc`` takes the value from
``memory_setup_uncertainty``, which ``bsync_func.sdc``, ``bsync_shift.sdc`` and ``bsync_flow.sdc``
each set before they source it (specification, section Memory timing). The hand-off SDCs carry
both kinds on each of the 16 pins.

Three forms came before it:

==========  ============================================  ==========================================
form        SRAM pins' setup uncertainty                  result
==========  ============================================  ==========================================
first       clk_core's 0.36 ns in func and in the flow,   both outlines rebuilt with 1.8's figures;
            1.50 ns in shift (``3335658``)                the whole sign-off failed ``sdc`` on each
second      0.72 ns in func and in the flow               synthesis 34,793 cells against 34,744;
            (``f9e3a65``)                                 block setup 0.327 ns by the sign-off
third       second, block west inputs timed 0.20 ns       block 602,630 um2, over the 600,000 um2
            later in the repairing stages (``0f386a4``)   goal
==========  ============================================  ==========================================

The first form's whole ``signoff run --record`` on each outline::

    FAIL  sdc          23 of 24 items passed, 491 s
            fail uncertainty/func: clk_half setup, east_clk setup: 0.36 ns (above 0 and at least 0.72); hclk setup: 0.36 ns (above 0 and at least 0.6)
    SIGNOFF FAIL bsync (not signed off): 28 passed; failed: sdc; not applicable: frozen, rebuilt, levels, faults, record

Its builds read the sign-off figures of 1.8 on both outlines (block 102.22 mW, 596,933 um2, setup
0.469 ns, hold 0.145 ns; compact 102.76 mW, setup 0.557 ns, hold 0.118 ns). ``signoff run --only
sdc`` on the block's build with the second form's constraints passed, 24 of 24.

With the second form in the flow too, the synthesis, which reads a pin's uncertainty for every
clock where it is larger, mapped 49 more cells, and the layouts moved with it. Each build was signed
off whole with ``--record``:

===================================  ==============  ======  =======  =======  ==========
build                                verdict         mW      setup    hold     cell area
===================================  ==============  ======  =======  =======  ==========
block, second form                   SIGNOFF PASS    102.11  0.327    0.138    597,620
compact, second form                 SIGNOFF PASS    102.00  0.491    0.122    594,050
block, second form, west 0.20 ns     SIGNOFF FAIL    102.85  0.520    0.145    602,630
===================================  ==============  ======  =======  =======  ==========

The block's 0.327 ns lay on ``west_data_v[0]``, with ``west_data_h[23]`` at 0.330 and
``west_data_h[3]`` at 0.343 ns, under the 0.35 ns that the release build keeps. The flow's timer
on the same layout, extracted at ss, read 0.426, 0.454 and 0.460 ns on those paths: the sign-off
read the five worst west inputs 0.065 to 0.135 ns under the flow. The compact outline already
times the west inputs 0.20 ns later in its repairing stages for that cause; on the block the same
margin met setup but broke the area goal (``goals`` failed: ``cell_area_um2: 6.0263e+05 (at most
6e+05)``), and a margin of 0.10 ns, which covers the 0.135 ns with the stages' 0.41 ns margin, read
0.441 ns by the sign-off's slack check and 601,742 um2 by its final DEF. The margin grew the
block's area by 4,100 to 5,000 um2 in the earlier repairing stages whatever its size. The flow's
constraints therefore give the pins clk_core's 0.36 ns, with which the synthesis maps 34,744 cells
again, and the block keeps release 1.8's flow without a west margin.

Check
-----

``make memory-uncertainty`` reads the synthesized netlist with each mode's constraints in ``sta``
and lists the worst setup and hold check into each port of each macro. The pins' setup value must
be no less than any clock's of the mode, port 0 must take it (base and duty-cycle loss between
opposite edges of clk_core) and 0.075 ns of hold, and port 1, which is tied off, must have no
check. Both modes pass with 16 checks. ``make memory-uncertainty-bad`` runs three bad inputs, each
of which must fail with its listed failures and no others: the pins' setup taken off in func
(``0.000 ns against 0.720 ns`` at the eight ports) and in shift (``against 1.500 ns``), and the
pins at clk_core's 0.36 ns (under clk_half's 0.720 and hclk's 0.600 ns). The check's first form,
which held port 0 to clk_core's 0.36 ns, failed release 1.8's func constraints at the eight ports
with ``0.000 ns``; the present one refuses them before, since they state no
``memory_setup_uncertainty``. Run in the layout tool's timer, the listing passed the bad input,
since that timer falls back to the clock's uncertainty. Both targets are in
CI and in ``make signoff``.

Release builds
--------------

From ``eec87fa`` each outline was built by ``make final`` (the block at 8 threads in
``build/bsync``, the compact outline at 4 threads with placement seed 2 in ``build/compact``). The
synthesis mapped 34,744 cells, the workload activity file came out byte for byte that of the 1.8
builds, and both layouts read 1.8's figures: block 596,933 um2 of standard cells in 51,263 cells,
compact 597,197 um2 in 50,837 cells. ``make placement-picture`` draws each final DEF byte for byte
as release 1.8's picture, so the pictures below are those. ``make reports`` and ``make
duty-paths`` on each read 1.8's figures (skews, insertion, crossing skews, hold buffers 3.74% and
3.43%, SRAM input slews, read paths at 1.90 +0.183 and +0.301 ns, duty listing 0.498 / 0.484 and
0.624 / 0.609 ns), but for the paths into the macros, which now take func's 0.72 ns at the SRAM
pins:

===================================================  ===================  ===================
paths into the macros, setup at ss, macros at 1.90   block                compact
===================================================  ===================  ===================
with 0.36 ns (first form, as 1.8's flow timed)       1.954 ns             3.054 ns
with 0.72 ns (release 1.9)                           1.594 ns             2.694 ns
worst macro                                          ``u_start_phase_a``  ``u_start_rate_b``
===================================================  ===================  ===================

Release runs
------------

``signoff run --release`` on each build, with its own ``--out``, the two side by side. The
sign-off's record file keeps the rows of release 1.8, which the first form's ``--record`` runs
rewrote with the same values; the record check compared every figure with them.

==========================================  ======================  ==========  =========
run                                         verdict                 checks      time
==========================================  ======================  ==========  =========
``signoff/bsync.toml --release``            SIGNOFF PASS            30 passed   34m
``signoff/bsync_compact.toml --release``    SIGNOFF PASS            30 passed   29m
==========================================  ======================  ==========  =========

Excerpts (block, then compact where it differs)::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  bench        17 of 17 items passed, 34 s
    PASS  coverage     3 of 3 items passed, 116 s          (lines 99.437 %, branches 98.913 %)
    PASS  slack        48 of 48 items passed, 193 s        (setup 0.46948 ns on func ss; hold 0.14924 / 0.14488 ns at ff)
    PASS  gatesim      24 of 24 items passed, 322 s
    PASS  mutants      2 of 2 items passed, 324 s
            all 86.667 % (at least 85), 26 of 30 caught
            control 100 % (at least 70), 20 of 20 caught (3 others proved equivalent)
    PASS  clocks       16 of 16 items passed, 459 s        (142.3 ps; compact 143.69 ps)
    PASS  sdc          24 of 24 items passed, 463 s
    PASS  lvs          207 of 207 items passed, 1872 s
    PASS  lvs          214 of 214 items passed, 1714 s     (compact)
    PASS  drc          3 of 3 items passed, 2018 s
    PASS  record       21 of 21 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s          (compact)
    SIGNOFF PASS bsync: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS bsync_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

Figures: power 102.22 / 102.76 mW, cell area 5.9693e+05 / 5.972e+05 um2, setup 0.469 / 0.557 ns,
hold 0.145 / 0.118 ns (the worst of both modes), IR drop 0.399 / 0.315% and 0.376 / 0.377%, all
1.8's.

The layout checks that ``make signoff`` runs after each outline's sign-off (``make reports``,
``reports-bad``, ``risk-paths``, ``duty-paths``, ``duty-paths-bad``, ``final-checks``, ``sim-scan``
and ``sim-scan-bad``) passed on both release builds, the equivalence of each routed netlist
(``EQUIVALENT (exit 0)``) and the gate-level runs of ``workload``, ``ahb`` and ``core_reset`` on it
among them. Not run for 1.9: ``make signoff`` in a fresh clone, which builds both outlines and
runs the whole sign-off and every project check (108 minutes for 1.8), and ``signoff run
--record`` on the release builds.

CI
--

``.ci/run`` in a fresh clone of ``e629fda`` with an empty ``HOME`` passed in 17m35s, with ``make
memory-uncertainty`` (16 checks in each mode) and ``make memory-uncertainty-bad`` (8 of 8, 8 of 8
and 2 of 2 failures wanted, no others) among its steps. Later commits add documents and records.

Pictures
--------

.. image:: pictures/release-1-8-block.png

.. image:: pictures/release-1-8-compact.png

The final DEFs of the 1.9 release builds, drawn by ``scripts/placement_picture.py`` as ``make
placement-picture`` runs it on each outline, byte for byte the pictures of release 1.8.
