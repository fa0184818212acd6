Static drop of the top's grid
=============================

The whole sign-off of the top's layout of commit b491b46 read 46.9% of static drop on VDD and 39.5% on VSS,
against the top's share of 2%, worst at the four slices (``runs/signoff_runs.rst``). This record says what
caused it and what the grid of the current flow changes.

Cause
-----

The voltage file of that run has one row a slice, at the slice's supply node (u_slice0 at (194.994, 288.555),
0.372 V), and at first we took that node for a modelling limit of the check. It is not: the slices' supply pins
themselves sat that low. The spine's grid builds its horizontal M8 straps over its own core only, the band
between the slices (the routed DEF has seven M8 straps of each net, between y = 127 and 257 um). Over the
slices, which hold four fifths of the power, the bumps' current came down M9 to the spine's band, through M8
to the M7 straps, and then ran along the 0.544 um M7 straps (0.74 ohm a micron) up to 112 um to the slices' M6
pins.

Study
-----

``make grid-study-top`` (``flow/top/grid_study.tcl``) runs the layout tool's drop analysis on the routed top, with
each instance's power from the top's sign-off power report, each slice's from its own run, and the bump points
of ``signoff/pktbuf.toml``; ``STUDY_GRID=flow/top/grid.tcl`` first rebuilds the grid on the routed database from
that script. The resistances are the kit's set_layer_rc values times each layer's minimum width; the kit gives
none for M8 and M9, which take M7's. "Cell pins" below are every standard cell's supply pin (fillers and taps
included); the slices and SRAMs are left out of that count.

Both studies below ran on the routed top of commit 085aff8 (the layout whose whole sign-off is in
``runs/signoff_runs.rst``), with the cell power of the whole run of commit b491b46's layout, the only top power
report at hand when they ran: 103.7 of its 136.4 mW lie on instances that this layout has too; the rest is left
out. Each slice draws the 123.95 mW of its own run. The first keeps the grid as routed, with the two sources a
pad of that commit's configuration; the second rebuilds the grid of the current flow on the same database
(``STUDY_GRID=flow/top/grid.tcl``), with the current configuration's sources.

=====================================  ==================  ==================
figure                                 grid of 085aff8     current grid
=====================================  ==================  ==================
worst drop, VDD                        45.21% (u_slice2)   5.59% (a cell)
worst drop, VSS                        35.08% (u_slice2)   4.67% (a cell)
worst cell pin, VDD                    14.77%              5.59%
worst cell pin, VSS                    11.88%              4.67%
cell pins over 2%, VDD                 3,195,326           932
cell pins over 2%, VSS                 2,273,780           1,348
=====================================  ==================  ==================

Once the top's whole run of commit 085aff8's layout had written its power report, the study ran again with it:
on that layout as routed (all 137.8 mW of its cell power placed), and on the layout that the current flow
built (120.4 of the 137.8 mW on instances that this layout shares; its repair rounds made the rest anew).

=====================================  ==================  ==================
figure                                 085aff8, as routed  current flow
=====================================  ==================  ==================
worst drop, VDD                        45.48% (u_slice2)   5.73% (a cell)
worst drop, VSS                        35.23% (u_slice2)   5.30% (a cell)
worst cell pin, VDD                    16.44%              5.73%
worst cell pin, VSS                    14.52%              5.30%
cell pins over 2%, VDD                 3,245,120           1,916
cell pins over 2%, VSS                 2,728,180           2,176
=====================================  ==================  ==================

The worst cells of the current flow's layout are fillers in the top rows beside the handle table's SRAMs
(94.2, 264.3 on VDD; 137.0, 240.3 on VSS), the same kind of place as in the first study.

The slices' supply pins drop 1.6% or less with the current grid (u_slice0's node reads 0.6889 V on VDD), so
with each slice's own 0.68% the slices' cells stay inside the 3% of both levels together.

What the new grid changes
-------------------------

- M8 over the slices: the slices' grid adds M8 straps of the spine's width and pitch over each slice.
- M8 and M9: 2 um straps (the widest that the grid builder takes) every 6 um a net, 1 um apart (the spacing
  that the rules ask of such long wide wires), in place of 1.6 um straps every 21.6 um (M8) and 8 um (M9).
- Sources: each 16 um bump pad feeds every M9 strap of its net that lies wholly under it (two or three), at
  three points along each, in place of two points a pad (``flow/top/bump_sources.py`` writes the lists).
- SRAMs: the grid's halo is a row narrower than the cells' (1.89 against 2.16 um), so that the rails along the
  halo's edge keep their via stacks; the spine's cells below an SRAM read 11.9% on VSS before.
- Regfile: its single M5 strap of each net carried its whole 2 mW; the straps are now 0.6 um wide, at the same
  centres, and its M6 straps 5.4 um apart instead of 10.8.

What was left after the new grid
--------------------------------

The cell pins still over 2% sat in a few places, none on the slices:

- The spine's rows beside the SRAMs and the regfile: a rail that ends at a macro's halo is fed only from its
  other end, up to one strap pitch (10.8 um a net) away, on 18 nm of M1. The worst, 5.59% on VDD, is the row
  east of the regfile, whose first VDD stack stands 6.6 um from the halo, with the SRAMs' clock buffer on it.
- The clock trunk's buffers at the die's centre (x = 390 um) and its cluster buffers, which draw the most
  current of any cell from the same thin rails.

Neither is a matter of the mesh above M7. Both want local supply at those rows.

Local supply in the spine
-------------------------

The drop that was left lies on the M1 rails (18 nm, about 70 ohm a micron). Along one row of the write port band,
for example, the study read 0.8% at the VDD stacks and 2.7% at two clock leaf buffers midway between them, so
the mesh above M7 gives less than a third of it. We changed four things, judging each in the study on commit
085aff8's routed layout with the grid rebuilt (``STUDY_GRID``):

- Macro flanks. Where a rail ends at an SRAM's or the regfile's halo and its net has no stack within 2 um of the
  end, a short M7 strap of that net runs along the flank with a stack on each of its rails.
- A second M7 set over the spine, each strap 1 um east of a die-wide strap of the other net, so that a rail has
  a stack of its net every 4.4 and 6.4 um in turn instead of every 10.8 um.
- Regfile. Two M5 straps of each net over it (3.6 um pitch), where VDD had one and VSS two.
- Clock buffers. The clock tree script sets its own buffers midway between two straps of different nets, a row
  each, so that the trunk's end, the branch heads and their balance pads no longer share the hub's rails.

=====================================  ============  ============  ============  ============
study on 085aff8's layout              as routed     flanks        flanks,       flanks,
                                       (current                    regfile       regfile,
                                       flow)                                     second set
=====================================  ============  ============  ============  ============
worst cell drop, VDD                   5.73%         3.82% (hub)   3.82% (hub)   1.76%
worst cell drop, VSS                   5.30%         2.73% (hub)   2.73% (hub)   2.06% (hub)
cell pins over 2%, VDD                 1,916         702           702           0
cell pins over 2%, VSS                 2,176         417           417           2
regfile node, VDD                      2.62%         2.62%         1.45%         1.15%
=====================================  ============  ============  ============  ============

The hub's buffers in that layout stand where the old clock script put them, so its last figures still hold
them.

Flow run on the taller outline
------------------------------

The flow then ran from synthesis on the outline of commit 7f43fdb (top 790.02 x 384.21 um) with all four
changes. Its first run ended detailed routing with 2,234 violations, all Rect Only on M5 and M6 at the flank
stacks::

    violation type: Rect Only
        srcs: net:VSS
        bbox = (56.3290, 181.9530) - (56.4390, 182.0070) on Layer M6

The grid builder covers the M5 and M6 pads of its own stacks with fill (``DRCFILL``), and the flank stacks
lacked it. With that fill the second run routed without violations. The study below takes the cell power of
the whole run of commit 085aff8's layout; a cell that this layout has and that report does not name (about a
quarter of the power, mostly repair buffers) takes the mean power of its cell type there. The first column is
the layout that the flow of commit 7f43fdb built on the same outline.

=====================================  =================  =================
study, outline of commit 7f43fdb       current grid       this grid
=====================================  =================  =================
worst cell drop, VDD                   7.32% (94.5,       1.68% (90.0,
                                       266.5)             266.5)
worst cell drop, VSS                   8.73% (136.7,      1.46% (25.5,
                                       267.3)             190.1)
cell pins over 2%, VDD                 3,215              0
cell pins over 2%, VSS                 5,616              0
slices' supply nodes, VDD / VSS        1.34% / 1.10%      1.33% / 1.10%
regfile node, VDD / VSS                2.64% / 1.62%      1.15% / 1.08%
the clock script's buffers, VDD / VSS  not read           1.46% / 1.32% at most
=====================================  =================  =================

The worst cells are now a repair buffer in the top row of the handle table's channel (VDD) and a clock leaf
buffer in the write port band (VSS). The slices' own drop (0.63% and 0.68% in their last sign-off) comes on
top of their nodes' figures, which keeps both levels together under 3%.

The second M7 set and the flank straps cost the router 8 to 10% of the M3, M5 and M6 resources at global
routing, and no overflow. The rest of the flow came out no worse than the current grid's on the same outline:

==================================  ===================  ===================
flow figure                         current grid         this grid
==================================  ===================  ===================
M6 resources at global routing      3,238,078            2,989,191
setup WNS after global route        -56.2 ps             -30.6 ps
repair, slow
router violations                   0                    0
final setup WNS, slow               -21.0 ps             -6.0 ps
                                    (TNS -77.5 ps)       (TNS -6.8 ps)
final hold WNS, fast                +13.7 ps             +13.0 ps
pins over the slew limit            34                   42 (worst 517 ps)
hierarchy skew, insertion (SS)      72.2, 572.1 ps       59.3, 563.3 ps
==================================  ===================  ===================

Placement and the clock tree differ from run to run (the first run of this grid read +1.7 ps of setup after
the tree, the second -50.2 ps), so the timing columns compare two draws, not the grids.

The slices' current is counted at the top. The study gives each slice the 123.95 mW of its own sign-off run
(``study_power_w ... slices 4 at 123.95 mW``), and the sign-off's power check does the same, as the whole run of
commit 085aff8's layout prints::

    note each pktbuf_slice counts with the 123.9 mW of its own run
    fail drop/VDD: 46.884 % (at most 2), 328 mV at u_slice0 (194.994, 288.555)

What was not run
----------------

The sign-off's ir check needs its power check, which simulates the workload on the top's netlist. In the whole
run of commit 085aff8's layout that check took 4.7 hours (16,744 s) and the ir check ended 6.3 hours into the
run, so ``--only power,ir`` did not fit into this work, and the figures above are the study's. The study and the
sign-off differ in their solver and, for this layout, in a quarter of the cell power, so the sign-off must read
this grid before the drop is closed.

Sign-off's reading of the grid
------------------------------

The layout of commit c5830bc (this grid, the handle table 8.64 um lower) ran ``--only ir`` in 55 minutes. Its
solver draws each slice's 124.6 mW and reads 4.08% (VDD) and 6.58% (VSS), both at the slices' own nodes, where
``make grid-study-top`` with the same run's power reads 1.72% and 1.78% for the worst node and 1.3% and 1.1% at the
slices. The top's own cells read 2.03% and 1.77% in sign-off, 1.72% and 1.78% in the study. Run in OpenROAD's
solver, which the sign-off uses, the study reads what the sign-off reads (4.10% and 6.67%), and with only the
slices' power the slices' nodes keep 4.07% and 6.62%. So the two solvers differ in how a hardened block's
current enters the grid, not in the grid or the power, and the grid is not closed. The run record *Top closure
on the 790.02 x 384.21 um outline* gives the lines and what we know of the cause.
