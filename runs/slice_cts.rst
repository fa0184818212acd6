Slice clock tree and hold repair
================================

The clock tree was built on the placed slice with both corners loaded (SS for setup, FF for hold), 5% derates
and the SRAMs' 10%. The clock's wires are estimated on M5. Three choices came out of trial trees on the
first placement, each judged by insertion, skew and the hold cells it left, and then by the global route.

Insertion. With LVT buffers the mean register arrival at SS was 255 ps, over the 250 ps that the slice is given.
SLVT buffers (BUFx4 to BUFx16f, about 600 cells, 1% of the slice) brought it to 223 ps, and 232 ps once the
macros were on the tree::

    [INFO CTS-0901]  Latency 226.0 - 255.4 ps, skew 29.4 ps, largest slew at a register 39.4 ps, wire 24082 um
    FIGURE cts_clock_slow_ps mean 232.5 min 222.3 max 248.5 skew 26.1 macros 221.9 to 242.9 slew 39.2

Macros. The tree builder puts each macro on a leaf buffer of its own under the register branches of its bank,
so the macros are balanced with the registers and no separate macro tree forms. Two ways of clocking the macros
earlier, to save hold cells at their 50 ps hold, were tried and dropped. Hanging each macro on the nearest
register leaf net put them at 340 to 370 ps (leaves were 60 to 90 um from the macro clock pins), and moving
their leaf buffers one level up saved 1,000 of 7,300 hold cells but raised the register skew from 21 to 40 ps.

Hold cells. Hold repair with a 5 ps margin first added 7,266 buffers, and global routing then ran over by 2 to 7
gcell edges at the macro pin edges. Two changes cut that: the HB delay cells, which the platform bars with the
weak cells, are freed for hold repair alone, and hold repair no longer pads ends that already meet the margin
(an option of the place-and-route tool, kept in ``tools/pnr_options.tcl``). Without the second the repair
went on adding cells for ten rounds after the worst slack stopped moving.

=====================================  ============  ============  ==============
first placement, after the tree        buffers only  HB freed      HB, no padding
=====================================  ============  ============  ==============
hold cells                             7,266         4,250         2,662
setup WNS at SS                        +19.1 ps      +9.6 ps       +2.0 ps
hold WNS at FF                         +6.0 ps       +6.0 ps       +5.1 ps
=====================================  ============  ============  ==============

None of this made the first placement route (see the routing record). On the placement that routed, the tree
and hold repair give:

=====================================  ============
after the tree, estimated wires        value
=====================================  ============
mean insertion SS / FF                 232 / 155 ps
register skew SS / FF                  26 / 29 ps
setup WNS at SS                        +2.8 ps
hold WNS at FF                         +5.1 ps
hold cells                             4,955
cells, without taps                    64,170
=====================================  ============

There are more hold cells than on the first placement because the macro input registers now stand next to the
macros, where the long wires had given the delay for nothing. The routed figures are in the routing record.
