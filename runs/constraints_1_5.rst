Constraints and reports of the 10.0 ns grade
============================================

Four changes to the constraints and the layout reports for the 10.0 ns grade, each on the 1.4 RTL:

1. ``east_clk`` in shift. The shift constraints timed the forwarded clock's port as a held output
   against scan_clk, and the clock stage put a mux on test_mode (``east_clk_select``) and up to
   eight delay cells ahead of its port buffer to keep that output's hold. The port carries
   scan_clk in shift through the same clk_half tree, so the shift constraints now make it a clock
   generated from scan_clk at the port (``96162e5``). The clock stage no longer builds the mux or
   the delay cells, and the power stage's recheck holds every end to the same margins.
2. Lockup latches in func. The paths from the functional clocks into the latches' D inputs are
   false in func and in the flow's constraints (``6620aed``), with ``make lockup-proof`` as the
   proof that each latch reaches only scan data pins and ``make lockup-proof-bad`` as its bad
   input.
3. SRAM paths at 1.90. ``make reports`` reads every setup path into and out of the macros at ss
   with their late derate at 1.90, in func and shift, on the final layout, and fails under zero
   slack (``864be0b``). ``make sram-paths-bad`` is part of ``make reports-bad``.
4. The period in the report scripts (``ea8e6a5``). The Gray pointer report could no longer read
   its bound and clk_core's period once the constraints derived them from design.json, and
   stopped with ``no set_max_delay on $pointer_launch``. The SRAM clock power script defaulted to
   12.0 ns and the clock plan held 83.33 and 41.67 MHz. All three now take design.json's period.
   No other number in flow/, scripts/ or constraints/ follows the period. The west input budget
   (4.8 ns), the east output budget (10.8 ns) and clk_core's setup uncertainty (0.36 ns) are
   figures of the locked limits, and the power stage's margins are differences between two
   timings of one layout (Layout reports, section SRAM paths at the macros' derate).

Before and after
----------------

==========================================  ============================  ============================
Figure                                      release build of 1.4          this build
                                            (flow of ``21f9e5f``)
==========================================  ============================  ============================
cells ahead of the east_clk port buffer     ``east_clk_select`` and 3     none
                                            delay cells
worst shift hold at ff, hold report         0.080 ns, ``east_clk``        0.113 ns, an SCD pin
worst shift hold at ff, sign-off            0.120 ns                      0.098 ns (read at 10.0 ns)
func setup into the lockup latches          timed, a half-cycle path      false, by the lockup proof
SRAM paths at 1.90 on the final layout      not judged (the power         1.249 ns at 12.0 ns,
                                            stage's recheck only)         0.249 ns at 10.0 ns
==========================================  ============================  ============================

The two layouts differ in more than these changes (another period, another thread count, the
route mend's remedies left out), so the slacks are not a measure of the changes alone.

Build
-----

One build from an empty folder, ``make final THREADS=4`` on the flow of ``864be0b``, in three
calls: the first stopped in the clock stage on an error of its new east_clk lines (a misplaced
bracket, mended before the commit), the second at the route mend stage (below), and the third
ended the build. Two local changes were not committed:

* design.json's clk_core period at 12.0 ns, so that the 1.4 RTL passes the power stage's
  recheck. The report and sign-off runs below say which period they read.
* ``flow/route_mend.txt`` with both remedies commented out. They name the release build's nets
  (``net15520``, ``spare_seqtable8_low_0``), and the route mend stage stopped on this layout with
  ``route mend: no net net15520``. The stage's antenna passes ran (17 diodes and load gates in the
  first pass, none in the second), and the sign-off's routing and antenna checks were not run on
  this layout.

The clock stage's lines on the port (``4_1_cts.log``), in ns at ss on placed wires::

    cts: east_clk leaves 3.660 ns in shift against a mean of 3.398 at the registers
    cts: east_clk leaves 3.605 ns in func, clk_half registers 3.079 to 3.313

The final DEF holds no ``east_clk_select`` or ``east_clk_delay_*`` cell. The power stage's
rechecks (``5_4_power.MODE.CORNER.log``, 12.0 ns) all passed:

=====  ======  ======  =====  ===============
mode   corner  setup   hold   setup, macros
                              at 1.90
=====  ======  ======  =====  ===============
func   ss      0.968   0.510  0.968
func   tt      3.406   0.215  -
func   ff      4.129   0.095  -
shift  ss      18.377  0.510  18.377
shift  tt      20.833  0.215  -
shift  ff      21.816  0.113  -
=====  ======  ======  =====  ===============

Slacks are in ns. The shift hold at ff is now on a register path, 0.113 ns at the SCD pin of
``u_seq_table.entries[8].fields[111]`` in the hold report, where release 1.4's lay at the
``east_clk`` output (0.080 ns, Closure of the known risks, section Scan chains across three
trees). The func round of the power stage resized no cell at any floor from 0.95 ns down to
0.18 ns, which was not traced further.

Reports
-------

``make reports`` on this layout (12.0 ns) passed every report. The SRAM path report::

    func   u_start_phase_b.u_macro       43     3.506        64     1.249
    func   u_start_rate_a.u_macro        43     2.695        64     1.505
    worst func: 1.249 ns, out the macros, u_start_phase_b.u_macro/dout0[18] to u_engine.table_read_data[18]$_DFFE_PP_/D

The same sessions at 10.0 ns (design.json at 10.0 again, ``flow/sram_paths.tcl`` in each mode and
the report, run by hand on the same database) give 0.249 ns out of the macros and 0.695 ns into
them in func, and the shift figures unchanged, 19.136 and 39.555 ns. The report passes at both
periods:

==========================  ========  ========
Paths, func at ss           12.0 ns   10.0 ns
==========================  ========  ========
out of the macros           1.249     0.249
into the macros             2.695     0.695
==========================  ========  ========

The lockup proof on the final database (and on the placement, ``3_3_place.odb``, alike)::

    latch scan_lockup_0_0 pin u_seq_table.entries\[18\].fields\[62\]$_DFF_P_/SCD sky130_fd_sc_hd__sdfxtp_1
    latch scan_lockup_7_1 pin u_gearbox.out_line_count\[8\]$_DFF_PP0_/SCD sky130_fd_sc_hd__sdfrtp_1

Without the false path, the route stage's layout (``5_1_route.odb``, extracted at ss, 12.0 ns) has
0.324 ns of setup at ``scan_lockup_7_1/D``, from ``u_gearbox.beat_data[37]`` over six repeaters
against the falling edge of clk_core. On the final database read at 10.0 ns the same path reaches
the latch 0.481 ns after it opens (``actual time borrow 0.481``), so the latch borrows where a
flop would miss.

``make reports-bad`` passed on this layout at 12.0 ns, every earlier case as before and the new
ones with::

    sram_paths_slow: exit 1, FAIL 495 SRAM paths under zero slack; the worst ten:
    sram_paths_cut_short: exit 2, error: build/bsync/reports/bad/sram_paths_func_cut_short.txt: no end line, the session was cut short
    lockup_functional: exit 1, lockup fanout: scan_lockup_0_0 reaches pin u_seq_table.entries\[18\].fields\[62\]$_DFF_P_/D sky130_fd_sc_hd__sdfxtp_1, which is not a scan data pin

Its first run failed on ``sram_paths_slow``: the session's file and the case's output had the same
name, so the report read its own error message (fixed in ``2d5ac04``). The Gray pointer report
passed with a bound of 6.0 ns and periods of 12.0 and 20.0 ns read through ``$clk_core_period``.

Sign-off
--------

``signoff run signoff/bsync.toml --early build/bsync/3_3_place.def --out
build/signoff/early_sdc15`` at 12.0 ns passed lock, constrained (19 items), exceptions and the
taps, and failed sdc on one item alone, ``target/clk_core: 12 ns (at most 10)``, which the local
period gives. Its exceptions note names ``constraints/bsync_lockups.sdc:15`` among the false paths
inside one clock that the project proves.

``signoff run signoff/bsync.toml --only sdc,constrained,exceptions,clocks,slack --out
build/signoff/sdc15-10ns`` on the final DEF with design.json at 10.0 ns:

===========  ======  ==========================================================================
check        result  note
===========  ======  ==========================================================================
sdc          pass    24 of 24, period_ns 10
constrained  pass    19 of 19, shift included: every output has a delay, east_clk being a clock
exceptions   pass    18 exceptions, 10,533 excepted endpoints
clocks       pass    16 of 16; shift port skew at ss 0.259 ns over 804 port registers
slack        fail    47 of 48; setup in func at ss -1.108 ns (``u_regs.command_data[4]`` to a
                     sequence-table gate copy), a layout built for 12.0 ns read at 10.0 ns
===========  ======  ==========================================================================

Every shift item of the slack check passes: setup 18.392 ns at ss (``u_gearbox.beat_data[37]`` to
``scan_lockup_7_1/D``, now timed against scan_clk alone), hold 0.473, 0.204 and 0.098 ns at ss, tt
and ff on scan data pins, output hold 1.003, 0.485 and 0.297 ns at ``hrdata[28]``. The
``[[timing.port]]`` entry of shift needed no change, since a clock at a port takes no output
budget. Func hold at ff is 0.116 ns on registers and 0.088 ns at ``east_data[43]``.

Not run
-------

The whole sign-off, and its routing, antenna, power and DRC checks, were not run on this layout,
nor its slack check at 12.0 ns; the power stage's rechecks stand for the latter. The sign-off's
record check was not run, and the lockup false path adds an exception (18 in all) and two excepted
endpoints, which it would show.
The equivalence proof, the simulations and ``make final-checks`` were not run. No layout was built
at 10.0 ns past the power stage, whose recheck the 1.4 RTL cannot pass there.
