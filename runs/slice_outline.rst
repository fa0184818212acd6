Slice outline from the first synthesis
======================================

The plan's first cut of the slice was 390 x 120 um, sized for about 70,000 cells. The first synthesis of the
slice gave 45,279 cells (14,857 registers) and 7,624 um2 of standard cells, 8,859 um2 after the scan swap. At
120.96 um that would start at 45%, so we kept the width, which the macro row sets, and took the height from the
55% rule: 408 rows, 110.16 um.

That run placed and repaired without trouble, and a global route of the placed slice converged with 14 overflow
points, all on M4 at the mouths of the channels. While it ran, the RTL of the queues and banks grew to 51,517
cells (14,933 registers, 9,038 um2 after the swap), which put the floorplan at 57.4%. We went to 416 rows
(112.32 um), which gives 54.5% and lifts the macro row by one step of 2.16 um.

================================  ==========  ==========
figure                            110.16 um   112.32 um
================================  ==========  ==========
synthesized cells                 45,279      51,517
rows after macros and halos       15,737 um2  16,579 um2
utilization at the floorplan      56.3%       54.5%
utilization after placement       60.5%       58.4%
placed setup WNS (slow, ideal)    +41.5 ps    +41.9 ps
global route overflow             14          0
M6 usage                          60.6%       59.8%
================================  ==========  ==========

Global route of the 112.32 um slice, M2 to M6::

    M2      529201   173431   32.77%   0 / 0 / 0
    M4      637569   306274   48.04%   0 / 0 / 0
    M6     1094849   654328   59.76%   0 / 0 / 0
    Total  4525787  1969912   43.53%   0 / 0 / 0

The outline has to be fixed again at RTL freeze from that synthesis. The global route was a check of the
placement only: no clock tree, hold buffers or detailed routing were run.

One macro-row step taller: 114.48 um
------------------------------------

The pin strip (eight rows, 2.16 um) later came out of the core of the 112.32 um outline, which left 16,505 um2
of rows less the strip, 15,678 um2, and 57.7% at the floorplan. The outline grew by one macro-row step to
389.988 x 114.48 um. The macro row moved up to 30.24 um and the band under it gained eight rows. The flow and
its scripts are unchanged; the height comes from the Makefile.

The slice flow ran from the floorplan to its abstract in 3 minutes 44 seconds on 8 threads, and the sign-off's
layout checks then ran on it (``--only`` without the bench, coverage and mutants, 12 cores, 80 minutes)::

    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  clocks       10 of 10 items passed
    SIGNOFF PARTIAL pktbuf_slice (not signed off): 24 passed; not run: bench, coverage, mutants, ...

==============================  ==============  ==============
figure                          112.32 um       114.48 um
==============================  ==============  ==============
utilization at the floorplan    57.7%           54.8%
utilization, final              64.8%           61.6%
setup slack, SS (sign-off)      +51.6 ps        +83.3 ps
hold slack, FF (sign-off)       +5.5 ps         +6.7 ps
clock skew (sign-off)           31 ps           31.6 ps
static drop (sign-off)          0.63% / 0.68%   0.70% worst
power, bench workload           124 mW          124.7 mW
==============================  ==============  ==============

The 112.32 um figures are those of the whole run on commit 085aff8's layout. The steps either side of 114.48 um
give 57.7% and 52.1% at the floorplan, so this is the step nearest 55%.
