# Nautical-BSYNC

Nautical-BSYNC is the burst synchronizer of a dual-polarization spaceborne SAR
receive chip. It multiplies every range sample of both polarizations by a phase
that deramps the TOPS azimuth spectrum and moves each burst onto the common
Doppler grid, two complex samples per clk_core cycle at 83.33 MHz, and hands the
result to the formatter through a 2:1 gearbox on a forwarded half-rate clock.
Phase tables are loaded over AHB-Lite. The block is one flat hardened partition
in sky130 (sky130_fd_sc_hd) with eight SRAM macros and SEQ_DEPTH = 64 sequence
entries.

![final layout](runs/pictures/clock-trees-1-2-final.png)

**Status: signed off.** Release 1.2 (doc/release.rst). `make signoff` in a
fresh clone of the release commit `7f5a697` rebuilt the layout, and the
sign-off said SIGNOFF PASS at bsync (30 checks, the lock, record and goals
checks among them) while every project check passed, the clock report included.
Every figure below comes from the layout that `make final` builds with the flow
of commit `a539a08` (byte for byte the release run's netlists) and from the
whole sign-off run and the project's checks on it (runs/clock_trees_1_2.rst),
unless the row names another run. Releases 1.1 (`fbf786d`) and 1.0 (`8521569`)
are described in doc/release.rst.

## Targets and results

| target | limit | result | run |
|---|---|---|---|
| throughput | 2 samples per cycle | 2.000 | bench `test=workload` |
| latency | at most 16, constant | 14, spread 0 | bench `test=workload`, also on the routed netlist (`make gate-sim`) |
| power, workload (project goal) | at most 120.0 mW | 119.99 mW (16.61 mW of it in the clocks by sign-off's power check; 135.4 mW in 1.1) | signoff `power`, `goals` |
| standard-cell area (project goal) | at most 585,000 um2 | 565,635 um2 (626,924 in 1.1) | signoff `goals` |
| setup, ss 1.60 V 100 C, 5% OCV, func and shift | 0 ps | +0.354 ns (func, ss), +12.58 ns (shift, ss) | signoff `slack` |
| hold, ss and ff, func and shift | 0 ps | +0.101 ns (shift, ff) and +0.113 ns (func, ff) by sign-off; table below | signoff `slack`, `make reports` |
| hold buffers | under 8% of cell area | 2.57% (2,828 cells, 14,536 um2) | `make reports` |
| skew in each domain, func and shift | 0.6 ns | 0.355 clk_core, 0.347 hclk, 0.192 clk_half, 0.388 scan_clk at ss | `make reports` |
| skew clk_core to clk_half at the crossing | 0.6 ns | 0.266 ns (clk_core to clk_half), 0.088 ns (back) at ss | `make reports` |
| insertion delay at ss, clk_core and hclk | 3.5 ns | 3.304 ns clk_core, 1.411 ns hclk, without derates | `make reports` |
| insertion delay at ss, clk_half from clk_core's port | 4.0 ns | 3.255 ns, without derates | `make reports` |
| register clock slew at every corner | 150 ps | 143.7 ps worst (tt) | signoff `clocks` |
| Gray pointer bits, hclk and clk_core | 6 ns | all 12 bits within it | `make reports` |
| SRAM input slew | 0.20 ns (run-time views) | 0.137 ns at ss | `make reports` |
| static IR drop | 3% per rail | 0.471% (8.5 mV) | signoff `ir` |
| outline | 1.6:1, 46% | die 3012.08 x 1890.36 um, core 2974.36 x 1852.32 um (1.606), 46.0% at the floorplan, 49.2% final | floorplan stage, doc/floorplan.rst |
| coverage | 90% lines and branches | 99.4% lines, 98.9% branches | signoff `coverage`, runs/function_checks.rst |
| mutants | 26 of 30, 14 of 20 control | 27 of 30, 20 of 20 | signoff `mutants`, runs/function_checks.rst |
| DRC | no marker | no marker | signoff `drc` |
| LVS | clean | 200 of 200 items | signoff `lvs` |

The worst hold slack per mode and corner, from the sign-off's slack check and
from the project's hold report (`make reports`) on the same build, which times
ss and ff only:

| mode | corner | sign-off | project's report |
|---|---|---|---|
| func | ss | +0.450 ns | 0.489 ns |
| func | tt | +0.227 ns | not timed |
| func | ff | +0.113 ns | 0.120 ns |
| shift | ss | +0.450 ns | 0.269 ns |
| shift | tt | +0.220 ns | not timed |
| shift | ff | +0.101 ns | 0.057 ns |

The project's report is lower in shift because its worst path there is the
`east_clk` output, which it times against the late arrival of scan_clk's
reference register where the sign-off takes the early one ("Layout reports",
section "Differences from the sign-off").

Insertion figures are without the 5% late derate, as the targets are judged;
with it they are 3.469 ns (clk_core) and 3.418 ns (clk_half). Skews are the
clock report's, on derated arrivals. Each clock's insertion at ss, tt and ff in
both modes is in doc/handoff.rst. Paths through the SRAMs rest on their
typical-only views, derated by 10%, and are estimates.

Closed: every target above. The clock trees (doc/clocks.rst) share eight sector
trunks from the root, gate high with 623 gate copies that drive leaves of their
own, size every cell to its load and balance by size; the routed ECO adds 1,160
clock cells against 3,359 in 1.1, and no crossing register waits on a delay
cell. east_clk leaves with the clk_half registers in func (3.406 ns against
3.072 to 3.255 ns at ss), its shift delay on a test_mode branch of its own. A
power recovery stage downsizes cells with slack and rechecks setup, hold and
the slew limits at ss and ff in both modes (doc/closure.rst). The scan shift
simulation (`make sim-scan`) passes all eight chains, and the routed netlist,
with its clock-gate copies merged back into their gates, is proved equal to the
RTL with scan_en at 0 and runs the bench's workload, ahb and core_reset runs
with the same figures as the RTL (`make final-checks`). The known risks are
answered with figures in doc/closure.rst.

Open: hclk's skew margin (0.347 ns at ss, 0.129 ns at ff) and clk_half's at
ff (0.077 ns) are smaller than release 1.1's (0.171, 0.061 and 0.069 ns), after
three attempts recorded in runs/clock_trees_1_2.rst, which stays in
signoff/pending as the project's own row `margins:skew:hclk` (no sign-off check
fails). Weaknesses: the power goal is met by 0.012 mW only;
the routed ECO still adds 1,160 clock cells at leaves that no size can slow;
the clock plan of doc/clocks.rst is an upper bound that puts the far paths over
their targets; the power recovery stage saves little on the workload (its
figures are in runs/power_recovery.rst); three mutants survive that the ports
cannot reach; hold cells are charged to a class by estimate; the ahb and
core_reset gate-level runs print only a cycle FIGURE, so their BENCH verdict
judges them; the LEF obstructs all of met5; every SRAM timing figure rests on
the kit's typical-only views.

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
    make signoff       # the whole sign-off and the project's own checks:
                       # reports, reports-bad, risk-paths, final-checks and the simulations
    make clock-figures # each clock tree's latest sinks and paths, per mode and corner
    make activity      # the workload's switching activity for the power estimates
    make run-figures   # clock cells, slack, workload power and clock figures of the final layout
    make clock-picture PICTURE_STAGE=4_1_cts   # a stage's clock nets as a picture

.ci/run installs pytest and runs `make ci`.
