Top scan chains and clock tree
==============================

The top RTL of 06:58 and 07:10 (60,739 cells after synthesis) brought scan stage registers on each slice chain,
registered publish links and a faster last-page test. We placed it again with the slice's routed views, swapped
the top's own flops for scan flops and stitched them, and built the clock tree from the south-west pin.

Scan
----

The first stitch cut each clock domain into strips by x and walked each strip as a U from the scan pins. It
put the APB chain on ``scan_in[7]``, which the SDC timed on ``clk``, and ended the west chains at the north
half of their strips::

    -158.2   scan_in[7] (input port clocked by clk) -> u_apb_reset.u_pin_sync.first_stage
    -30.2    u_wr_engine0.slice_wr_data[92] -> scan_out[0]

The SDC now times ``scan_in[7]`` and ``scan_out[7]`` on ``pclk``, the stitch gives the domains their chains in
order of size (so the APB chain is always chain 7), and each U is opened beside the flop nearest the scan
pins, so that both ends of a chain stand near the south seam channel. The stage registers stay plain flops and
are left out of the top's chains. ``make check-floorplan-top`` passes, with its chain walk stepping through
the stage registers.

Placement
---------

Two placements of the 07:10 netlist ended 110 ps apart:

=====================================  ============  ============
figure                                 first         last
=====================================  ============  ============
functional setup WNS (slow, ideal)     -82.6 ps      +17.2 ps
functional setup TNS                   -579.5 ps     0
hold WNS (ideal clocks)                -6.1 ps       -4.0 ps
=====================================  ============  ============

In the first, the repair had reached -13.1 ps and then sized 28,773 cells down for area at its end, which left
strings of ``BUFx2`` on the wires from the write engines to the east repeater registers::

    u_wr_engine1.slice_wr_data[422] -> wr_east_data_q[934]   -82.6 ps, nine BUFx2 of 55 to 94 ps

The repair now sizes no cell down (the spine is 12.7% full). The target for placement, -37 ps in the
functional mode at the slow corner with the scan ports, is met. The last placement, with the slice's pin strip and the
lighter SRAM grid, ends at +17.2 ps, and earlier ones at +28.2, +31.6, +22.4 and +2.5 ps.

Clock tree
----------

The tree is a trunk from the pin to a hub between the four slice clock pins, a branch from the hub to each
slice pin, and six register clusters by x with a tap each, below which the tree builder works. The first try
attached each SRAM clock pin to the leaf net of the nearest register. Those leaves then reached 120 ps of slew
(``clknet_leaf_3_clock_cluster_1_3``, 40 registers and an SRAM). Each SRAM now has a leaf buffer of its own,
and the leaves aim at 45 ps.

The branches are then padded at the hub until their registers are clocked together, the slices' registers
counted at their pin plus the insertion of their slow view (181 to 224 ps). The first padding took 14 ps a pad
and rounded to the nearest count, and one round overshot by 100 ps; the next round padded every branch in turn
and took the whole tree to 614 ps. A pad gives about 20 ps, and counts now round down. One round of 21 pads
leaves the branches within 20 ps.

=====================================  ==============  ==============  ==============
figure (tree stage, estimated wires)   first try       SRAM on leaf    final
=====================================  ==============  ==============  ==============
setup WNS, slow                        -158.2 ps       -4.2 ps         -1.1 ps
setup TNS, slow                        -1,890.7 ps     -4.2 ps         -1.1 ps
hold WNS, fast (after repair)          +5.5 ps         +5.7 ps         +5.4 ps
top register skew, slow                39.8 ps         47.1 ps         21.6 ps
skew across both levels, slow / fast   43.7 / 39.8 ps  47.1 / 40.5 ps  43.9 / 34.9 ps
longest insertion, slow / fast         532 / 365 ps    533 / 366 ps    540 / 371 ps
clock slew at registers, slow          89 ps           120 ps          47 ps
=====================================  ==============  ==============  ==============

The trunk reaches the slice pins in 316 ps at the slow corner, the plan's split being 330 ps, and the slices'
registers land at 497 to 540 ps, under the 650 ps limit.

These figures rest on the slice's timing view and on estimated wires. The routed tree, timed flat across both
levels, is in ``runs/flat_timing.rst``.
