# Nautical-BSYNC

Nautical-BSYNC is the burst synchronizer of a dual-polarization spaceborne SAR
receive chip. It multiplies every range sample of both polarizations by a phase
that deramps the TOPS azimuth spectrum and moves each burst onto the common
Doppler grid, two complex samples per clk_core cycle, and hands the result to
the formatter through a 2:1 gearbox on a forwarded half-rate clock. Phase tables
are loaded over AHB-Lite. The block is one flat hardened partition in sky130
(sky130_fd_sc_hd) with eight SRAM macros and 64 sequence entries.

![final layout of release 1.6, cells coloured by unit and pins by interface; the legend names both](runs/pictures/release-1-6.png)

## Releases

| release | speed grade | state |
|---|---|---|
| 1.6, commit `7aa4cbb` | clk_core 10.0 ns (100 MHz), clk_half and east_clk 20.0 ns | signed off; serves the 10.0 ns grade and replaces 1.5 (`c1bd5bf`) |
| 1.4, commit `c1ad74e` | clk_core 12.0 ns (83.33 MHz), clk_half and east_clk 24.0 ns | signed off; serves the 12.0 ns grade, builds from its commit |

hclk (20.0 ns) and scan_clk (50.0 ns) are the same in both grades. Release 1.6
times clk_core's duty cycle of 48 to 52% and states a minimum pulse width of
4.8 ns in its hand-off views. The release notes give each release's changes,
figures and open items.

## Targets and results

The 1.6 figures come from the release build of 1.6 (`make final` at 8 threads
from `5ec4fce`, whose flow and RTL the release commit `7aa4cbb` keeps; run
record "Release 1.6"), from the whole `signoff run --record` on it (SIGNOFF
PASS, 29 checks) and from the project's checks on the same build. The 1.5
figures are those of its release build (run record "Release 1.5"). `make
signoff` in a fresh clone of `7aa4cbb` rebuilt the same layout, said SIGNOFF
PASS with 30 checks and passed every project check. The last column names the
check.

| target | limit | 1.5, 10.0 ns | 1.6, 10.0 ns | check |
|---|---|---|---|---|
| throughput | 2 samples per cycle | 2.000 | 2.000 | bench `test=workload` |
| latency | at most 16, constant | 14, spread 0 | 14, spread 0 | bench `test=workload` |
| power, workload | goal 104.0 mW | 100.80 mW | 102.01 mW | signoff `power`, `goals` |
| standard-cell area | goal 600,000 um2 | 573,349 um2 | 594,597 um2 | signoff `goals` |
| setup, ss, func | 0 ps; 0.35 ns kept from 1.6 | +0.237 ns | +0.366 ns | signoff `slack` |
| setup, ss, shift | 0 ps | +18.29 ns | +18.58 ns | signoff `slack` |
| hold at ff, func / shift | 0 ps; 0.10 ns kept from 1.6 | +0.114 / +0.083 ns | +0.149 / +0.136 ns | signoff `slack` |
| SRAM paths with the macros at 1.90 | 0 ps | +0.318 ns (no duty-cycle loss) | +0.426 ns | `make reports` |
| hold buffers | under 8% of cell area | 1.44% | 3.45% (4,383 cells) | `make reports` |
| skew at ss, clk_core / clk_half / hclk / scan_clk | 0.6 ns | 0.423 / 0.387 / 0.285 / 0.423 | 0.363 / 0.336 / 0.276 / 0.431 | `make reports` |
| crossing skew at ss, to clk_half / back | 0.6 ns | 0.490 / -0.236 | 0.274 / 0.116 | `make reports` |
| insertion at ss, clk_core / hclk | 3.5 ns | 3.315 / 1.407 ns | 3.209 / 1.365 ns | `make reports` |
| insertion at ss, clk_half from clk_core's port | 4.0 ns | 3.468 ns | 3.175 ns | `make reports` |
| register clock slew | 150 ps | 140.5 ps | 141.9 ps | signoff `clocks` |
| SRAM input slew at ss | 0.20 ns | 0.159 ns | 0.173 ns | `make reports` |
| scan_en budget at the ports, ss | 40 ns | 13.548 ns | 13.088 ns | `make reports` |
| static IR drop | 3% per rail | 0.334% | 0.382% | signoff `ir` |
| coverage, lines / branches | 90% | 99.4 / 98.9% | 99.4 / 98.9% | signoff `coverage` |
| mutants, all / control | 26 of 30, 14 of 20 | 26, 20 | 26, 20 | signoff `mutants` |
| antenna, DRC, LVS | clean | clean, 188 of 188 | clean, 195 of 195 | signoff `antenna`, `drc`, `lvs` |

Closed in 1.6: clk_core's duty cycle timed between opposite edges and stated
as a pulse width in the views; the clock roots set at their pins; 0.35 ns of
setup and 0.10 ns of hold kept by the sign-off; the east outputs timed against
east_clk at the pin in shift; the scan reorder's bad inputs; the FIFO bench at
the grade's period; hclk's start phase drawn from the seed, with drift runs.
The sign-off's pending list is empty.

Open: the data order along the band is missed after three forms (the port
registers at the band's edges missed the power goal on two of three seeds, at 104.90 and 106.31 mW); seed 3
of the release flow takes 104.45 mW, over the power goal; the setup margin
over 0.35 ns is 0.016 ns; SRAM figures rest on typical-only views. The release
notes list these and the other weaknesses.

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
