# Nautical-BSYNC

Nautical-BSYNC is the burst synchronizer of a dual-polarization spaceborne SAR
receive chip. It multiplies every range sample of both polarizations by a phase
that deramps the TOPS azimuth spectrum and moves each burst onto the common
Doppler grid, two complex samples per clk_core cycle, and hands the result to
the formatter through a 2:1 gearbox on a forwarded half-rate clock. Phase tables
are loaded over AHB-Lite. The block is one flat hardened partition in sky130
(sky130_fd_sc_hd) with eight SRAM macros and 64 sequence entries.

![final layout of the block outline of releases 1.8 and 1.9, cells coloured by unit and pins by interface](runs/pictures/release-1-8-block.png)

## Releases

| release | speed grade | slot | state |
|---|---|---|---|
| 1.9, commit `5d5f192` | clk_core 10.0 ns (100 MHz) | block's own die, 3012.08 x 1890.36 um | 1.8's layout, SRAM pin constraints mended; signed off with the release bars |
| 1.9, commit `5d5f192` | clk_core 10.0 ns (100 MHz) | compact slot, 2697.90 x 1686.36 um | 1.8's layout, SRAM pin constraints mended; signed off with the release bars |
| 1.8, commit `1eaeb5a` | clk_core 10.0 ns (100 MHz) | both | signed off, with the release bars at `50d1dd5`; its sign-off timed the paths into the SRAMs without setup uncertainty |
| 1.7, commit `1f65337` | clk_core 10.0 ns (100 MHz) | both | signed off; carries the core reset fault |
| 1.4, commit `c1ad74e` | clk_core 12.0 ns (83.33 MHz), clk_half and east_clk 24.0 ns | block's own die | signed off; serves the 12.0 ns grade, builds from its commit; carries the core reset fault |

hclk (20.0 ns) and scan_clk (50.0 ns) are the same in every grade. Release 1.9
gives the SRAMs' clock pins a setup uncertainty beside their hold uncertainty: a
pin's uncertainty takes the place of the clock's, and the sign-off's timer
counted the missing setup kind as zero, so 1.8's sign-off timed the paths into
the macros without it. RTL, flow and layouts are 1.8's. Release 1.8
mended the core reset: the hclk side saw it only through a clk_core register, so
without clk_core, which need not run while `core_rst_n` is low, an AHB transfer
hung or read a stale word. `core_rst_n` now clears the first stage of the hclk
synchronizers of the core reset (specification, section Resets). `make final`
builds the block's outline in `build/bsync`, `make final OUTLINE=compact` the
compact derivative in `build/compact`; each has its own sign-off configuration
(`signoff/bsync.toml`, `signoff/bsync_compact.toml`) and hand-off views
(doc/handoff.rst). The release notes give each release's changes, figures and
open items. Every earlier release, 1.4 for the 12.0 ns grade among them,
carries the core reset fault, and every release up to 1.8 the SRAM pins'
hold-only uncertainty.

## Targets and results

Figures come from the release builds of 1.9 (`make final` at 8 threads for the
block, `make final OUTLINE=compact` at 4 threads with placement seed 2, both
from `eec87fa`, whose RTL, constraints and flow the release commit keeps), from
`signoff run --release` on each (SIGNOFF PASS, 30 checks each, record 21 of 21
and 22 of 22) and from `make reports` on each;
the run record "Release 1.9" gives every run. They equal release 1.8's but for
the paths into the SRAMs, which now carry 0.72 ns of setup uncertainty in func
(Specification, section Memory timing). CI (`.ci/run` in a fresh clone of
`e629fda` with an empty HOME) passed in 17m35s; later commits add documents and
records. At a release mutants and coverage count the design's own bench alone;
the table gives those figures.

| target | limit | block | compact | check |
|---|---|---|---|---|
| die | block 5.694 mm2; slot 2700.0 x 1687.5 um, 1.6:1 | 3012.08 x 1890.36 um | 2697.90 x 1686.36 um, 1.5998 | signoff `goals` |
| utilization, cells and SRAMs | 46%; compact 58.3% (written deviation) | 46.4% | 58.3% | floorplan stage |
| throughput | 2 samples per cycle | 2.000 | 2.000 | bench `test=workload` |
| latency | at most 16, constant | 14, spread 0 | 14, spread 0 | bench `test=workload` |
| power, workload | goal 104.0 mW | 102.22 mW | 102.76 mW | signoff `power`, `goals` |
| standard-cell area | goal 600,000 um2 | 596,933 um2 | 597,197 um2 | signoff `goals` |
| setup, ss, func | 0 ps; 0.35 ns kept | +0.469 ns | +0.557 ns | signoff `slack` |
| hold at ff, func / shift | 0 ps; 0.10 ns kept | +0.149 / +0.145 ns | +0.148 / +0.118 ns | signoff `slack` |
| SRAM paths with the macros at 1.90, out / in | 0 ps | +0.183 / +1.594 ns | +0.301 / +2.694 ns | `make reports` |
| SRAM clock pins' uncertainty, func / shift | setup no clock's less, hold 0.075 ns | 0.72 / 1.50 ns, 0.075 ns | 0.72 / 1.50 ns, 0.075 ns | `make memory-uncertainty` |
| hold buffers | under 8% of cell area | 3.74% (4,760 cells) | 3.43% (4,340 cells) | `make reports` |
| skew at ss, clk_core / clk_half / hclk / scan_clk | 0.6 ns | 0.387 / 0.286 / 0.327 / 0.475 | 0.408 / 0.304 / 0.260 / 0.414 | `make reports` |
| crossing skew at ss, to clk_half / back | 0.6 ns | -0.251 / 0.312 | 0.342 / 0.103 | `make reports` |
| insertion at ss, clk_core / hclk / clk_half | 3.5 / 3.5 / 4.0 ns | 3.176 / 1.428 / 3.057 ns | 3.222 / 1.369 / 3.273 ns | `make reports` |
| register clock slew | 150 ps | 142.3 ps | 143.7 ps | signoff `clocks` |
| SRAM input slew at ss | 0.20 ns | 0.169 ns | 0.170 ns | `make reports` |
| static IR drop, vccd1 / vssd1 | 3% per rail | 0.399 / 0.315% | 0.376 / 0.377% | signoff `ir` |
| coverage, lines / branches | 90% | 99.4 / 98.9% | 99.4 / 98.9% | signoff `coverage` |
| mutants, all / control | 26 of 30, 14 of 20 | 26, 20 | 26, 20 | signoff `mutants` |
| antenna, DRC, LVS | clean | clean, 207 of 207 | clean, 214 of 214 | signoff `antenna`, `drc`, `lvs` |

Figures that touch the SRAMs (the SRAM paths and input slews, setup on the read
paths, macro power and the IR drop) are estimates: the kit gives the macros a
typical view only, which the constraints derate at every corner.

Closed in 1.9: the SRAMs' clock pins take a setup uncertainty beside their
hold uncertainty in both modes and in the hand-off SDCs (design review L1), held
by `make memory-uncertainty` and its three bad inputs in the stand-alone timer,
since the layout tool's timer falls back to the clock's uncertainty and cannot
show a missing kind; the sign-off's `sdc` check, which failed the first form
(clk_core's 0.36 ns on the pins), passes; the release bars pass on both
configurations with 1.8's layouts.

Closed in 1.8: the core reset is seen from hclk without clk_core (a failing
bench of its own, `make sim-core-clock`, and its bad input on the unmended top);
the constraints, scan, crossing and equivalence checks follow the change; both
outlines are laid out once from the new RTL, the compact one with a stage that
sets the clk_core trunks beside the root mux; five statements of the interface
and specification corrected; the release bars pass on both configurations,
the top-level bench now catching the mutant that inverts `test_mode` at the
clear. The sign-off's pending list is empty.

Open: the block keeps its setup margin on the west inputs by its layout, not
by a flow margin: the sign-off reads them up to 0.135 ns under the flow, a
synthesis with 0.72 ns on the SRAM pins in the flow read 0.327 ns there against
the 0.35 ns kept, and the compact outline's 0.20 ns west margin cost the block
4,100 to 5,000 um2, over its area goal; a `core_rst_n` pulse shorter than the
interface allows can leave the FIFO sides disagreeing; the compact outline
keeps the divider's clock slew under 150 ps only through its root trunk stage;
1.7's open items stand (seed spread of both flows, SRAM typical-only views);
`make signoff` was not run in a fresh clone for 1.9. The release notes list
these and the other weaknesses.

No ECO or metal-change script of an earlier layout is needed by 1.9. The
release 1.3 metal-only change (doc/eco.rst) runs at its commit `68f08ec`.

## Build and test

    make ci            # the test command: model tests, bench, mutants, coverage, simulations,
                       # SRAM pin uncertainty, both outlines through placement, equivalence,
                       # early sign-off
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
