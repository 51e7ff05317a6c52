Routed layout and hand-off views
================================

The last run (13) took the placed depth-64 database through the clock trees, global and detailed
routing, the func and shift repair rounds on extracted wires, fill, the GDS and the hand-off
views (``make -f Makefile -f flow/backend.mk final reports``). Each layout stage took under
three minutes on eight threads. The picture shows the cells and signal wires without the grid
and fill.

.. image:: backend-final.png

Routing
-------

Global routing on met1 to met4 left 1,055 gcell edges over the adjusted capacity by 1,179 tracks,
each with free tracks, so no real overflow. The router's checker ended each detailed route with no
violation, and sign-off's routing check passed (6 of 6) with 3.55 m of wire. Sign-off's antenna
check still fails on six SRAM tie nets (run record "Antennas on the routed layout").

Timing against sign-off
-----------------------

``signoff run signoff/bsync.toml --only slack,electrical,clocks`` on the final DEF:

=========================  ==================================================================
Group                      Result
=========================  ==================================================================
slack                      46 of 48; only ``hresetn`` into the peer-reset synchronizers
                           misses setup, by 1.909 ns at ss and 0.060 ns at tt
                           (run record "Hold repair and the repair
                           rounds on extracted wires")
electrical                 13 of 19; 74 SRAM ``addr0`` and ``addr1`` pins over the kit's
                           0.04 ns, at most 0.48 ns at ss
clocks                     16 of 16
=========================  ==================================================================

Run 12 had SRAM address edges of up to 1.61 ns at ss, over the constraints' 1.5 ns, from the
delay cells of the macro-pin hold repair. The func repair round now puts a buffer beside every
SRAM input whose edge is slower than 0.5 ns, which took the worst to 0.48 ns. An earlier run
had a 30.3 fF load on ``u_start_rate_b.u_macro/dout0[23]`` (limit 27.56 fF, diodes included),
which ``repair_design`` with a 20% margin in the same round removed. Every register path of
clk_core keeps 0.48 ns of setup slack on the global routes.

Figures against the targets
---------------------------

==============================================  ============  ===========  ========
Target                                          Limit         Final        Result
==============================================  ============  ===========  ========
hold buffers, share of standard-cell area       8%            4.92%        met
worst hold, every class, ss and ff              0 ns          0.139 ns     met
clk_core insertion at ss                        3.5 ns        5.25 ns      missed
hclk insertion at ss                            3.5 ns        1.94 ns      met
clk_half insertion from clk_core at ss          4.0 ns        4.99 ns      missed
skew clk_core, hclk, clk_half at ss             0.6 ns        0.33 ns      met
skew clk_core to clk_half at crossings          0.6 ns        0.18 ns      met
skew of scan_clk over the three trees           0.6 ns        0.33 ns      met
==============================================  ============  ===========  ========

Clock figures are late arrivals with the 5% derate, extracted wires and one corner a session
(``scripts/clock_report.py``). The constraints set no clock-path slew limit, so that check of the
script does not apply; sign-off's 150 ps at the typical corner passed. Sign-off's worst hold, 0.039
ns on a shift port path from ``west_data_v[8]`` into ``u_rot_v``, is lower than the project's
because the port buffers of that layout had bracketed names, so their nets got no parasitics in the
sign-off's SPEF, and the project's figure was its worst scan-shift path, on another path (Layout
reports, section Differences from the sign-off). Paths into the SRAMs rest on their typical-only
views and are estimates. The final layout has 50,315 cells besides fill and taps, 579,221 um2 of
them.

Checks of the report scripts
----------------------------

``tests/cases/figures_cut_short.txt`` is a func figure file without its end line. Given to
``scripts/hold_report.py``, it stops with exit code 2 and
``error: ../tests/cases/figures_cut_short.txt: no end line, the dump was cut short``.
``tests/cases/figures_bad_number.txt`` carries a sink with a word in place of its arrival, and
``scripts/clock_report.py`` stops with exit code 2 and ``error:
../tests/cases/figures_bad_number.txt:3: not a number in 'sink clk_core register ...'``. On the
final layout ``make reports`` fails on the two missed insertion targets.

Not run
-------

DRC and LVS of the GDS, IR drop and the power figures were not run here. The GDS was streamed
with its cells and pins copied from datatype 16 to 20, but not read back by the decks. The
Liberty views were written from each corner alone, without driving cells on the inputs, and
were not read back into another design.
