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

What is left
------------

The cell pins still over 2% sit in a few places, none on the slices:

- The spine's rows beside the SRAMs and the regfile: a rail that ends at a macro's halo is fed only from its
  other end, up to one strap pitch (10.8 um a net) away, on 18 nm of M1. The worst, 5.59% on VDD, is the row
  east of the regfile, whose first VDD stack stands 6.6 um from the halo, with the SRAMs' clock buffer on it.
- The clock trunk's buffers at the die's centre (x = 390 um) and its cluster buffers, which draw the most
  current of any cell from the same thin rails.

Neither is a matter of the mesh above M7; both want local supply at those rows, such as M2 rails over the
macros' flanks, or the trunk's buffers set under a stack of each net. The whole sign-off has not yet run on the
current grid.
