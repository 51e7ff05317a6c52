Nautical-BSYNC interface
========================

This page gives what is seen at the ports and registers of ``bsync``. The
function behind them is in "Nautical-BSYNC specification".

Ports
-----

=================  ===  =====  =========  =============================================
port               dir  width  clock      function
=================  ===  =====  =========  =============================================
clk_core           in   1                 10.0 ns main clock
hclk               in   1                 20.0 ns AHB-Lite clock, asynchronous
scan_clk           in   1                 50.0 ns, shift mode only
core_rst_n         in   1      async      core reset, active low
hresetn            in   1      hclk       AHB-Lite reset, active low
west_valid         in   1      clk_core   sample valid on both polarizations
west_line_start    in   1      clk_core   line start, 8 cycles before sample 0
west_data_h        in   32     clk_core   H sample, {I[15:0], Q[15:0]}
west_data_v        in   32     clk_core   V sample, {I[15:0], Q[15:0]}
east_clk           out  1                 forwarded clk_half, 20.0 ns
east_data          out  128    east_clk   two slots of {V, H}
east_valid         out  2      east_clk   bit 0 slot 0, bit 1 slot 1
east_tag           out  8      east_clk   line and burst tags
hsel               in   1      hclk       AHB-Lite subordinate select
haddr              in   16     hclk       byte address
htrans             in   2      hclk
hwrite             in   1      hclk
hsize              in   3      hclk       only word transfers (2) are served
hburst             in   3      hclk       accepted and not used
hprot              in   4      hclk       accepted and not used
hwdata             in   32     hclk
hready             in   1      hclk       bus HREADY
hreadyout          out  1      hclk
hresp              out  1      hclk       0 OKAY, 1 ERROR
hrdata             out  32     hclk
test_mode          in   1      static     0 in func, 1 in shift
scan_en            in   1      scan_clk   shift enable, also the clock gates' test enable
scan_in            in   8      scan_clk   chain inputs
scan_out           out  8      scan_clk   chain outputs (low in the RTL)
=================  ===  =====  =========  =============================================

clk_core must reach its pin with a duty cycle of 48 to 52%, so that each phase lasts at least
4.8 ns at the 10.0 ns grade. The SRAMs give their read data after the falling edge of their clock,
and the engine registers them at the next rising edge, so these paths have one phase of clk_core
only. How the block is timed for the shorter phase is given in Closure of the known risks, section
SRAM views and input slew.

The timing model of the hand-off keeps no internal path, so chip timing cannot see these half-cycle
paths. Each corner's Liberty therefore states a minimum pulse width of 4.8 ns at ``clk_core``, high
and low, 0.48 of the period, which chip timing checks against the clock at the pin
(Nautical-BSYNC hand-off, section Clocks).

West port
---------

The west port has no backpressure. At every rising clk_core edge the input
register takes ``west_valid``, ``west_line_start`` and both data words. A line
start is a single cycle with ``west_line_start`` high; its sample 0 is expected
8 edges later. ``west_data_*`` is not read while ``west_valid`` is low. The
rules that accept a line start, end a line short or drop a sample are in the
specification's section on line start and samples; their flags are in the ERROR
register below. While the core is in reset the west inputs are ignored.

East port
---------

``east_clk`` is clk_half as it leaves the block. Every output changes only just
after a rising edge of ``east_clk`` and holds until the next one, so the
formatter captures at that next rising edge. A beat is one ``east_clk`` period.

==============  ===============================================================
bits            contents
==============  ===============================================================
east_data       [31:0] slot 0 H, [63:32] slot 0 V, [95:64] slot 1 H,
                [127:96] slot 1 V, each {I[15:0], Q[15:0]}
east_valid[s]   slot s holds an output sample; a slot that is not valid carries
                zero data
east_tag[0]     slot 0 holds the first sample of a line
east_tag[1]     slot 1 holds the first sample of a line
east_tag[2]     burst start: the line is the first (reseed) line of its burst
east_tag[3]     overlap at start: line index below OVERLAP_START
east_tag[4]     overlap at end: line index at or above LINES - OVERLAP_END
east_tag[6:5]   subswath of the burst
east_tag[7]     burst end: the line is the last line of its burst
==============  ===============================================================

Tag bits 7 to 2 describe the line of the newest valid sample output so far,
this beat included (slot 1 is newer than slot 0 of the same beat). They hold
through beats without a valid sample and are zero after reset. OVERLAP_END is
compared without wrap, so OVERLAP_END at or above LINES tags every line.

Slot 0 of a beat holds the sample that entered the input register at the
clk_core edge 14 cycles before the clk_half edge launching the beat, and slot 1
the one that entered 13 cycles before it. A clk_core edge is a clk_half edge
when ``east_clk`` is high after it. The launching edge is the one just before
the formatter's capture edge.

While the core is in reset ``east_clk`` stops low and ``east_valid``,
``east_tag`` and ``east_data`` are zero, from the first ``east_clk`` edge after
the reset is seen, or at power-up within 6 clk_core cycles of the reset's
assertion. Every high and low phase of ``east_clk`` lasts one
clk_core period, also across a reset.

AHB-Lite port
-------------

The subordinate serves single word transfers (HSIZE 2) at word-aligned
addresses. Every NONSEQ or SEQ transfer with HSEL and HREADY high is carried to
the core and answered with wait states until its response returns; a read then
completes OKAY with the word on ``hrdata``. IDLE and BUSY transfers complete
OKAY with no wait state. ``hrdata`` is zero in every cycle except the last cycle
of an OKAY read. An ERROR response takes two cycles (``hreadyout`` low then high,
``hresp`` high in both) and changes nothing, except where the core reset ends a
transfer that is waiting for the core (below).

A transfer gets ERROR when:

* HSIZE is not 2 or the address is not word aligned;
* the address is not mapped, or is in the unmapped subswath 3 window;
* it writes a read-only register or a run table;
* it writes a sequence entry with SUBSWATH 3, BLOCKS outside 2 to 256 or LINES 0,
  or SEQ_LEN outside 1 to SEQ_DEPTH;
* the core is in reset as seen from hclk, which lasts from the second hclk
  edge after the assertion of ``core_rst_n`` at the latest, whether or not
  clk_core runs, until at most 6 hclk cycles after its release (two
  synchronizers, each of which can resolve one edge late). A transfer that
  is waiting for the core when the core reset is seen ends with ERROR and may
  or may not have taken effect, since the core can execute it before its
  synchronized reset asserts and the reset then flushes the response. A
  transfer whose address phase follows the assertion changes nothing.

Every transfer takes effect in the order in which it completes on the bus. A
transfer is served within 40 hclk cycles (the two crossings, up to three engine
cycles on the target macro and the core's decode). From release 1.5 the core
takes the word of a register or sequence entry read in the cycle in which it
executes the read and answers one clk_core cycle later, so such a read waits one
clk_core cycle longer than a write.

While ``hresetn`` is low ``hreadyout`` is high and ``hresp`` low. A transfer
whose address phase is in the first hclk cycle after ``hresetn`` is released is
served normally. A transfer that is in progress when ``hresetn`` asserts may or
may not have taken effect in the core; no later response belongs to it.

Memory map
----------

Addresses are byte addresses on ``haddr[15:0]``; every location is one 32-bit
word.

================  =========  ====  =================================================
range             name       acc   contents
================  =========  ====  =================================================
0x0000 - 0x001F   registers  RW    control and status, below (some read-only)
0x1000 + 16 e     entry e    RW    sequence entry e, 4 words, e below SEQ_DEPTH
0x4000 + 0x400 s  SP[s][b]   RW    start phase, s = 0 to 2, word b
0x5000 + 0x400 s  SR[s][b]   RW    start rate
0x6000 + 0x400 s  C[s][b]    RW    curvature
0x7000            RP[b]      RO    run phase, 256 words
0x7400            RR[b]      RO    run rate, 256 words
================  =========  ====  =================================================

Every other address, including 0x4C00 to 0x4FFF, 0x5C00 to 0x5FFF and 0x6C00 to
0x6FFF (subswath 3), is unmapped.

Registers
~~~~~~~~~

======  ==============  ====  ======  ===========================================
offset  name            acc   reset   fields
======  ==============  ====  ======  ===========================================
0x00    CTRL            RW    0       [0] RUN
0x04    SEQ_LEN         RW    1       [6:0] entries in the sequence, 1 to SEQ_DEPTH
0x08    STATUS          RO    0       [5:0] entry of the current burst,
                                      [8] a line is open (from its sample 0
                                      edge until its last sample or its
                                      close), [31:16] line index within the
                                      burst; entry and index change when a
                                      line start is accepted
0x0C    ERROR           W1C   0       [0] LINE_START_IGNORED, [1] SHORT_LINE,
                                      [2] ORPHAN_SAMPLE
0x10    LINE_COUNT      RO    0       accepted line starts, modulo 2^32
0x14    BURST_COUNT     RO    0       bursts begun, modulo 2^32
0x18    OUT_LINE_COUNT  RO    0       lines whose first sample has left east,
                                      modulo 2^32
0x1C    PARAMS          RO            [6:0] SEQ_DEPTH, [15:8] L0 (14)
======  ==============  ====  ======  ===========================================

Unused bits read as zero and are ignored on write. Writing CTRL with RUN at 1
while RUN is 0 sets the sequence back to entry 0, so that the next accepted
line start begins a burst with it. SEQ_LEN is read when the next burst's first
line start is accepted. An ERROR
flag that is set by the core in the same cycle as a write of 1 to it stays set.
The counters move on the cycle of their event; a read returns the value at the
cycle in which the core executes it.

Counters at a restart (release 1.3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.3 a restart, the write of CTRL with RUN at 1 while RUN is 0, also
clears LINE_COUNT, BURST_COUNT and OUT_LINE_COUNT, so that the counts of each
acquisition start from zero without a read at its start. Nothing else changes,
neither another register or flag nor a port, and the latency and throughput stay
as they are. Release 1.2 and earlier keep counting across a restart.

Let W be the clk_core cycle in which the core executes the restart.

==================  ==========================================================
counter             clear
==================  ==========================================================
LINE_COUNT          at the end of cycle W, so that it reads 0 from W+1 until
                    the next accepted line start is counted
BURST_COUNT         at the end of cycle W, as LINE_COUNT
OUT_LINE_COUNT      at the first clk_half edge after W+1 (the end of W+1 or
                    of W+2), since the counter is in the clk_half domain
==================  ==========================================================

A clear takes priority over an event that is counted at the same edge, so that
the event is lost with the earlier run's counts. A line start accepted at T is
counted at the end of T+1, when the scheduler's notice of it begins.

OUT_LINE_COUNT takes its clear from a clk_core register that loads only at the
clk_core edges between clk_half edges, as the gearbox's beat registers do, so
that nothing that clk_half captures changes at a clk_half edge. The register
loads the restart at the edge that ends W or W+1, whichever falls between
clk_half edges, and the counter clears at the clk_half edge that follows.

Sequence entry
~~~~~~~~~~~~~~

====  ==========================================================================
word  fields
====  ==========================================================================
0     [8:0] BLOCKS, [13:12] SUBSWATH, [31:16] LINES
1     [11:0] OVERLAP_START, [27:16] OVERLAP_END
2     PHASE_OFFSET
3     RATE_OFFSET
====  ==========================================================================

Each word takes effect when it is written, and a refused write of word 0
changes no field. The entries are not reset. Their fields read back as written,
and unused bits read as zero.

Requests that meet
------------------

===================================================  ==============================================
case                                                 outcome
===================================================  ==============================================
table load or read-back on a macro in the same       the load waits; the engine reads the word that
cycle as an engine access                            was there before the load
load of a start or curvature word that a running     the burst uses the new word if the load
reseed line has not yet read                         executes before the engine's read, else the old
entry rewritten during its own burst                 the burst keeps the fields it copied at its
                                                     start; the new fields apply at the next use
SEQ_LEN written during a burst                       read when the next burst's first line start
                                                     is accepted
line start while a line is in its notice or has      ignored, LINE_START_IGNORED set
more than 8 samples still to come
line start while the open line has 8 samples or      accepted; the old line ends at T+8, SHORT_LINE
fewer to come                                        set if it is then incomplete
valid sample with no open line                       dropped, ORPHAN_SAMPLE set while RUN is 1
line start with RUN at 0                             ignored without a flag
write of RUN 0 while a line is open                  the line runs to its end
core flag set and W1C write in the same cycle        the flag stays set
restart in the cycle that counts an accepted line    the clear wins and the line start is not
start or a begun burst (accepted at W-1)             counted; this needs writes of RUN 0 and RUN 1
                                                     in consecutive cycles, which never happens,
                                                     since each access waits for its response
restart at the clk_half edge at which a line's       that line is not counted; OUT_LINE_COUNT
first sample leaves east                             reads 0
line start accepted in W+1, the first cycle with     accepted as entry 0 of a new burst and counted
RUN at 1 after the restart                           once in LINE_COUNT and once in BURST_COUNT
restart while lines of the earlier run are still     those lines leave east as before and each is
in the pipeline                                      counted in OUT_LINE_COUNT if its first sample
                                                     leaves after the clear; drain for L0 cycles
                                                     first where only the new run is to be counted
restart in the first cycle after the core reset      executed as any restart; the counters are
ends                                                 already 0 and stay 0 until their next event
any AHB access while the core is in reset            ERROR, nothing changes
AHB access in progress when core_rst_n asserts       ERROR; may or may not take effect
AHB access in the first cycle after hresetn rises    served normally
AHB access in progress when hresetn asserts          may or may not take effect; its response is
                                                     discarded
core_rst_n and hresetn asserted in any order         each side is flushed; no command or response
                                                     from before either reset is executed or
                                                     returned after it
===================================================  ==============================================

Reset lengths
-------------

``core_rst_n`` and ``hresetn`` must each be held low for at least 300 ns, and
no shorter low pulse of ``core_rst_n`` may occur. clk_core may stop while
``core_rst_n`` is low, and must run for at least the last 300 ns before its
release. The specification's section on resets says what each clears.
