Function checks of the restart change
=====================================

Release 1.3 clears LINE_COUNT, BURST_COUNT and OUT_LINE_COUNT at a restart
(Nautical-BSYNC interface, section "Counters at a restart (release 1.3)"). The
change stands as patches in ``eco/``, and ``make eco-source`` applies them to a
copy of the sources in ``build/eco``. The function group of the sign-off was
run on that copy at commit ``5bc97fb``, with the RTL patch of ``70bdcb3``::

    signoff run signoff/bsync_eco.toml --only lock,design,bench,coverage,mutants --out build/signoff/eco-function

Results
-------

::

    PASS  bench        17 of 17 items passed, 18 s
    PASS  coverage     3 of 3 items passed, 20 s
    PASS  mutants      2 of 2 items passed, 94 s
    lines    99.403 % (at least 90), 666 of 670 covered
    branches 98.905 % (at least 90), 271 of 274 covered
    all      90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
    control  100 % (at least 70), 20 of 20 caught (2 others proved equivalent)

=========================  =====================  =====================
figure                     release 1.2            restart change
                           (``b157fa6``)          (``5bc97fb``)
=========================  =====================  =====================
bench runs                 12 pass                12 pass
lines covered              660 of 664 (99.4%)     666 of 670 (99.4%)
branches covered           266 of 269 (98.9%)     271 of 274 (98.9%)
mutants, all modules       27 of 30               27 of 30
mutants, control logic     20 of 20               20 of 20
=========================  =====================  =====================

Every new line and branch of the patched RTL is covered. The uncovered points
and the three survivors are those of release 1.2 (run record "Function checks"):
the converter's saturation, which no angle reaches, and two FIFO pointer bits
that feed only a full flag. The workload figures are unchanged
(``bench_samples_per_cycle=2 bench_latency_cycles=14
bench_latency_spread_cycles=0``). All twelve runs also pass in the simulator
named in the tool notes (Tools).

The first run, at commit ``7772c02`` with the RTL patch of ``2b2c806``, failed
both restart runs on the ``restart_flight`` scenario. There the first sample of
the earlier run's last line leaves east at the clk_half edge at which the model
clears OUT_LINE_COUNT, the first after W+1. That RTL cleared one clk_half edge
earlier, at the end of W or W+1, so the line was counted::

    TB ERROR 118364.0 ns: restart_flight stream: read 0018 at edge 9851 returned 00000001, the model says 00000000

The RTL patch of ``70bdcb3`` takes the clear from a register loaded between
clk_half edges, as the interface now gives, and the runs pass.

Review draws
------------

Three more draws at commit ``e064371`` (``--seed 2``, ``3`` and ``4``, ``--only
mutants``) passed their bars, with 28, 27 and 28 of 30 caught over all modules
and 17, 17 and 19 of 20 in control logic. Two survivors lay in the new logic:

* ``bsync_regs.sv:152``, ``register_offset == REG_CTRL`` stuck at 1 in the
  restart decode that feeds the clk_half counter (seed 3, number 101). A write
  of another register with bit 0 set while RUN is 0 then cleared
  OUT_LINE_COUNT, and no run made such a write while the counter held a count.
  The ``restart`` vectors now write CTRL with RUN at 0 again, SEQ_LEN 3,
  ERROR 1 and, refused, LINE_COUNT 1 while RUN is 0, and read the three counts
  back unchanged. The mutant is caught in ``test=lines,restart,seed=11``, and
  the draw of seed 3 at ``5bc97fb`` catches 18 of 20 in control logic.
* ``bsync_gearbox.sv:162``, the condition of the clear request register's load
  stuck at 1 (seed 2, number 105). The register then also loads at clk_half
  edges, but the counter samples it only there, before the load, so the count
  moves as before. The difference is one of timing, which the bench cannot see.

The other survivors of these draws lie in logic of release 1.2 (the register
block's command pop, the AHB read data, the scheduler's overlap notice, the
engine's reseed and FIFO pointer bits) and are left for a review of that logic.

Bad input
---------

``make eco-bench-old`` builds the patched bench with the 1.2 RTL of ``rtl/``,
runs ``+test=restart +seed=11`` and passes only when the run ends with
``BENCH FAIL`` on the three counters read after a restart, with no beat,
aiming or calibration error. At ``5bc97fb`` it gives 54 errors, for instance::

    TB ERROR 23984.0 ns: restart stream: read 0010 at edge 1986 returned 00000005, the model says 00000000
    TB ERROR 24464.0 ns: restart stream: read 0014 at edge 2026 returned 00000002, the model says 00000000
    TB ERROR 24944.0 ns: restart stream: read 0018 at edge 2066 returned 00000005, the model says 00000000
    BENCH FAIL

``make ci`` runs it with the model's tests in the patched copy, the check of
``eco/cases.patch`` against the generator and the sign-off's lock, design and
bench checks on ``signoff/bsync_eco.toml`` (``make ci-eco``).

Not checked
-----------

A restart in the cycle that counts an accepted line start or a begun burst
cannot be made at the ports, because RUN would have to be cleared and set by
writes that execute in consecutive cycles, and the bus puts 23 cycles between
them. The bench runs the nearest case, and the clear's priority over such a
count is checked in the model's own tests only. The restart after a core reset
is made as early as the bus allows, but its execution cycle is not aimed, so the
west port stays idle until it is answered. The aimed writes rest on a fixed
delay from an idle bus to execution, measured at the start of each restart run.
Gate-level runs of the patched netlist were not part of these checks.
