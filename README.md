# Nautical-BSYNC

Nautical-BSYNC is the burst synchronizer of a dual-polarization spaceborne SAR
receive chip. It multiplies every range sample of both polarizations by a phase
that deramps the TOPS azimuth spectrum and moves each burst onto the common
Doppler grid, two complex samples per clk_core cycle at 83.33 MHz, and hands the
result to the formatter through a 2:1 gearbox on a forwarded half-rate clock.
Phase tables are loaded over AHB-Lite. The block is one flat hardened partition
in sky130 (sky130_fd_sc_hd) with eight SRAM macros and SEQ_DEPTH = 64 sequence
entries.

![final layout of the 1.3 base](runs/pictures/release-1-3-base.png)

**Status: release 1.4 in progress, not signed off.** The main tree now holds
release 1.3's restart clear in the RTL, model, vectors and bench (doc/interface.rst,
section "Counters at a restart (release 1.3)"), and its layout has not yet
been built; the figures below are those of release 1.3 (commit `26b5414`,
flow of `68f08ec`), whose base and ECO layout missed the project's power goal
of 119.0 mW (119.82 and 119.85 mW) and read SIGNOFF OPEN (doc/release.rst).
Every figure below comes from the layouts that `make final eco-final` built
with the flow of commit `68f08ec` and from the whole `signoff run --record` of
each configuration on them (runs/release_1_3.rst, runs/eco_1_3.rst), unless
the row names another run. Releases 1.2 (`7f5a697`, signed off), 1.1 and 1.0
are described in doc/release.rst too.

## Targets and results

| target | limit | base | ECO layout | run |
|---|---|---|---|---|
| throughput | 2 samples per cycle | 2.000 | 2.000 | bench `test=workload` |
| latency | at most 16, constant | 14, spread 0 | 14, spread 0 | bench `test=workload`, also on the routed netlists |
| restart clears LINE_COUNT, BURST_COUNT, OUT_LINE_COUNT | release 1.3 function | not in the base (1.2 function) | 12 of 12 bench runs, restart runs included, on RTL and routed netlist | signoff `bench`, `gatesim`, `make eco-checks` |
| power, workload (project goal) | at most 119.0 mW | **119.82 mW, missed** | **119.85 mW, missed** | signoff `power`, `goals` |
| clock power, workload | - | 16.46 mW | 16.46 mW | signoff `power` breakdown |
| standard-cell area (project goal) | at most 585,000 um2 | 568,528 um2 (4,404 of it spares) | 568,528 um2 | signoff `goals` |
| setup, ss, func and shift | 0 ps | +0.452 ns (func), +12.72 ns (shift) | +0.452 ns, +12.72 ns | signoff `slack` |
| hold, ss/tt/ff, func and shift | 0 ps | +0.116 ns worst (shift, ff); table below | +0.116 ns (shift, ff) | signoff `slack`, `make reports` |
| hold buffers | under 8% of cell area | 1.83% (2,096 cells, 10,429 um2), 1.85% of the area without the spares | 1.83% | `make reports` |
| skew in each domain, func and shift | 0.6 ns | 0.353 clk_core, 0.359 hclk, 0.163 clk_half, 0.360 scan_clk at ss | the same | `make reports` |
| skew clk_core to clk_half at the crossing | 0.6 ns | 0.271 ns, -0.137 ns back, at ss | 0.271 ns, -0.139 ns | `make reports` |
| insertion at ss, clk_core and hclk | 3.5 ns | 3.281 ns clk_core, 1.447 ns hclk | the same | `make reports` |
| insertion at ss, clk_half from clk_core's port | 4.0 ns | 3.247 ns | 3.247 ns | `make reports` |
| register clock slew at every corner | 150 ps | 141.6 ps (tt) | 141.6 ps | signoff `clocks` |
| no delay cell on a crossing register's clock path | project check | **162 of 179 wait, failed** | **163 of 180 wait (the request register too), failed** | `make reports` (crossing) |
| Gray pointer bits, hclk and clk_core | 6 ns | all 12 bits within it | the same | `make reports` |
| SRAM input slew | 0.20 ns (run-time views) | 0.175 ns at ss | the same | `make reports` |
| static IR drop | 3% per rail | 0.471% (8.5 mV) | 0.471% | signoff `ir` |
| metal-only change | only met1 to met4 and vias, spares only | - | 0 cells added, removed, moved or resized; 12 spares; 71 nets rerouted | signoff `frozen` |
| equivalence | netlist equal to its RTL | 10,330 registers | 10,331 registers, against the patched RTL | signoff `equiv`, `make final-checks`, `make eco-checks` |
| outline | 1.6:1, 46% | die 3012.08 x 1890.36 um, 49.2% final | the same | floorplan stage, doc/floorplan.rst |
| coverage | 90% lines and branches | 99.4% lines, 98.9% branches | 99.4%, 98.9% (patched RTL) | signoff `coverage` |
| mutants | 26 of 30, 14 of 20 control | 27 of 30, 20 of 20 | 27 of 30, 20 of 20 | signoff `mutants` |
| DRC | no marker | no marker | no marker | signoff `drc` |
| LVS | clean | 209 of 209 items | 209 of 209 items | signoff `lvs` |

The worst hold slack per mode and corner, from the sign-off's slack check and
from the project's hold report (`make reports`), which times ss and ff only,
on the base (the ECO layout differs by under 1 ps):

| mode | corner | sign-off | project's report | 1.2, sign-off / report |
|---|---|---|---|---|
| func | ss | +0.527 ns | 0.571 ns | +0.450 / 0.489 |
| func | tt | +0.249 ns | not timed | +0.227 |
| func | ff | +0.134 ns | 0.141 ns | +0.113 / 0.120 |
| shift | ss | +0.430 ns | 0.141 ns | +0.450 / 0.269 |
| shift | tt | +0.208 ns | not timed | +0.220 |
| shift | ff | +0.116 ns | 0.017 ns | +0.101 / 0.057 |

The project's report is lower in shift because its worst path there is the
`east_clk` output, which it times against the late arrival of scan_clk's
reference register where the sign-off takes the early one ("Layout reports",
section "Differences from the sign-off"). Insertion figures are without the 5%
late derate, as the targets are judged, and skews are the clock report's on
derated arrivals. Paths through the SRAMs rest on their typical-only views,
derated by 10%, and are estimates.

Closed: the release 1.3 function as a metal-only ECO on the base's routed
database, with only spare cells (12 of 480) and wires on met1 to met4, proved
equal to the patched RTL and checked by the patched bench on RTL and routed
netlist, scan shift through all eight chains and the project's reports
(doc/eco.rst); the spare islands (doc/floorplan.rst, doc/handoff.rst); the
power stage repairs and rechecks both modes at ss, tt and ff with margins
derived from the flow-to-sign-off differences; clock cells found by query
everywhere; the clock stage's and the ECO's figures derived from committed
runs (doc/clocks.rst; the flow keeps 1.2's values, since the derived ones cost
setup or skew margin in their runs), and the clock plan's wire model
calibrated to the built trees; the records' clock-power attribution. Every target of the table
above is met but those marked missed or failed.

Open (signoff/pending): the power goal of 119.0 mW on both layouts, after
three attempts (runs/release_1_3.rst), limited by the SRAMs' clock pins (34.2
mW whatever their selects) and the macros' fixed 40.0 mW; the crossing check,
since 162 of the 179 crossing registers still wait on delay cells, as they did
in 1.2, and a crossing branch of all of them without pads left clk_core's
skew at 0.44 to 0.56 ns (runs/clock_trees_1_3.rst); hclk's skew margin, short of 1.1's;
and the base's margins that are smaller than 1.2's (hold in shift at ss and tt
and in the project's report, hclk insertion and skew, clk_half skew at ff,
the crossing back to clk_core, SRAM input slew, cell area). Weaknesses: the estimate reads 1.1
to 1.3 mW above the sign-off; three mutants survive that the ports cannot
reach, and a drawn mutant that loads the clear request at clk_half edges
changes only timing, which no bench run sees; a LINE_COUNT or BURST_COUNT
event in the restart's own cycle cannot be made from the bus and is checked in
the model's tests only; hold cells are charged to a class by estimate; the LEF
obstructs all of met5; every SRAM timing figure rests on the kit's
typical-only views.

## RTL freeze

The RTL is frozen as of commit `0eb1baa`. Its synthesis sizes the outline at
46% utilization to a die of 3012.08 x 1890.36 um (5.694 mm2) with a core of
2974.36 x 1852.32 um (1.606:1). A later RTL change needs a reason from a
report, a review or a failing test.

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
