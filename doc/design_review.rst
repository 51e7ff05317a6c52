Design review
=============

Each finding of the design reviews is listed with its fix, the test or run that covers it and its
status. The failing case, its figures and the cases of the 10.0 ns retiming that hold are in the
run record "Design review findings".

==  =================================================  ==============================================  ========================================  ======
id  finding                                            fix                                             test or run                               status
==  =================================================  ==============================================  ========================================  ======
R1  divider as a clk_core sink misses clk_half         divider beside the root mux, crossing branch    ``make reports`` clock report             closed
R2  a second hresetn synchronizer loses a write        hresetn used directly in hclk                   ``test=bus_reset``                        closed
R3  12 ns bound lets pointer bits arrive out of order  pointer bits bounded at half a clk_core period  sign-off slack, Gray pointer report       closed
R4  asynchronous clear of a FIFO side                  synchronized reset, synchronous clear           ``test=reset_length``                     closed
R5  divider clear gives a short east_clk pulse         reset through clk_core, divider stops low       ``test=core_reset``                       closed
R6  one blocks-per-line value for three subswaths      blocks per line in each sequence entry          ``test=workload``, ``test=sequence``      closed
R7  1 block per line or subswath 3 reads unset words   BLOCKS 2 to 256, subswath 0 to 2, else ERROR    ``test=ahb``, ``test=sequence``           closed
R8  a 2-cycle gearbox leaves no latency budget         gearbox of 3 cycles, L0 = 14                    ``test=lines``, workload latency          closed
R9  scan_clk reaches the three trees far apart         delayed scan_clk branches, lockup latches       shift lines of ``make reports``           closed
S1  stale FIFO pointer repeats a command after reset   pointers two stages behind the reset            ``tb/fifo``, ``test=reset_length``        closed
S2  asynchronous core reset corrupts a table load      synchronous core reset, selects held inactive   ``test=core_reset``                       closed
E1  OUT_LINE_COUNT cleared at a clk_half edge          clear request loaded between clk_half edges     restart runs of the patched bench         closed
E2  spare cells too far from the counters              spare islands by the units' cells               ``make spare-islands``, ECO sign-off      closed
G1  gated SRAM clock leaves a word line on             closing edge after each run of accesses         wrapper check, ``sim-sram-clock-bad``     closed
G2  shift writes chain data into the SRAMs             state undefined after scan (Specification)      statement only                            closed
G3  SRAM clock sinks and memory floor out of date      Clocks names the gates and tied clk1 pins       Clocks on the release build               closed
T1  SRAM read paths take clk_core's low phase          48 to 52% duty cycle timed, pulse width stated  sign-off slack, SRAM path report          closed
T2  documents still give the 12.0 ns grade             documents at the 10.0 ns grade                  reading against design.json and the RTL   closed
T3  FIFO unit bench at 12.0 ns only                    period from design.json (U7)                    ``make sim-fifo`` at 10.0 ns              closed
U1  an ideal 5.0 ns low phase was timed                0.56 ns between opposite edges, 4.8 ns pulse    path listing, ``handoff-check``           closed
U2  clock roots placed by chance                       roots and divider beside their pins             run record of the 1.6 placement           closed
U3  recovery to 0.18 ns setup and 0.04 ns hold         recovery to 0.41 ns, hold to 0.12 ns            whole sign-off, build without recovery    closed
U4  run table and documents stopped at 1.4             rows and quoted results of 1.5 and 1.6          ``runs/runs.csv``, release run records    closed
U5  east outputs timed against scan_clk in shift       timed against east_clk at the pin               sign-off ``sdc`` and ``slack`` in shift   closed
U6  scan reorder bad input misses a lost move          bad input with a first stage before a latch     ``make scan-reorder-bad``                 closed
U7  FIFO unit bench at 12.0 ns only                    clk_core period as a plusarg from design.json   ``make sim-fifo``, ``make sim-fifo-bad``  closed
U8  hclk starts at one phase for every seed            phase drawn first, drift runs                   ``make sim-drift``                        closed
U9  east_clk leaves from a clk_half leaf               kept, east outputs get hold cells               east output hold at ff, both modes        kept
D1  turned macros' port 1 pins on the die side         row strips; port 1 ties fixed there by query    antenna check, whole compact sign-off     closed
D2  turned rings parallel to both grid layers          met5 strap pairs over the met4 sides, via4      supply check, IR per rail, LVS            closed
D3  utilization from final area; core not in rows      58.3% by the block's definition; 606 rows       floorplan stage's check, 56.7 to 58.7%    closed
J1  duty listing's guard cannot fail                   figures compared; hand-off SDC read back        ``make duty-paths``, ``duty-paths-bad``   closed
J2  0.080 ns between stage and sign-off untraced       traced to extraction; compact west margin       sign-off slack check on every seed        closed
J3  notes quote release 1.5's build                    regenerated from the 1.7 builds                 reading against the reports               closed
J4  run table rows without figures                     every field filled or marked, power column      reading of ``runs/runs.csv``              closed
J5  drift runs judged by the verdict alone             hclk period and phase bins measured             ``make sim-drift``, ``sim-drift-bad``     closed
J6  pictures without pins; divider on one point        colours, legend, pins; compact sites            pictures of both outlines                 closed
J7  review table of 490 lines                          one line per finding, detail in runs/           reading                                   closed
K1  hclk misses a core reset while clk_core stops      core_rst_n clears the hclk synchronizers        ``make sim-core-clock``, ``-bad``         closed
K2  a cleared second stage reaches logic unclocked     first stage alone cleared, second syncs it      reasoning, recovery bound in the SDC      closed
K3  a core_rst_n pulse the core misses                 shorter pulses excluded at the interface        statement only                            kept
K4  FIFO bench leaves the new clear inputs open        driven from a raw core reset, stand-in          ``make sim-fifo``, ``sim-fifo-bad``       closed
L1  SRAM clock pins given hold uncertainty alone       setup too, the largest of the mode's clocks     ``make memory-uncertainty``, ``-bad``     closed
==  =================================================  ==============================================  ========================================  ======

Rows D1 to D3 and J1 to J7 are worked through in the run record "Release 1.7", rows K1 to K4 in the
run record "Release 1.8", row L1 in the run record "Release 1.9". J6's legal sites for the clock
roots and the divider serve the compact outline only, and the block's flow keeps release 1.6's
points. J2's cause stands traced on both outlines.
