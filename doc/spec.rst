Nautical-BSYNC specification
============================

Nautical-BSYNC is the burst synchronizer of a dual-polarization spaceborne SAR
receive chip. It takes range lines from the range decimator on the west edge,
multiplies every sample of both polarizations by one phase that deramps the TOPS
azimuth spectrum and moves each burst onto the common Doppler grid, and hands the
result to the block-adaptive quantizer and formatter on the east edge. Tables are
loaded over AHB-Lite from the north, and scan enters and leaves on the south. The
block is one flat hardened partition in sky130 (sky130_fd_sc_hd and the kit's
SRAM macros), clocked at 100 MHz from release 1.5 (83.33 MHz in release 1.4).

Ports, registers, the memory map and every rule that a testbench checks are in
"Nautical-BSYNC interface". The floorplan and power grid are derived in "Floorplan and power grid".

Function
--------

A receive line holds up to 2,048 range samples per polarization, one line per
pulse repetition interval. Samples are grouped in range blocks of 8. A line of a
burst has ``nb`` blocks (2 to 256), set by the burst's sequence entry, so it
carries ``8 * nb`` samples per polarization.

For every range block the phase follows a second-order recursion from line to
line, and within the block the phase is interpolated linearly between the node
of the block and the node of the next block. The same phase is applied to the H
and V samples of one range position.

Number formats
~~~~~~~~~~~~~~

===================  ========  ===================================================
quantity             bits      format
===================  ========  ===================================================
node phase P         32        unsigned fraction of a turn, 2\ :sup:`32` = 1 turn
rate R, curvature C  32        two's complement, turns per line (per line squared)
phase offset         32        as P
rate offset          32        as R
block slope D        32        two's complement, turns per 8 samples
sample phase         35        unsigned fraction of a turn, 2\ :sup:`35` = 1 turn
converter angle      20        unsigned fraction of a turn, 2\ :sup:`20` = 1 turn
cos, sin             16        two's complement, 32,767 close to 1.0
input and output     16 + 16   two's complement I and Q
===================  ========  ===================================================

All phase, rate and curvature arithmetic is modulo 2\ :sup:`32`; the sample phase
is modulo 2\ :sup:`35`.

Phase recursion
~~~~~~~~~~~~~~~

Let a burst use subswath ``s`` with phase offset ``PO`` and rate offset ``RO``,
and let ``n`` count its lines from 0. For every block ``b < nb`` of line ``n``:

* line 0 (reseed): ``P = SP[s][b] + PO`` and ``R = SR[s][b] + RO``, from the start
  phase and start rate tables;
* later lines: ``P = RP[b]`` and ``R = RR[b]``, from the run tables.

The node phase of the block is ``P(b) = P``. The engine writes back
``RP[b] = P + R`` and ``RR[b] = R + C[s][b]``. Blocks at or above ``nb`` are not
read and not written.

Interpolation
~~~~~~~~~~~~~

The slope of block ``b`` is ``D(b) = P(b+1) - P(b)`` modulo 2\ :sup:`32`, read as
a signed number. The last block of a line repeats the slope of the block before
it: ``D(nb-1) = D(nb-2)``. Sample ``k`` (0 to 7) of block ``b`` gets the sample
phase

``phase = 8 * P(b) + k * D(b)`` modulo 2\ :sup:`35`

which is exact: with three more fraction bits no rounding is needed. The
converter angle is the top 20 bits, ``a = phase >> 15``.

Phase to cosine and sine
~~~~~~~~~~~~~~~~~~~~~~~~

One converter serves both polarizations. It is a rotation-mode CORDIC of 16
iterations after an exact quadrant fold, defined to the bit as follows.

1. The quadrant is ``q = a >> 18`` and the residual angle ``r = a mod 2^18``
   (0 to just under a quarter turn).
2. The residual is held in a signed angle register in units of 2\ :sup:`-24`
   turn, 24 bits signed: ``z0 = r * 16``. The vector starts at ``x0 = 318,000`` and ``y0 = 0``,
   both signed 21-bit.
3. For ``i`` = 0 to 15, with ``d = +1`` if ``z >= 0`` and ``d = -1`` otherwise:
   ``x' = x - d * (y >> i)``, ``y' = y + d * (x >> i)``, ``z' = z - d * A[i]``,
   where ``>>`` is an arithmetic shift (toward minus infinity) and ``A[i]`` is
   ``atan(2^-i) / (2 pi) * 2^24`` rounded to the nearest integer.
4. ``c = sat16((x + 8) >> 4)`` and ``s = sat16((y + 8) >> 4)``, where ``sat16``
   clamps to -32,768 and 32,767.
5. The quadrant rotates the result exactly: q = 0 gives (c, s), 1 gives (-s, c),
   2 gives (-c, -s) and 3 gives (s, -c).

The arctangent constants are (the iterations keep x and y within 21 bits and z
within 24 bits, so nothing wraps):

==  ==========  ==  ==========  ==  ==========  ==  ==========
i   A[i]        i   A[i]        i   A[i]        i   A[i]
==  ==========  ==  ==========  ==  ==========  ==  ==========
0   2,097,152   4   166,669     8   10,430      12  652
1   1,238,021   5   83,416      9   5,215       13  326
2   654,136     6   41,718      10  2,608       14  163
3   332,050     7   20,860      11  1,304       15  81
==  ==========  ==  ==========  ==  ==========  ==  ==========

The starting magnitude 318,000 leaves the CORDIC gain (1.64676) below full scale,
so the largest output is about 32,730 and the saturation is a guard only.

Rotator
~~~~~~~

Each polarization has its own rotator. For an input ``I + jQ`` and the pair
``(c, s)`` it forms

``I' = sat16((I*c - Q*s + 2^14) >> 15)`` and
``Q' = sat16((I*s + Q*c + 2^14) >> 15)``

with exact products and sums (rounding half up), so the output is the input
turned by the sample phase.

Sequence, bursts and lines
--------------------------

The scheduler runs a sequence of bursts from a table of ``SEQ_DEPTH`` entries.
``SEQ_LEN`` of them are used, in order, and the sequence repeats. An entry holds:

================  =====  =========================================================
field             bits   meaning
================  =====  =========================================================
SUBSWATH          2      subswath 0 to 2 (3 is refused)
BLOCKS            9      blocks per line, 2 to 256 (others are refused)
LINES             16     burst length in lines, 1 to 65,535 (0 is refused)
OVERLAP_START     12     lines at the burst start tagged as overlap
OVERLAP_END       12     lines at the burst end tagged as overlap
PHASE_OFFSET      32     added to the start phase at reseed
RATE_OFFSET       32     added to the start rate at reseed
================  =====  =========================================================

BLOCKS is stored as ``nb - 1`` in 8 bits, so an entry holds 114 bits.

``SEQ_DEPTH`` is 64. The table depth sets the area most: each entry costs about
282 synthesized cells, 114 of them registers, and the first synthesis at the
slow corner gave 23,475 cells at 32 entries and 32,642 at 64 (run
``seq_depth`` in runs/). 64 is the depth nearest the 36,000 cells first
planned, so the planned size is corrected to about 32,600 synthesized cells
(about 40,000 placed, with scan and repair). Throughput does not depend on the
depth.

The first accepted line start after RUN is set begins a burst with entry 0. A
burst begins with a reseed line and ends after LINES accepted lines; the next
line start then begins a burst with the next entry, and entry ``SEQ_LEN - 1`` is
followed by entry 0. SEQ_LEN is read when the next burst's first line start is
accepted, and an entry at or above it is followed by entry 0. The scheduler
copies the entry's fields when the burst's
first line start is accepted. A table load that rewrites an entry during its own
burst therefore takes effect at the entry's next use.

Line start and samples
~~~~~~~~~~~~~~~~~~~~~~

``west_line_start`` leads the first sample of its line by exactly 8 cycles: when
it is captured at input-register edge T, sample 0 is expected at edge T+8. From
T+8 the line is open until ``8 * nb`` valid samples have been counted.
``west_valid`` may drop inside a line; the sample index counts valid samples
only, and the engine waits for them.

A line start is accepted when RUN is 1, no accepted line start lies in the seven
edges before it, and the open line, if any, has at most 8 samples still to come,
counting the valid samples captured before edge T (those at T to T+7 can still
complete it). A line whose line start was accepted counts as open from T on for
this rule, so RUN cleared during its notice does not stop it.
Such a line start closes the open line at T+8: valid samples before T+8 belong
to the old line, and from T+8 on to the new one. If the old line then still
lacks samples it ends short and SHORT_LINE is set. Any other line start is
ignored and sets LINE_START_IGNORED, except that with RUN at 0 line starts are
ignored without a flag. A valid sample outside an open line is dropped (its
east slot stays invalid), and with RUN at 1 it sets ORPHAN_SAMPLE. A line that
is open when RUN is cleared runs to its end.

Pipeline and latency
--------------------

A sample's latency is counted in clk_core cycles from the edge that loads it into
the west input register to the clk_core edge that coincides with the clk_half
edge launching its beat. Input-register edges that coincide with a rising
clk_half edge carry slot 0 samples, and the next edge slot 1 samples, so every
beat holds two consecutive input cycles whatever the line structure.

====  ==========================================================  ======
edge  stage                                                       cycles
====  ==========================================================  ======
E0    west input register                                         0
E1    sample phase (node plus k times slope)                      1
E8    cos/sin converter output, one copy for each rotator         7
E9    rotator products, each coefficient by its two bytes         1
E10   rotator sums, rounded                                       1
E11   rotator output, saturated                                   1
E12   slot 0 holding register                                     1
E13   slot 1 holding register (slot 1 sample, loaded at E1)       1
E14   clk_half edge launches the beat                             1
====  ==========================================================  ======

The converter's angle chain runs one stage ahead of its vector chain, so that every sign a
vector stage needs is registered:

====  ===============================================================
edge  converter stage
====  ===============================================================
E2    quadrant fold, angle iterations 0 to 4
E3    vector iterations 0 to 6 from a table of their six signs, the
      sign of iteration 6 formed in the same cycle
E4    iterations 7 and 8
E5    iterations 9 and 10
E6    iterations 11 and 12
E7    iterations 13 and 14
E8    iteration 15, quadrant, rounding and saturation
====  ===============================================================

The slot 0 latency is L0 = 14 and the slot 1 latency 13, for every line, burst,
subswath and table state. L0 must be even, because slot 0 is loaded at a
clk_half edge and launched at a later one; a stage added anywhere therefore
costs two cycles, and the limit of 16 leaves exactly one such pair spare. No
slip of clk_half is used.

Line-start notice
~~~~~~~~~~~~~~~~~

The 8 cycles between a line start and its sample 0 cover the scheduler's
decision, the reads of blocks 0 and 1 and the first slope. The SRAM pins are
driven from registers, so a read's address is loaded one edge before the macro
takes it:

====  ===============================================================
edge  step
====  ===============================================================
T     line start in the input register
T+1   acceptance, entry selected (new burst or next line)
T+2   entry fields registered, line_begin
T+3   line attributes registered; block 0 address in the pin registers
      of the run, start and curvature tables
T+4   block 0 read by the macros; block 1 address in the pin registers
T+5   block 0 read data registered; block 1 read by the macros
T+6   P(0) formed (reseed adds the offset); block 1 read data registered
T+7   P(1) formed; block 0 write-back in the pin registers
T+8   slope D(0) registered; sample 0 in the input register
T+9   sample 0's phase, 8 P(0), in the E1 register
====  ===============================================================

Sample 0 needs only P(0). The slope is first used by sample 1, whose phase is
formed at T+10 at the earliest, so the notice closes with one cycle to spare.

The SRAMs give read data after the falling edge; it is registered on the next
rising edge. In steady state the engine works one block ahead: when the first
sample of block ``b`` is taken, it reads block ``b + 2`` and writes it back a
few cycles later. At full rate it therefore needs one read and one write on
each run table, and one read on the curvature table (and at reseed on the start
tables), in every 8 cycles. Table loads and read-back use the other cycles.

Memories
--------

Each SRAM is used through port 0 only. Port 1 is tied off, its select high and its clock held
low by a tie cell. Port 0's clock passes through a clock gate enabled by the macro's select and
by a register of the select from the cycle before, so that the macro sees an edge in each cycle
with an access and in the cycle after each run of accesses, and in no other (Power). The edge
after an access loads csb0 high, since the macro's word-line, sense and write enables are its
registered select with the clock low, and would stay on while the clock rests low.

=====================  ==========  ============================================
instance               macro       contents
=====================  ==========  ============================================
``u_run_phase``        256 x 32    RP[b] of the current burst
``u_run_rate``         256 x 32    RR[b] of the current burst
``u_start_phase_a``    512 x 32    SP of subswaths 0 and 1, address {s[0], b}
``u_start_rate_a``     512 x 32    SR of subswaths 0 and 1
``u_curv_a``           512 x 32    C of subswaths 0 and 1
``u_start_phase_b``    512 x 32    SP of subswath 2, lower half
``u_start_rate_b``     512 x 32    SR of subswath 2, lower half
``u_curv_b``           512 x 32    C of subswath 2, lower half
=====================  ==========  ============================================

The engine has priority on every macro. A table access from AHB that meets an
engine access on the same macro waits, so the engine always reads the word that
was there before the load. The upper half of the subswath 2 macros is not
mapped. The run tables are read-only from AHB. No memory is cleared by a reset.

Memory timing
~~~~~~~~~~~~~

The kit gives both macros a typical view only (TT_1p8V_25C), so every timing figure of a path
into or out of an SRAM is an estimate. Its tables are flat: clock to output 0.339 to 0.529 ns by
load, setup 0.103 ns and hold -0.056 ns on every input, for input slews of 0.00125 to 0.04 ns.
The timer extrapolates beyond 0.04 ns, and with flat tables that keeps the same values.

The only corner data for these memories is that of an older macro from the same compiler in
the kit (``sram_1rw1r_32_256_8_sky130``), with seven views. Its setup (0.165 ns) and hold
(-0.052 ns) are the same in every view, so the compiler characterized its checks at one point
only. Its clock to output at the largest load:

==================  =========  ==============
view                delay ns   ratio to TT
==================  =========  ==============
TT 1.8 V 25 C       0.595      1.00
SS 1.8 V 25 C       0.654      1.10
FF 1.8 V 25 C       0.535      0.90
TT 1.7 V 25 C       0.630      1.06
TT 1.9 V 25 C       0.563      0.95
TT 1.8 V 0 C        0.455      0.76
TT 1.8 V 100 C      7.834      13.2
==================  =========  ==============

The 100 C view is out of line with the others and is not used. The cells of the kit spread far
wider over the block's corners, because those add supply and temperature to process. Delays at
0.1 ns input slew and 0.01 pF, as ratios to tt_025C_1v80:

=========================  ===============  ===============
cell and arc               ss_100C_1v60     ff_n40C_1v95
=========================  ===============  ===============
buf_4, clkbuf_4, nand2_1   1.64 to 1.65     0.71 to 0.73
mux2_1                     1.99             0.61
dfxtp_1, clock to Q        1.91             0.65
dfxtp_1 hold, D rising     2.10 (-0.074)    0.58 (-0.021)
dfxtp_1 hold, D falling    1.71 (-0.109)    0.88 (-0.056)
=========================  ===============  ===============

The hold values in parentheses are in ns, against -0.035 and -0.064 ns at tt. The constraints
take the margins below at every corner, since the timer applies one derate to all the corners
of a session.

* Late derate 1.10 on the delays and setup checks of the macros, and early derate 0.90 on their
  delays: the compiler's own process spread (SS and FF against TT), twice the cells' 5%, which
  is also what the sign-off asks of an instance with a typical view only. It does not cover
  supply and temperature. If the macros slowed like the register (1.91 at ss), read data would
  leave them up to 0.43 ns later than timed and their setup would grow by 0.08 ns. That part
  is held as setup slack at ss, not as derate: with a late derate of 1.90 in place of 1.10 the
  final layout must keep zero slack or more on every path out of and into the macros, in func
  and in shift. The project's SRAM path report judges that on the final layout and is part of
  ``make reports`` (Layout reports, section SRAM paths at the macros' derate). The early derate
  does not bind, since read data leave after the falling edge and are captured on the next
  rising edge.
* Hold uncertainty 0.075 ns on the macro clock pins, in place of the clock's 0.05 ns there. A
  factor below 1 on a negative hold value loosens it, so the hold is held by an uncertainty.
  The register's hold at ff is 0.58 of its typical value at worst, so the macros' -0.056 ns may
  read -0.032 ns at ff, 0.024 ns later than the view, which asks for 0.075 ns (0.05 ns and
  0.024 ns, rounded up). The hold cells that this brings onto the data pins are followed by a
  buffer beside any pin whose slew would pass the limit below.
* Setup uncertainty on the macro clock pins of the largest setup uncertainty of the mode's
  clocks: 0.72 ns (clk_half's) in func, 1.50 ns (scan_clk's) in shift. An uncertainty set on a
  pin takes the place of the clock's there for setup and hold alike, and a timer may count a kind
  that the pin is not given as zero, so the pins are given both. A pin's uncertainty names no
  clock, so it is no clock's less than its own; in func only clk_core reaches the pins, whose
  paths into the macros thus take 0.36 ns more than clk_core's elsewhere. The flow's constraints
  time the pins with clk_core's 0.36 ns, and the sign-off judges the larger figures on the
  layout. Between opposite edges of clk_core the 0.56 ns below applies, as elsewhere. ``make
  memory-uncertainty`` reads the worst setup and hold check into each macro port in both modes
  and holds them to these figures.

The power stage keeps the 1.90 margin while it recovers power (Closure of the known risks,
section Power recovery). It first repairs setup at ss to 0.18 ns with the macros at 1.90, then to
0.41 ns at the constraints' 1.10. At 1.90 the table read-back out of the SRAMs sits near its
margin, and the layout tool took back every recovery call timed that way. The recovery therefore
times the macros at 1.10 and holds every cell on a path into or out of a macro at its size, so
that those paths keep what they had at 1.90, and it calls the recovery at margins 0.05 ns apart
from 0.65 ns, or the worst slack at ss if higher, down to 0.41 ns. The held cells are then freed.
Every later setup repair of the stage, after the slew and load repair and on the new routes (up to
three passes), repairs to both margins, and the stage's recheck reads setup at ss with the macros
at 1.90 as well as at 1.10.

The read paths are half-cycle paths, launched on the falling edge of ``clk0`` and captured on the
next rising edge of clk_core, so the 48 to 52% duty cycle of clk_core (Interface, section Ports)
can take 2% of the period from them. The constraints add that loss as setup uncertainty between
opposite edges of clk_core, 0.56 ns in place of 0.36 ns at 10.0 ns.

Input slew of the macros
~~~~~~~~~~~~~~~~~~~~~~~~

Every data and control input of the macros (``addr``, ``din``, ``wmask``, ``csb``, ``web``) is
held to a transition of 0.20 ns, about the slew of the clock trees' buffers at their clock pins
at ss, which one buf_4 meets on the longest channel wires (about 250 um with the pin, 0.045 pF, 0.21 ns
at ss) and buf_6 or buf_8 with room to spare. The kit's own limit of 0.04 ns on the address and
mask pins is met by no cell at ss (buf_8 gives 0.05 ns into 0.01 pF). Each input ends on a
register in the macro, and at 0.20 ns against 0.04 ns the kit's dfxtp_1 at ss needs 0.04 to
0.07 ns more setup and less hold, which the setup slack above covers. The clock pins are left
to the clock trees and the sign-off's clock check.

Power
-----

Workload power is the sign-off's figure for the testbench's workload run over its traffic window
(215.841 us, 17,987 clk_core cycles), with the macros' clock pins taken from their Liberty and
every other part of each macro counted at the 5.0 mW a macro that the IR-drop target assumes.

The macros' views charge each edge at a clock pin with the same energy whatever the select and
write enable, 9.589 pJ for the 256 x 32 macro and 13.808 pJ for the 512 x 32 macro, at both edges
of both ports. Clocked in every cycle at 10.0 ns, the eight macros' clock pins would draw 40.8 mW (34.0 mW at 12.0 ns), half
of it at port 1, which the block never uses. The RTL accesses the tables as follows during line
traffic:

* each run table twice per 8-sample block, to read RP and RR and to write them back;
* the active subswath's curvature table once per block;
* the start tables once per block on the first line of a burst, where the phase is reseeded;
* AHB loads only between runs in the workload, so none in its window.

With port 1's clock held and port 0's clock gated, a macro draws its clock energy only in the
cycles in which it is selected and at the edge after each run of them. The cycles below are
those with csb low over the workload window, and the runs of them are counted by csb's rises,
from the synthesized netlist's activity (``make sram-clock-power`` on commit ac23493, whose
gated clocks pulse exactly the edges counted):

=====================  =====  ========  ======  ======  ==========  =========
instance               words  selected  edges   share   before mW   after mW
=====================  =====  ========  ======  ======  ==========  =========
``u_run_phase``        256    3605      7195    40.00%  3.196       0.639
``u_run_rate``         256    3605      7195    40.00%  3.196       0.639
``u_start_phase_a``    512    656       1310    7.28%   4.603       0.168
``u_start_rate_a``     512    656       1310    7.28%   4.603       0.168
``u_curv_a``           512    1568      3130    17.40%  4.603       0.400
``u_start_phase_b``    512    225       450     2.50%   4.603       0.058
``u_start_rate_b``     512    225       450     2.50%   4.603       0.058
``u_curv_b``           512    675       1348    7.49%   4.603       0.172
total                                                   34.010      2.302
=====================  =====  ========  ======  ======  ==========  =========

The run tables are selected in 20% of the window's cycles, below the RTL's 25% of line cycles,
because the window also holds the gaps between lines and bursts. Nearly every access stands
alone, so the edge after it doubles the edges. The change saves 17.0 mW at port 1 and 14.7 mW
at port 0, so the release 1.3 base's 119.8 mW (34.2 mW of it at the macros' clock pins by the
sign-off) becomes about 88.1 mW, before the eight clock gates and their enable registers (about
0.1 mW). The project's goal of release 1.4 is 90.0 mW. It keeps 1.9 mW in hand, which covers the two movements
that releases 1.2 and 1.3 showed: the estimate from the netlist's activity differed from the
sign-off by 1.1 to 1.3 mW, and one small change of the clock trees moved the sign-off's figure
by 0.3 mW.

At the 10.0 ns grade of release 1.5 the workload power is estimated from release 1.4's sign-off
breakdown (power check on the release build, flow of ``21f9e5f``, release commit ``c1ad74e``).
The clock, sequential, combinational and macro clock pin groups are dynamic and scale with the
frequency by 12.0 / 10.0 = 1.2. The 40.0 mW that the limits allow the eight macros for
everything but their clock pins is fixed and does not scale. Values in mW:

=========================  ============  ======  ============
group                      1.4, 12.0 ns  factor  10.0 ns
=========================  ============  ======  ============
clock                      17.17         1.2     20.60
sequential                 13.39         1.2     16.07
combinational              14.99         1.2     17.99
macros, clock pins         2.44          1.2     2.93
macros, fixed allowance    40.00         1.0     40.00
total                      87.98         -       97.59
=========================  ============  ======  ============

The macro group of the sign-off (42.44 mW) is split into its clock pins and the fixed allowance.
The retimed RTL adds registers and sizing that this estimate does not hold, so the project's
goal becomes 104.0 mW, about 6.4 mW above it. The standard-cell area goal becomes 600,000 um2,
release 1.4's 572,112 um2 and about 5% for the retimed pipeline. The release build of 1.5 reads
100.80 mW by the sign-off (clock 21.98, sequential 19.21, combinational 16.71, macro 42.90 mW) and
573,349 um2: the 493 registers that the retiming adds lie in the sequential part, 3.1 mW above the
estimate, and the clock part is 1.4 mW above it (Release notes, section Release 1.5).

Clocks
------

==========  ========  ==========================================================
clock       period    source and sinks
==========  ========  ==========================================================
clk_core    10.0 ns   port; datapath, engine, scheduler, tables, all SRAM clocks
clk_half    20.0 ns   divider on clk_core; gearbox output registers, east port
east_clk    20.0 ns   forwarded from the clk_half tree on the east edge
hclk        20.0 ns   port; AHB subordinate, hclk sides of both FIFOs
scan_clk    50.0 ns   port; every register in shift mode
==========  ========  ==========================================================

The table gives the 10.0 ns speed grade of release 1.5, whose clk_core period the design file
states once. Release 1.4 serves the 12.0 ns grade, with clk_core at 12.0 ns (83.33 MHz) and
clk_half and ``east_clk`` at 24.0 ns. hclk and scan_clk are the same in both grades. The setup
uncertainties and the port budgets are locked in ns and kept, because the neighbours' timing
does not scale with this block's clock. clk_core's setup uncertainty of 0.36 ns is therefore
3.6% of its period, above the 3% that the requirements give, and clk_half's and ``east_clk``'s
0.72 ns is 3.6% of 20.0 ns.

clk_core and clk_half are synchronous and timed both ways without exception.
The divider is clocked from the clk_core root beside the root mux, and the
clk_core registers that exchange data with clk_half are delayed in the layout
so that the clk_half leaves land within 0.6 ns of them. The divider's clock pin
is left out of the clk_core skew figure. clk_half is generated on the buffer
after the divider register, and ``east_clk`` is generated on its output port,
which hangs on the clk_half tree like a register. hclk is asynchronous to both.

In shift mode ``test_mode`` selects scan_clk at the three roots (clk_core,
clk_half and hclk). scan_clk's branches to the clk_half and hclk roots are
delayed in the layout so that the three trees arrive within 0.6 ns of each
other, since functional hold checks between the trees still apply in shift.

Clock gates (sky130_fd_sc_hd__sdlclkp, test enable from ``scan_en``) sit on the
sequence-table entries (one per entry), on the table write-data register, on
each rotator's pipeline and on each SRAM's port 0 clock (``u_*.u_clk0_icg``),
75 in the netlist. The SRAMs' port 1 clocks are held low by tie cells and carry
no clock.

Resets
------

``core_rst_n`` resets the clk_core and clk_half logic and ``hresetn`` the hclk
logic. Both are active low.

The core reset enters through a two-flop synchronizer on clk_core and is applied
synchronously, both when it asserts and when it releases. No clk_core register
clears asynchronously (the east registers' power-up clear below aside), so an assertion close to a clock edge cannot leave an
SRAM with a partly cleared address or write enable, and the east registers cannot
capture a half-cleared beat. The SRAM pins are driven from registers that take
an inactive chip select at the first edge that sees the synchronized reset, so
an access loaded before that edge completes whole and no later one starts. Within two clk_core cycles of the synchronizer output
the pipeline is clear, ``east_valid`` is low and the east outputs are zero,
cleared on a clk_half edge; the divider then finishes its high phase and stays
low, so ``east_clk`` never carries a short pulse. After release the divider
restarts with a fixed phase: the first rising clk_half edge comes three clk_core
edges after the synchronizer output releases, and the east registers are
cleared again at that edge. Counted from the port, that edge is the fifth
clk_core edge from the release of ``core_rst_n``, counting as the first the
edge at which the synchronizer's first stage takes the released level. At
power-up the divider can start stopped, so that no clk_half edge occurs during
the reset. The east registers therefore also have an asynchronous clear,
driven by a clk_core register that is set only
while the reset is seen and the divider is stopped. In a reset during operation
they are already zero when it sets, and it releases two clk_core cycles before
the first clk_half edge, so the east outputs still change only at clk_half
edges. The clear is held off in test mode, so that scan shift never clears.

``hresetn`` is released by the AHB system on an hclk edge. It is used directly
in the hclk domain, asynchronous on assertion and timed for recovery and removal
on release, so the first transfer after it is served. Only its copy into
clk_core is synchronized. That copy starts at an hclk register that asserts with
``hresetn`` and releases on the next hclk edge, so that the crossing's bound of
one clk_core period counts from a register and not from the port, whose 10 ns
input delay would leave it no time.

Each domain's reset enters the other domain through a two-flop synchronizer
and clears that side of both FIFOs synchronously. Every received Gray pointer
passes four register stages, two more than the received reset, so the reset is
always seen before the pointer that it cleared. While a side sees the other
side's reset it neither pushes nor pops. A FIFO's pointers clear synchronously,
or asynchronously from the domain's own reset (hresetn in hclk).

A side that sees the other side's reset drops a push rather than holding it,
so that no word from before the reset is delivered after it. This relies on
the core answering a popped command within 22 clk_core cycles; the register
block answers within 10 (a table access waits at most 3 cycles for the engine
and reads back 3 cycles after its grant).

clk_core need not run while ``core_rst_n`` is low, since it comes from a
reference-locked generator that gives no clock before lock or after a loss of
lock, while hclk keeps running. The core reset's assertion therefore reaches
the hclk side without clk_core. The two hclk synchronizers of the core reset
(``u_cmd_fifo.u_sync_write_peer_reset``, whose output the AHB subordinate
reads, and ``u_rsp_fifo.u_sync_read_peer_reset``) carry the core's running
level, and ``core_rst_n`` clears their first stage asynchronously, through a
kit OR gate with ``test_mode`` that holds the clear off in test mode, as the
core's synchronizer is bypassed there. The second stage takes the clear at the
next hclk edge, or the one after if it resolves late, so the logic behind it
sees the reset as a synchronized level. From then on the subordinate refuses
every transfer and ends a waiting one with ERROR, and the response FIFO stays
empty with its read pointer at 0, whatever the clk_core registers hold, also at
power-up. The release passes both stages after ``core_reset`` falls, as before.
It is safe although asynchronous to hclk: ``core_reset`` falls only a clk_core
period after the core's synchronizer takes the released level, so the first
stage's data input still holds the reset when the clear releases, and an hclk
edge that meets the release leaves the stage in reset either way. A low pulse
of ``core_rst_n`` that the core misses can still clear the hclk side, after
which the two sides of the FIFOs disagree until the next reset: the reset
lengths below exclude it.

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - reset
     - what it clears
     - what survives
   * - core_rst_n
     - scheduler, engine, pipeline, gearbox, registers, east outputs, the core
       sides of both FIFOs, the divider
     - sequence table, all SRAMs, the hclk logic
   * - hresetn
     - AHB subordinate, the hclk sides of both FIFOs, a command not yet
       executed by the core
     - everything else in clk_core

Each reset must be held low for at least 300 ns, which is 30 clk_core cycles (25 at 12.0 ns)
and 15 hclk cycles. That covers the synchronizer on either side (3 cycles), the
four-stage pointer path (5 cycles of the receiving clock), the gearbox and the
divider's stop (4 clk_core cycles). clk_core must run for at least the last
300 ns before ``core_rst_n`` is released, since the core clears on its edges.
The two resets may be asserted and released in any order and at any time
relative to each other and to transfers between the clocks.

Crossings
---------

Table loads and read-back cross between hclk and clk_core through two Gray-coded
FIFOs of four words: commands from hclk to clk_core and responses back
(asynchronous FIFOs with Gray-coded pointers, as in "FPGA Debugging from
Guesswork to Science", section 2.3, and "FPGA and DSP System Bus Interface
Design", section 6). Each pointer is synchronized in four stages (two-flop
synchronizer plus two registers). Pointer bits are bounded by ``set_max_delay
-ignore_clock_latency`` at half a clk_core period, because a bound of a whole
period plus launch skew lets two bits of a clk_core pointer arrive out of order.
The FIFO words they qualify are bounded at one clk_core period, and so are the
reset copies, which cross through two-flop synchronizers. At the 10.0 ns grade
the bounds are 5.0 and 10.0 ns. ``core_rst_n`` also clears the first stage of
the two hclk synchronizers of the core reset asynchronously (Resets). Its
release into their reset pins is bounded at one clk_core period for recovery,
so that it reaches them before ``core_reset`` falls, and removal is not timed.

The only other crossing is the synchronous one between clk_core and clk_half:
the gearbox's holding registers feed the clk_half output registers, and the
count of lines sent east returns to the status registers. Both are timed as
ordinary paths with the clk_half tree balanced against clk_core.

Scan
----

Full scan is inserted after the floorplan by the flow: every register, the
synchronizers' first stages included, becomes a scan register, stitched by
location into eight chains from ``scan_in[7:0]`` to ``scan_out[7:0]``, ordered by
clock domain with a lockup latch wherever a chain passes from one tree to another.
No chain ends on a synchronizer's first stage, and no first stage is the last flop
of its tree ahead of a lockup latch, since the latch would then be a second load
of the first stage beside its second stage. The stitch orders by place before the
clock trees are built; the second rule is kept on the routed layout by the shift
round of the ECO, which moves the nearest earlier flop of the same tree in behind
the first stage (``flow/scan_reorder.tcl``). In shift mode ``test_mode`` and
``scan_en`` are 1, scan_clk drives every tree, the reset synchronizers are
bypassed, and ``core_rst_n``'s clear of the hclk synchronizers is held off. In the RTL the scan outputs are driven low.

Scan changes the block's state. In shift ``scan_en`` opens every SRAM clock gate while the
macros' select, write enable, address and write data come from scan registers that carry chain
data, so a shift can write any word of any table. After a shift or a capture every SRAM word,
sequence entry and register is undefined, and the tables, entries and control registers must be
loaded again before RUN is set.

In functional mode ``scan_en`` is 0, so every scan register takes its data
input and the scan inputs (SCD) and the lockup latches carry nothing. The
library's checks on SCD carry no condition on the scan enable, so the functional
constraints remove their hold checks, and the lockup latches' paths into the
functional clocks keep only a one-period bound. Both exceptions rest on the
equivalence proof of the stitched netlist against the RTL with ``scan_en`` held
at 0 (``make ci-equivalence``), which covers every scan input and lockup latch.
Those paths are timed and repaired in shift mode, against scan_clk.

``scan_en`` changes between shift and capture, and a change must reach the scan
enable pin of every scan flop and clock gate before the scan_clk edge that is to
see it. Neither mode times that network, because each holds ``scan_en`` still,
so a report of its own times it at ss_100C_1v60 on the extracted layout and holds
it to the scan_clk period less the scan ports' input budget (Layout reports,
section Scan enable network). The tester must change ``scan_en`` at least
16.091 ns before the next scan_clk edge, which is the latest arrival of a change
at a scan enable pin, counted from the port. It was measured by
``make reports`` on the release build (flow of ``21f9e5f``). With the capturing
clock's latency, the setup time and the clock uncertainty the same run needs
15.767 ns, so the figure from the port keeps a margin.

Verification figures
--------------------

The workload run of the testbench prints

* ``FIGURE samples_per_cycle X``: complex samples of both polarizations leaving
  east, over the clk_core cycles of the lines' input windows (2.0 at full rate);
* ``FIGURE latency_cycles N``: the largest sample latency (14);
* ``FIGURE latency_spread_cycles M``: the maximum minus the minimum, over all
  samples, of latency plus slot index (0 when the latency is fixed).

RTL freeze
----------

The RTL is frozen. Its synthesis sizes the outline at 46% utilization to a die
of 3012.08 x 1890.36 um (5.694 mm2) around a core of 2974.36 x 1852.32 um, so
the aspect ratio is 1.606 with the long side west to east. A later change of the
RTL needs a reason from a report, a review or a failing test.

Compact outline derivative
--------------------------

From release 1.7 the same RTL, netlist, ports, clocks, modes and constraints
also serve a second chip, whose slot is at most 2,700.0 x 1,687.5 um at 1.6:1
within 1%, long axis west to east. The derivative's die is 2697.90 x 1686.36 um
(4.550 mm2) around a core of 2660.18 x 1648.32 um (5783 sites by 606 rows), with
the block's margins. Its four start tables stand turned in columns at the die's
ends (Floorplan and power grid, section Compact outline).

Utilization, by the block's own definition (the scan-inserted netlist's cells
and the SRAMs over the core), is 58.3% in this core. The requirements' 46%
cannot hold in the slot, since the SRAMs alone take 48% of the core: 58.3% is
the derivative's written deviation from the requirements, and the floorplan
stage of the compact outline holds the netlist to 56.7 to 58.7%. Every other
target of the block holds for the derivative, with its own goals for the slot
(die area 4,556,250 um2, width 2,700.0 um, height 1,687.5 um, aspect 1.584 to
1.616) in its sign-off configuration.
