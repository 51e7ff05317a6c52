Clock cells on their own sites, release 1.6 floorplan
=====================================================

The placement stage sets the three root multiplexers and the divider's cells beside their pins
before global placement and holds them while the placer runs. The divider register, its
next-state gate, its buffer and ``u_clk_mux_half`` were all set on one point, 8 um east of and two
rows above ``u_clk_mux_core``, given in database units. That point lies off the site grid, the
four cells covered each other, and ``u_clk_mux_core`` under the clk_core pin covered the tap on
site 30 of the south gap's rows. Only the detailed placement made them legal.

Each cell now has a target in rows and sites, with the row height and site width read from the
rows, and takes the free site nearest it in the row's orientation, clear of taps, blockages and
the cells set before it (Floorplan and power grid, section Clock roots).

The run is the stage's script up to global placement on a copy of the release build's
``2_3_scan.odb``, at 4 threads. For the check, the cells that are not yet placed and the port
buffers, which the legalizer has not met yet, were taken off that copy. Then ``check_placement
-verbose`` judged the six cells among the taps and macros:

=========================  ============  =======================  =======================
cell                       master        before (x, y in um)      after (row, site, orient)
=========================  ============  =======================  =======================
``u_clk_mux_core``         mux2_2        1496.08, 24.48           ROW_2_3, 21, N
divider register           sdfxtp_1      1504.08, 29.92           ROW_3_3, 21, FS
next-state gate            nor2_1        1504.08, 29.92           ROW_4_3, 21, N
divider buffer             clkbuf_2      1504.08, 29.92           ROW_4_3, 25, N
``u_clk_mux_half``         mux2_2        1504.08, 29.92           ROW_4_3, 31, N
``u_clk_mux_hclk``         mux2_2        1503.44, 1860.48         ROW_677_3, 481, FS
=========================  ============  =======================  =======================

Site 0 of the south gap's rows lies at x = 1485.34 um. The check passes on the new sites. With
the four divider cells moved back to the old point on the same copy it fails::

    [WARNING DPL-0006] Site aligned check failed (4).
    [ERROR DPL-0033] detailed placement checks failed during check placement.

``u_clk_mux_half`` lands one site east of its target, since the tap of its row stands on site 30.
Setting the six cells took about half a second.

``flow/place.tcl`` then ran whole on the same floorplan (global placement 9.9 s). A detailed
placement of its result, with the stage's padding and nothing else, left the five cells in the
south gap on their sites and moved ``u_clk_mux_hclk`` three sites east, among cells that the
placer had set beside it, and ``check_placement`` passed.

The scan stitch, the placement stage's repairs and every later stage were not run with the new
sites, so the layout that they give, and its timing, clock figures and sign-off, are not known
yet. The clock stage starts the clk_half tree from the divider's location, which has moved by a
few microns.

Taken for the compact outline only. The block's own outline keeps release 1.6's points, so that
``make final`` with no setting rebuilds that release's layout; this run on the 1.6 floorplan was
not built further.
