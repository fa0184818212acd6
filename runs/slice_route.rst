Slice routing: macro row by bank against macro row by bits
==========================================================

The first layout had each bank's five macros side by side, banks 0 and 1 in the west half and 2 and 3 in the
east. Its global route after the clock tree ended 0 to 7 gcell edges over capacity, depending on small changes,
with demand up to 140% over the macros at the middle::

    [WARNING GRT-9012] 53% of the die asks for more than detailed routing can fill, up to 139% near (157.3, 82.1) um.
    [INFO GRT-1286] Routing has little room in the area from (0.0, 0.0) to (160.2, 112.3) um: 2361 nets must cross
    its edge, and at these settings the router counts 2620 tracks across it.

Timing on the global routes was 296 ps short at SS. Half of the 2,504 registers at the macro inputs stood over
50 um from their macro, up to 270 um, and long weak-driven wires gave slews of 400 to 700 ps. Repair brought
the slack near zero, but the incremental route then detoured the repaired nets again (-249 ps) and ran over by
18 edges. The detailed router was let go with the overflow to see where it stood, and gave up::

    [WARNING DRT-9910] 26726 violations are left after 5 rounds; this layout does not close.

The violations lay in the middle 120 um of the slice, in the band and over the macros, mostly end-of-line
keep-out (8,734), shorts (8,090) and cut spacing on M2 to M6. A slice 9 um taller (121.5 um) routed globally
without overflow but still left 5,631 violations after six rounds.

Cause. Every bit of a line has to reach all four banks. With the macros ordered by bank, bit i entering at its
pin had to travel to one macro in each quarter of the slice, and about 2,300 wires crossed the middle against
about 2,600 tracks. Fix: the macro row is ordered by data bits. Data macro m of banks 0 to 3 stand side by side
above the pins of bits 128m to 128m+127, and the check macros stand in the middle. A line now goes only up to the
macros above its pins; only each bank's command, its clock and the check bits run along the row. The first try
left six violations, all metal spacing between macro edges (wide metal on M4 needs 0.072 um): back-to-back
columns now keep two sites apart, and a stacked check macro 0.192 um. Outline, pins and grid are unchanged.

=================================  ============  ===========  ===========
figure                             by bank       taller       by bits
=================================  ============  ===========  ===========
global route, total usage          44.3%                      22.7%
M6 usage                           60.4%                      24.4%
overflow after repair              18            0            0
setup WNS at SS, global routes     -249 ps       -163 ps      +25.8 ps
router violations                  26,726        5,631        0
detailed route, wall time          10 min        8 min        12 s
=================================  ============  ===========  ===========

On the extracted routed wires, setup had 46.4 ps at SS and hold missed its margin at FF (-3.3 ps). The
post-route repair aims at 9 ps, because sign-off's extraction read hold 4 ps lower than the flow's (see the
sign-off record). It added 172 hold cells and rerouted them with no violation::

    FIGURE routed_hold_wns_fast_ps -3.3
    FIGURE eco_router_violations 0
    FIGURE final_hold_wns_fast_ps 9.1

=====================================  ==========  ==========
routed slice, extracted                SS          FF
=====================================  ==========  ==========
setup WNS                              +46.4 ps    +196.7 ps
setup TNS                              0           0
hold WNS                               +26.1 ps    +9.1 ps
mean clock insertion                   208 ps      137 ps
register skew                          33 ps       24 ps
=====================================  ==========  ==========

The slice has 64,841 cells without taps and fill (10,156 um2), 4.9% of them SLVT, with 5,423 hold cells and
620 clock buffers. These figures are the flow's own extraction. Sign-off's are in its record. The change of the
macro order was made in the floorplan and was not reviewed against the plan's floorplan section, which still
describes the row by bank.
