Top routing into the slice pins
===============================

The top routes on M2 to M7 over the placed spine and the tree of the top's clock record, with the slices as
blocks by their routed abstract. Global routing ends without overflow in every run below. The first runs did not
close detailed routing where the wires enter the slices' pins. A pin strip in the slice cured that, and a lighter
SRAM grid then cured the congestion over the handle table.

Slice pins shut in
------------------

The first detailed route stopped before its first round::

    [ERROR DRT-0073] No access point for u_slice0/wr0_commit (pktbuf_slice). 4268 pins have none
    (pktbuf_slice/inject_double FS: 2, pktbuf_slice/inject_double N: 2, pktbuf_slice/rd0_index[0] FS: 2, ...)

The slice's abstract covers each of M1 to M6 with one obstruction over the whole outline, which also covers
every pin and reaches 23 nm past the pin edge. All 1,067 M3 pins of each slice were shut in. The top now reads a
copy of the abstract (``flow/top/open_pins.py``) in which each pin is cut out of the obstruction of its own
layer, with one spacing around it and open to the edge, and the obstruction is clipped to the outline. The
opening holds no metal of the slice but the pin's own, so the copy describes the same layout, and
``signoff/pktbuf.toml`` names it as the slice's LEF.

Vias onto the pins
------------------

With the pins open, the router still lands a via on most M5 pins, and its M6 pad falls inside the slice's M6
obstruction. About 7,000 violations stood along the four pin edges in each of three runs, the same ones each
time::

    violation type: Short
        srcs: net:net96140 inst:u_slice2
        bbox = (0.2290, 112.2560) - (0.2990, 112.2880) on Layer M6

    slice edges: M6 short 4,144, M5 spacing 1,060, M6 end of line 902, V6 and V5 cut spacing 805

Neither a rule that keeps vias inside pins to M1 and M2, nor four rows kept free of cells along the edges,
changed that count, and both were taken out again. The routed slice has almost no M6 within 0.14 um of its pin
edge (one wire, from x = 216.9 to 240.1 um), so the copy now also opens the layer above each pin, less the
slice's own wires and vias there, read from its routed DEF. With an opening one spacing wider than the pin's,
the vias' pads still broke the wide-metal spacing to the obstruction beside them (6,587 of 9,029 violations at
the edges in the router's report halfway through one run)::

    violation type: Fixed Spacing
        srcs: net:net15235 net:
        bbox = (0.1840, 267.5840) - (0.2290, 267.6160) on Layer M6

Openings two spacings wider did not close it either (see Pin strip).

Repair on global routes
-----------------------

Setup reads worse at global route than on the tree stage's estimates. In the early runs the repair on global
routes made it worse still: ``repair_design`` buffered the long buses for slew on the routed estimates and took
the worst slack from -94.2 to -519.2 ps, the timing repair won most of it back (-6.7 ps), and the incremental
route then left -170.5 ps. Without ``repair_design`` at that stage the same tree ended at -31.8 ps, so the route
stage now repairs only timing.

Pin strip
---------

Openings above the pins did not help: with them 9,892 of 10,102 violations stood within a micron of the pin
edges, between the top's own wires on M5 to M7 that turn into neighbouring pins 0.18 um apart::

    slice edges: M6 spacing 4,021, M6 end of line 2,035 and 411, M5 spacing 930, M6 short 691,
                 V6 cut spacing 489, M7 end of line 464, V5 cut spacing 378

The slice now leaves a strip of eight rows (2.16 um) between its pin edge and its core. Each pin crosses the
strip, and a routing blockage keeps the slice's own M4 and M6 out of it. The top's copy of the abstract opens
the strip on M3 to M6, less the slice's metal there with two spacings around it. The top can enter a pin
anywhere along its 2.16 um. The slice itself still routes clean (setup +38.6 ps, hold +9.1 ps at FF in its
flow), and its utilization after placement is 61.6% of the smaller core.

With the strip the top's detailed route ended with 39 violations, all in the spine, and none at the slice
edges. The ECO stage routed the 70 nets named in the router's report again, which left none, so the layout
could be extracted for the first time.

Wires over the handle table
---------------------------

That first routed layout read -176.0 ps of setup (TNS -95,109 ps) and -24.6 ps of hold at FF. The worst paths
ran from the write engines' skid buffers to cells strewn along the top of the handle table's channels, and their
nets were far longer than the distance between their cells. A net from x = 140.6 um to 56.1 um at y = 255 um
took 228 um of wire, down to y = 184 um and back, round the macros. The timer said as much::

    [INFO EST-0332] In places all signal layers along x or y are closed. Estimates and repairs lead wires
    round these.

The repair on extracted wires added 2,610 buffers and 886 hold buffers and reached -141.2 ps, and the route
after it stopped with 446 violations::

    [WARNING DRT-9910] 446 violations are left after 6 rounds; this call does not close the route.
    [INFO DRT-9984] Why: the count falls too slowly to reach 0 (772 to 829 in 16 passes). Cure: fewer wires
    over blocks (most over u_handle_table.g_bank[0].u_low.u_macro): move or turn them so that buses go round,
    widen the channels, or thin out the supply straps that cross them.

Over the macros the top has only M5 to M7, and M6 is its only horizontal layer there. The SRAM grid joined each
of the macros' M4 supply bars (every 0.768 um) to each M7 strap above it by a via stack, which left an M6 pad
every 0.768 um under every M7 strap, about a fifth of the M6 tracks over the macros. The plan places the macros
against the spine's north edge, so we kept them there and changed the grid. The macros now have M5 straps of
their own, which pick up the bars, and M6 straps every 10.8 um, which reach the M7 straps, as in the slice.

In the next run, global routing after repair read -17.3 ps (TNS -34 ps) against -185.7 ps, and the detailed
route ended with no violation. On the extracted layout setup was -7.1 ps and hold -25.4 ps at FF.

Repair on the routed layout
---------------------------

The ECO stage repairs setup and hold on the extracted wires and routes incrementally. Without a margin its
repair reached +1.2 ps, and the extraction after its route read -7.1 ps again (TNS -9.6 ps, three endpoints),
with +4.5 ps of hold at FF. The worst path ran from a write engine's slice valid register into slice 0's write
pins. With 20 ps in hand the repair added 1,475 buffers and reached +21.2 ps, but its route moved three read
return paths from slice 0 to -24.4 ps (TNS -26.4 ps)::

    u_slice0/rd1_out_data[139] (pktbuf_slice)            383.6   726.6
    rebuffer82610/Y (BUFx3_ASAP7_75t_R)                  106.3   832.9
    load_slew44115/Y (BUFx3_ASAP7_75t_R)                 148.6   981.5
    ...
    u_rd_return1.return_data[139]$_DFF_P_/D                     1177.9     -24.4 ps

A second round on the new extraction, with 10 ps in hand, resized 21 cells and added 8 hold buffers, and its
route again ended clean. The final extraction reads +10.0 ps of setup at SS and +5.2 ps of hold at FF, with no
router violation. The flat timing of both levels reads the write ports' enables lower, at -2.7 ps
(``runs/flat_timing.rst``).

M2 rails in the spine
---------------------

The deck's rule V1.S.3 keeps V1 cuts 30 nm apart corner to corner, which the router's technology file does not
hold. The top's sign-off drc found 289 such markers in the spine (on 608 of 3,040 windows), each between a
signal via and a V1 cut of a supply stack under an M7 strap, about 27 nm apart on the diagonal::

    V1.S.3 26.82 223.566 26.821 223.599
    net33900: NEW M1 ( 26811 223605 ) VIA12      (signal cut 45 nm above the rail)

The spine's rails are M1 alone, so those stacks land bare V1 cuts among the cells' pins. In the slice, M2 rails
lie over the M1 rails and the router's own M2 spacing keeps signal vias away from them, so we tried the same
grid in the spine (M1 and M2 rails, M2 to M7 stacks) in one run from the floorplan on, on commit b26c4d8 with
that grid change alone. It took 13% of the
spine's M2 tracks (M2 capacity 5.11 to 4.45 million), and the nets from the slices' pin edges into the rows
next to them took long detours: a read-return net from slice 0 ran 348 um of wire between cells 100 um apart
on the spine's top row. The run ended in the second ECO round, whose extraction refused the layout, and the grid
went back to M1 rails.

=================================  ===========  ===========
figure                             M1 rails     M1 and M2
                                                rails
=================================  ===========  ===========
setup WNS at global route, slow    -149.6 ps    -238.5 ps
after repair on global routes      -17.3 ps     -43.5 ps
TNS after that repair              -34 ps       -1,649 ps
router violations                  0            0
setup WNS, extracted, slow         -7.1 ps      -99.4 ps
router violations after the ECO    0            188
=================================  ===========  ===========

The second column's ECO left 73 shorts, so the layout could not be extracted for the second round.

V1 keep-outs
------------

With M1 rails kept, each of the 38,357 V1 vias of the spine's supply stacks gets a V1 obstruction 30 nm wider
than the via on every side, for the routing stages only (``flow/top/route.tcl``); the finish stage takes them
out again. A count of signal V1 cuts within 30 nm of a stack cut's corner, read from the routed DEF, went from
493 on the layout of the whole sign-off run (commit b491b46) to 0, and the route still ended with no violation. The deck's
whole run on this layout (commit 085aff8) still found 64 such markers, each cut 27 nm from a stack's cut with
their edges 1 nm apart across, a case that the count had missed; the keep-outs are now 60 nm (below).

This run also took the slice with its new grid (``doc/floorplan.rst``, Power grid), whose abstract moved 774
pins by up to 1 um and changed the slice's timing views, so the top was synthesized and placed again. Its
timing came out lower at every stage, from -49.9 ps after the clock tree's repair to -6.9 ps after the two ECO
rounds, on one endpoint::

    qm_release_valid (in)                              877.6
    ...
    u_refcount.u_release_skid.in_ready$_DFF_P_/D      1149.2    capture clock 461.4 ps, port budget at 528.0
                                                                 slack -6.9 ps

The register is clocked 67 ps before the mean arrival that the port budgets assume. A third round of the same
repair, also with area given a lower weight, changed nothing (the repair found no step that gained), so it was
not kept.

Results
-------

==================================  ==========  ==========  ==========  ==========  ==========
figure                              pins open   edge rows   above pins  pin strip   SRAM
                                                free        wider                   straps
==================================  ==========  ==========  ==========  ==========  ==========
setup WNS at global route, slow     -168.5 ps   -161.6 ps   -46.5 ps    -185.7 ps   -17.3 ps
setup TNS at global route, slow     -7,309 ps   -62,927 ps  -1,604 ps   -108,919    -34 ps
hold WNS at global route, fast      +5.2 ps     +5.3 ps     +5.1 ps     +5.4 ps     +5.6 ps
global route overflow               0           0           0           0           0
router violations                   10,149      15,425      10,102      39          0
of them at the slice pin edges      6,959       6,963       9,892       0           0
setup WNS, extracted, slow                                              -176.0 ps   -7.1 ps
hold WNS, extracted, fast                                               -24.6 ps    -25.4 ps
router violations after the ECO                                         446         0
final setup WNS, slow                                                               +10.0 ps
final hold WNS, fast                                                                +5.2 ps
==================================  ==========  ==========  ==========  ==========  ==========

Global-route figures are after the repair on global routes. The run with free edge rows called the router twice
and limited vias inside pins; its spine violations grew from about 3,200 to 8,500, most of them where the seam
channels' pins enter the spine, so the free rows were taken out again.

The last column's final figures are those of the two-round ECO.

New grid, wider V1 keep-outs and the second round's margins
-----------------------------------------------------------

The top's whole sign-off on commit 085aff8's layout (``runs/signoff_runs.rst``) left four things for the
flow: the drop (``runs/top_ir.rst``), 64 V1.S.3 markers, each a signal cut 27 nm diagonal to a supply stack's
cut and reaching 3 nm into its 30 nm obstruction, setup 20 ps and hold 9 ps worse than the flow's own final
figures, and 10 pins over the slew limit. This run of the flow took the new grid (M8 over the slices, 2 um M8
and M9 straps, the SRAMs' grid halo a row narrower, the regfile's wider M5), V1 keep-outs 60 nm around each of
the 38,353 stack vias, a clock buffer on the release ready register while its input misses setup, and margins
of 20 ps of setup and 14 ps of hold in the second ECO round. Placement and the tree are those of the earlier
runs, since the grid's M1 to M7 is unchanged.

==================================  =============  =============
figure                              085aff8        this run
==================================  =============  =============
setup WNS at global route, slow     -216.6 ps      -212.3 ps
after its repair                    -51.4 ps       -66.6 ps
router violations                   0              0
setup WNS, extracted, slow          -66.3 ps       -47.1 ps
after the first ECO round           -71.1 ps       -30.2 ps
final setup WNS, slow               -6.9 ps        -6.7 ps (TNS -25.8 ps)
final hold WNS, fast                +4.8 ps        +13.5 ps
hold buffers of the second round                   916
hierarchy skew, insertion (SS)      66.0, 554.4    72.3, 571.5
==================================  =============  =============

The flow's own figures of both runs (085aff8: this record's earlier section and its final report). The wider
keep-outs left the router without violations, and the routed setup came out no worse. The release ready
register got its clock buffer, and its port path no longer misses. The last misses are on the write engine's
record lengths (-6.7 ps, a read pointer whose fanout crosses the spine through six buffers) and on write data
into the south-west slice (-4.3 ps). Hold gained 8.7 ps at FF, about the gap to the sign-off's figure.

A run between these two put repair_design on the extracted wires into the second ECO round, against the slew
misses: legalisation moved its new load buffers far from their nets (a BUFx2 driving 36 fF at 298 ps of slew)
and final setup fell to -295.6 ps (TNS -91,886 ps), so it was taken out again. The slew misses stay open.

A second try, on a copy of this run's database, sized the drivers of the slew misses up in place (9 of 11
drivers, each to the smallest cell of its kind with twice the drive) in the second round: the pins over the
limit fell from 15 to 7 (worst 364 ps), but setup at SS fell to -30.6 ps (TNS -67.6 ps), so that was not kept
either. The flow's final report has 15 pins over 320 ps (worst 384 ps).

The deck's run on this layout (``--only drc``, the same 608 windows as the whole run of commit 085aff8) found
39 V1.S.3 markers, against 64 with 30 nm keep-outs: fewer, not none. At least one cut stands 33 nm inside a
stack's obstruction, so the router does not hold a V1 obstruction for every cut; the rule needs another means,
such as a check of the routed cuts with an ECO on the nets that break it. The rule binds only where both cuts
lack a 5 nm M2 end-cap, and the stack vias' M2 reaches 2 nm past their cuts, so stack vias with a longer M2
end-cap would take these pairs out of the rule; that has not been tried.
