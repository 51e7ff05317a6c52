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
R3  12 ns bound lets pointer bits arrive out of order  pointer bits bounded at 6 ns                    sign-off slack, Gray pointer report       closed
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
D1  turned macro: port 1 ties and diodes strip         -                                               -                                         open
D2  turned macro: power straps                         -                                               -                                         open
D3  compact utilization definition                     -                                               -                                         open
J1  duty-cycle listing                                 -                                               -                                         open
J2  sign-off and stage setup differ on west ports      -                                               -                                         open
J3  documents from this release's build                -                                               -                                         open
J4  run table fields                                   -                                               -                                         open
J5  drift runs measure hclk and its phase              -                                               -                                         open
J6  picture colours and pins, divider offsets          -                                               -                                         open
J7  short review table                                 -                                               -                                         open
==  =================================================  ==============================================  ========================================  ======
