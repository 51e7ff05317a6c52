# Nautical-BSYNC

Nautical-BSYNC is the burst synchronizer of a dual-polarization spaceborne SAR
receive chip. It multiplies every range sample of both polarizations by a phase
that deramps the TOPS azimuth spectrum and moves each burst onto the common
Doppler grid, two complex samples per clk_core cycle, and hands the result to
the formatter through a 2:1 gearbox on a forwarded half-rate clock. Phase tables
are loaded over AHB-Lite. The block is one flat hardened partition in sky130
(sky130_fd_sc_hd) with eight SRAM macros and 64 sequence entries.

![final layout of release 1.5, cells coloured by unit](runs/pictures/release-1-5.png)

## Releases

| release | speed grade | state |
|---|---|---|
| 1.5, commit `c1bd5bf` | clk_core 10.0 ns (100 MHz), clk_half and east_clk 20.0 ns | signed off |
| 1.4, commit `c1ad74e` | clk_core 12.0 ns (83.33 MHz), clk_half and east_clk 24.0 ns | signed off, builds from its commit |

hclk (20.0 ns) and scan_clk (50.0 ns) are the same in both grades. The release
notes give each release's changes, figures and open items.

## Targets and results

The 1.5 figures come from the release build of 1.5 (`make final` at 8 threads
from `36a76a4`, whose flow and RTL the release commit `c1bd5bf` keeps; run record
"Release 1.5"), from the whole `signoff run --record` on it (SIGNOFF PASS, 29
checks) and from the project's checks on the same build. `make signoff` in a
fresh clone of `c1bd5bf` rebuilt the same layout, said SIGNOFF PASS with 30
checks and passed every project check. The 1.4 figures are
those of its release build (run record "Release 1.4", run m). The last column
names the check.

| target | limit | 1.4, 12.0 ns | 1.5, 10.0 ns | check |
|---|---|---|---|---|
| throughput | 2 samples per cycle | 2.000 | 2.000 | bench `test=workload` |
| latency | at most 16, constant | 14, spread 0 | 14, spread 0 | bench `test=workload` |
| power, workload | goal of each grade: 90.0 / 104.0 mW | 87.98 mW | 100.80 mW | signoff `power`, `goals` |
| standard-cell area | goal: 585,000 / 600,000 um2 | 572,112 um2 | 573,349 um2 | signoff `goals` |
| setup, ss, func and shift | 0 ps | +0.420, +12.47 ns | +0.237, +18.29 ns | signoff `slack` |
| hold, ss/tt/ff, func and shift | 0 ps | +0.120 ns | +0.083 ns (shift, ff) | signoff `slack` |
| SRAM paths with the macros at 1.90 | 0 ps | - | +0.318 ns | `make reports` |
| hold buffers | under 8% of cell area | 2.52% | 1.44% (1,441 cells) | `make reports` |
| skew at ss, clk_core / clk_half / hclk / scan_clk | 0.6 ns | 0.370 / 0.421 / 0.333 / 0.468 | 0.423 / 0.387 / 0.285 / 0.423 | `make reports` |
| crossing skew at ss, to clk_half / back | 0.6 ns | 0.345 / -0.174 | 0.490 / -0.236 | `make reports` |
| insertion at ss, clk_core / hclk | 3.5 ns | 3.232 / 1.426 ns | 3.315 / 1.407 ns | `make reports` |
| insertion at ss, clk_half from clk_core's port | 4.0 ns | 3.351 ns | 3.468 ns | `make reports` |
| register clock slew | 150 ps | 142.5 ps | 140.5 ps | signoff `clocks` |
| SRAM input slew at ss | 0.20 ns | 0.150 ns | 0.159 ns | `make reports` |
| scan_en, latest arrival from the port at ss | 40 ns | 16.091 ns | 13.548 ns | `make reports` |
| static IR drop | 3% per rail | 0.348% | 0.334% | signoff `ir` |
| equivalence, registers | all | 10,347 | 10,840 | signoff `equiv` |
| coverage, lines / branches | 90% | 99.4 / 98.9% | 99.4 / 98.9% | signoff `coverage` |
| mutants, all / control | 26 of 30, 14 of 20 | 26, 20 | 26, 20 | signoff `mutants` |
| antenna, DRC, LVS | clean | clean, 198 of 198 | clean, 188 of 188 | signoff `antenna`, `drc`, `lvs` |

Closed in 1.5: the RTL retimed for 10.0 ns with the latency of 14 and the
notice of 8 kept; the period stated once in design.json; the route mend stage
and its listed remedies gone, with the layout stages reading the platform's
cell LEF; east_clk a clock in shift; the lockup latches' func paths excluded
with a proof; a report of every SRAM path at the macros' 1.90 derate; three
builds of the release flow at three placement seeds each keep every skew within
0.5 ns at ss and ff in both modes. The sign-off's pending list is empty.

Open: the placement by unit in data order was built to the final layout and
missed the power goal (106.40 mW) and the insertion target (3.605 ns), so the
release keeps 1.4's placement. The SRAM figures rest on typical-only views, and
clk_core's duty cycle of 48 to 52% is stated at the interface but not timed by
the constraints (design review T1).
The release notes list these and the other weaknesses. At 10.0 ns the locked
setup uncertainty of 0.36 ns is 3.6% of clk_core's period, above the 3% of the
requirements, so the grade is judged more strictly than they ask.

## Build and test

    make ci            # the test command: model tests, bench, mutants, coverage,
                       # simulations, flow through placement, equivalence, early sign-off
    make final         # RTL to GDS and the hand-off views in build/bsync/handoff
    make signoff       # the whole sign-off and the project's own checks

.ci/run installs pytest and runs `make ci`. `build/` may be a link to a cache
folder.

## Tools

The machine's `signoff` command is the project's sign-off. The tools for
synthesis, layout, simulation and equivalence, and the open tools that the flow
uses beside them, are listed with their versions and steps in tools/. The model
and the project's checks need Python 3 with pytest, and the sky130A PDK is read
from `$PDK_ROOT`.
