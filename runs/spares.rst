Spare cells in the base layout
==============================

The stage ``3_4_spares`` was added after ``3_3_place`` and ``make THREADS=4 final`` was run on a
copy of the release 1.2 build with the flow of commit ``7d10f26``. Every stamp up to
``3_3_place`` matched, so the spares and every stage from the clock trees on were built again.
The project's checks ran on that layout (``make -k reports reports-bad run-figures final-checks
sim-scan sim-scan-bad``, again after the fixes below), and the sign-off with ``--only
logic,layout`` and with ``--only timing,power,goals,record``.

Results
-------

The layout holds 480 spare cells in 15 islands, 4,404.2 um2 and 2.16 nW of leakage at tt. No
spare is a clock sink, a hold endpoint, a hold cell or a chain member: the clock report finds
the sinks of 1.2 (9,902 clk_core, 170 clk_half, 275 hclk), the hold report the paths of 1.2
(35,588 at each corner), and no figure file, hold-cell list or chain list names a spare.
``make spare-islands`` passed, with the farthest unit cell 367 um from its island. The sign-off
raised nothing on the spares: logic, layout and timing passed, with no entry added to its
configuration.

The 1.2 figures are those of the same reports run on the 1.2 build (``DUMP_DB`` and ``REPORTS``
pointed at a copy of it), which gave the release's figures again.

=========================================  ==================  ==================
figure                                     1.2                 with the spares
=========================================  ==================  ==================
standard cells, taps and fill aside        49,893              50,730 (480 spares)
standard-cell area                         565,635.0 um2       583,019.2 um2
standard-cell area without the spares      565,635.0 um2       578,615.0 um2
hold cells                                 2,828, 14,536 um2   3,161, 16,482 um2
hold share of the standard-cell area       2.57%               2.83% (2.85% without
                                                               the spares' area)
clock cells                                4,098, 50,502 um2   4,207, 51,204 um2
workload power, sign-off                   119.99 mW           120.81 mW
combinational power, sign-off              15.79 mW            16.57 mW
setup, func at ss, sign-off                +0.354 ns           +0.509 ns
hold at ff, sign-off (func, shift)         +0.113, +0.101 ns   +0.111, +0.111 ns
hold, shift at ff, project's report        0.057 ns            0.037 ns
clk_core insertion at ss                   3.304 ns            3.315 ns
skew at ss (clk_core, clk_half, hclk)      0.355, 0.192,       0.359, 0.173,
                                           0.347 ns            0.339 ns
crossing skew at ss (to clk_half, back)    0.266, -0.088 ns    0.318, -0.183 ns
register clock slew, worst                 143.7 ps            142.4 ps
=========================================  ==================  ==================

The spares themselves add 480 cells and 4,404 um2 and no switching power. Every other change
comes from the stages that were built again around the islands: the clock trees, the hold
repairs and the routed ECO placed their cells on another free space and ended elsewhere, with
333 more hold cells. The power recovery stage took its whole result back at each of its four
setup floors (0.25 to 0.40 ns), each time leaving more endpoints under the floor than it found
(WNS 0.223 ns at the floor of 0.25), and only its slew repair changed 22 cells. In the first
build below the same stage resized 2,711 cells for -8,334 um2. So the standard-cell area grew by
12,980 um2 besides the spares (1,946 of it in hold cells and 702 in clock cells), and the
workload power by 0.82 mW, 0.78 mW of it combinational. A trial of the stage on this layout with
floors of 0.45, 0.50 and 0.60 ns took its result back as well.

What broke and how it was fixed
-------------------------------

* The merge of the clock-gate copies for the routed-netlist equivalence stopped on
  ``gate_copy_10_u_seq_table_entries_21__u_icg_u_cell``. A timing repair had rebuilt the copy's
  enable, an AND gate shared with the gate, as a NAND gate and an inverter of the same two nets,
  which is neither a buffer nor an inverter pair::

      merge_gate_copies: gate_copy_10_u_seq_table_entries_21__u_icg_u_cell: GATE from ('net17407', True), its gate's from ('_01099_', False)

  The merge now compares the two cones over the nets where they meet, with the functions of the
  kit's Liberty, up to three gates deep on either side. ``eq-final`` then proved the netlist
  equal to the RTL, with the spares in it, and a copy enabled by a NOR gate of its gate's enable
  stops the merge (``eq-merge-bad``).
* The bad input of the power stage's recheck, 0.5 ns more setup uncertainty on clk_core, left
  +0.038 ns on this layout (func setup at ss +0.538 ns in the recheck), so the recheck passed it
  and ``reports-bad`` failed. It now adds 2 ns, and the recheck stops on it.

A first build with a grid of six columns (13 islands, 420 spares, the farthest unit cell 400 um
from its island) stopped in the power stage's recheck, with shift hold at ff at -0.003 ns on
``east_clk``, the path of 1.2's smallest margin (0.057 ns). Its routed ECO had put one scan_clk
delay cell ahead of the root muxes where 1.2 has two, and the port's shift branch arrived 66 ps
earlier. Its power recovery resized 2,711 cells. The grid was then taken to seven columns, to keep
20 um of the bound for the islands' own spread, and that build is the one above.

Open
----

* The workload power of 120.81 mW misses the 120.0 mW goal (``goals`` fails), and the layout
  keeps smaller margins than 1.2 on the standard-cell area (1,981 um2 against 19,365), on shift
  hold at ff in the project's report, on func hold at ff by sign-off (2 ps), on clk_core's
  insertion and skew, on the crossing skew and on clk_half's skew at ff (0.088 against
  0.077 ns). None of them follows from the spares' own cells. The power recovery takes all or
  nothing, so its result on a changed layout is a matter of chance.
* DRC and LVS were not run on this layout. Of the master pairs that break npc.2 by
  ``scripts/npc_abutment.py``, which no make target runs, none abuts in the final DEF. The function checks, the gate-level check, lock, rebuilt and faults of the sign-off were
  not run either.
