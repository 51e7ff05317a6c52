Function checks of release 1.5
==============================

The sign-off's function group was run on the RTL retimed for clk_core 10.0 ns
(Retiming for the 10.0 ns grade), with the bench at 1 fs and hclk 16.666666 ns
in the two restart runs (Testbench, section Aimed writes)::

    signoff run signoff/bsync.toml --only lock,design,bench,mutants,coverage --out build/signoff/NAME

First run
---------

On ``37a5146`` every run passed and both mutant bars were met, but the design
check failed, because the second AHB run had made thirteen runs::

    FAIL  design       13 of 14 items passed, 2 s
            fail bench/runs: 13 runs (at most 12)
    PASS  bench        18 of 18 items passed, 48 s
    PASS  mutants      2 of 2 items passed, 202 s

A run may name several tests, and its first test draws the same numbers as it
does alone, so two runs of the same seed can become one without losing either
first test. The second AHB run and the bus reset run both use seed 5. Every
mutant of the draw was run against every run of the bench and against the
joined run (the sign-off's mutant build, ``+signoff_mutant=N``). Three mutants
of the draw depend on the AHB runs, and the bus reset run catches none that
another run does not:

=============================================================  ===========  ===========  ===============  ===========
mutant                                                         ahb seed 3   ahb seed 5   ahb,bus_reset    bus_reset
                                                                                         seed 5           seed 5
=============================================================  ===========  ===========  ===============  ===========
5: ``command_data[5]`` stuck at 0 in the SEQ_LEN range check   caught       caught       caught           passes
7: ``entries[4].fields[25]`` bit 15 stuck at 0                 passes       caught       caught           passes
10: clock gate enable of sequence entry 53 stuck at 1          caught       caught       caught           passes
=============================================================  ===========  ===========  ===============  ===========

The two runs were joined as ``+test=ahb,bus_reset +seed=5`` (``ae10a49``).

After
-----

On ``c568073`` (``--out build/signoff/mut15c``, 4 min 20 s)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  coverage     3 of 3 items passed, 63 s
    PASS  bench        17 of 17 items passed, 67 s
    PASS  mutants      2 of 2 items passed, 258 s

    all      86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
    control  100 % (at least 70), 20 of 20 caught (2 others proved equivalent)
    lines    99.432 % (at least 90), 700 of 704 covered
    branches 98.905 % (at least 90), 271 of 274 covered

==============================  ===================  ===================
figure                          ``37a5146``          ``c568073``
==============================  ===================  ===================
bench runs (at most 12)         13, design fails     12
runs passing                    13 of 13             12 of 12
summed run time in the bench    9.2 s                11.6 s
mutants, all (bar 26)           26 of 30             26 of 30
mutants, control (bar 14)       20 of 20             20 of 20
lines (bar 90%)                 99.43% (700 of 704)  99.43% (700 of 704)
branches (bar 90%)              98.91% (271 of 274)  98.91% (271 of 274)
==============================  ===================  ===================

The run times are the wall times of runs that the sign-off starts side by side
on a shared machine, so they follow its load more than the bench. The workload
figures are unchanged (``bench_samples_per_cycle=2
bench_latency_cycles=14 bench_latency_spread_cycles=0``). Mutant 7 is now
caught by ``test=ahb,bus_reset,seed=5``. The uncovered points are the
converter's two saturation branches (``rtl/bsync_sincos.sv:291`` and ``:296``)
and the register file's wait for a full response FIFO
(``rtl/bsync_regs.sv:285``).

Survivors
---------

The same four mutants survive both runs. No run of the bench catches any of
them, and none can be reached at the block's ports, so each is answered by a
project bench outside the sign-off (Testbench, section Mutants that the bench
does not catch). The sign-off's count does not include these answers.

======  ==========================================  ====================================  ==========================================
number  mutant                                      cause                                 answer
======  ==========================================  ====================================  ==========================================
1       ``rtl/bsync_sincos.sv:297``,                no angle saturates the converter, so  ``make -f tools/sim.mk sim-sincos``: all
        ``~sin_sum[20]`` stuck at 0                 the mutant changes no output          2^20 angles match the bench's
                                                                                          arithmetic, largest magnitude 32,729,
                                                                                          0 saturated outputs; a copy with the
                                                                                          mutant, run once outside make, passes
                                                                                          as well
8       ``rtl/bsync_sram_256x32.sv:20``,            extra clk0 edges in idle cycles,      ``sim-sram-clock-bench-bad``: the bench's
        ``u_run_phase.csb`` inverted in             power only; the check that sees them  bound check stops the same change in
        ``selected_last``                           reaches inside the design             ``u_run_phase`` at 211 ns
9       ``rtl/bsync_cdc_fifo.sv:63``,               wrong ``full`` once the command FIFO  ``sim-fifo-bad``, copy
        ``u_cmd_fifo.read_pointer_stage3[0]``       holds three or four words; it never   ``command_stage3``: ``commands: word 144
        inverted                                    holds more than one                   popped again or out of order after 147``
                                                                                          (8 of 8 seeds fail)
13      ``rtl/bsync_sync2.sv:18``,                  the same for the response FIFO        ``sim-fifo-bad``, copy ``response_sync``:
        ``u_rsp_fifo.u_sync_read_pointer.stage1``                                         ``responses: word 13 popped again or out
        takes ``read_pointer_gray[1]`` inverted                                           of order after 16`` (8 of 8 seeds fail)
======  ==========================================  ====================================  ==========================================

The converter bench fails a copy that rounds the sine with 1032 in place of 8
(``sim-sincos-bad``)::

    TB ERROR 2553786.0 ns: sin_h is 32767, the converter saturated
    sincos: 1048576 angles, largest magnitude 32767, 27090 saturated outputs

No ``[[extra_bench]]`` was added. None would count at a release, an extra bench
of the top sees only the ports, where these four cannot be reached, and the
check of the macro clocks may not reach inside the design in a sign-off bench.

Project runs
------------

All on the RTL of ``37a5146`` with the bench of ``ae10a49`` or later:

==========================================  ==================================================
run                                         result
==========================================  ==================================================
``make ci-model``                           72 passed
``make sim-fifo``                           8 of 8 seeds pass
``make sim-xcheck``                         BENCH PASS, 2 releases, both at clk_core edge 5
``make sim-runs``                            12 of 12 pass with the macro clock check, 7.2 s
``make sim-fifo-bad``                       lagging reset and both bad full flags fail
``make sim-sincos``, ``sim-sincos-bad``     passes, and the bad copy fails
``make sim-sram-clock-bench-bad``           all three bad wrappers stopped by the bound check
==========================================  ==================================================

Not run
-------

Gate-level simulation, which needs the final netlist, the sign-off in release
mode and the whole ``make ci``. The FIFO bench runs clk_core at 12.0 ns only,
since it takes no period from the command line. ``sim-sincos`` and
``sim-sincos-bad`` are in ``make -f tools/sim.mk sim`` but not yet in the
Makefile's ``ci`` and ``signoff`` lists. The retimed RTL was not run in the
four-state simulator other than in ``sim-xcheck``.
