# Nautical-BSYNC

Nautical-BSYNC is the burst synchronizer of a dual-polarization spaceborne SAR
receive chip. It multiplies every range sample of both polarizations by a phase
that deramps the TOPS azimuth spectrum and moves each burst onto the common
Doppler grid, two complex samples per clk_core cycle, and hands the result to
the formatter through a 2:1 gearbox on a forwarded half-rate clock. Phase tables
are loaded over AHB-Lite. The block is one flat hardened partition in sky130
(sky130_fd_sc_hd) with eight SRAM macros and 64 sequence entries.

![final layout of release 1.4](runs/pictures/release-1-4.png)

## Releases

| release | speed grade | state |
|---|---|---|
| 1.4, commit `c1ad74e` | clk_core 12.0 ns (83.33 MHz), clk_half and east_clk 24.0 ns | signed off |
| 1.5 | clk_core 10.0 ns (100 MHz), clk_half and east_clk 20.0 ns | in progress |

hclk (20.0 ns) and scan_clk (50.0 ns) are the same in both grades. Release 1.4
stays the signed-off release until release 1.5 is built. The release notes give
each release's changes, figures and open items.

## Targets and results

Every figure below comes from the release build of 1.4, made by `make final`
with the flow of `21f9e5f`, which the release commit `c1ad74e` keeps (run m of
the run record "Release 1.4"), from the whole sign-off run with `--record` on
it, and from the project's checks on the same build. `make signoff` in a fresh
clone of `c1ad74e` rebuilt the same layout and said SIGNOFF PASS. The last
column names the check that gives each figure.

| target | limit | 12.0 ns grade (1.4) | run |
|---|---|---|---|
| throughput | 2 samples per cycle | 2.000 | bench `test=workload` |
| latency | at most 16, constant | 14, spread 0 | bench `test=workload`, also on the routed netlist |
| restart clears LINE_COUNT, BURST_COUNT, OUT_LINE_COUNT | release 1.3 function | 12 of 12 bench runs, 3 gate-level runs | signoff `bench`, `gatesim`, `make final-checks` |
| power, workload | at most 90.0 mW (goal of 1.4) | 87.98 mW | signoff `power`, `goals` |
| standard-cell area | at most 585,000 um2 (goal of 1.4) | 572,112 um2 | signoff `goals` |
| setup, ss, func and shift | 0 ps | +0.420 ns, +12.47 ns | signoff `slack` |
| hold, ss/tt/ff, func and shift | 0 ps | +0.120 ns worst (shift, ff) | signoff `slack`, `make reports` |
| hold buffers | under 8% of cell area | 2.52% (3,042 cells, 14,399 um2) | `make reports` |
| skew in each domain, func and shift | 0.6 ns | 0.370 clk_core, 0.333 hclk, 0.421 clk_half, 0.468 scan_clk at ss | `make reports` |
| skew clk_core to clk_half at the crossing | 0.6 ns | 0.345 ns, -0.174 ns back, at ss | `make reports` |
| no delay cell on a crossing register's clock path | project check | 0 of 180 wait | `make reports` |
| insertion at ss, clk_core and hclk | 3.5 ns | 3.232 ns, 1.426 ns | `make run-figures` |
| insertion at ss, clk_half from clk_core's port | 4.0 ns | 3.351 ns | `make run-figures` |
| register clock slew at every corner | 150 ps | 142.5 ps (tt) | signoff `clocks` |
| Gray pointer bits, hclk and clk_core | half a clk_core period (6 ns) | all 12 bits within it | `make reports` |
| SRAM input slew | 0.20 ns (run-time views) | 0.150 ns at ss | `make reports` |
| scan_en network, latest arrival from the port at ss | 40 ns (50 ns less the 10 ns port budget) | 16.091 ns | `make reports` |
| no scan chain ends on, or runs from a first stage into, a lockup latch | signoff `crossings` | passed | signoff `crossings` |
| static IR drop | 3% per rail | 0.348% | signoff `ir` |
| equivalence | netlist equal to its RTL | 10,347 registers, 468 macro inputs | signoff `equiv`, `make final-checks` |
| outline | 1.6:1, 46% | die 3012.08 x 1890.36 um | floorplan stage |
| coverage | 90% lines and branches | 99.4%, 98.9% | signoff `coverage` |
| mutants | 26 of 30, 14 of 20 control | 26 of 30, 20 of 20 | signoff `mutants` |
| antenna, DRC | no violation, no marker | clean | signoff `antenna`, `routing`, `drc` |
| LVS | clean | 198 of 198 items | signoff `lvs` |

The goals of the 10.0 ns grade are a workload power of 104.0 mW and a
standard-cell area of 600,000 um2 (specification, section Power). Its column
joins the table once release 1.5 is built.

Closed in 1.4: the restart clear in the RTL, the SRAM clocks gated to their
accesses with the power goal met, the crossing branch with every skew within
0.5 ns, the scan reorder on the routed layout that passes the sign-off's
crossings item, and a report of the scan_en network. Every target above is met,
and the sign-off's pending list is empty.

Open: the 10.0 ns grade of release 1.5, for which the RTL is being retimed.
Several margins of 1.4 are smaller than release 1.2's, and the route mend
stage's two remedies name nets of this layout, so a rebuilt layout needs the
sign-off's routing and antenna checks again. The release notes list each of
these with its cause.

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
