Second whole sign-off run
=========================

``make final`` from a clean checkout of commit ``fb3e18f`` (10 minutes on 8
threads), then ``signoff run signoff/bsync.toml --record`` (25 minutes). The
verdict was SIGNOFF FAIL with 23 checks passed; runs/signoff.csv holds its
figures.

.. image:: pictures/final_routed.png
   :width: 600

Changes since the first run
---------------------------

The reset bypass became one kit mux, the crossings, lockup latches, unread
HTRANS bit and SRAM pin limits were listed, and the copy of hresetn into the
core starts at an hclk register. structure, crossings, electrical and slack now
pass.

=====================  ==================  ==================
check or figure        first run           second run
=====================  ==================  ==================
structure              FAIL (2 latches,    PASS
                       htrans[0])
crossings              FAIL (984)          PASS (7 of 7)
electrical             FAIL (73 pins)      PASS (19 of 19)
slack                  FAIL (hold shift    PASS (48 of 48)
                       ff -0.016 ns)
setup slack, ss        +0.489 ns           +0.680 ns
hold slack, worst      -0.016 ns           +0.068 ns
lvs                    PASS                PASS (212 of 212)
drc npc.2 markers      1                   4
antenna nets           3                   3
parasitics             130 nets missing    140 nets missing
=====================  ==================  ==================

Still failing
-------------

::

    FAIL  antenna      net7408 on met4 at u_start_phase_b.u_macro/addr1[1] (ratio 5204.93, at most 2773.88),
                       net7463 ... addr1[0] (5188.93), net7478 ... csb1 (5219.33)
    FAIL  parasitics   140 of 48065 loaded nets have no or partial parasitics: scan_in[0] ...
    ERROR power, ir    the parasitics do not fit the layout (instance port_scan_in\[0\]13332:A not found)
    FAIL  drc          rule/npc.2: 4 markers, at (1967.04, 836.53) and 3 more

The antenna nets tie off port 1 of the start-phase macro at the east end of the
north row; its pins face an end gap without rows, so the tie cell stands about
400 um away on met4. The parasitic and power errors come from port buffers
whose names hold brackets, which the extracted names do not match. The npc.2
markers are tie cells (conb_1) abutting other cells, which the closing notes
pad before each legalization. These are flow fixes; the RTL is not involved.

Project checks on the same layout
---------------------------------

``make reports``::

    class           hold ss (ns)  hold ff (ns)  buffer area (um2)
    cross-domain           1.318         0.273             8853.5
    macro pins             0.795         0.243               33.8
    scan shift             0.576         0.138            13464.2
    same-domain            0.576         0.142             2179.6
    hold cells 4844, 24531.0 um2 of 567294.1 um2 standard cells (4.32%)

    func   ss     clk_core                 9902     4.553     4.888   0.335
    func   ss     hclk                      275     1.949     1.992   0.042
    func   ss     clk_half                  170     4.395     4.453   0.058
    func   ss     clk_core/clk_half         372                       0.378
    shift  ss     scan_clk                10347     4.623     4.966   0.343
    FAIL clk_core insertion 4.888 ns at ss over 3.5
    FAIL clk_half insertion 4.453 ns at ss over 4.0

Hold buffers, skew in every domain and mode, and the clk_core to clk_half skew meet their targets;
the two insertion delays do not (see the run record "Clock trees from the placed depth-64 netlist"
for the six tree attempts and the cause: the 64 sequence-table clock gates each drive registers
spread over about 900 by 500 um).

Not run
-------

The scan shift simulation through every chain was being written and did not
run on this layout.
