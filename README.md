# Nautical-BSYNC

Nautical-BSYNC is the burst synchronizer of a dual-polarization spaceborne SAR
receive chip. It multiplies every range sample of both polarizations by a phase
that deramps the TOPS azimuth spectrum and moves each burst onto the common
Doppler grid, two complex samples per clk_core cycle at 83.33 MHz, and hands the
result to the formatter through a 2:1 gearbox on a forwarded half-rate clock.
Phase tables are loaded over AHB-Lite. The block is one flat hardened partition
in sky130 (sky130_fd_sc_hd) with eight SRAM macros and SEQ_DEPTH = 64 sequence
entries.

![routed layout](runs/pictures/clock-trees-final.png)

**Status: signed off.** Release 1.1 (doc/release.rst). `make signoff` in a
fresh clone of the release commit `fbf786d` rebuilt the layout, and the sign-off
said SIGNOFF PASS at bsync (30 checks, the lock and record checks among them)
while every project check passed, the clock report included. Every figure below
comes from the layout that `make final` builds with the flow of commit `0217bdd`
(byte for byte the release run's netlist) and from the whole sign-off run and
the project's checks on it (runs/clock_trees.rst), unless the row names another
run. Release 1.0 (`8521569`) missed the insertion targets; its figures are in
doc/release.rst.

## Targets and results

| target | limit | result | run |
|---|---|---|---|
| throughput | 2 samples per cycle | 2.000 | bench `test=workload` |
| latency | at most 16, constant | 14, spread 0 | bench `test=workload`, also on the routed netlist (`make gate-sim`) |
| setup, ss 1.60 V 100 C, 5% OCV, func and shift | 0 ps | +0.116 ns (func, ss), +12.70 ns (shift, ss) | signoff `slack` |
| hold, ss and ff, func and shift | 0 ps | +0.108 ns at ff in both modes (sign-off), 0.066 ns in shift at ff (project's report), table below | signoff `slack`, `make reports` |
| hold buffers | under 8% of cell area | 2.54% (3,059 cells, 15,914 um2) | `make reports` |
| skew in each domain, func and shift | 0.6 ns | 0.361 clk_core, 0.171 hclk, 0.195 clk_half, 0.410 scan_clk | `make reports` |
| skew clk_core to clk_half at the crossing | 0.6 ns | 0.551 ns (clk_core to clk_half), 0.512 ns (back) | `make reports` |
| insertion delay at ss, clk_core and hclk | 3.5 ns | 3.373 ns clk_core, 1.969 ns hclk, without derates | `make reports` |
| insertion delay at ss, clk_half from clk_core's port | 4.0 ns | 3.735 ns, without derates | `make reports` |
| Gray pointer bits, hclk and clk_core | 6 ns | all 12 bits within it | `make reports` |
| SRAM input slew | 0.20 ns (run-time views) | 0.161 ns at ss | `make reports` |
| static IR drop | 3% per rail | 0.609% (11.0 mV) | signoff `ir` |
| power, workload | | 135.4 mW (31.5 mW of it in the clocks) | signoff `power` |
| outline | 1.6:1, 46% | die 3012.08 x 1890.36 um, core 2974.36 x 1852.32 um (1.606), 46.0% at the floorplan, 50.3% final | floorplan stage, doc/floorplan.rst |
| coverage | 90% lines and branches | 99.4% lines, 98.9% branches | signoff `coverage`, runs/function_checks.rst |
| mutants | 26 of 30, 14 of 20 control | 27 of 30, 20 of 20 | signoff `mutants`, runs/function_checks.rst |
| DRC | no marker | no marker | signoff `drc` |
| LVS | clean | 216 of 216 items | signoff `lvs` |

The worst hold slack per mode and corner, from the sign-off's slack check in
the whole sign-off run of the flow of `0217bdd` and from the project's hold
report (`make reports`) on the same build, which times ss and ff only:

| mode | corner | sign-off | project's report |
|---|---|---|---|
| func | ss | +0.464 ns | 0.521 ns |
| func | tt | +0.225 ns | not timed |
| func | ff | +0.108 ns | 0.108 ns |
| shift | ss | +0.521 ns | 0.310 ns |
| shift | tt | +0.220 ns | not timed |
| shift | ff | +0.108 ns | 0.066 ns |

The project's report is lower in shift because its worst path there is the
`east_clk` output, which it times against the late arrival of scan_clk's
reference register where the sign-off takes the early one ("Layout reports",
section "Differences from the sign-off"). In func at ss its worst path, a
crossing into `u_gearbox.east_tag[5]`, keeps more slack than the sign-off's
worst.

Insertion figures are without the 5% late derate, as the targets are judged;
with it they are 3.542 ns (clk_core) and 3.921 ns (clk_half). The crossing skew
is judged with the derates and has 0.049 ns in hand. Each clock's insertion at
ss, tt and ff in both modes is in doc/handoff.rst. Paths through the SRAMs rest
on their typical-only views, derated by 10%, and are estimates.

Closed: every target above; the clock trees are built by the flow's own stage
(doc/clocks.rst), with copies of the clock gates by location, trunks from the
root to each hub and the divider beside the clk_core root. The scan shift
simulation (`make sim-scan`) passes all eight chains (1,291 to 1,292 flops) in
both the two-state and the four-state run, and the routed netlist, with its
clock-gate copies merged back into their gates, is proved equal to the RTL with
scan_en at 0 and runs the bench's workload, ahb and core_reset runs with the
same figures as the RTL (`make final-checks`: all seven pass, the bad inputs
failing as they must). The known risks are answered with figures in
doc/closure.rst.

Open (weaknesses, none a target): the crossing skew and clk_core's insertion
keep only 0.05 and 0.13 ns in hand; the ECO adds 3,359 clock delay cells to
lift early clock pins, because a first-level buffer drives gate copies and
leaves whose registers end up to 0.3 ns apart; setup at ss fell from +1.136 to
+0.116 ns (a lockup latch in func) and +0.351 ns on register paths, since the
gate copies see their clock a gate's delay before their registers; three
mutants survive that the ports cannot reach; hold cells are charged to a class
by estimate; the ahb and core_reset gate-level runs print only a cycle FIGURE,
so their BENCH verdict judges them; the LEF obstructs all of met5; every SRAM
timing figure rests on the kit's typical-only views.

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
