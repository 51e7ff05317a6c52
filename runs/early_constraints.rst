Constraints against the early sign-off
======================================

The placed depth-64 trial layout was run through ``signoff run --early`` with a configuration of
the two modes (func and shift) and the SDC files of ``constraints/``. Three rounds settled how
ports without a budget of their own are constrained.

The first round gave every input and output a delay, in shift mode on scan_clk, and gave
``core_rst_n`` a zero input delay on clk_core beside its max delay. The ``sdc`` check then
refused every delay for which no ``[[timing.port]]`` entry gives a budget::

    fail input_delay/func: core_rst_n: no [[timing.port]] gives input_ns (the SDC has [0, 0] ns ...)
    fail output_delay/func: scan_out[0], scan_out[1], scan_out[2] and 5 more: no [[timing.port]] gives output_ns
    fail input_delay/shift: core_rst_n, haddr[0], haddr[10] and 128 more: no [[timing.port]] gives input_ns
    fail output_delay/shift: east_clk, east_data[0], east_data[100] and 178 more: no [[timing.port]] gives output_ns

The second round left those delays out. The ``constrained`` check then required a delay on every
port in shift mode, and ``east_clk`` became an unconstrained endpoint there, while ``core_rst_n``
passed on its max delay alone (``note: timed by set_max_delay alone, with no port budget``).

The third round keeps the delays of shift mode and of ``scan_out`` in func mode, drops the input
delay of ``core_rst_n``, and adds two port entries to the configuration: ``scan_out*`` in func
with ``output_ns = [0.0, 1.0]``, and ``*`` in shift with ``input_ns`` and ``output_ns`` of
``[0.0, 10.0]``, a fifth of scan_clk's period. A budget of 0 ns for ``scan_out`` was refused
(``max above 0``), hence the 1.0 ns.

========================  =============  ===================  ==========  ===================
Round                     constrained    sdc                  exceptions  verdict
========================  =============  ===================  ==========  ===================
1, delays everywhere      pass 19/19     fail 20/24           pass 3/3    FAIL
2, no budgetless delays   fail 16/19     fail 21/24           pass 3/3    FAIL
3, budgets added          pass 19/19     pass 24/24           pass 3/3    PARTIAL (best early)
========================  =============  ===================  ==========  ===================

The project's ``signoff/bsync.toml`` needs those two port entries, the run-time LEF copies of the
SRAMs under ``[[macro]]``, and the scan ports under ``[[inserted]]``, for the third round's result.
The flow's own check (``make ci-flow``) counts an endpoint that a max delay alone bounds as
constrained, as sign-off does.

A later look at the paths between hclk and clk_core in func mode found one that no crossing
constraint covered: from the lockup latch of chain 0, which hands the chain from the hclk tree
to clk_core, into the scan input of the next flop, timed as a plain synchronous path
(``u_engine.source_pin_address[0][6]$_DFF_P_/SCD``, slack 0.51 ns). Case analysis on
``scan_en`` does not close the scan input's setup check. ``constraints/bsync_lockups.sdc`` now
bounds every path from a lockup latch into a functional clock at 12 ns, without hold, and is
read by the func mode and by the flow after stitching. The early run stayed PARTIAL with
16 exceptions, all matching paths.

The same run on the committed RTL at depth 64 again passed lock, constrained (19 of 19),
exceptions (3 of 3), sdc (24 of 24) and placement, for SIGNOFF PARTIAL.
