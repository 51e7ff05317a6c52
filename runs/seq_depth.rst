Sequence-table depth
====================

The first synthesis counts the cells at the slow corner (ss_100C_1v60, the SRAMs' typical views
last, wire estimates from the LEF, registers kept one for one with the RTL) for four values of
``SEQ_DEPTH``, on the RTL as committed with the AHB unit and the FIFOs.

=========  ======  =========  ===========================  ==================
SEQ_DEPTH  Cells   Registers  Cell area (um2, no SRAMs)    Clock estimate
=========  ======  =========  ===========================  ==================
16         19,084  4,856      213,233                      0.27 ns short
32         23,475  6,680      269,446                      0.27 ns short
48         28,025  8,504      326,036                      0.27 ns short
64         32,642  10,328     380,638                      0.27 ns short
=========  ======  =========  ===========================  ==================

Each entry costs 282 cells, of which 114 are registers, and 3,490 um2. The rest of the design is
about 14,600 cells. The largest depth, 64, comes nearest the planned 36,000 and still falls
3,358 short, so ``SEQ_DEPTH`` = 64 is proposed and the specification's planned size becomes
about 32,600 cells. Nothing is added to reach the plan.

The clock estimate is synthesis's own, before any buffering. Its latest path is a Gray pointer
bit of ``u_cmd_fifo`` into its synchronizer, which the constraints bound at 6 ns and which the
layout's timer finds 4.4 ns inside that bound, so the figure says little about the datapath.
Wide nets of the sequence table (up to 2,048 loads at depth 64) are left to layout for buffering.

An earlier count on a copy of the RTL, taken before ``bsync_ahb`` had its final ports, gave
32,643 cells at depth 64; the committed RTL gives one cell less.

Placed at depth 64, the scan-inserted netlist takes 0.445 mm2 and the core becomes
2973.90 x 1852.32 um at 46%, wide enough for four tall SRAMs in the south row.
