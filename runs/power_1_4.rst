Power stage margins (release 1.4)
=================================

The power stage (``5_4_power``) kept figures of release 1.2 that no run had derived: a recovery
floor of 0.45 ns at ss, a repair to it where the new routes left setup under 0.42 ns, hold
repaired to 0.13 ns in func and 0.14 ns in shift, and rechecks at 0.06 ns of setup and 0.015 ns
of hold. It raised the macros' late derate from 1.10 to 1.90 for the recovery alone, so that the
setup repairs and new routes after it could take the SRAM read paths under the specification's
condition at 1.90 unseen. The recheck's 0.06 ns did not cover the 0.171 ns by which the sign-off
had read setup under the flow on ``c4e495a``, nor its 0.015 ns the 0.039 ns of hold on the 1.3
base.

Commit ``70e31df`` takes one setup margin, 0.18 ns, and one hold margin, 0.04 ns, from the largest
shortfall of the sign-off's worst slack under the stage's on the same layout in the committed
runs. The func round repairs setup to 0.18 ns, recovers power by calls down to it, and repairs
setup again after the new routes, all with the macros at 1.90, and both rounds repair hold to
0.04 ns. The recheck judges every mode and corner by the two margins and setup at ss once more
with the macros at 1.90. The derivation and its table are in Closure of the known risks, section
Power recovery.

Both layouts were built with ``make THREADS=8 final`` in one build folder, first at ``a1d8502``
(main, the SRAM clock gates in, the stage of 1.3) from an empty folder, then at ``70e31df``, which
rebuilt the power stage and what follows it. Each was read by ``signoff run signoff/bsync.toml
--only slack,electrical`` and ``make run-figures``. Commits ``a5262dd`` and ``f82e478`` change a
comment and the stage's count of taken-back cells only, and build the final DEF and database of
``70e31df`` byte for byte, which the sign-off read with the same figures. The worst SRAM read path
at 1.10 and 1.90 comes from a session on the final database with the func constraints at ss and the
derate set on the macros. From the func round of ``70e31df``::

    power: floor 0.45 ns, 2664 cells resized
    power: floor 0.40 ns, 1454 cells resized
    power: floor 0.35 ns, 424 cells resized
    power: floor 0.30 ns, 0 cells resized
    power: worst setup at ss 0.180 ns on the new routes, macros at 1.90
    power: worst setup at ss 0.182 ns on the new routes, macros at 1.90
    recheck func ss_100C_1v60 setup, macros at 1.90, worst 0.182 ns, margin 0.180
    recheck shift ff_n40C_1v95 hold worst 0.067 ns, margin 0.040

The layout tool took the calls at 0.65 and 0.50 ns back whole, each for leaving more ends under
its margin than it found. The calls at 0.70, 0.60 and 0.55 ns found nothing to resize, nor did
those under 0.35 ns, with the worst path at 0.354 ns, so the setup margin did not bind the
recovery on this layout. It bound the repair after the new routes, which cost the recovered
paths 0.17 ns. Those are the rotators' (``u_sincos`` to ``u_rot_v.in_phase_e8``), which ``make
run-figures`` reads at 0.172 ns on the final layout and the sign-off at 0.451 ns. The SRAM read
paths did not move.

===========================================  ==================  ==================  ===============
Figure                                       ``a1d8502``         ``70e31df``         target
===========================================  ==================  ==================  ===============
workload power, ``make run-figures``         86.8 mW             86.5 mW             90.0 mW by the
                                                                                     sign-off
clock, sequential, combinational, macros     15.4, 13.4, 16.6,   15.4, 13.4, 16.4,   -
                                             41.3 mW             41.3 mW
setup func, ss / tt / ff, sign-off           0.638 / 2.901 /     0.449 / 2.902 /     over 0
                                             3.806 ns            3.807 ns
setup shift, ss / tt / ff, sign-off          12.583 / 12.992 /   12.580 / 12.991 /   over 0
                                             13.214 ns           13.214 ns
hold func, ss / tt / ff, sign-off            0.441 / 0.255 /     0.434 / 0.240 /     over 0
                                             0.135 ns            0.112 ns
hold shift, ss / tt / ff, sign-off           0.518 / 0.227 /     0.515 / 0.232 /     over 0
                                             0.125 ns            0.122 ns
slew, capacitance and fanout (electrical)    pass                pass                pass
setup func at ss, the stage's recheck        0.490 ns            0.182 ns            0.18 ns
worst SRAM read path at ss, 1.10 / 1.90      0.704 / 0.380 ns    0.700 / 0.376 ns    over 0 at 1.90
hold cells                                   1,677, 8,607 um2,   1,658, 8,536 um2,   under 8%
                                             1.54%               1.53%
hold cells taken back / added, shift round   449 / 18            449 / 0             -
hold cells taken back / added, func round    3 / 1               3 / 0               -
cells resized by the recovery                3,850               4,542               -
standard-cell area                           559,802 um2         558,043 um2         585,000 um2
clk_core skew at ss                          0.345 ns            0.336 ns            0.6 ns
crossing skew clk_core to clk_half at ss     0.392 ns            0.399 ns            0.6 ns
===========================================  ==================  ==================  ===============

Slacks are the sign-off's unless the row names another source. Every target of the table holds
on both layouts. The stage of ``70e31df`` gives 0.19 ns of sign-off setup at ss and 0.023 ns of
func hold at ff away for 0.3 mW in the estimate, and needs no hold cell of its own.

Two trials on the flow of ``70e31df`` were built and not kept:

* Without the downsizing (no recovery calls, every margin as above) the estimate reads 87.7 mW,
  sign-off setup at ss +0.727 ns, hold at ff +0.122 ns in both modes, and the standard-cell area
  568,851 um2. The recovery of ``70e31df`` is worth 1.2 mW in the estimate against it.
* With the macros left at 1.10 through the func round, the layout tool took back every recovery
  call that resized a cell, each for ends finishing 0.005 to 0.075 ns under its margin, so the
  layout kept its sizes (recheck 0.708 ns at 1.10 and 0.384 ns with the macros at 1.90). Its
  sign-off was not run.

The recheck with ``tests/cases/recheck_tight.sdc`` on the final database of ``70e31df`` fails, as
``make reports-bad`` expects, on both setup lines (-1.828 ns at 1.10 and at 1.90).

Not done or left open:

* Only the slack and electrical checks of the sign-off ran. Power is the estimate of ``make
  run-figures``, which read 1.1 to 1.3 mW over the sign-off's power check in release 1.3. DRC,
  LVS, antennas, IR drop, equivalence, ``make reports`` and the gate-level runs were not run on
  either layout.
* The take-back threshold of 0.2 ns is not derived from the runs, and no smaller one was tried.
  After the shift round of ``70e31df`` the func hold at every pin that a taken cell had fed read
  0.128 ns or more (a session on ``5_4_power_shift.odb`` with the func constraints), where the
  survey less the cells' delays gave 0.216 ns or more.
* The stage's log counted 464 and 6 hold cells taken back on ``a1d8502`` and ``70e31df``, with 15
  clkbuf_1 cells that the layout tool would not remove. Commit ``f82e478`` counts the removed
  cells alone and builds the same layout.
* The recheck's judgment with the macros at 1.90 has no bad input of its own; the bad input above
  fails it together with the judgment at 1.10.
* The stage's recheck still reads the rotator paths 0.28 ns under the sign-off, and its hold in
  shift 0.055 to 0.20 ns under it. Neither was looked into.
