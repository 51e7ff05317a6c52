Retiming for the 10.0 ns grade
==============================

The 1.4 RTL at clk_core 10.0 ns missed setup at ss on the placement ahead of its setup repair in
three classes (``make setup-classes`` on ``7886a5f``): the rotator's multiply and add into
``in_phase_e8`` (-1.261 ns, 61 endpoints), the converter's stage 5 with iterations 12 to 14
(-1.147 ns, 30 endpoints) and the register file's read-back of a sequence entry (-0.253 ns). The
sequence table's writes kept +0.097 ns. The clock stage's repair closed them all, but only by
sizing 11,757 cells up.

Causes
------

* The rotator formed two sixteen-by-sixteen products and their sum in one cycle, and each bit
  of ``cos_e7`` and ``sin_e7`` drove the multipliers of both rotators.
* The converter's later iterations shift by 12 to 14, so the sign bit of each result, its last
  bit, fans out to a dozen bits of the next iteration. Three such iterations did not fit a cycle.
* Entry reads, entry writes and the scheduler reach the sequence table's 64 entries through a
  multiplexer whose select is decoded from ``command_address`` in the same cycle (about 2.9 ns of
  decode and fan-out before the first multiplexer cell), and the read ended on the response
  register's own selection and enable.

Changes
-------

===========  ================================================================================
commit       change
===========  ================================================================================
``cd420dd``  converter over seven stages: the table takes iterations 0 to 6, each later stage
             two iterations, cos and sin at E8; the rotator registers sixteen-by-eight products
             at E9, the rounded sums at E10 and the saturated output at E11
``31b1fde``  a register or entry read is taken at execution and answered a cycle later
``4b92a7b``  the register file decodes the entry as it takes a command, and the sequence table
             is selected by that one-hot register
``d0c17f5``  the converter's output register once for each rotator
===========  ================================================================================

The latency stays 14 (slot 1 13) and the notice 8, because the converter's extra stage uses one
of the rotator's two delay-only stages and the sum uses the other. The retimed converter was
compared with the 1.4 converter over all 2^20 angles in a Verilator harness (no difference, one
cycle later), and the retimed rotator with the 1.4 rotator over two million random cycles with
the coefficients one cycle later (no difference), before the bench runs.

Setup at ss by class
--------------------

Worst slack in ns on the placement ahead of its setup repair, ``make setup-classes THREADS=4``.
Before is ``7886a5f`` (the 1.4 RTL), after is ``d0c17f5``. The class script matches the rotator
multiply by the name ``in_phase_e8``, so the new product registers fall under "rotator, other
stages".

==============================  ==================  ==================
class                           before              after
==============================  ==================  ==================
rotator multiply                -1.261 (61 ends)    -0.203 (18 ends)
converter                       -1.147 (30 ends)    +0.140
register file read-back         -0.253 (2 ends)     +0.032
sequence table                  +0.097              +0.607
sample phase E1                 +0.499              +0.728
notice: scheduler decision      +0.634              +0.960
notice: pin registers           +0.754              +1.230
notice: first phase             +0.584              +1.005
notice: slope                   +0.679              +0.582
SRAM read data (half cycle)     +0.832              +1.204
register file, other            +0.975              +1.345
==============================  ==================  ==================

After the clock stage and its repair (same runs, worst slack in ns; every class positive in both):

==============================  ==========  ==========
class                           before      after
==============================  ==========  ==========
rotator products and other      +0.456      +0.343
converter                       +0.491      +0.623
register file read-back         +0.681      +0.844
sequence table                  +1.151      +1.411
SRAM read data (half cycle)     +0.617      +0.540
notice: pin registers           +0.671      +0.745
lockup latches                  +0.717      +0.566
==============================  ==========  ==========

The after column's worst "rotator, other stages" endpoint is now a west input register
(``u_rot_v.data_e0``, from the port). The repair has less to do:

==========================================  ==========  ==========
placement and clock stage                   before      after
==========================================  ==========  ==========
registers in the netlist                    10,339      10,840
cells sized up by the placement's repair    11,242      5,872
buffers inserted by that repair             1,798       723
cells sized up by the clock stage's repair  11,757      7,482
cell area after the clock stage             576,596     572,921
==========================================  ==========  ==========

The SRAM read data keep about 0.11 ns at the clock stage if the late macro derate of 1.90 takes
0.43 ns from them (specification, section Memory timing), against about 0.19 ns before, a change
of placement rather than of logic, since their path is unchanged.

Placement noise is large at this point. On ``31b1fde``, ``4b92a7b`` and ``d0c17f5`` the product
registers read -0.115, -0.587 and -0.203 ns, although ``4b92a7b`` did not touch the rotators,
and the read-back -0.048, +0.721 and +0.032 ns.

Checks run
----------

On ``d0c17f5`` at 10.0 ns: ``make sim-runs`` passed ten of the twelve runs of the design file.
The two restart runs (``+test=lines,restart +seed=11`` and ``+test=reset_length,restart
+seed=12``, hclk 16.6667 ns) fail in the restart_flight case, where a read of OUT_LINE_COUNT
returns 1 and the model says 0. The 1.4 RTL fails the same two runs with the same error at
10.0 ns. The register file still takes OUT_LINE_COUNT in the cycle in which it executes the read,
so the later answer does not change the value read. ``make ci-model`` (72 tests),
``sim-fifo``, ``sim-xcheck``, ``sim-reset-bad`` and ``sim-sram-clock-bad`` passed, and
``signoff run signoff/bsync.toml --only lock,design,bench`` passed lock and design and 15 of 17
bench items (latency 14, spread 0, 2 samples per cycle), failing the same two restart runs.

Not run: mutants, coverage, equivalence, routing and the later layout stages. The notice's spare
cycle is not spent, and the SRAM read data keep their half-cycle path. Without a multicycle
constraint, capturing the read data a cycle later gains nothing in the timer, and the
constraints are outside this change.
