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
asserts and releases two cycles earlier. That leaves 26 of 30 caught over all
modules (bar 26) and 20 of 20 in control logic. A better test is still owed:
one that checks the exact number of clk_core edges from the release of
``core_rst_n`` to the first clk_half edge (three after the synchronizer, as the
specification states) would catch it.
