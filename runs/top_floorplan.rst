Top spine height and handle-table place
=======================================

The plan drew a spine of 135 um and left the place of the handle-table macros open, with the rule that every
horizontal cut stays under 60% of the M2, M4 and M6 tracks. We placed four trial floorplans of the first top
netlist (61,525 cells) and counted the nets across a line through the seam and through each macro
(``flow/top/cuts.tcl``). The trials ran on a stand-in slice view written from the slice's floorplan, 110.16 um
high and with an unbuffered ``scan_en``, so their slack figures are rough. The decision rests on the cuts.

===========  ===========  ============  ============  ================================
spine        macros from  seam cut      worst macro   worst functional slack (stand-in)
===========  ===========  ============  ============  ================================
135 um       x = 30 um    38.6%         74.8%         -55.7 ps
135 um       x = 80 um    39.4%         55.9%         -236.0 ps
155 um       x = 220 um   34.4%         58.6%         -218.3 ps
155 um       x = 60 um    33.8%         42.9%         -186.3 ps
===========  ===========  ============  ============  ================================

- At x = 30 um the first macro stands in the fan-out of the write-port skid registers (the band along the west
  edge) to the write engines: 3,365 nets cross it over 49 um of M2 and M4, 74.8% of 4,496 tracks.
- Further east the macros cut the flow of the write buses and of the west slices' read lanes, which grows
  toward the seam; at x = 220 um the cut reached 58.6% even with the taller spine.
- 155 um gives 69 um of M2 and M4 under the macros. From x = 60 um, just east of the skid logic, no cut is over
  43%. The die becomes 379.89 um high, close to the plan's 375 um, because the slice came out 7.7 um lower than
  its first cut.

The slack figures moved by over 100 ps between trials with the same netlist. They were set by a few paths of the
write engine and by the stand-in's ``scan_en`` and were not used for the choice. With the slice's own placed
views and the final floorplan (spine 155 um, macros from x = 60 um) the placed cut table is:

::

    cut                                              x_um  wires     M2     M4     M6  cut_%
    seam                                            395.0   3303   4026   3235   2426   34.1
    u_handle_table.g_bank[0].u_high.u_macro          68.4   1449   1848   1485   2426   25.2
    u_handle_table.g_bank[0].u_low.u_macro          105.1   2209   1848   1485   2426   38.4
    u_handle_table.g_bank[1].u_high.u_macro         126.1   2342   1848   1485   2426   40.7
    u_handle_table.g_bank[1].u_low.u_macro          162.8   2323   1848   1485   2426   40.3
    u_refcount.u_counts.u_macro                     181.4   2335   3155   2535   2426   28.8

The count is by pins on both sides of a line, which gives a lower bound on the wires there. Global routing was
not run, so the cut has not yet been checked against the router's overflow.
