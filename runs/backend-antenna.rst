Antennas on the routed layout
=============================

The router's own ``check_antennas`` found no violation after each detailed route, with
``repair_antennas -ratio_margin 30`` on the global routes. Sign-off's antenna check of the same
layout found eight nets over the side-area ratio of met4::

    fail nets: 8 nets break an antenna rule: scan_in[0] on met4 at load_slew7421/A (ratio 3864.11,
    at most 2773.88), _11384_ on met4 at u_engine.formed[1]$_DFF_P_/D (ratio 3033.86, at most
    3031.28), net1314 on met4 at u_start_phase_b.u_macro/addr0[5] (ratio 3281.33, at most 3130.28)

The router read ``scan_in[0]`` at 1,402 against the same 2,774, so its check cannot be trusted
for side areas of long met4 wires, where one diode only lifts the limit from 400 to 2,774. Each
of the failing nets either ran over a millimetre of met4 to a small gate or was a tie of an SRAM
port 1 input.

Long wires
----------

Three changes followed, one run each: repeaters on every wire over 600 um and then 300 um before
routing (``repair_design -max_wire_length``), a buffer beside each input pin whose first load
stands more than 150 um away, kept through the repairs by ``set_dont_touch`` (the repair had
taken the first of them out again), and a ratio margin of 75% in place of 30% in both antenna
repairs, since the router undercounts by more than half.

=====  ======================================  ===========  ============
Run    Change                                  Long nets    SRAM ties
=====  ======================================  ===========  ============
7      margin 30                               4            4
8      repeaters over 600 um                   7            4
9      repeaters over 400 um, pin buffers,     4            5
       margin 50
10     repeaters over 300 um, pins kept        4            6
11     margin 75                               1            6
12     wires read before the constraints       0            6
=====  ======================================  ===========  ============

SRAM ties
---------

The six tie nets that stay are ``addr1[0]``, ``addr1[1]`` and ``csb1`` of ``u_start_phase_b``
and ``u_start_rate_b``, the two SRAMs at the east end. Their port 1 pins face the core's east
edge, and the 20 um end gap there holds no rows, so the tie cells stand 410 to 430 um away in
the band, where every other port 1 tie stands within 120 um of its pin. With the 0.06 um2 gate
area that the run-time LEF gives each input, the met4 wire reads near 5,200 against 2,774 after
run 11, and about 25 diodes a pin would be needed. The cure belongs to the floorplan: a row strip
in the east end gaps, or an end gap wide enough for rows, so that these ties stand beside their
pins.
