# Nautical-BSYNC

Nautical-BSYNC is the burst synchronizer of a dual-polarization spaceborne SAR
receive chip. It multiplies every range sample of both polarizations by a phase
that deramps the TOPS azimuth spectrum and moves each burst onto the common
Doppler grid, two complex samples per clk_core cycle at 83.33 MHz, and hands the
result to the formatter through a 2:1 gearbox on a forwarded half-rate clock.
Phase tables are loaded over AHB-Lite. The block is one flat hardened partition
in sky130 (sky130_fd_sc_hd) with eight SRAM macros and SEQ_DEPTH = 64 sequence
entries.

![final layout of release 1.4](runs/pictures/release-1-4.png)

**Status: release 1.4 (doc/release.rst), signed off.** `make signoff` in a
fresh clone of the release commit `c1ad74e` says SIGNOFF PASS (30 checks,
lock and record 21 of 21 included), and every project check passes; the
whole `signoff run --record` on the release build said SIGNOFF PASS too
(doc/release.rst, section Release run). Release 1.4 folds
release 1.3's restart clear into the RTL, clocks each SRAM's port 0 only in the
cycles with an access and the one after each run of them, with port 1's clock
tied low, which takes the workload power from 119.82 to 87.98 mW against the
project's goal of 90.0 mW, and hangs the 180 clk_core registers that exchange
data with clk_half on a crossing branch of their own, with a repeater at each
region's centroid and no delay cell on their clock paths. Every figure below
comes from the release build, made by `make final` at 8 threads with the flow
of commit `21f9e5f` (run m of runs/release_1_4.rst), and from the whole
`signoff run --record` on it, unless the row names another run. Release 1.3
(`26b5414`, not signed off), 1.2 (`7f5a697`, signed off), 1.1 and 1.0 are
described in doc/release.rst too.

## Targets and results

| target | limit | 1.3 base | 1.4 | run |
|---|---|---|---|---|
| throughput | 2 samples per cycle | 2.000 | 2.000 | bench `test=workload` |
| latency | at most 16, constant | 14, spread 0 | 14, spread 0 | bench `test=workload`, also on the routed netlist |
| restart clears LINE_COUNT, BURST_COUNT, OUT_LINE_COUNT | release 1.3 function | ECO layout only | 12 of 12 bench runs on RTL, 3 gate-level runs on the routed netlist | signoff `bench`, `gatesim`, `make final-checks` |
| power, workload (project goal) | at most 90.0 mW (119.0 in 1.3) | 119.82 mW | 87.98 mW | signoff `power`, `goals` |
| SRAM clock pins, workload | estimate 2.30 mW (doc/spec.rst, Power) | 34.15 mW | 2.44 mW | signoff `power` breakdown |
| clock power, workload | - | 16.46 mW | 17.17 mW | signoff `power` breakdown |
| standard-cell area (project goal) | at most 585,000 um2 | 568,528 um2 | 572,112 um2 (3,876 of it spares) | signoff `goals` |
| setup, ss, func and shift | 0 ps | +0.452 ns, +12.72 ns | +0.420 ns, +12.47 ns | signoff `slack` |
| hold, ss/tt/ff, func and shift | 0 ps | +0.116 ns worst (shift, ff) | +0.120 ns worst (shift, ff); table below | signoff `slack`, `make reports` |
| hold buffers | under 8% of cell area | 1.83% | 2.52% (3,042 cells, 14,399 um2) | `make reports` |
| skew in each domain, func and shift | 0.6 ns | 0.353 clk_core, 0.359 hclk, 0.163 clk_half, 0.360 scan_clk at ss | 0.370 clk_core, 0.333 hclk, 0.421 clk_half, 0.468 scan_clk at ss | `make reports` |
| skew clk_core to clk_half at the crossing | 0.6 ns | 0.271 ns, -0.137 ns back, at ss | 0.345 ns, -0.174 ns back, at ss | `make reports` |
| no delay cell on a crossing register's clock path | project check | 162 of 179 wait, failed | 0 of 180 wait | `make reports` (crossing) |
| insertion at ss, clk_core and hclk | 3.5 ns | 3.281 ns, 1.447 ns | 3.232 ns, 1.426 ns | `make run-figures` |
| insertion at ss, clk_half from clk_core's port | 4.0 ns | 3.247 ns | 3.351 ns | `make run-figures` |
| register clock slew at every corner | 150 ps | 141.6 ps (tt) | 142.5 ps (tt) | signoff `clocks` |
| Gray pointer bits, hclk and clk_core | 6 ns | all 12 bits within it | all 12 bits within it | `make reports` |
| SRAM input slew | 0.20 ns (run-time views) | 0.175 ns at ss | 0.150 ns at ss | `make reports` |
| scan_en network, latest arrival from the port at ss | 40 ns (50 ns less the 10 ns port budget) | - | 16.091 ns | `make reports` (scan enable) |
| no scan chain ends on, or runs from a first stage into a lockup latch | signoff `crossings` | passed | passed, after the scan reorder of the ECO's shift round | signoff `crossings` |
| static IR drop | 3% per rail | 0.471% | 0.348% (6.26 mV) | signoff `ir` |
| equivalence | netlist equal to its RTL | 10,330 registers | 10,347 registers, 468 macro inputs | signoff `equiv`, `make final-checks` |
| outline | 1.6:1, 46% | die 3012.08 x 1890.36 um | the same | floorplan stage, doc/floorplan.rst |
| coverage | 90% lines and branches | 99.4%, 98.9% | 99.4%, 98.9% | signoff `coverage` |
| mutants | 26 of 30, 14 of 20 control | 27 of 30, 20 of 20 | 26 of 30, 20 of 20 (the fourth survivor only adds SRAM clock edges) | signoff `mutants` |
| antenna, DRC | no violation, no marker | clean | clean, with the route mend stage's two listed remedies | signoff `antenna`, `routing`, `drc` |
| LVS | clean | 209 of 209 items | 198 of 198 items | signoff `lvs` |

The worst hold slack per mode and corner, from the sign-off's slack check and
from the project's hold report (`make reports`), which times ss and ff only:

| mode | corner | sign-off | project's report | 1.2, sign-off / report |
|---|---|---|---|---|
| func | ss | +0.537 ns | 0.521 ns | +0.450 / 0.489 |
| func | tt | +0.230 ns | not timed | +0.227 |
| func | ff | +0.123 ns | 0.118 ns | +0.113 / 0.120 |
| shift | ss | +0.522 ns | 0.298 ns | +0.450 / 0.269 |
| shift | tt | +0.229 ns | not timed | +0.220 |
| shift | ff | +0.120 ns | 0.080 ns | +0.101 / 0.057 |

Insertion figures are without the 5% late derate, as the targets are judged,
and skews are the clock report's on derated arrivals. Paths through the SRAMs
rest on their typical-only views, derated by 10%, and are estimates.

Closed in 1.4: the restart clear in the RTL, with its request register an
ordinary scan register; the SRAM clocks (doc/spec.rst, sections Memories and
Power; doc/design_review.rst, G1 to G3), with a wrapper check and a bench
check that each clk0 edge comes in a cycle with an access or just after one;
the power goal; the crossing check, with every skew within 0.5 ns at ss and ff
in both modes after the crossing branch's third attempt
(runs/crossing_1_4.rst); the sign-off's crossings item, by a scan reorder on
the routed layout that moves a second stage in behind the one synchronizer
first stage that ended its run ahead of a lockup latch; a report of the scan_en
network with the tester's wait in the specification; the power stage's
margins derived from committed runs, and a mend step after its func round;
the clock ECO's slew steps; spare islands placed by the units' medians with a
derived reach and mix; the clock document written once; the 1.3 records
corrected (doc/release.rst, section Release 1.3). Every target of the table
above is met.

Open (signoff/pending, the project's own rows; the sign-off has none): hclk's
skew margin, short of 1.1's; and the margins under release 1.2's (clk_half's
skew and insertion, the shift and crossing skews, hclk's insertion, the
output setup at `east_clk` in shift, func hold at ff in the project's report,
SRAM input slew, cell area), each with its cause. Weaknesses: the route mend
stage's two remedies (a diode on one met4 net, an mcon keep-out on one spare
tie net) name this layout's nets, because the layout tool's antenna check
counts a diode's listed gate area as gate area and its router does not keep
its vias off a cell's own cuts, so a rebuilt layout with other routes must
be read again by the sign-off's routing and antenna checks (doc/closure.rst);
the flow's clock results move a lot with small netlist or chain changes
(clk_core's skew at ss ranged over 0.37 to 0.68 ns among this release's
builds); the estimate reads 1.1 to 1.4 mW above the sign-off; three mutants
survive that the ports cannot reach, and a fourth that only adds clk0 edges
in idle cycles survives the sign-off's mutant runs, whose bench may not reach
inside the design, while the project's bench check stops it (`make
sim-sram-clock-bench-bad`); a drawn mutant that loads the clear request at
clk_half edges changes only timing; a LINE_COUNT or BURST_COUNT event in the
restart's own cycle cannot be made from the bus and is checked in the model's
tests only; the power stage's recheck reads the shift hold at `east_clk`
against the late scan_clk reference, which leaves its 0.04 ns margin tight in
shift; hold cells are charged to a class by estimate; the LEF obstructs all
of met5; every SRAM timing figure rests on the kit's typical-only views.

## RTL freeze

The RTL was frozen at commit `0eb1baa`. Its synthesis sizes the outline at
46% utilization to a die of 3012.08 x 1890.36 um (5.694 mm2) with a core of
2974.36 x 1852.32 um (1.606:1), which later releases keep. A later RTL change
needs a reason from a report, a review or a failing test: release 1.4 changed
it for the restart clear of release 1.3 and for the SRAM clock power that the
sign-off's power breakdown showed.

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | specification, interface, floorplan and power grid, clocks, layout reports, closure of the known risks, hand-off, design review, release notes |
| rtl/ | SystemVerilog, one module per file |
| model/ | bit-exact Python reference model and its tests |
| tb/ | self-checking top-level testbench, FIFO unit bench, scan shift bench |
| tests/cases/ | vectors written by the model, bad inputs of the project's checks |
| constraints/ | SDC by clock and interface, per mode (func, shift) |
| flow/ | Tcl flow library, one file per stage |
| scripts/ | the project's own checks and pictures |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |
| signoff/ | sign-off configuration, locked limits, open items |
| runs/ | run table, run records and pictures |

## Use

The project needs the installed `signoff` command (the sign-off), the tools
listed in tools/README.rst, OpenROAD, Verilator, KLayout, Python 3 with pytest,
and the sky130A PDK in `$PDK_ROOT`. `build/` may be a link to a cache folder.

    make ci            # the test command: model tests, bench, mutants, coverage,
                       # simulations, flow through placement, equivalence, early sign-off
    make final         # RTL to GDS and the hand-off views in build/bsync/handoff
    make signoff       # the whole sign-off and the project's own checks
    make clock-figures # each clock tree's latest sinks and paths, per mode and corner
    make activity      # the workload's switching activity for the power estimates
    make run-figures   # clock cells, slack, workload power and clock figures of the final layout
    make clock-picture PICTURE_STAGE=4_1_cts   # a stage's clock nets as a picture

.ci/run installs pytest and runs `make ci`.
