Design review findings
======================

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - A divider clocked as an ordinary clk_core sink at about 3.5 ns puts the
       clk_half leaves at 4.45 to 5.4 ns at ss, past the 4.0 ns insertion target,
       and 0.95 to 1.9 ns after the clk_core gearbox registers, past the 0.6 ns
       crossing skew.
     - high
     - The divider sits on the clk_core root beside the root mux, with the
       clk_half mux beside it; clk_half's tree has three stages fewer than
       clk_core's, which the divider takes up, and the clk_core registers that
       exchange data with clk_half have a branch of their own aimed at it; its
       clock pin is left out of the clk_core skew figure.
     - ``make reports`` (scripts/clock_report.py) at ss and ff over every
       register pair that crosses: 0.266 ns on the final layout of 1.2 (0.551 ns
       in 1.1) and clk_half's insertion 3.255 ns (run record "Clock trees for
       power and area (release 1.2)").
   * - R2
     - With a second synchronizer on hresetn, a write whose address phase follows
       the release is answered OKAY while the subordinate is still in reset and
       is lost.
     - high
     - hresetn is used directly in hclk, timed for recovery and removal; only its
       copy into clk_core is synchronized.
     - Testbench run ``test=bus_reset``: write in the first hclk cycle after
       release, then read back.
   * - R3
     - A 12 ns bound on the response FIFO's read pointer lets bit 0 (late launch,
       long path) and bit 1 (early launch, short path) arrive out of order, so
       hclk reads a pointer value that never existed and pops an unwritten word.
     - medium
     - Pointer bits bounded by ``set_max_delay -ignore_clock_latency`` of 6 ns;
       FIFO words at 12 ns.
     - Sign-off's slack check times every 6 ns pointer bound at each corner;
       ``make reports`` lists each of the 12 pointer bits with its launch
       latency, path delay and slack at ss and ff, and fails on a missing bit
       (``scripts/gray_report.py``, Layout reports; run record "Closure of the
       final layout").
   * - R4
     - The other domain's reset clearing a FIFO side asynchronously under a
       running clock can return a wrong word or leave a register metastable.
     - medium
     - Each reset enters the other domain through a two-flop synchronizer and
       clears that side synchronously.
     - Testbench run ``test=reset_length``: each reset at its minimum length in
       every cycle of a pending transfer, alone and together.
   * - R5
     - An asynchronous clear of the divider 0.2 ns after a clk_half edge gives a
       sub-nanosecond east_clk pulse and east outputs that change inside the
       formatter's hold time.
     - medium
     - The reset reaches the divider and east registers through clk_core; the
       east registers clear on a clk_half edge and the divider finishes its high
       phase and stops low.
     - Testbench run ``test=core_reset``: core_rst_n swept across a clk_half
       period, every east_clk phase one clk_core period long.
   * - R6
     - One blocks-per-line register cannot serve subswaths of 1,600, 2,048 and
       1,800 samples: lines end early or leave samples with no line.
     - medium
     - Blocks per line is a field of each sequence entry, taken at reseed.
     - Testbench runs ``test=workload`` and ``test=sequence`` with 200, 256 and 225
       blocks per line.
   * - R7
     - With 1 block per line the second line's slope reads a run-table word that
       nothing wrote; subswath 3 selects the unmapped half of the b macros.
     - medium
     - Blocks per line 2 to 256 and subswath 0 to 2 only; other entry values are
       refused with ERROR and change nothing.
     - Testbench run ``test=ahb`` (refused loads) and ``test=sequence`` (a burst of 2
       blocks per line).
   * - R8
     - Slot 0 is loaded and launched on clk_half edges, so L0 is even; with a
       2-cycle gearbox one added stage already breaks the budget.
     - medium
     - Gearbox budgeted at 3 cycles, L0 = 14, 2 spare cycles, stages added in
       pairs.
     - Testbench run ``test=lines`` with line starts on both clk_half phases, and
       the FIGURE latency lines of ``test=workload``.
   * - R9
     - In shift at ss scan_clk reaches the clk_core, clk_half and hclk leaves at
       about 3.4, 2.5 and 2.9 ns, and the crossing paths between the trees are
       still checked for hold.
     - medium
     - scan_clk's branches to the clk_half and hclk roots are delayed so the
       trees arrive within 0.6 ns; lockup latches stay.
     - Shift lines of ``make reports`` (scan_clk over the three trees within
       0.468 ns at ss on the release build, flow of ``21f9e5f``) and the
       scan-shift class of the per-class hold report.
   * - S1
     - After six table writes a four-deep command FIFO has both pointers at 6.
       hresetn alone clears the write pointer; if the cleared pointer reaches
       clk_core a cycle before the reset copy does, the core sees 0 against 6,
       takes the FIFO as not empty and re-executes an old command, so a table
       word silently reverts. The same holds for a stale response after
       core_rst_n alone.
     - high
     - Every received pointer passes two more register stages than the received
       reset, so the reset is always seen first; no push or pop while the other
       side's reset is seen.
     - Unit bench ``tb/fifo`` with synchronizers that resolve a random cycle
       late, and testbench run ``test=reset_length`` (table words checked after
       each reset).
   * - S2
     - With an asynchronous core reset, an assertion just before a clock edge can
       clear some address bits of a table load while the write enable is still
       active, so a wrong start-table word is written and survives every later
       burst; the east registers can capture a valid beat with partly cleared
       data.
     - high
     - The core reset is applied synchronously in clk_core and clk_half, and
       every SRAM chip select is inactive while it is asserted. The
       specification states that the tables and sequence entries survive a core
       reset.
     - Testbench run ``test=core_reset`` (tables read back after core resets
       during loads, east beats checked across the reset).
   * - E1
     - The restart decode in the cycle W that executes it, ORed with the restart
       register of W+1, clears OUT_LINE_COUNT in clk_half. Where clk_half rises
       as W begins, that clear changes at clk_half edges: simulation, whose
       clk_half comes from a register, takes it one edge early at the start of
       W, silicon at the end of W+1, so a line leaving east at the end of W+1
       is counted in one and not the other, and timing has a same-edge path
       from clk_core.
     - high
     - A clear request register in clk_core loads the decode or the restart
       register only between clk_half edges, as the gearbox's beat registers
       do, and the counter clears at the clk_half edge after W+1
       (Interface, section "Counters at a restart (release 1.3)"). It costs one register,
       a spare scan flop in the metal-only change.
     - The patched bench's restart runs, whose restarts with lines in flight
       fail on the first patch and pass on the second (run record "Function
       checks of the restart change").
   * - E2
     - A change in metal alone needs gates and a register near the counters,
       whose 96 bits sit beside ``u_regs`` and ``u_gearbox``; spares spread
       evenly leave the nearest OR 300 um or more from most of the pins, and a
       spare flop on a clock leaf counts as a changed tree.
     - medium
     - Islands placed by the units' cells, every unit cell within 400 um of
       one, the island beside ``u_regs`` and ``u_sched`` twice over; the flop
       joins an existing clk_core leaf, which the ECO's frozen check allows by
       name.
     - ``make spare-islands`` on the base; the ECO's sign-off (frozen, equiv)
       and ``make eco-checks`` (Release 1.3 metal-only change; run record
       "Release 1.3 ECO on the base with spares").
   * - G1
     - After a reseed read of ``u_start_phase_a`` the macro sees no clk0 edge
       until the next burst's reseed. In the kit's netlist of the macro
       (``control_logic_rw``) the select is a register loaded at the rising
       clk0 edge, and the word-line, sense and write enables are that select
       ANDed with the inverted clock. With clk0 held low the last row's word
       line therefore stays on, with precharge off after a read and the write
       drivers on after a write. Ungated, the next edge (csb0 high) ends this
       after 6 ns. Gated, it lasts the whole idle: a burst on the start tables,
       every core reset (300 ns or more), and from power-up, with select and
       write enable at random, until the first access. The typical view
       characterizes none of it.
     - medium
     - The gate also passes the edge after each run of accesses (enable is
       !csb or a register of !csb from the previous cycle), so that the macro
       samples csb0 high once after every run and closes the row. The run
       tables see 4 edges in 8 cycles, against 2 without it and 8 ungated, and
       the SRAM clock estimate rises from 1.15 to 2.30 mW (Specification,
       Power).
     - The wrapper check counts exactly one clk0 edge in each cycle with an
       access or just after one and none elsewhere, in every run of ``make
       sim-runs`` and the signoff bench; ``make sim-sram-clock-bad`` stops a
       copy without the closing edge and one with an always-enabled gate.
   * - G2
     - In shift ``scan_en`` opens every SRAM gate, while chip select, write
       enable, address and write data come from scan registers carrying chain
       data. Every scan_clk edge with a macro's csb0 and web0 bits both 0
       writes chain data into that macro. The specification says that the
       tables survive a core reset, but not what they, the sequence entries
       (scan registers) and the control registers hold after a shift or a
       capture.
     - low
     - The specification's section Scan states that every SRAM word, sequence
       entry and register is undefined after a shift or capture and must be
       loaded again before RUN is set.
     - None, a statement of the specification (section Scan). ``make
       sim-scan`` checks the chains only.
   * - G3
     - The plan still counts 67 netlist gates and 16 memory clock pins as
       clk_core sinks (Clocks), and the specification's clock gates exclude
       the SRAMs. The change gives 75 gates, 8 clk0 pins each behind its own
       gate and leaf, and 8 clk1 pins on tie cells, which the timer lists as
       unclocked register pins (``check_setup -no_clock``). The memory floor of
       2.896 ns was set by a clk1 pin (``u_start_phase_b``, 3,303 um) that is
       now tied.
     - low
     - The specification's section Clocks and the sink and floor tables of
       Clocks name the SRAM gates and the tied clk1 pins, and the memory
       floor is taken from the clk0 pins.
     - Clocks, sections SRAM clock gates and Insertion floor, on the release
       build (flow of ``21f9e5f``, ``make final`` and ``make clock-figures``);
       the sign-off's slack and clocks checks pass on it with the clk1 pins
       tied.
   * - T1
     - Every macro gives its read data after the falling edge of clk0, and the
       engine registers them at the next rising edge, so these paths have
       clk_core's low phase only, 5.0 ns at the 10.0 ns grade against 6.0 ns
       at 12.0 ns (this row first named it the high phase). Neither the interface nor the constraints state a duty
       cycle for clk_core, and the constraints take an ideal 50% waveform. On
       the clock stage of the retimed RTL at ss the worst read path keeps
       0.540 ns with the macros' late derate at 1.10 and 0.212 ns at
       1.90 (specification, section Memory timing), so a low phase short by
       more than that fails, and no check would see it. The retiming left these paths as they
       were, and a read captured a cycle later would take the next access's
       data, since reads of one macro follow each other at T+4 and T+5.
     - medium
     - Closed in release 1.6. The interface states a duty cycle of 48 to 52%
       for clk_core, the constraints add 2% of the period (0.20 ns) to the
       setup uncertainty between opposite edges of clk_core (0.56 ns), and the
       hand-off Liberty of every corner states a minimum pulse width of 4.8 ns
       high and low at ``clk_core``, since the timing model hides the paths.
     - Worst setup from the macros' clk0 pins at ss on the clock stage of
       ``37a5146`` (``4_1_cts.odb``, estimated parasitics), at both derates.
       Release 1.6: the sign-off's slack check and the SRAM path report at
       1.90 on the release build (run record "Release 1.6", section Duty
       cycle), ``handoff-check``.
   * - T2
     - Documents still give the 12.0 ns grade where they state a requirement:
       the interface's port table has clk_core at 12.0 ns and ``east_clk`` at
       24.0 ns, the specification's opening says 83.33 MHz, and its section
       Resets converts 300 ns into 25 clk_core cycles (30 at 10.0 ns). The
       specification's notice table also registers the line attributes at
       T+2, where the scheduler does so at T+3 (they are first used at T+7).
     - low
     - Closed. The port table gives the 10.0 ns grade, the opening names it
       beside 1.4's 83.33 MHz, the reset section gives 30 cycles (25 at
       12.0 ns), and the notice table puts the line attributes at T+3.
     - Reading of the documents against ``design.json`` and the RTL, and a
       cycle trace of a reseed line in the simulator (the attributes'
       registers load at T+3).
   * - T3
     - The unit bench of the clock-domain FIFO (``tb/fifo``) runs clk_core at
       a fixed 12.0 ns, so ``make sim-fifo`` and ``make sim-fifo-bad`` do not
       exercise the 10.0 ns grade, where a clk_core pointer can step twice as
       often as hclk samples it.
     - low
     - Closed in release 1.6 (row U7). Before it: the unit bench was one of
       the locked files, so it could not take a period option and ran clk_core
       at 12.0 ns. The FIFO's paths at
       10.0 ns are judged by the locked top-level bench at 10.0 ns and by the
       Gray pointer report on the layout; ``sim-fifo-bad`` now also fails
       copies with a full flag or a response pointer inverted.
     - A copy of the unit bench at 10.0 ns (hclk 18 to 22 ns) passed seeds 1
       to 12 with 158 to 173 resets each, and its bad input (``+reset_lag=2``)
       still failed with a word popped again.
   * - U1
     - The SRAM read paths are half-cycle paths (row T1), and clk_core may
       reach its pin at 48 to 52%. The constraints timed an ideal 5.0 ns low
       phase, and the hand-off timing model keeps no internal path, so neither
       the block's sign-off nor chip timing would see a phase of 4.8 ns.
     - medium
     - Setup uncertainty of 0.36 ns plus 2% of design.json's period between
       opposite edges of clk_core, fall to rise and rise to fall (0.56 ns);
       hold keeps 0.05 ns. Every corner's Liberty states a minimum pulse width
       of 4.8 ns high and low at ``clk_core``.
     - Path listing on the release build (0.560 ns fall to rise, 0.360 ns rise
       to rise); sign-off slack check; SRAM path report at 1.90 (0.426 ns);
       ``handoff-check`` and ``handoff-check-bad``.
   * - U2
     - The least setup slack of release 1.5 by the sign-off is a west port
       whose register stands about 2 mm from its pin, and the clk_core root mux
       stood where the placer left it, so clk_core's insertion and the
       description of where the divider stands depended on the placement.
     - low
     - The root muxes and the divider are set beside their pins before global
       placement. The port registers at the band's edges were built at three
       seeds and not taken: two seeds missed the power goal (104.90 and
       106.31 mW) and the cell area goal, since the trees must reach a register
       column at each end of the band.
     - Run record "Placement with the port registers at their pins, release
       1.6"; the release build and two more seeds (run record "Release 1.6",
       section Spread).
   * - U3
     - The power stage of release 1.5 recovered down to 0.18 ns of setup and
       repaired hold to 0.04 ns, so its release build kept 0.237 ns of setup
       at ss and 0.083 ns of shift hold at ff for about 1.3 mW.
     - low
     - The stage repairs and recovers to 0.41 ns of setup at 1.10 and 0.18 ns
       on the macros' paths at 1.90, and the stage and the ECO rounds repair
       hold to 0.12 ns, each the release's margin by the sign-off (0.35 and
       0.10 ns) plus what the sign-off has read under the stage.
     - Whole sign-off of the release build: setup 0.366 ns at ss in func,
       hold 0.149 ns (func) and 0.136 ns (shift) at ff; the build
       without recovery (run record "Release 1.6", section Margins and the recovery).
   * - U4
     - The run table and several documents stopped at release 1.4: no row for
       the builds of 1.5, the scan shift simulation said not run on the
       release netlist, and figures of the README stood in no run record.
     - low
     - A row for each build of 1.5 and 1.6 that decided something, the scan
       shift simulation quoted with its result lines, the register clock slew
       and the scan_en arrival quoted from their reports.
     - ``runs/runs.csv``; run records "Release 1.5" and "Release 1.6".
   * - U5
     - In shift the east outputs were timed against scan_clk's mean arrival,
       a clock that the formatter never sees, so their hold at the pin, which
       chip timing reads in that mode too, was not checked.
     - low
     - The shift constraints time ``east_data``, ``east_valid`` and
       ``east_tag`` against ``east_clk`` at the pin with func's budgets. The
       sign-off allows a pin entry only in the locked limits, so its port
       check judges the shift budget by the entry for every port.
     - Sign-off ``sdc`` (24 of 24) and ``slack`` in shift on the release
       build; east output hold at ff in shift 0.163 ns.
   * - U6
     - The scan reorder's bad input failed only on a chain list that
       disagreed with the stitched links, so a reorder that stopped moving a
       synchronizer's first stage from ahead of a lockup latch would still
       pass, and the sign-off's crossing check would fail after layout.
     - medium
     - A stitched copy whose links and list agree, with a first stage ending
       a run ahead of a lockup latch, that expects the move; the mismatch case
       stays as a second bad input.
     - ``make scan-reorder-bad``; with the move disabled the first case fails
       (``still ends its run ahead of scan_lockup_0_0``).
   * - U7
     - The FIFO unit bench ran clk_core at 12.0 ns (row T3), so it never ran
       the 10.0 ns grade, where a clk_core pointer can step twice between hclk
       samples.
     - low
     - The bench takes clk_core's period as a plusarg, which make passes from
       design.json; hclk stays drawn from 18 to 22 ns.
     - ``make sim-fifo`` at 10.0 ns (seeds 1 to 8, 161 to 173 resets each);
       ``make sim-fifo-bad`` fails all three bad copies.
   * - U8
     - The top-level bench read hclk's start delay at time 0, before the
       seeded draw, so every seed started hclk 4.0 ns in and met clk_core at
       one phase.
     - low
     - The clock generator waits for the draw, which stays the first number
       after the seed. Runs of the ahb and workload tests with hclk drifting
       against clk_core (19.9 and 20.1 ns) join the project checks.
     - ``+test=sequence`` seeds 1 and 3 start hclk at 16.400 and 15.000 ns;
       ``make sim-drift`` (4 of 4 pass); the sign-off's bench (17 of 17).
   * - U9
     - The plan forwards ``east_clk`` from the clk_half root. The design takes
       it from a clk_half leaf through its port buffer, so it leaves with the
       clk_half registers, and the east outputs need delay cells to keep the
       formatter's 1.0 ns hold at the pin at ff.
     - low
     - Kept, because a clock forwarded from the root would leave about 3 ns at
       ss (1 ns at ff) ahead of the registers that launch the data, which
       moves the window that the formatter sees by the insertion delay over
       the corners. The east outputs' hold cells are repaired in both modes.
     - Release build: ``east_clk`` leaves at 3.335 ns at ss and 1.168 ns at ff, with clk_half's latest register at 3.175 and 1.122 ns (all without derates); east output hold at ff
       0.163 ns in func and 0.163 ns in shift.

Readings
--------

The plan was read against the requirements for failing cases in three directions: area and pin
counts against the floorplan, timing budgets across boundaries and corners, and the clock and
power plans together with the design's own hazards. Its budgets were recomputed, and every fault
found is given above with the case that fails, a fix in the specification and a test or run that
covers it.

======  ========================================================================================
rows    reading
======  ========================================================================================
R1-R9   first reading of the architecture
S1, S2  second reading of the plan
E1, E2  release 1.3 change (a restart clears the counters) and its spare-cell plan
G1-G3   release 1.4 change (each SRAM's port 0 clock gated by its chip select, port 1's clock
        tied low)
T1-T3   release 1.5 retiming for clk_core at 10.0 ns (merge ``37a5146``); the cases of that
        reading which hold are in the section below
U1-U9   release 1.5 build for chip integration, before release 1.6
======  ========================================================================================

The reading of the release 1.4 crossing branch (the 180 clk_core registers that exchange data with
clk_half, on a branch of their own tapped beside the divider) added no row, since every case
worked through its final layout stayed within the specification's skew, insertion, setup and hold
targets at ss and ff.

Retiming for 10.0 ns
--------------------

The retimed RTL registers the converter's output once for each rotator at E8,
the rotators' sixteen-by-eight products at E9, their rounded sums at E10 and the
saturated output at E11, takes a register or entry read at execution and answers
it a cycle later, and selects the sequence table by a one-hot entry register
loaded as the command is taken. The cases below were worked through the RTL of
``37a5146`` at clk_core 10.0 ns and hold, but for the rows above.

.. list-table::
   :header-rows: 1
   :widths: 22 53 25

   * - case
     - what was checked
     - test or run
   * - reseed line, notice of exactly 8 cycles
     - Accepted at T+1, line_begin at T+2, block 0 in the start and curvature
       pin registers at T+3 and read at T+4, block 1 read at T+5, P(0) at T+6
       (start phase plus offset), P(1) at T+7 with block 0's write-back in the
       run tables' pins, D(0) registered at T+8, 8 P(0) in the E1 register at
       T+9 and the first sum with D(0) at T+10. The converter's output for
       sample 0 changes at T+16 (E8), the rotator's at T+19 (E11), the beat
       registers load at T+21 and slot 0 leaves at T+22 (14 cycles).
     - Cycle trace of the RTL in the simulator, values against the tables
       loaded; ``make sim-runs``, 13 of 13 pass, workload latency 14, spread 0,
       2.000 samples per cycle.
   * - back-to-back lines
     - With lines of 4 blocks a line start at T+31 (9 samples to come) is
       ignored and one at T+32 accepted; sample 0 of the second line at T+40
       follows the last sample of the first at T+39 and leaves at T+54 tagged
       as line start and burst end. The old line's last block takes its slope
       and node before the new line's P(1) overwrites them at T'+8, and the old
       line's last write-back is requested at T'-11 at the latest, 13 cycles
       ahead of the new line's first read.
     - Cycle trace in the simulator; ``test=lines`` and ``test=long_burst``
       (lines of 2 and 3 blocks at full rate).
   * - first line after RUN
     - A line start taken in W+1, the cycle after the restart executes, is
       accepted as entry 0 of a new burst and counted once in LINE_COUNT and
       BURST_COUNT.
     - Cycle trace in the simulator; ``test=lines,restart`` and
       ``test=reset_length,restart`` pass at hclk 16.666666 ns.
   * - table access during lines
     - A curvature read that meets the engine's block 2 read at T+9 waits one
       cycle and is granted at T+10; reads return the loaded words. A register
       or entry read executes and is pushed two cycles later, a write one
       cycle later, so a read waits one clk_core cycle more. The register
       block still answers within the 10 cycles that the specification's
       section Resets gives.
     - Cycle trace in the simulator; ``test=ahb`` with seeds 3 and 5.
   * - core reset in mid-line
     - The synchronized reset clears the take pipeline in one cycle, the east
       registers at the next clk_half edge, stops the divider a cycle later and
       holds every chip select high. The new registers carry no reset; a
       cleared valid pipeline stops the rotators' clock gate and the invalid
       slots are zero.
     - Cycle trace in the simulator; ``test=core_reset``,
       ``test=reset_length``.
   * - crossing from clk_core to clk_half
     - The beat registers load at the clk_core edge between clk_half edges
       and the clk_half edge after it launches the beat, so the paths have one
       clk_core period, 10.0 ns. On the clock stage the beat registers into
       the east registers keep 2.297 ns of setup at ss (the worst ends in the
       line counter's adder) and 0.208 ns of hold at ff, and the line count
       into ``response_data``, which now loads in every cycle, 4.896 ns and
       0.250 ns. The clock stage found its 180 crossing registers.
     - Timing of the clock stage of ``37a5146`` (``4_1_cts.odb``) at ss and
       ff with propagated clocks; ``test=lines`` (line starts on both
       clk_half phases).
   * - hclk at half clk_core's rate
     - Each side holds one transfer at a time, so the four-word FIFOs never
       fill and neither side waits on a full one. Table reads during lines
       followed each other every 14 hclk cycles in the trace, against the 40
       that a transfer may take. The Gray pointer bits are bounded at 5.0 ns,
       half the period, with 2.917 ns of slack at ss on the clock stage, and
       the command words keep 3.948 ns into clk_core, where their worst path
       now ends on the entry select register.
     - Timing of the clock stage; ``make sim-fifo`` (12.0 ns, seeds 1 to 8)
       and the copy at 10.0 ns of row T3.
   * - converter and rotator arithmetic
     - The retimed converter against the specification's definition at
       every one of the 2^20 angles, seven cycles after the E1 register, both
       copies alike, and the retimed rotator against the specification's
       formula over two million random cycles with full-scale inputs and
       coefficients mixed in, coefficients at E8 and output at E11.
     - A unit harness of ``bsync_sincos`` and ``bsync_rotator`` in the
       simulator (no difference); sign-off ``coverage`` (99.4% of lines,
       98.9% of branches) and ``mutants`` (26 of 30, control 20 of 20)
       pass.
   * - scan
     - Every one of the 10,840 registers, the new product, converter copy,
       entry select and response registers included, is a scan register, in
       eight chains of 1,355 flops with 2 lockup latches. The new rotator
       registers sit behind the rotators' clock gates, whose test enable is
       ``scan_en``. A pattern shifted through the stitched placement leaves
       every chain after exactly 1,355 cycles in the two-state and the
       four-state run. Shift timing was not judged: its hold is repaired by
       the stage after the clock stage, which was not run.
     - ``make sim-scan`` pointed at a netlist written from ``3_3_place.odb``
       with its chain list; ``test=test_mode``.
   * - equivalence
     - The stitched netlist equals the RTL with ``scan_en`` at 0: 866 compare
       points, 173 outputs and 468 macro pins, over 10,915 storage cells in
       the RTL (10,840 registers and 75 clock gate latches) and 10,917 in the
       netlist (the 2 lockup latches), in 105 s.
     - ``make ci-equivalence`` on ``37a5146``.
