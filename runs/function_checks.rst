Function checks
===============

The sign-off command's function group was run on the RTL of commit ``d110749``
(``signoff run signoff/bsync.toml --only lock,design,bench,mutants,coverage``).

Bench
-----

All twelve runs of the testbench pass in Verilator and give the workload
figures::

    PASS  bench        16 of 16 items passed, 17 s
    figures: bench_samples_per_cycle=2 bench_latency_cycles=14 bench_latency_spread_cycles=0

Coverage
--------

Lines 99.4% and branches 98.9% against 90%. The uncovered points are the
converter's saturation branches, which no angle reaches because the largest
CORDIC output is 32,729, and the register block's wait for a full response
FIFO, which the FIFO never reaches with one command outstanding::

    rtl/bsync_regs.sv:273     else   if (!rsp_full) begin
    rtl/bsync_sincos.sv:304   if     if (cos_sum[20] != cos_sum[19]) begin
    rtl/bsync_sincos.sv:309   if     if (sin_sum[20] != sin_sum[19]) begin

Mutants
-------

The first run caught 25 of 30 mutants over all modules, against 26 needed, and
19 of 20 in control logic. Three survivors were reachable from the ports and got
better tests: a SEQ_LEN range check with bit 5 stuck (the bench had only tried
SEQ_DEPTH + 1), the burst-end line index with bit 8 stuck (no burst had more
than 256 lines) and LINE_COUNT with bit 9 stuck (no run counted 512 lines). The
bus run now writes every SEQ_LEN value with random high bits, and the new
``long_burst`` run takes bursts of 600, 2, 300 and 1025 lines.

=========================  =============  =============
draw                       first run      after
=========================  =============  =============
all modules (bar 26)       25 of 30       27 of 30
control logic (bar 14)     19 of 20       20 of 20
=========================  =============  =============

Three survivors remain, and no test at the ports can reach them:

* ``rtl/bsync_sincos.sv:310``, the sine saturation stuck, since no angle
  saturates the converter;
* ``rtl/bsync_cdc_fifo.sv:63`` and ``rtl/bsync_sync2.sv:18``, pointer bits
  that feed only a FIFO's full flag, since a FIFO never holds more than two
  words (one command at a time).

Not run here
------------

Gate-level simulation, which needs the final netlist, was not part of these
runs.

After the RTL freeze
--------------------

The reset bypass became a kit mux (``u_core_rst_sync.u_bypass``), and the
mutation draw on commit ``e0d98a4`` then placed a mutant on its select:
``test_mode`` inverted at that mux, so that the core takes ``core_rst_n``
without its synchronizer. It survived, because the bench sees only a reset that
asserts and releases two cycles earlier. That left 26 of 30 caught over all
modules (bar 26) and 20 of 20 in control logic.

The bench did count the clk_core edges from the release to the first clk_half
edge, but compared the counts only between the releases of a run, never with
the specification's number, and it left out releases within 0.25 ns of a
clk_core edge. The east monitor now fails every release in function mode whose
first clk_half edge is not the fifth clk_core edge, counting as the first the
edge that takes the released level. That is two edges through the synchronizer
and the three that the Resets section of the specification gives from its
output, and the section now states the count from the port as well. A rise at
the same instant as an edge is taken at that edge, since the design's clock
passes its root mux after the port has changed. One such release occurs in
``reset_length`` with seed 12 (145,861 ns) and one in the four-state run
(4,537 ns), and both count 5. The mutant restarts clk_half at the third edge.

Every release of the RTL passes: 57 in ``core_reset``, 65 in each
``reset_length`` run, 4 in ``vectors`` and the power-up release of every other
run. ``test_mode`` is not counted, because scan_clk drives clk_half there.
``make -f tools/sim.mk sim-reset-bad`` builds the bench on a copy of
``rtl/bsync_rst_sync.sv`` with the select inverted
(``tests/cases/reset_bypass_inverted.py``), and every release of
``core_reset`` fails::

    TB ERROR 637.0 ns: first clk_half edge at clk_core edge 3 after the release of core_rst_n at 611.500 ns, expected 5
    east: 57 releases, 0 with the first clk_half edge at clk_core edge 5
    BENCH FAIL

On that copy all eleven runs that release the core reset in function mode
fail on this check alone, and ``test_mode`` passes.

The function group was then run on commit ``b157fa6`` (``signoff run
signoff/bsync.toml -j 4 --only lock,design,bench,mutants,coverage``, 3 min
12 s). The reset bypass mutant (number 14 of the draw) is now caught, in
``test=bus_reset,seed=5``::

    PASS  bench        17 of 17 items passed, 55 s
    PASS  mutants      2 of 2 items passed, 192 s
    14,all,caught,"test=bus_reset,seed=5",rtl/bsync_rst_sync.sv:24: u_clk_mux_core.test_mode inverted at pin S of u_core_rst_sync.u_bypass

The items of the report read::

    all      90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
    control  100 % (at least 70), 20 of 20 caught (2 others proved equivalent)
    lines    99.398 % (at least 90), 660 of 664 covered
    branches 98.885 % (at least 90), 266 of 269 covered

=========================  =============  =============
draw                       ``e0d98a4``    ``b157fa6``
=========================  =============  =============
all modules (bar 26)       26 of 30       27 of 30
control logic (bar 14)     20 of 20       20 of 20
=========================  =============  =============

Coverage is 99.4% of lines and 98.9% of branches, with the uncovered points
listed under Coverage above. The workload figures are unchanged
(``bench_samples_per_cycle=2 bench_latency_cycles=14
bench_latency_spread_cycles=0``).

Three mutants still survive, the same three as before the freeze, and none of
them can be reached from the ports:

* ``rtl/bsync_sincos.sv:310``, the sine saturation stuck at 0. It needs an
  angle whose CORDIC output overflows 16 bits, and none does, so only a test
  of the converter alone with a forced sum, or a proof that the branch is dead,
  would settle it.
* ``rtl/bsync_cdc_fifo.sv:63`` (``u_cmd_fifo.read_pointer_stage3[0]``) and
  ``rtl/bsync_sync2.sv:18`` (``u_rsp_fifo.read_pointer_gray[1]`` in the
  synchronous clear of its synchronizer). Both feed only a full flag, so they
  need a FIFO filled to four words. The block never holds more than two words,
  and the FIFO unit bench, whose random traffic can fill one, is outside the
  sign-off's bench and its mutant draw.

Not run after the freeze: gate-level simulation, the release count in test
mode, and ``sim-reset-bad`` in the four-state simulator (it runs in Verilator
only).
