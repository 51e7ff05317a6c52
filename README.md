# Nautical-BSYNC

Nautical-BSYNC is the burst synchronizer of a dual-polarization spaceborne SAR
receive chip. It multiplies every range sample of both polarizations by a phase
that deramps the TOPS azimuth spectrum and moves each burst onto the common
Doppler grid, two complex samples per clk_core cycle at 83.33 MHz, and hands the
result to the formatter through a 2:1 gearbox on a forwarded half-rate clock.
Phase tables are loaded over AHB-Lite. The block is one flat hardened partition
in sky130 (sky130_fd_sc_hd) with eight SRAM macros and SEQ_DEPTH = 64 sequence
entries.

![routed layout](runs/pictures/final_routed.png)

**Status: not signed off.** The design is built at full size from RTL to GDS
with its hand-off views, and the last whole sign-off run passed 23 checks,
LVS among them. Open items are listed in signoff/pending and below. The RTL is
frozen (see below). Figures come from commit `fb3e18f` (whole sign-off run,
runs/signoff_full_2.rst) and, where marked, from commit `0eb1baa` (checks
rerun on the layout with the flow fixes, runs/backend-fixes.rst).

## Targets and results

| target | limit | result | run |
|---|---|---|---|
| throughput | 2 samples per cycle | 2.000 | bench `test=workload` |
| latency | at most 16, constant | 14, spread 0 | bench `test=workload` |
| setup, ss 1.60 V 100 C, 5% OCV, func and shift | 0 ps | +1.018 ns (`0eb1baa`), +0.680 ns (`fb3e18f`) | signoff `slack` |
| hold, ss and ff, func and shift | 0 ps | +0.134 ns (`0eb1baa`), +0.068 ns (`fb3e18f`) | signoff `slack` |
| hold buffers | under 8% of cell area | 5.96% (`0eb1baa`), 4.32% (`fb3e18f`) | `make reports` |
| skew in each domain, func and shift | 0.6 ns | 0.30 clk_core, 0.05 hclk, 0.06 clk_half, 0.31 scan_clk (`0eb1baa`) | `make reports` |
| skew clk_core to clk_half at the crossing | 0.6 ns | 0.17 ns (`0eb1baa`) | `make reports` |
| insertion delay at ss, clk_core and hclk | 3.5 ns | **5.49 ns** clk_core (missed), 2.50 ns hclk (`0eb1baa`) | `make reports` |
| insertion delay at ss, clk_half from clk_core's port | 4.0 ns | **5.21 ns** (missed, `0eb1baa`) | `make reports` |
| static IR drop | 3% per rail | 0.42% (7.5 mV, `0eb1baa`) | signoff `ir` |
| power, workload | | 113.8 mW (`0eb1baa`) | signoff `power` |
| outline | 1.6:1, 46% | die 3012.08 x 1890.36 um, core 2974.36 x 1852.32 um (1.606), 46.0% | doc/floorplan.rst |
| coverage | 90% lines and branches | 99.4% lines, 98.9% branches | runs/function_checks.rst |
| mutants | 26 of 30, 14 of 20 control | 26 of 30, 20 of 20 (`e0d98a4`; one survivor on the reset bypass still owed a test) | runs/function_checks.rst |
| DRC | no marker | **4 npc.2 markers** (`fb3e18f`), 3 (`0eb1baa`) | signoff `drc` |
| LVS | clean | 212 of 212 items (`fb3e18f`) | signoff `lvs` |

Open work: the two insertion targets (six clock-tree attempts in
runs/backend-clock-trees.rst; the 64 gated sequence-table branches are spread
over about 900 by 500 um), the npc.2 markers where cells abut, and a whole
sign-off run on the layout with the flow fixes. The scan shift simulation
(`make sim-scan`) passes all eight chains (1,291 to 1,292 flops) on that layout
and fails on a copy with a broken chain 3 (`make sim-scan-bad`).

## RTL freeze

The RTL is frozen as of commit `0eb1baa`. Its synthesis sizes the outline at
46% utilization to a die of 3012.08 x 1890.36 um (5.694 mm2) with a core of
2974.36 x 1852.32 um (1.606:1). A later RTL change needs a reason from a
report, a review or a failing test.

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | specification, interface, floorplan and power grid, design review |
| rtl/ | SystemVerilog, one module per file |
| model/ | bit-exact Python reference model and its tests |
| tb/ | self-checking top-level testbench, FIFO unit bench |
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

.ci/run installs pytest and runs `make ci`.
