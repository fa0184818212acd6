Floorplan
=========

Slice
-----

The slice ``pktbuf_slice`` is a rectangle of 389.988 x 112.32 um, with the die equal to the core. The twenty
SRAM macros stand in one row along the north edge, and all signal pins stand on the south edge, which faces the
spine in the top. The band between the macro row and the pins holds the port registers, the write and read
queues, the arbiter, the return multiplexers and the banks' encode, decode and pipeline registers. The
channels between the macros hold each macro pair's pin registers and the hold buffers of the macro inputs.

The top places the north slices R0 and the south slices MX, so that the pin edge always faces the spine.

Macro row
~~~~~~~~~

A bank holds four ``fakeram_256x128`` (16.72 x 84.0 um) and one ``fakeram_256x64`` (16.72 x 42.0 um). The two
check macros of a half of the slice are stacked in one column, so the row has 18 columns of 16.72 um, 300.96 um
in all. The columns are, from west to east:

=========  ===========================================================
columns    contents
=========  ===========================================================
0 to 3     bank 0, data macros 0 to 3
4          check macros, bank 0 below and bank 1 above
5 to 8     bank 1, data macros 0 to 3
9 to 12    bank 2, data macros 0 to 3
13         check macros, bank 2 below and bank 3 above
14 to 17   bank 3, data macros 0 to 3
=========  ===========================================================

The kit macros have all their pins on the west edge (M4). We mirror the even columns (MY), so that the columns
form nine pairs whose pin edges face a shared channel, and pairs stand back to back. Each bank's five macros are
contiguous, and the banks stand in order along the row. The script finds the macros by their instance names
(``g_bank[b].u_bank.g_data_macro[m]`` and ``g_bank[b].u_bank.u_check_sram``), so the assignment follows the RTL.

The macros' M4 pins lie on the M4 track grid (0.048 um) when the macro origin is a multiple of 0.048 um, and the
rows are 0.27 um high, so the row's bottom edge is a multiple of 2.16 um. Mirrored columns round their x up to the
site grid (0.054 um) and the others round down, so that no two columns overlap.

Channel width
~~~~~~~~~~~~~

A channel serves two macros. Its contents, per channel:

=====================================================  ======  ===========
item                                                   count   area (um2)
=====================================================  ======  ===========
pin registers (2 x (128 wd + 128 rd + 8 addr + ce + we))  532     194
hold buffers, about five a macro input (BUFx2, 0.073)    1,380    101
taps (two a row piece)                                    622     18
total                                                            313
=====================================================  ======  ===========

At 55% these cells need 569 um2, which over the 84 um macro height is 6.8 um of rows. With a halo of 0.972 um
(18 sites) on each pin edge this gives 8.7 um. The width of the slice then follows from the macro row:

- nine pairs of 2 x 16.72 um plus nine channels of 8.7 um give 379 um,
- we take 389.988 um (7,222 sites), the width that the top's 2:1 outline allows, so each pair has a pitch of
  43.332 um and each channel is 9.85 um wide (9.79 um for one, after rounding to the site grid),
- the 1.1 um over the minimum is left for the placer, which also fills the channels with bank logic.

Height and utilization
~~~~~~~~~~~~~~~~~~~~~~

Utilization is the standard-cell area over the area of the rows that are left after the macros and their halos.
The halos are 0.972 um on the pin edges and 1.08 um (four rows) under the macro row. Back-to-back macro edges and
the outer edges of columns 0 and 17 need none, since no row fits there.

The slice synthesizes to 51,517 cells with 14,933 registers. Its standard-cell area is 7,950 um2, and
9,039 um2 once every flip-flop is a scan flip-flop (SDFHx1 is 0.3645 um2 against 0.2916 um2 for DFFHQNx1).
At 55% the rows must cover 16,430 um2, and:

- the macro row takes 25,281 um2 and the halos, with the slivers between back-to-back macros and above the
  row, about 1,940 um2,
- with a width of 389.988 um the core is then 111.95 um high,
- we round up to 416 rows (112.32 um), with the macro row from 28.08 to 112.08 um and a band of 100 rows
  (27.0 um) under it.

==========================================  ===========
figure                                      value
==========================================  ===========
core                                        43,804 um2
macros                                      25,281 um2
rows after macros and halos                 16,579 um2
standard cells after the scan swap          9,039 um2
taps (6,688 x TAPCELL_ASAP7_75t_L)          195 um2
starting utilization                        54.5%
==========================================  ===========

The plan's first cut was 390 x 120 um for about 70,000 cells. The slice synthesizes to about three quarters of
that, so we kept the width, which the macro row sets, and took the height from the 55% rule. The height is to be
derived again from the synthesis at RTL freeze.

Routing cut
~~~~~~~~~~~

Every bank reads all 576 bits of each write queue head and returns a full line to both read ports, so about
2,200 wires cross the middle of the slice from west to east: the two write heads (2 x 576) and the two read lanes
of the far pair of banks (2 x 512). Their horizontal tracks are M2, M4 and M6 in the band and M6 over the macros
(the macros block M1 to M4 only). At the middle cut that is about 2,800 tracks after the supply straps. The placed slice
routes globally with the usage below, which we take as the check of the height.

=====  =========  ==========
layer  usage      overflow
=====  =========  ==========
M2     32.8%      0
M3     44.5%      0
M4     48.0%      0
M5     32.4%      0
M6     59.8%      0
=====  =========  ==========

Pins
~~~~

The slice has 2,135 signal pins, all on the south edge, on M3 and M5 in turn, which gives each layer a pin every
0.37 um on average. Pins keep 0.2 um clear of the M5 straps on both layers, because the straps' via stacks use M3.

- The four 512-bit buses are interleaved bit by bit (``wr0_data[i]``, ``wr1_data[i]``, ``rd0_out_data[i]``,
  ``rd1_out_data[i]``), bits 0 to 255 west of the middle and 256 to 511 east of it. The port registers, queue
  entries and return multiplexer of a bit then sit together above its pins, and bits 128m to 128m+127 enter
  under data macro m of the bank with the same order.
- Valid, index, tag, commit and grant pins, ``rst_n``, the injection controls and the scan pins stand in the
  middle, where the arbiter is, write side to the west of ``clk`` and read side to the east.
- ``clk`` is on M5 at the middle of the edge (x = 195.0 um), where the top's tree delivers it.

Power grid
~~~~~~~~~~

The slice's grid has rails on M1 and M2 along the rows, M5 straps and M6 straps. The M6 straps are the supply
pins, and the top reaches them from its M7 straps.

=====  ===========  ============  ==========================================
layer  width (um)   pitch (um)    reason
=====  ===========  ============  ==========================================
M1/M2  0.018        0.54 (rows)   cell rails
M5     0.12         5.4 per pair  every 7.9 um channel row gets both nets
M6     0.288        10.8 per pair M6 carries the crossbar over the macros
=====  ===========  ============  ==========================================

The macros bring their supplies as M4 bars across their width every 0.768 um, which the M5 straps cross and
join. The limit for the slice's static drop is 1% of the supply, its share of the 3% per rail.

Taps
~~~~

Channel rows are under 14 um wide, and the stock tap step leaves such rows without taps. The floorplan script
puts a tap at both ends of every row piece and one every 45 um between, so that no cell is more than 30 um from
a tap.

Scan
~~~~

Every flip-flop is swapped for the scan flip-flop of the same drive and threshold after the floorplan
(DFFHQNx1 to SDFHx1, and so on). Both give QN, so the function keeps its polarity, and each chain inverts at
every stage. After global placement the flip-flops are cut by x into eight strips of equal count, one chain a
strip, and each strip is walked in 4 um columns, up one column and down the next. All chains are on ``clk``.
``scan_en`` drives every SE pin and the banks' clock gates, and repair gives it a buffer tree.
