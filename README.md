# Nautical-BSYNC

Nautical-BSYNC is the burst synchronizer of a dual-polarization spaceborne SAR
receive chip. It multiplies every range sample of both polarizations by a phase
that deramps the TOPS azimuth spectrum and moves each burst onto the common
Doppler grid, two complex samples per clk_core cycle, and hands the result to
the formatter through a 2:1 gearbox on a forwarded half-rate clock. Phase tables
are loaded over AHB-Lite. The block is one flat hardened partition in sky130
(sky130_fd_sc_hd) with eight SRAM macros and 64 sequence entries.

![final layout of the compact derivative of release 1.7, cells coloured by unit and pins by interface](runs/pictures/release-1-7-compact-small.png)

## Releases

| release | speed grade | slot | state |
|---|---|---|---|
| 1.7, commit `1f65337` | clk_core 10.0 ns (100 MHz) | block's own die, 3012.08 x 1890.36 um | the layout of 1.6, rebuilt byte for byte; signed off |
| 1.7, commit `1f65337` | clk_core 10.0 ns (100 MHz) | compact slot, 2697.90 x 1686.36 um | new derivative (`OUTLINE=compact`); signed off |
| 1.6, commit `7aa4cbb` | clk_core 10.0 ns (100 MHz), clk_half and east_clk 20.0 ns | block's own die | signed off; 1.7 keeps its layout |
| 1.4, commit `c1ad74e` | clk_core 12.0 ns (83.33 MHz), clk_half and east_clk 24.0 ns | block's own die | signed off; serves the 12.0 ns grade, builds from its commit |

hclk (20.0 ns) and scan_clk (50.0 ns) are the same in every grade. Release 1.7
adds a derivative for a second chip's smaller slot: the same RTL, netlist,
ports, clocks, modes, constraints and margins, with the four start tables
turned into columns at the die's ends, its own pin windows and power straps
(doc/floorplan.rst, section Compact outline). `make final` builds the block's
outline in `build/bsync`, `make final OUTLINE=compact` the derivative in
`build/compact`; each has its own sign-off configuration (`signoff/bsync.toml`,
`signoff/bsync_compact.toml`) and hand-off views (doc/handoff.rst). The
release notes give each release's changes, figures and open items.

## Targets and results

The block's figures come from its 1.7 build (`make final` at 8 threads from
`7fc6ead`, whose flow and RTL the release keeps), which is release 1.6's
layout byte for byte, from the whole `signoff run --record` on it (SIGNOFF
PASS, 29 checks) and from `make reports` on it. The compact figures come from
its release build (`make final OUTLINE=compact`, placement seed 2, 4 threads,
from `13468f0`), the whole `signoff run --record` on it and `make reports` on
it. The run record "Release 1.7" gives every build and seed; the last column
names the check. `make signoff` in a fresh clone of the release commit
`1f65337` with an empty HOME rebuilt both layouts byte for byte, said SIGNOFF
PASS for both configurations (30 checks each) and passed every project check,
exit 0 in 69m40s; CI passed on `1f65337` in 15m19s.

| target | limit | 1.6 block (1.7 build) | 1.7 compact | check |
|---|---|---|---|---|
| die | block 5.694 mm2; slot 2700.0 x 1687.5 um, 1.6:1 | 3012.08 x 1890.36 um | 2697.90 x 1686.36 um, 1.5998 | signoff `goals` |
| utilization, cells and SRAMs | 46%; compact 58.3% (written deviation) | 46.4% | 58.3% | floorplan stage |
| throughput | 2 samples per cycle | 2.000 | 2.000 | bench `test=workload` |
| latency | at most 16, constant | 14, spread 0 | 14, spread 0 | bench `test=workload` |
| power, workload | goal 104.0 mW | 102.01 mW | 102.66 mW | signoff `power`, `goals` |
| standard-cell area | goal 600,000 um2 | 594,597 um2 | 596,085 um2 | signoff `goals` |
| setup, ss, func | 0 ps; 0.35 ns kept | +0.366 ns | +0.487 ns | signoff `slack` |
| hold at ff, func / shift | 0 ps; 0.10 ns kept | +0.149 / +0.136 ns | +0.153 / +0.145 ns | signoff `slack` |
| SRAM paths with the macros at 1.90 | 0 ps | +0.426 ns | +0.242 ns | `make reports` |
| hold buffers | under 8% of cell area | 3.45% (4,383 cells) | 3.69% (4,591 cells) | `make reports` |
| skew at ss, clk_core / clk_half / hclk / scan_clk | 0.6 ns | 0.363 / 0.336 / 0.276 / 0.431 | 0.427 / 0.255 / 0.190 / 0.427 | `make reports` |
| crossing skew at ss, to clk_half / back | 0.6 ns | 0.274 / 0.116 | -0.243 / 0.239 | `make reports` |
| insertion at ss, clk_core / hclk / clk_half | 3.5 / 3.5 / 4.0 ns | 3.209 / 1.365 / 3.175 ns | 3.351 / 1.199 / 3.237 ns | `make reports` |
| register clock slew | 150 ps | 141.9 ps | 141.6 ps | signoff `clocks` |
| SRAM input slew at ss | 0.20 ns | 0.173 ns | 0.141 ns | `make reports` |
| static IR drop, vccd1 / vssd1 | 3% per rail | 0.382 / 0.318% | 0.380 / 0.382% | signoff `ir` |
| coverage, lines / branches | 90% | 99.4 / 98.9% | 99.4 / 98.9% | signoff `coverage` |
| mutants, all / control | 26 of 30, 14 of 20 | 26, 20 | 26, 20 | signoff `mutants` |
| antenna, DRC, LVS | clean | clean, 195 of 195 | clean, 198 of 198 | signoff `antenna`, `drc`, `lvs` |

Figures that touch the SRAMs (the SRAM paths and input slews, setup on the read
paths, macro power and the IR drop) are estimates: the kit gives the macros a
typical view only, which the constraints derate at every corner.

Closed in 1.7: the compact derivative in its slot, signed off as its own
configuration, with its written utilization deviation (58.3%), the turned start
tables joined to the grid and tied from strips of rows, and its trial route of
the turned pins; the block rebuilt as 1.6's layout; the duty-cycle listing
compares figures and reads the hand-off SDC back; the 0.080 ns between the
power stage and the sign-off traced to the extraction; the drift runs measure
hclk's period and phase; the FIFO bench draws hclk's phase from the seed; the
run table filled; a short design review table. The sign-off's pending list is
empty.

Open: the compact flow meets every target on placement seeds 2 and 4, stops in
the power stage on seed 1 (0.403 ns against its 0.41 ns margin) and misses the
skew target on seed 3 (0.718 ns); the block's flow, kept as 1.6's, keeps
0.326 ns of setup and 104.44 mW on seed 3, and 1.6's open items stand for it
(data order, setup margin, hold margin area); SRAM figures rest on
typical-only views. The release notes list these and the other weaknesses.

## Build and test

    make ci            # the test command: model tests, bench, mutants, coverage, simulations,
                       # both outlines through placement, equivalence, early sign-off
    make final         # RTL to GDS and the hand-off views in build/bsync/handoff
    make final OUTLINE=compact   # the compact derivative in build/compact
    make signoff       # both outlines built, the whole sign-off of each and the project's checks

.ci/run installs pytest and runs `make ci`. `build/` may be a link to a cache
folder.

## Tools

The machine's `signoff` command is the project's sign-off. The tools for
synthesis, layout, simulation and equivalence, and the open tools that the flow
uses beside them, are listed with their versions and steps in tools/. The model
and the project's checks need Python 3 with pytest, and the sky130A PDK is read
from `$PDK_ROOT`.
