Clock insertion: three structural attempts
==========================================

The insertion targets are 3.5 ns for clk_core and hclk and 4.0 ns for clk_half, at ss without the
derate. The run record "Clock budget of release 1.0" gives the budget: the floor that distance sets
is 2.90 ns for clk_core (the north-east SRAM's port 1 clock pin, 3,303 um from the port), 1.99 ns
for hclk, and 4.42 ns for clk_half while the divider stays beside the gearbox on the east side
(3.83 ns with it beside the clk_core root). The frozen layout of the earlier runs reached 5.229 ns
(clk_core) and 4.960 ns (clk_half), and lost most of it in a seven-hop trunk whose first buffer
drives 2.1 mm, and in three tree levels behind each sequence-table clock gate, whose 114 registers
the placer spreads over about 990 by 500 um.

Each attempt below was judged at the clock stage, on placed wires at ss with the derates, by one
scratch run of the tree builder with the flow's options (tools/backend.mk, described in the tool
notes), and the ones that looked better were taken to global route.
The figures of this section are therefore comparable with each other, not with the extracted
figures of the final layout. The scratch script built the tree and printed the 20 latest clk_core
sinks and the clock path to the latest; it is not part of the flow.

=============================  ==========  ==========  ===============  =============================
attempt                        latest      earliest    global route     latest sinks
=============================  ==========  ==========  ===============  =============================
flow at commit 814cbd7         4.866       4.589       routes           corner SRAM clk0, entry 28
1, placement by clock gate     4.159       3.763       16% over, fails  rotator rot_v registers
2, designed trunk              6.908       4.010       not tried        entry 56
2, designed trunk, with 1      5.868       3.884       not tried        rot_v ``sample_delay``
3, mirrored western SRAMs      4.691       4.360       routes           entries 59, 52 and 25
=============================  ==========  ==========  ===============  =============================

Times are in ns, at ss with the 5% late derate, on placed wires. hclk stayed between 2.11 and
3.06 ns in every attempt.

Attempt 1: registers held to their clock gate
---------------------------------------------

Commit 125e699 (flow/place.tcl) held each clock gate and its registers to a box sized for the
registers at 45% density after a first global placement: the 64 sequence-table entries in a
16 by 4 array along the top of the band, 80 by 84 um each in entry order, and the two rotator
gates and the AHB data gate at the centres the first placement gave their registers
(runs/pictures/clock_attempt1_place.png). Each gated branch then needed one or two levels, and
the latest sink moved from the sequence table to the rotator ``u_rot_v``, 0.71 ns earlier::

    latest path, clock stage (ns: slew, delay, arrival)
    0.051 0.215 0.265 clkbuf_0_clk_core/X (clkbuf_16)
    0.209 0.412 0.677 u_clk_mux_core.u_cell/X (mux2_8)
    0.338 0.517 1.194 clkbuf_0__00513_/X (clkbuf_16)
    0.147 0.460 1.654 clkbuf_2_1_0__00513_/X (clkbuf_16)
    0.275 0.443 2.098 clkbuf_3_5__f__00513_/X (clkbuf_16)
    0.225 0.470 2.567 clkbuf_leaf_13__00513_/X (clkbuf_16)
    0.158 0.467 3.034 u_rot_v.u_icg.u_cell/GCLK (sdlclkp_4)
    then three levels to 4.159 at u_rot_v.in_phase_e8[10] (1796.8, 897.6)

The 20 latest sinks were all ``u_rot_v`` registers between (1796, 895) and (1834, 979), within
1 ps of 4.159 ns. The price was in the data wires. Each bit of the 64-to-1 read multiplexer now
gathers its 64 inputs from boxes spread over 1,460 um west to east, so the placement repair added
11,200 buffers (51,066 cells against 39,848, 554,345 against 486,151 um2) and global routing
failed with 16% of the die over capacity, the overflow in horizontal edges across the array
(y 1,000 to 1,200 um) and up to 237% near (690, 1463) um. With attempt 3 added it failed the same
way (13%, up to 205%). The boxes were taken out again in commit 6620b8f.

Attempt 2: a designed trunk
---------------------------

The root mux drove one clkbuf_16 beside it, which drove a second at the top of the south pin
channel where the band begins (1,498, 448 um), and the tree builder was given only that net, the
clk_half and hclk roots and the nets behind the clock gates (``-clk_nets``), with no buffer on the
port. The trunk itself did what the budget asked, reaching the band at 1.08 ns against 1.19 ns for
the builder's root buffer alone::

    0.054 0.030 0.030 clk_core (in)
    0.116 0.328 0.358 u_clk_mux_core.u_cell/X (mux2_2)
    0.130 0.311 0.668 clk_core_trunk/X (clkbuf_16)
    0.218 0.407 1.076 clk_core_band/X (clkbuf_16)
    0.095 0.350 1.425 clkbuf_0__00513_/X (clkbuf_16)
    ...   six more levels of clkbuf_16 and clkbuf_8 ...
    0.139 0.386 4.042 clkbuf_leaf_162__00513_/X (clkbuf_8)
    0.400 0.531 4.573 u_rot_v.u_icg.u_cell/GCLK (sdlclkp_1)
    then three levels to 5.868 at u_rot_v.sample_delay[5][7] (1748.0, 960.2)

Below the given net, however, the builder built seven levels to the gates where it had built four,
and it left the gates at the netlist's sdlclkp_1 (0.53 ns), since nets behind gates given to it
are built as they stand. The latest sink came 1.0 to 2.0 ns later than without the trunk, on both
placements, so the attempt went no further. It left the placement as the flow made it, so it has
no picture of its own; the trunk's two buffers sit in the south pin channel below the band. A first variant that split the trunk into a branch for
the 67 clock gates and one for the 1,862 ungated sinks came to 4.78 ns on the flow's placement
(without the flow's tree options) and spread the sinks over 1.15 ns.

Attempt 3: the western SRAMs mirrored
-------------------------------------

The two western SRAMs of each row were mirrored (FN in the north row, S in the south row), so that
their port 0 clock and control edge faces the middle, and their data edge still faces the band
(runs/pictures/clock_attempt3_place.png). Before, the corner macros' clk0 pins were the latest
sinks (4.866 ns, at 38.9 um from the west edge). After, the latest were sequence-table registers
again, 0.18 ns earlier::

    0.048 0.211 0.261 clkbuf_0_clk_core/X (clkbuf_16)
    0.159 0.384 0.645 u_clk_mux_core.u_cell/X (mux2_4)
    0.263 0.433 1.078 clkbuf_0__00513_/X (clkbuf_16)
    0.338 0.573 1.651 clkbuf_2_0_0__00513_/X (clkbuf_8)
    0.179 0.457 2.109 clkbuf_3_2__f__00513_/X (clkbuf_8)
    0.244 0.436 2.544 clkbuf_leaf_3__00513_/X (clkbuf_8)
    0.115 0.403 2.947 u_seq_table.entries[59].u_icg.u_cell/GCLK (sdlclkp_2)
    then three levels to 4.691 at u_seq_table.entries[59].fields[62] (1127.0, 981.9)

The 20 latest were registers of entries 59 (12), 52 (7) and 25 (1), between (1030, 607) and
(1408, 1091) um, at 4.687 to 4.691 ns. This placement routes without overflow (run
clock-attempt3-route of the run table). The west input registers were not drawn in from the west
edge: the budget puts them at a 1.93 ns floor, far below the others, so nothing would be gained.

The mirrored SRAMs stayed in the flow when the boxes of attempt 1 went (commit 6620b8f), and two
layouts were built with them to the end, c2 and c3 of the closure record. Neither kept the
0.18 ns of the clock stage:

======  ========  ===========  ==========  ==========  ======================================
layout  flow      western      clk_core    clk_half    sign-off misses
                  SRAMs
======  ========  ===========  ==========  ==========  ======================================
c2      6620b8f   mirrored     5.385       4.560       not run (skews 0.691 and 0.676 ns)
c3      ac49a4e   mirrored     5.386       5.088       antenna (4), taps, lvs, sdc
rel     0f50d61   as the row   5.076       4.998       none, but pending rows stale
final   e928fd8   as the row   5.077       4.947       none, SIGNOFF PASS
======  ========  ===========  ==========  ==========  ======================================

Insertion is at ss without the derates, in ns, from the clock report of each layout
("Closure of the final layout", Runs). The whole sign-off of c3 found four nets at the port 1
address pins of the two corner SRAMs (``u_start_rate_a``, ``u_start_phase_a``) over the antenna
ratio, since those pins faced the west end gap, where no row takes a tie or diode. Commit 8612b4d
turned the western SRAMs back, so every layout from rel on, the final one included, keeps each
SRAM in its row's orientation ("Floorplan and power grid", SRAM rows).

What limits the figure
----------------------

None of the three reached the targets. On the final layout (``make final`` and ``make reports``
at commit e928fd8) clk_core is 5.077 ns and clk_half 4.947 ns at ss without the derate
("Closure of the final layout", Final figures). Against the budget's floors of 2.90
and 4.42 ns, the losses are where the budget put them: seven to ten trunk levels where the
distance needs five, three levels behind each sequence-table gate where one would serve if its
registers lay together, and, for clk_half, the divider on the east side. Keeping the entries
together costs more routing than the band has in its present placement, so the next attempt would
keep the bit-sliced placement of the table and give each entry's gate copies per cluster of its
registers (the tree builder can clone gates, as the tool notes say, and the equivalence check must
prove the copies), together
with a trunk that the builder does not rebuild below its taps.

Release 1.1 took these changes with trees that the flow builds itself, and met both targets
(run record "Clock trees within the insertion targets").

The 20 latest sinks
-------------------

Arrival at ss with the derates on placed wires (ns), pin and location (um), from the scratch run
of each attempt.

Flow at commit 814cbd7::

    4.866  u_start_rate_a.u_macro/clk0                          (38.9, 19.0)
    4.865  u_start_phase_a.u_macro/clk0                         (38.9, 1454.8)
    4.855  u_seq_table.entries[28].fields[113]$_DFF_P_/CLK  (1416.8, 886.7)
    4.854  u_seq_table.entries[28].fields[62]$_DFF_P_/CLK   (1487.2, 881.3)
    4.854  u_seq_table.entries[28].fields[82]$_DFF_P_/CLK   (1503.7, 884.0)
    4.854  u_seq_table.entries[28].fields[89]$_DFF_P_/CLK   (1576.9, 881.3)
    4.854  u_seq_table.entries[28].fields[55]$_DFF_P_/CLK   (1557.1, 878.6)
    4.854  u_seq_table.entries[28].fields[86]$_DFF_P_/CLK   (1543.3, 881.3)
    4.850  u_seq_table.entries[28].fields[74]$_DFF_P_/CLK   (1974.8, 1041.8)
    4.849  u_seq_table.entries[28].fields[78]$_DFF_P_/CLK   (1967.9, 1009.1)
    4.849  u_seq_table.entries[28].fields[108]$_DFF_P_/CLK  (1949.0, 900.3)
    4.849  u_seq_table.entries[28].fields[22]$_DFF_P_/CLK   (1965.1, 916.6)
    4.849  u_seq_table.entries[28].fields[106]$_DFF_P_/CLK  (1972.5, 992.8)
    4.848  u_seq_table.entries[28].fields[111]$_DFF_P_/CLK  (1965.1, 949.3)
    4.848  u_seq_table.entries[28].fields[104]$_DFF_P_/CLK  (1963.3, 957.4)
    4.847  u_seq_table.entries[28].fields[112]$_DFF_P_/CLK  (1730.5, 881.3)
    4.847  u_seq_table.entries[28].fields[87]$_DFF_P_/CLK   (1709.4, 881.3)
    4.847  u_seq_table.entries[28].fields[5]$_DFF_P_/CLK    (1593.0, 878.6)
    4.847  u_seq_table.entries[28].fields[50]$_DFF_P_/CLK   (1623.8, 878.6)
    4.846  u_seq_table.entries[28].fields[25]$_DFF_P_/CLK   (1676.7, 884.0)

Attempt 1, placement by clock gate::

    4.159  u_rot_v.in_phase_e8[10]$_DFF_P_/CLK                (1796.8, 897.6)
    4.159  u_rot_v.in_phase_e8[1]$_DFF_P_/CLK                 (1806.9, 894.9)
    4.159  u_rot_v.in_phase_e8[8]$_DFF_P_/CLK                 (1806.0, 900.3)
    4.159  u_rot_v.out_e9[6]$_DFF_P_/CLK                      (1828.5, 979.2)
    4.159  u_rot_v.sample_delay[7][11]$_DFF_P_/CLK          (1830.3, 973.8)
    4.159  u_rot_v.out_e11[13]$_DFF_P_/CLK                    (1833.6, 971.0)
    4.159  u_rot_v.quadrature_e8[10]$_DFF_P_/CLK              (1821.1, 903.0)
    4.159  u_rot_v.out_e10[13]$_DFF_P_/CLK                    (1826.2, 968.3)
    4.159  u_rot_v.out_e9[10]$_DFF_P_/CLK                     (1813.8, 965.6)
    4.159  u_rot_v.in_phase_e8[17]$_DFF_P_/CLK                (1811.5, 905.8)
    4.159  u_rot_v.out_e10[12]$_DFF_P_/CLK                    (1807.3, 949.3)
    4.159  u_rot_v.out_e11[12]$_DFF_P_/CLK                    (1813.3, 946.6)
    4.159  u_rot_v.out_e9[12]$_DFF_P_/CLK                     (1808.7, 943.8)
    4.159  u_rot_v.out_e9[13]$_DFF_P_/CLK                     (1823.9, 962.9)
    4.159  u_rot_v.in_phase_e8[7]$_DFF_P_/CLK                 (1806.0, 911.2)
    4.159  u_rot_v.out_e11[9]$_DFF_P_/CLK                     (1815.6, 957.4)
    4.159  u_rot_v.out_e9[9]$_DFF_P_/CLK                      (1807.8, 954.7)
    4.159  u_rot_v.sample_delay[7][29]$_DFF_P_/CLK          (1832.6, 960.2)
    4.159  u_rot_v.quadrature_e8[17]$_DFF_P_/CLK              (1815.6, 911.2)
    4.158  u_rot_v.quadrature_e8[3]$_DFF_P_/CLK               (1830.8, 952.0)

Attempt 2, designed trunk, on the flow's placement::

    6.908  u_seq_table.entries[56].fields[29]$_DFF_P_/CLK   (1078.7, 1360.0)
    6.908  u_seq_table.entries[56].fields[69]$_DFF_P_/CLK   (1068.1, 1360.0)
    6.908  u_seq_table.entries[56].fields[43]$_DFF_P_/CLK   (1055.7, 1351.8)
    6.908  u_seq_table.entries[56].fields[47]$_DFF_P_/CLK   (1045.1, 1349.1)
    6.907  u_seq_table.entries[56].fields[11]$_DFF_P_/CLK   (1054.8, 1180.5)
    6.907  u_seq_table.entries[56].fields[28]$_DFF_P_/CLK   (1050.6, 1207.7)
    6.907  u_seq_table.entries[56].fields[34]$_DFF_P_/CLK   (1049.7, 1229.4)
    6.906  u_seq_table.entries[56].fields[4]$_DFF_P_/CLK    (1394.3, 1357.3)
    6.906  u_seq_table.entries[56].fields[30]$_DFF_P_/CLK   (1374.0, 1357.3)
    6.906  u_seq_table.entries[56].fields[44]$_DFF_P_/CLK   (1353.8, 1354.6)
    6.906  u_seq_table.entries[56].fields[45]$_DFF_P_/CLK   (1334.5, 1357.3)
    6.906  u_seq_table.entries[56].fields[77]$_DFF_P_/CLK   (1314.7, 1357.3)
    6.906  u_seq_table.entries[56].fields[101]$_DFF_P_/CLK  (1250.7, 1360.0)
    6.906  u_seq_table.entries[56].fields[93]$_DFF_P_/CLK   (1271.0, 1360.0)
    6.906  u_seq_table.entries[56].fields[91]$_DFF_P_/CLK   (1290.8, 1360.0)
    6.906  u_seq_table.entries[56].fields[64]$_DFF_P_/CLK   (1912.2, 971.0)
    6.905  u_seq_table.entries[56].fields[24]$_DFF_P_/CLK   (1055.7, 1166.9)
    6.905  u_seq_table.entries[56].fields[109]$_DFF_P_/CLK  (1215.8, 1354.6)
    6.905  u_seq_table.entries[56].fields[103]$_DFF_P_/CLK  (1055.7, 1156.0)
    6.905  u_seq_table.entries[56].fields[38]$_DFF_P_/CLK   (1230.5, 1362.7)

Attempt 3, mirrored western SRAMs::

    4.691  u_seq_table.entries[59].fields[62]$_DFF_P_/CLK   (1127.0, 981.9)
    4.691  u_seq_table.entries[59].fields[4]$_DFF_P_/CLK    (1073.6, 973.8)
    4.690  u_seq_table.entries[59].fields[30]$_DFF_P_/CLK   (1075.9, 952.0)
    4.690  u_seq_table.entries[59].fields[34]$_DFF_P_/CLK   (1217.6, 641.9)
    4.690  u_seq_table.entries[59].fields[11]$_DFF_P_/CLK   (1204.3, 633.8)
    4.690  u_seq_table.entries[59].fields[44]$_DFF_P_/CLK   (1070.9, 903.0)
    4.690  u_seq_table.entries[59].fields[28]$_DFF_P_/CLK   (1265.0, 606.6)
    4.690  u_seq_table.entries[59].fields[77]$_DFF_P_/CLK   (1072.3, 913.9)
    4.690  u_seq_table.entries[59].fields[47]$_DFF_P_/CLK   (1206.6, 622.9)
    4.690  u_seq_table.entries[59].fields[31]$_DFF_P_/CLK   (1252.1, 612.0)
    4.690  u_seq_table.entries[59].fields[41]$_DFF_P_/CLK   (1222.7, 612.0)
    4.689  u_seq_table.entries[59].fields[67]$_DFF_P_/CLK   (1074.1, 930.2)
    4.689  u_seq_table.entries[52].fields[55]$_DFF_P_/CLK   (1397.9, 1090.7)
    4.689  u_seq_table.entries[52].fields[7]$_DFF_P_/CLK    (1407.1, 1071.7)
    4.689  u_seq_table.entries[52].fields[86]$_DFF_P_/CLK   (1404.8, 1044.5)
    4.689  u_seq_table.entries[52].fields[85]$_DFF_P_/CLK   (1385.5, 971.0)
    4.689  u_seq_table.entries[52].fields[60]$_DFF_P_/CLK   (1390.6, 976.5)
    4.688  u_seq_table.entries[52].fields[8]$_DFF_P_/CLK    (1390.6, 992.8)
    4.688  u_seq_table.entries[52].fields[113]$_DFF_P_/CLK  (1395.2, 1009.1)
    4.687  u_seq_table.entries[25].fields[16]$_DFF_P_/CLK   (1029.9, 1017.3)

