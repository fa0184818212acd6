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
