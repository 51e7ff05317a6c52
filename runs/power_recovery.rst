Power recovery on the 1.1 layout
================================

The stage ``5_4_power`` was added between the shift ECO round and fill, and ``make final`` was
run on a copy of the 1.1 build. Every earlier stamp matched, so only the new stage, fill, the GDS
and the hand-off views were built again. The sign-off was then run on that layout with
``--only power,slack``, and ``make reports``, ``make reports-bad`` and ``make risk-paths`` on the
same database.

Result
------

The repair resized 2,233 cells at a setup floor of 0.35 ns. It added and removed none, and added
no hold cell. Most are buffers and inverters one or two sizes down (``inv_4`` to ``inv_2``,
``buf_4`` to ``buf_2``, ``o21ai_1`` to ``o21ai_0``). The rerouted nets left no router or antenna
violation.

==========================================  ==============  ================
figure                                      1.1             with the stage
==========================================  ==============  ================
sign-off power, workload                    135.4 mW        135.2 mW
sign-off setup, func at ss                  +0.116 ns       +0.122 ns
sign-off hold at ff, func and shift         +0.108 ns       +0.108 ns
stage power at tt, default activity         252.32 mW       245.94 mW
area of the resized cells                   21,062.7 um2    15,608.7 um2
recheck setup, func at ss                   +0.087 ns       +0.175 ns
recheck hold, shift at ff                   +0.066 ns       +0.067 ns
hold cells, share of standard-cell area     2.54%           2.56%
insertion of clk_core at ss, no derates     3.373 ns        3.380 ns
crossing skew clk_core to clk_half at ss    0.551 ns        0.552 ns
==========================================  ==============  ================

The stage's own figure of -2.5% rests on the timer's default activity, which credits the
combinational logic with most of the power (190 of 252 mW). The workload spends most of its
power in the clocks, the registers and the macros, which the stage leaves alone, so the
sign-off saw 0.2 mW, 0.15%. The worst setup path at ss is still the lockup latch
``scan_lockup_7_1``, which the stage did not touch, and the clock figures moved by the resized
registers' pin loads alone.

From the sign-off::

    PASS  slack        48 of 48 items passed, 110 s
    PASS  power        4 of 4 items passed, 296 s
    figures: power_mw=135.2 period_ns=12 setup_slack_ns=0.1216 hold_slack_ns=0.10781
    slack   max   latch setup   0   0.121597   scan_lockup_7_1/D   u_gearbox.slot0_e12[2]$_DFF_P_/Q

From the stage's log and its rechecks::

    power: margin 0.35 ns, 2233 cells resized
    power at tt, default activity: 252.32 mW before, 245.94 after, -2.53%
    recheck func ss_100C_1v60 setup worst 0.175 ns
    recheck shift ff_n40C_1v95 hold worst 0.067 ns

Faults found on the way
-----------------------

The first run with hold cells left free swapped delay cells for ``clkbuf_1``, which the repair
counts as a smaller size. The flow's constraints keep the scan inputs out of hold, so func saw
nothing, and the shift recheck stopped the stage at -1.118 ns at ss (divider to
``u_clk_div.reset_delay`` through SCD). Hold and delay cells are now kept. A later run took the
write enable of ``u_start_rate_a`` to 0.21 ns at ss, over the views' 0.20 ns, by a smaller cell
ahead of the pin's driver. The cell ahead of each SRAM input's driver is now kept, and the
recheck fails on any slew or load limit.

At a floor of 0.25 ns and again at 0.30 ns the repair withdrew its whole result, since it left
more endpoints under the floor than it found (8 against 6, then 6 against 7). The figures of the
stage therefore depend on which floor first stands, and on another layout the stage may change
nothing at all.

Not checked
-----------

Only the power and slack checks of the sign-off were run, so DRC, LVS, antennas, IR drop, the
electrical limits and the equivalence of the routed netlist are unchecked on this layout
(the router and ``check_antennas`` reported no violation). The gate-level simulation was not
run either.
