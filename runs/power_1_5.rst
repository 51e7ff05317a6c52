Power recovery at 10.0 ns (release 1.5)
=======================================

The build is the retimed RTL, about 500 registers more than release 1.4's, with the placement and
clock flow of 1.4, read at clk_core 10.0 ns. Its workload power was 106.82 mW by the sign-off's
power check, against the 10.0 ns grade's goal of 104.0 mW. Every build below is ``make final
THREADS=8`` in one build folder, rebuilt from the first stage whose inputs changed, and each was read
with ``signoff run signoff/bsync.toml --only power,goals --out build/signoff/NAME``.

=====  ===========  ================================================  ==============  ================
run    commit       flow                                              rebuilt from    sign-off run
=====  ===========  ================================================  ==============  ================
base   ``33321a2``  recovery at 1.90, antenna margin 80%              (as received)   ``lef15``
rec1   ``7d3cea5``  recovery at 1.10 with the macros' paths held      ``5_4_power``   ``rec1``
ant1   ``e2b5eb5``  the same, antenna margin 10%                      ``5_1_route``   ``ant1``
=====  ===========  ================================================  ==============  ================

Workload power by the sign-off, in mW. The specification's estimate (section Power) is release
1.4's breakdown scaled by 1.2 for frequency.

==============  =============  =======  =======  =======
part            specification  base     rec1     ant1
==============  =============  =======  =======  =======
clock           20.60          25.52    25.54    21.98
sequential      16.07          19.33    19.28    19.21
combinational   17.99          19.07    17.79    16.71
macro           42.93          42.90    42.90    42.90
total           97.59          106.82   105.51   100.80
==============  =============  =======  =======  =======

Recovery
--------

The power stage's recovery resized no cell on the base build (``5_4_power.log``)::

    power: floor 0.18 ns, 0 cells resized

The round's start at ss was 0.193 ns, so the floors loop made a single call at 0.18 ns, with the
macros at their late derate of 1.90 and the table read-back out of the SRAMs into
``u_engine.table_read_data`` at 0.182 ns. In a session on the shift round's database with the same
steps up to the recovery, calls at 0.45, 0.40, 0.35, 0.30, 0.25, 0.20 and 0.18 ns at 1.90 all
resized nothing, also with the 2,823 cells of every path into or out of a macro set dont_touch. The
layout tool marked the size step of each call as taken back (``1sx``), with the read-back path as
the worst end. With the same cells held and the macros at 1.10, the calls at 0.35, 0.30 and 0.18
ns resized 2,617, 495 and 259 cells, and the timer's default-activity power fell from 136.8 to
131.1 mW, while the worst setup at ss with the macros at 1.90 stayed 0.182 ns. Calls above 0.35 ns
resized nothing. Allowing buffer removal too (``-sequence size,unbuffer``) resized the same cells on
the ant1 layout and gave no more, so the recovery options stay as they were.

``7d3cea5`` repairs setup at 1.90 as before, then holds the cells of the paths into and out of the
macros (found by a walk from the macros' outputs and to their data inputs), times the macros at
1.10 and calls the recovery from 0.65 ns, or the round's worst if higher, down to 0.18 ns. The
macros then return to 1.90 and the held cells are freed for the later repairs. On rec1 the stage
held 1,849 cells, resized 3,371, and its new routes left 0.003 ns at 1.90, which the repair after
the routes took to 0.190 ns. Every recheck passed, at func ss 0.208 ns of setup and 0.195 ns with
the macros at 1.90.

Antenna margin
--------------

With the platform's cell LEF the diode has no gate area, so the layout tool's antenna ratios
should be the rule's. On the base build's final layout, the tool's ``check_antennas -verbose`` and
OpenROAD's on the sign-off's ``final.odb`` (the antenna check's own input) were compared ratio by
ratio. Of 750,033 pin and layer ratios with a non-zero reading, none was lower in the tool, 4,755
were higher (3,615 on met1, 610 on met4) and the others equal, and the allowed ratios were the same
on every one. The margin of 80%, which covered readings up to five times under the rule, is no
longer needed, and it cost many cells: the route stage found 2,736 nets over it on the global
routes and 5,892 on the detailed routes, and the base final layout held 1,751 diodes and 1,470
antenna load gates (767 clkinv_16, 255 inv_16, 153 inv_12 among them).

``e2b5eb5`` sets the margin of the route, ECO and power stages to 10%. The route stage then found
287 and 340 nets over it, and ant1's final layout holds 119 diodes, 34 load gates and 6 buffers
beside SRAM inputs. The load gates' own power fell from 0.56 to 0.02 mW, but most of the gain is in
the clock. With the 80% margin the ECO's clk_core balance found its latest register at 3.709 ns and
padded 9,496 clock pins over 0.35 ns ahead of it with 2,763 clkbuf_4 (2.98 mW). With 10% the latest
was 3.412 ns, and 2,104 pins took 469 cells (0.63 mW)::

    eco: clk_core pass 0, 9496 clock pins over 0.350 ns ahead of the latest at 3.709 ns
    eco: clk_core pass 0, 2104 clock pins over 0.350 ns ahead of the latest at 3.412 ns

The clk_core trunk branches fell from 3.29 to 2.58 mW as well. Which antenna cells delayed the
latest register by 0.3 ns was not traced.

The sign-off's antenna and routing checks pass on ant1 (``--only antenna,routing``, run ``ant1``)::

    PASS  antenna      1 of 1 items passed, 92 s
    PASS  routing      6 of 6 items passed, 231 s

The rechecks of the power stage passed on ant1, with 0.192 ns of setup at func ss, also with the
macros at 1.90, and hold of 0.119 ns at func ff and 0.097 ns at shift ff. The SRAM path report
(``make build/bsync/reports/sram_paths_func.txt build/bsync/reports/sram_paths_shift.txt`` and
``scripts/sram_path_report.py``) reads 0.318 ns at worst in func with the macros at 1.90, from
``u_start_rate_b.u_macro/dout0[27]`` to ``u_engine.table_read_data[27]``.

What remains
------------

Clock and sequential power stay over the specification's estimate by 1.38 and 3.14 mW. The clock
stage's first-level pads of clk_core (608 cells, 2.25 mW) and the ECO's 469 pads are the balance
cells left, and the registers added by the retiming are not in the estimate. Neither was changed
here. The hold cells draw 0.65 mW on ant1.

The sign-off's slack check passes on ant1 (``--only slack``, run ``ant1_slack``), 48 of 48 items,
with 0.237 ns of setup at func ss, where the base build had 0.482 ns, and hold of 0.114 ns at func
ff and 0.083 ns at shift ff. Against the stage's rechecks it reads at most 0.032 ns less hold (func
ss) and 0.039 ns less setup (shift tt), within the margins of 0.04 and 0.18 ns.

Not run
-------

The whole sign-off was not run, nor ``make reports`` beyond the SRAM path report. The slack check
ran on ant1 only, and the antenna and routing checks on ant1 only (the base build's passed before
this work). The goals check reports only the power goal from these partial runs and errors on the
figures that they do not measure. The 10% antenna margin was not derived from a finding, and no
build with a margin of 0 was tried. The take-back threshold of the hold cells was not revisited.
