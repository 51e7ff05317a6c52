Setup repair at placement
=========================

The first placement of the depth-32 trial netlist (the copy described in the run record
"Sequence-table depth") ran timing-driven global placement, slew and fanout repair and detailed
placement, with ideal clocks at ss_100C_1v60, 5% derates and the setup uncertainty of each clock.

clk_core missed by 1.49 ns on the rotator's first stage, from the converter's cosine register
through a 16-bit partial-product array into the in-phase register of ``u_rot_v``::

    u_sincos.cos_e7[1]$_DFF_P_/Q           0.849   0.849 ^ (sdfxtp_2)
    rebuffer4983/Y     fanout 16           0.655   2.915 ^ (inv_2)
    fanout5940/X       fanout 17           1.163   4.079 ^ (buf_2)
    fanout5941/X       fanout 18           1.207   5.285 ^ (buf_2)
    _27395_/SUM                            1.006   6.913 v (fa_2)
    _27555_/SUM                            1.251   8.164 ^ (fa_2)
    _31010_/SUM                            1.034   9.198 v (fa_2)
    _36550_/SUM                            1.126  12.579 ^ (fa_1)
    u_rot_v.in_phase_e8[1]$_DFF_P_/D              12.668   slack -1.489

Half of the path was the fanout of one cosine bit to the partial products, buffered by two
small buffers in series, and the rest four full adders at about 1.1 ns each. Setup repair on the
placed wires (``repair_timing -setup`` before the last detailed placement) resized those buffers
and the adders' drivers.

The committed RTL at depth 64 behaves alike: its worst path runs from ``u_sincos.cos_e7[4]`` to
``u_rot_v.in_phase_e8[4]``.

=============================  ===========  ===========  ==========
clk_core at ss                 WNS (ns)     TNS (ns)     Endpoints
=============================  ===========  ===========  ==========
trial depth 32, before repair  -1.490       -64.25       17,199
trial depth 32, after repair   +0.480       0            17,199
RTL depth 64, before repair    -1.190       -43.08       20,870
RTL depth 64, after repair     +0.680       0            20,870
=============================  ===========  ===========  ==========

The placement stage therefore ends with setup repair; hold repair waits for the clock tree.
The rotator's first stage keeps the least slack and stays the path to watch after the tree.
