Hold repair and the repair rounds on extracted wires
====================================================

Hold is repaired three times: after the clock trees on placed wires (margin 0.1 ns), on the
global routes (0.05 ns), and on the routed design with wires extracted at the slow and fast
corners' rules (0.03 ns in func, 0.06 ns in shift). ``scripts/hold_report.py`` reads the final
layout one mode and corner a session, with parasitics extracted afresh.

Shift checks
------------

The flow's constraints leave ``test_mode`` and ``scan_en`` free, so shift paths between registers
get hold repair with the functional ones, but they give the ports no shift delays and keep the
reset crossings out of hold. The first routed run therefore left 35 endpoints failing in shift,
all removal checks from ``hresetn`` to the hclk registers::

    hold scan_clk scan_clk pin u_cmd_fifo.write_pointer_gray[2]$_DFFE_PN0P_/RESET_B -0.3224
    hold scan_clk scan_clk pin u_ahb.waiting$_DFF_PN0_/RESET_B -0.3188

The hclk tree then arrived 0.3 to 0.4 ns after the mean scan_clk arrival that the shift port delays
count from. Balancing the three trees in shift (run record "Clock trees from the placed depth-64
netlist") took that to -0.12 ns, left on ``east_clk``, whose port hangs on the clk_half root ahead
of its tree. Delay cells in front of the port's buffer, sized in shift by the clock stage, cleared
it. The last two misses, ``hresetn`` into the first stage of the peer-reset synchronizers (-0.06 ns
at ff), need the shift constraints alone, so the repair on extracted wires runs twice: func on the
flow's constraints and then shift on its own (``5_2_eco`` and ``5_3_eco``).

=====================  ============  ============  ============
Final run, hold (ns)   ss            ff            buffers um2
=====================  ============  ============  ============
cross-domain           1.131         0.281         8,450
macro pins             0.592         0.199         4
scan shift             0.576         0.139         18,146
same-domain            0.655         0.168         1,911
=====================  ============  ============  ============

The cross-domain class holds the east port and the clk_core to clk_half paths. The run left
5,986 hold cells, 28,511 um2 or 4.92% of the 579,221 um2 of standard cells, against the limit of
8%. The first run with the same margins held 3.28%. The tighter clock slew of the later runs
lengthened the trees, and the shift paths between them took most of the rest.

The repair rounds first read the constraints before the extracted wires. Since the port budgets
take the mean clock arrival when the constraints are read, the ports were then judged against a
tree without wires, and sign-off found a shift hold path from ``west_data_v[8]`` 0.09 ns tighter
than the flow's figure (0.043 ns against 0.137 ns). Every layout session now reads its wires
first; the last run still shows 0.039 ns there against 0.139 ns, so the two extractions differ
on that path as well.

Constraint conflict
-------------------

In func the constraints bound ``hresetn`` into the core's reset synchronizers at 12 ns with
``-ignore_clock_latency``, while its input delay of 10 ns counts from the mean hclk arrival at
the registers (1.9 to 2.2 ns at ss). The path misses by that latency even with no wire, and the
shift repair of the same path (hold against the mean scan_clk arrival) lengthens it. Sign-off
gives::

    fail setup/func/ss_100C_1v60: -1.9087 ns (at least 0), hresetn to
        u_rsp_fifo.u_sync_write_peer_reset.stage1$_DFF_P_/D; 2 of 21963 endpoints miss

No layout can meet both. Every other setup and hold check of sign-off's slack group passes in
both modes at every corner.
