# Nautical-BSYNC

Nautical-BSYNC is the burst synchronizer of a dual-polarization spaceborne SAR
receive chip. It multiplies every range sample of both polarizations by a phase
that deramps the TOPS azimuth spectrum and moves each burst onto the common
Doppler grid, two complex samples per clk_core cycle at 83.33 MHz, and hands the
result to the formatter through a 2:1 gearbox on a forwarded half-rate clock.
Phase tables are loaded over AHB-Lite. The block is one flat hardened partition
in sky130 (sky130_fd_sc_hd) with eight SRAM macros and SEQ_DEPTH = 64 sequence
entries.

![placement](runs/pictures/place_d64.png)

Placed cells coloured by unit (registers keep their unit's name): sequence table
(orange), scheduler (blue), engine (red), converter (green), rotators (pink),
gearbox (light blue) at the east edge; SRAMs in the north and south rows.

**Status: not signed off.** The RTL, testbench and flow through detailed
placement are complete at full size; the clock tree, routing, GDS and the full
sign-off run are the open work. Figures below come from commit `67f5bc1`
unless a row names another run.

## Targets and results

| target | limit | result | run |
|---|---|---|---|
| throughput | 2 samples per cycle | 2.000 | bench `test=workload` |
| latency | at most 16, constant | 14, spread 0 | bench `test=workload` |
| setup, ss, 5% OCV, after placement | clk_core WNS within 0.6 ns | +0.68 ns (ideal clocks) | runs/place_setup_repair.rst |
| setup and hold at ss and ff, both modes, after routing | 0 ps | not yet routed | |
| hold buffers | under 8% of cell area | not yet measured | |
| skew per domain and clk_core to clk_half | 0.6 ns | not yet measured | |
| insertion delay at ss | 3.5 ns clk_core and hclk, 4.0 ns clk_half | not yet measured | |
| static IR drop | 3% per rail | estimate 0.8% (doc/floorplan.rst) | |
| utilization at the floorplan | 46% | 46.0% | runs/floorplan_rows.rst |
| outline | 1.6:1, west to east | 2973.90 x 1852.32 um core (1.606) | doc/floorplan.rst |
| coverage | 90% lines and branches | 99.4% lines, 98.9% branches | runs/function_checks.rst |
| mutants | 26 of 30, 14 of 20 control | 27 of 30, 20 of 20 | runs/function_checks.rst |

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
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools; tool versions |
| signoff/ | sign-off configuration, locked limits, open items |
| runs/ | run table and run records |

## Use

The project needs the installed `signoff` command (the sign-off), the tools
listed in tools/README.rst, OpenROAD, Verilator, KLayout, Python 3 with pytest,
and the sky130A PDK in `$PDK_ROOT`. `build/` may be a link to a cache folder.

    make ci            # the test command: model tests, bench, mutants, coverage,
                       # flow through placement, equivalence, early sign-off
    make place         # synthesis, floorplan, power grid, scan, placement
    make -f tools/sim.mk sim   # all simulations

.ci/run installs pytest and runs `make ci`.
