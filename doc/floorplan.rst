Floorplan
=========

Slice
-----

The slice ``pktbuf_slice`` is a rectangle of 389.988 x 114.48 um, with the die equal to the core. The twenty
SRAM macros stand in one row along the north edge, and all signal pins stand on the south edge, which faces the
spine in the top. The band between the macro row and the pins holds the port registers, the write and read
queues, the arbiter, the return multiplexers and the banks' encode, decode and pipeline registers. The
channels between the macros hold each macro pair's pin registers and the hold buffers of the macro inputs.

The top places the north slices R0 and the south slices MX, so that the pin edge always faces the spine.

Macro row
~~~~~~~~~

A bank holds four ``fakeram_256x128`` (16.72 x 84.0 um) and one ``fakeram_256x64`` (16.72 x 42.0 um). The check
macros are stacked two to a column, so the row has 18 columns of 16.72 um, 300.96 um in all. The row is ordered by
data bits, not by bank: data macro m of every bank holds bits 128m to 128m+127 of the line, and those bits enter
and leave on the pins below it. The columns are, from west to east:

=========  ===========================================================
columns    contents
=========  ===========================================================
0 to 3     data macro 0 of banks 0 to 3 (bits 0 to 127)
4 to 7     data macro 1 of banks 0 to 3 (bits 128 to 255)
8          check macros, bank 0 below and bank 1 above
9          check macros, bank 2 below and bank 3 above
10 to 13   data macro 2 of banks 0 to 3 (bits 256 to 383)
14 to 17   data macro 3 of banks 0 to 3 (bits 384 to 511)
=========  ===========================================================

A write line then reaches only the four macros above its own pins, and a read line comes back from them, so no
data bus crosses the slice. Only each bank's command (row, enable, write) and clock spread along the whole row,
and the check bits, which every lane reaches, travel to and from the middle. The first layout had each bank's
five macros side by side, banks 0 and 1 in the west half; every bit then had to reach all four banks, about
2,300 wires crossed the middle, and the slice did not route (see Routing cut).

The kit macros have all their pins on the west edge (M4). We mirror the even columns (MY), so that the columns
form nine pairs whose pin edges face a shared channel, and pairs stand back to back. The script finds the macros
by their instance names (``g_bank[b].u_bank.g_data_macro[m]`` and ``g_bank[b].u_bank.u_check_sram``), so the
assignment follows the RTL.

The macros' M4 pins lie on the M4 track grid (0.048 um) when the macro origin is a multiple of 0.048 um, and the
rows are 0.27 um high, so the row's bottom edge is a multiple of 2.16 um. Mirrored columns round their x up to the
site grid (0.054 um) and the others round down. Macro obstructions are wide metal, which needs 0.072 um of space
on M4, so back-to-back columns keep at least two sites apart and a stacked check macro stands 0.192 um above the
one below it. Abutted, they left six router violations, all at macro edges.

Channel width
~~~~~~~~~~~~~

A channel serves two macros. Its contents, per channel:

=========================================================  ======  ==========
item                                                       count   area (um2)
=========================================================  ======  ==========
pin registers (2 x (128 wd + 128 rd + 8 addr + ce + we))   532     194
hold buffers, about five a macro input (BUFx2, 0.073)      1,380   101
taps (two a row piece)                                     622     18
total                                                              313
=========================================================  ======  ==========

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
- we first rounded up to 416 rows (112.32 um), with the macro row from 28.08 to 112.08 um and a band of 100
  rows (27.0 um) under it.

The lowest eight rows (2.16 um) later became the pin strip (see Pins), so the core starts 2.16 um above the pin
edge. At 112.32 um that left 57.7% at the start, so the outline grew by one macro-row step of 2.16 um (eight
rows) to 114.48 um. The macro row now stands from 30.24 to 114.24 um and the band under it holds 104 rows. The
step either side gives 57.7% (112.32 um) and 52.1% (116.64 um), so 114.48 um is the height nearest 55%.

==========================================  ===========
figure                                      value
==========================================  ===========
outline                                     44,646 um2
core                                        43,803 um2
macros                                      25,281 um2
rows after macros and halos                 16,505 um2
standard cells after the scan swap          9,039 um2
starting utilization                        54.8%
==========================================  ===========

The plan's first cut was 390 x 120 um for about 70,000 cells. The slice synthesizes to about three quarters of
that, so we kept the width, which the macro row sets, and took the height from the 55% rule. After placement,
with the repair buffers, the floorplan check reads 61.6% (59,190 cells, 9,655 um2), inside the 50 to 65% target.

Routing cut
~~~~~~~~~~~

Bit i of all four buses enters at the same x, and the four macros that store it stand right above, so the write
and read data run mostly up and down. What still crosses the slice is small: each bank's command (8 row bits,
enable and write) and clock reach its four data macros along the whole row, and the 64 check bits of each bank
run between the lanes and the check macros in the middle. The routed slice uses the tracks below (global route
after the clock tree).

=====  =========  ==========
layer  usage      overflow
=====  =========  ==========
M2     14.7%      0
M3     30.7%      0
M4     29.0%      0
M5     16.8%      0
M6     24.4%      0
=====  =========  ==========

With the macros ordered by bank, every bit had to reach all four banks. About 2,300 wires then crossed the
middle against about 2,600 tracks, M6 over the macros was 60% full on average and up to 140% at the middle, and
the router gave up with 26,726 violations. A slice 9 um taller still left 5,631. The run records give the
figures.

Pins
~~~~

The slice has 2,135 signal pins, all on the south edge, on M3 and M5 in turn, which gives each layer a pin every
0.37 um on average. Pins keep 0.2 um clear of the M5 straps on both layers, because the straps' via stacks use M3.

- The four 512-bit buses are interleaved bit by bit (``wr0_data[i]``, ``wr1_data[i]``, ``rd0_out_data[i]``,
  ``rd1_out_data[i]``), bits 0 to 255 west of the middle and 256 to 511 east of it. The port registers, queue
  entries and return multiplexer of a bit then sit together above its pins, and bits 128m to 128m+127 enter
  under the four data macros m, one of each bank.
- Valid, index, tag, commit and grant pins, ``rst_n``, the injection controls and the scan pins stand in the
  middle, where the arbiter is, write side to the west of ``clk`` and read side to the east.
- ``clk`` is on M5 at the middle of the edge (x = 195.0 um), where the top's tree delivers it.

Each pin is 2.16 um long and crosses a pin strip between the edge and the core. The strip holds no rows, and a
routing blockage keeps the slice's own M4 and M6 out of it up to 0.108 um below the core, where the vias of the
lowest rail stand. The top can then enter a pin anywhere along it, from M4 or M6 between the pins. With the core
reaching the pin edge, the top's vias onto pins 0.18 um apart met the slice's M6 obstruction and each other,
and about 9,900 router violations stood along the pin edges.

Power grid
~~~~~~~~~~

The slice's grid has rails on M1 and M2 along the rows, M5 straps and M6 straps. The M6 straps are the supply
pins, and the top reaches them from its M7 straps. The first M6 strap stands 2.7 um above the pin edge, 0.54 um
into the core, where the top's supply sources expect it.

=====  ===========  ==============  ==========================================
layer  width (um)   pitch (um)      reason
=====  ===========  ==============  ==========================================
M1/M2  0.018        0.54 (rows)     cell rails
M5     0.12         5.418 per pair  two straps of each net in every channel row
M6     0.288        10.8 per pair   M6 carries the crossbar over the macros
=====  ===========  ==============  ==========================================

The macros bring their supplies as M4 bars across their width every 0.768 um, which the M5 straps cross and
join. The limit for the slice's static drop is 1% of the supply, its share of the 3% per rail.

The M5 pairs (0.36 um apart) repeat eight times per macro pair, and the grid script derives their pitch and
offset from the placed macros, so that pairs stand half a pitch either side of every channel's center. Each
channel row then meets two straps of each net, 1.2 um in from its ends, and no strap comes within 1.8 um of a
macro's pin edge. The first grid used a fixed pitch of 5.4 um. Where a channel row met only one strap of a net,
the current of its far end ran about 5 um along the M1 and M2 rails, which gave most of the 1.39% (VDD) and 1.67%
(VSS) of static drop that its sign-off read. One VDD strap also crossed a macro 46 nm inside its pin edge, where
its M4 via landed 24 nm from the macro's signal pins (M4.S.2 wants 40 nm). The floorplan log counts supply shapes
within 40 nm of an SRAM signal pin (``sram_pin_edge_vias``): 33 with the first grid, 0 now.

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

Clock tree
~~~~~~~~~~

``clk`` enters at the middle of the south edge and reaches 14,933 registers and the 20 macros. Each bank's clock
gate (``pktbuf_clock_gate``) drives its five macros and about 1,680 registers of its read pipeline; the other
8,200 registers, the queues, arbiter and port registers, are on the free clock. The tree builder balances the
gated branches against the free ones and sizes the gates up (ICGx5p33DC and ICGx8DC).

- The tree has 620 SLVT buffers (BUFx4 to BUFx16f), 531 of them leaves, and six to eight levels. The farthest
  registers sit about 300 um from the pin, at the north corners. LVT buffers gave a mean insertion of 255 ps at
  SS before routing, over the 250 ps that the slice is given, and SLVT buffers 232 ps.
- The macros hang on the register tree of their bank. Each has a leaf buffer of its own, under branches that
  also drive register leaves, so the macros are balanced with the registers and no separate macro tree forms.
- The tree's wires are estimated on M5 and routed on M4 to M6. The upper levels take double spacing.
- Skew is bounded at 30 ps in the tree builder, so that it does not trade skew for slack.

Measured on the routed slice with extracted wires. Register arrival is taken midway between early and late,
with the 5% derates, as sign-off takes it. The SS and FF rows include the BUFx8 that drives ``clk`` in the
slice's constraints; the timing views, which the top reads, leave that driver out (200 ps at SS).

===========  ================  ============  =========  ===================  ===================
corner       mean insertion    range         skew       macros               largest clock slew
===========  ================  ============  =========  ===================  ===================
SS           208 ps            190 to 222    33 ps      194 to 216 ps        38 ps
TT (view)    156 ps            142 to 168    27 ps      143 to 164 ps        30 ps
FF           137 ps            124 to 148    24 ps      123 to 144 ps        27 ps
===========  ================  ============  =========  ===================  ===================

The targets are a skew of 60 ps in the slice, an insertion of 250 ps inside the slice (330 ps of the 650 ps
limit go to the top) and a clock slew under 60 ps at TT.

Hold is repaired 5 ps past zero at both corners after the tree and on global routes, because the top's flat
timing reads hold inside a block 4 to 6 ps worse than the block alone. On the extracted routed wires the repair
aims at 9 ps, since sign-off's extraction reads the worst hold 4 to 5 ps lower than the flow's, and sign-off
then finds 4.0 ps. The macros need 50 ps of hold at their inputs, and their input registers stand next to them,
so most of the 5,423 hold cells sit in the channels. Sign-off measured a mean insertion of 208 ps at SS, a skew
of 32 ps, a clock slew of 29.5 ps at TT and port registers within 11 ps of the mean arrival.

Top
---

The top ``pktbuf`` is a rectangle of 790.02 x 384.21 um (2.06:1). The four slices stand in its corners with
their pin edges toward the middle, and the spine runs the whole width between the north and south rows. Rows
exist only in the spine, so the spine is the top's core, and the two seam channels between the slices carry
wires only.

Outline
~~~~~~~

The outline follows from the slice abstract and two choices of our own, the seam channel and the spine height.

==================  ==============  ===========================================================================
item                value           from
==================  ==============  ===========================================================================
slice               389.988 x       the slice abstract
                    114.48 um
seam channel        10.044 um       10 um, rounded up so that the east slices start on 0.144 um, the common
                                    pitch of the M3 and M5 tracks on which the slice pins stand
die width           790.020 um      two slices and the channel
spine               155.25 um       575 rows, from the cut at the handle-table macros (below)
die height          384.21 um       two slices and the spine
==================  ==============  ===========================================================================

=========  ==================  ===========  ==========================
instance   origin (um)         orientation  place
=========  ==================  ===========  ==========================
u_slice0   0, 269.73           R0           north-west
u_slice1   400.032, 269.73     R0           north-east
u_slice2   0, 0                MX           south-west
u_slice3   400.032, 0          MX           south-east
=========  ==================  ===========  ==========================

The south slices are mirrored about x, so their pins, like those of the north slices, face the spine. Mirroring
keeps every pin's x, so bit i of a bus enters all four slices at the same offset from the slice's west edge.

Spine
~~~~~

The spine follows the data from west to east:

- The write ports enter at the west end. The registers within three gates of a write port (the two-entry skid
  and ``tready``, 2,316 registers) stand in a band 25 um wide along the west edge.
- The write engines fill the next 200 um. Each engine's issue register drives the west slices' write pins
  directly and the east slices' pins through the repeater register, which the placer sets between the engine
  and the east slices.
- The handle table's four ``fakeram_256x128`` and the refcount ``fakeregfile_128x64`` stand against the north
  edge of the spine from x = 60 um, 335 um from the seam. The page allocator, free engine and read engines
  gather around them.
- The read returns spread over the east half, between the slices' lanes and the read port registers, which
  stand in a band 25 um wide along the east edge (1,162 registers).
- The registers of the queue-manager links (110) and of APB, scan and reset (107, with the 64 stage
  registers of the slices' scan chains) stand in bands of 100 x 25 um under the north and over the south seam
  channel, where their pins are.

The bands hold only the registers that the script finds by tracing three gates from each port; other cells
may share them. A register in the band leaves its whole budget outside (260 ps, 370 ps or 330 ps) to the wire
to its pin.

====================  ================  ===========  ==========================================
macro                 origin (um)       orientation  pins face
====================  ================  ===========  ==========================================
g_bank[0].u_high      60.00, 174.96     MY           east, the channel of bank 0
g_bank[0].u_low       96.72, 174.96     R0           west, the channel of bank 0
g_bank[1].u_high      117.76, 174.96    MY           east, the channel of bank 1
g_bank[1].u_low       154.48, 174.96    R0           west, the channel of bank 1
u_refcount.u_counts   177.20, 225.36    MY           east, toward the refcount logic and the seam
====================  ================  ===========  ==========================================

The kit macros have all their pins on the west edge. Each handle-table bank is two macros wide with one
address, so we pair them around a 20 um channel for the bank's command and data registers. The channel rows are
15.7 um wide after the 2.16 um halos, over the 14 um that tapcell needs. The macros' tops stand 10.8 um below the
spine edge: a halo and an 8.64 um strip that global placement leaves to the wires (a soft blockage from x = 57.84
to 187.72 um). With only the halo there, the north slice's read lanes that leave it over the table and the buses
that run along its edge had a few M2 and M4 tracks and the M6 over the macros. They detoured round the macros
and 17 nets ended over the slew limit (run record *Top closure on the 790.02 x 384.21 um outline*). The refcount regfile (8.36 um)
is narrower than the 10.8 um pitch of each supply's M7 straps, so the script sets it 1 um west of a strap edge,
which puts a strap of each supply across it.

Routing cut
~~~~~~~~~~~

Every line that the spine's buses cross must keep its horizontal tracks under 60% full. We count, in the placed
design, the nets that have pins on both sides of a vertical line through the spine, and the free tracks of M2,
M4 and M6 on that line inside the spine. M2 has 7 tracks in each 0.27 um row, M4 a pitch of 0.048 um and M6 of
0.064 um. The SRAMs block M1 to M4, so over a macro only the strip below it keeps M2 and M4, and M6 runs across.
The script ``flow/top/cuts.tcl`` prints the table after placement.

==================================  ========  ======  ======  ======  ======  ======
cut                                 x (um)    wires   M2      M4      M6      full
==================================  ========  ======  ======  ======  ======  ======
seam                                395.0     3,303   4,026   3,235   2,426   34.1%
g_bank[0].u_high                    68.4      1,449   1,848   1,485   2,426   25.2%
g_bank[0].u_low                     105.1     2,209   1,848   1,485   2,426   38.4%
g_bank[1].u_high                    126.1     2,342   1,848   1,485   2,426   40.7%
g_bank[1].u_low                     162.8     2,323   1,848   1,485   2,426   40.3%
u_refcount.u_counts                 181.4     2,335   3,155   2,535   2,426   28.8%
==================================  ========  ======  ======  ======  ======  ======

The seam carries the two write buses to the east slices and the four lanes of the west slices' read data,
about 3,100 wires by the plan, 3,303 with control. The plan's 135 um spine left 49 um of M2 and M4 under the
macros. In a trial with the macros at x = 30 um, the skid registers' fan-out to the write engines crossed the
first macro with 3,365 wires, 74.8% of 4,496 tracks. With 155 um the strip under the macros is 69 um, and we
moved the macros east of the skid logic to x = 60 um, where no cut is over 41%. The table is from the first
placement. With the scan flops and the later RTL the cuts stand at 25 to 46% (the seam at 34.5%, the east
macro of bank 1 the fullest), and global routing ends without overflow.

Pins
~~~~

==================================  =====  =====  ========================================  ======
group                               pins   edge   span (um)                                 layers
==================================  =====  =====  ========================================  ======
write ports ``wr0_*``, ``wr1_*``    1,160  west   the spine, y = 114.48 to 269.73           M4, M6
read ports ``rd0_*``, ``rd1_*``     1,162  east   the spine, y = 114.48 to 269.73           M4, M6
queue-manager links ``qm_*``        94     north  seam channel, x = 389.99 to 400.03        M5, M7
APB, scan, ``rst_n``                165    south  seam channel, x = 389.99 to 400.03        M5, M7
``clk``                             1      south  x = 2.0, at the south-west corner          M7
==================================  =====  =====  ========================================  ======

The link, APB and scan pins run through the seam channels, 112 um, to the spine. Pins stand at least one track
apart, and none sits on a supply strap.

Clock tree
~~~~~~~~~~

The chip's clock spine ends at the south-west corner, so ``clk`` stands on M7 at x = 2.0 um of the south edge,
where the first M7 strap pair (from x = 5.4 um) leaves the track free. The clock runs north over ``u_slice2`` on
M7, which the slices leave to the top, and reaches the spine at y = 114.48 um, where the first buffer stands.
``flow/top/cts.tcl`` builds the tree in three parts, finding every sink by query:

- The trunk runs from that first buffer along the middle of the spine to the hub, the point between the four
  slice clock pins (395.0, 189.9 um), in six SLVT ``BUFx16f`` at most 100 um apart. From the hub every slice
  pin is 278 um away, so the four slices are clocked alike.
- Each slice pin has a branch of its own from the hub, four SLVT ``BUFx12f``, the last one in the spine row
  at the pin.
- The top's registers are cut by x into six clusters of equal count (about 3,160 each), which follow the data
  from the write port band to the read port band. Each cluster has a tap at its centroid, reached from the hub
  by a branch of its own, and the tree builder makes the tree below each tap (SLVT buffers, 30 ps of skew,
  45 ps of slew). The APB clock has a small tree of its own.

Trunk and branches take a rule of double width and spacing, on M5 to M7. The SRAMs are left out of the tree
builder, which would clock them well before the registers around them. Each SRAM gets a leaf buffer of its
own beside its clock pins, fed from the net that feeds the leaf buffer of the nearest register.

Every clock buffer of the top stands on a supply point, the trunk's and the tree builder's alike. A supply point
lies midway between a VDD and a VSS strap on M7 that stand 1.1 um apart or less, which the spine's two M7 sets
give every 5.4 um, so that each of the buffer's rails has a via stack of its net within 0.55 um. A buffer takes
both rails of its row at its point, and the next buffer at that point stands two rows away, so no two clock
buffers share a rail between two stacks. The script moves each buffer to the nearest free point (1.6 um on
average and 9.9 um at most) and locks it there, so that the legalization of every later stage moves other cells
around it. The clock buffers that the second ECO round adds (see Timing) take free points as well.

The slices are balanced against their own insertion delay, which their timing view gives as clock tree
paths: 181 to 224 ps at the slow corner and 121 to 151 ps at the fast one, at the slew of the pin. Each
branch is then padded at the hub with SLVT ``BUFx4`` until its registers are clocked with the latest branch,
the slices' registers counted at their pin plus the view's insertion. One round of 21 pads brought the
branches within 16 ps of each other. At the tree stage (estimated wires):

=========================================  ==================  ==================
figure                                     slow                fast
=========================================  ==================  ==================
slice clock pins                           305 to 306 ps       210 to 211 ps
slice registers (pin plus view)            487 to 530 ps       331 to 359 ps
top registers (mean, min to max)           500, 486 to 522 ps  337, 328 to 349 ps
SRAM clock pins                            501 to 522 ps       342 to 349 ps
skew across both levels                    44 ps               31 ps
longest insertion                          530 ps              359 ps
clock slew at the top's registers          60 ps
=========================================  ==================  ==================

The trunk to a slice pin takes 305 ps against the plan's 330 ps, and the longest insertion 530 ps against the
limit of 650 ps. The top's registers wait about 200 ps for the slices, so that both levels are clocked
together. After routing, 14.3% of the top's 105,053 cells are SLVT, under the 35% limit.

Scan
~~~~

The top's own 23,157 flip-flops are swapped for scan flip-flops after the floorplan, and stitched by place
after global placement into eight chains on ``scan_in[7:0]`` and ``scan_out[7:0]``, one clock a chain. The
core clock's 23,097 flops form chains 0 to 6 (3,299 or 3,300 each), and the APB clock's 60 form chain 7, whose
ports the SDC times on ``pclk``. Each chain takes a strip of the spine by x and runs through it as a U, out
along the south half and back along the north half, and it is opened beside the flop nearest the scan pins in
the south seam channel, so that both of its ends stand near them. No chain ends on a synchronizer's first stage.
``scan_en`` reaches every scan flop through a buffer tree from the port.

The 64 stage registers (``scan_in_stage``, ``scan_out_stage``) stay plain flip-flops. They belong to the
slices' chains, one before and one after each slice, and stand in the control band over the south seam channel.

Power grid
~~~~~~~~~~

==============  ===========  ===============================  ===================================================
layer           width (um)   pitch a net (um)                 joins
==============  ===========  ===============================  ===================================================
M1              0.018        0.54, along the rows             spine cells; via stacks up to every M7 strap
M5 (SRAM)       0.12         5.4 a pair, over the SRAMs       the SRAMs' M4 supply bars
M5 (regfile)    0.6          3.6 a pair, over the regfile     the regfile's M4 supply bars
M6 (SRAM)       0.288        10.8 a pair, over the SRAMs      the SRAMs' M5 straps (5.4 over the regfile)
M7 (die)        0.544        10.8, VSS at 5.4 + 10.8 k,       the slices' M6 strap pins, the SRAMs' M6 straps (cut
                             VDD 5.4 um east of it            pitch 0.078 um), the spine's rails, and M8
M7 (spine)      0.544        10.8, VSS at 1.0 + 10.8 k,       the spine's rails and the SRAMs' M6 straps, and M8
                             VDD 5.4 um east of it
M7 (flanks)     0.544        one a flank and net, if needed   the rails that end at an SRAM or regfile halo, and M8
M8              2.0          6.0, over the whole die          M7 and M9
M9              2.0          6.0, VSS at 1.2 + 6 k,           M8 (cut pitch 0.114 um); the bumps
                             VDD 3 um east of it
==============  ===========  ===============================  ===================================================

The die-wide M7 straps cross the slices too, so each slice's M6 straps (10.8 um a net) are fed every 10.8 um
along their length. Over the SRAMs, M6 is the top's only horizontal layer. Their M4 bars (every 0.768 um) first
reached M7 by a via stack at each bar under each strap, whose M6 pads took about a fifth of those tracks, and the
router could not close the buses over the handle table. The SRAMs now have M5 and M6 straps of their own, as in
the slice, which take about 5% of M6 there. The via arrays from M6 to M7 take a cut pitch of 0.078 um, since the
default V6 arrays stand 34 nm apart where the rules want 45.

The spine's cells hang on M1 rails of 18 nm, about 70 ohm a micron, and these carry most of the spine's drop:
with the die-wide set alone a rail has a stack of its net every 10.8 um, and a clock leaf buffer midway between
two stacks dropped 2.7%. A second M7 set covers the spine alone, each strap 1 um east of a die-wide strap of the
other net, so that the stacks of a net stand 4.4 and 6.4 um apart in turn along every rail. Its straps take a
fifth of the spine's M7, of which signals use about 6% at global routing.

- Macro flanks. A row that ends at an SRAM's or the regfile's halo is fed only from the stacks inside it, while the
  strap of one net may lie over the macro. Where a net has no stack within 2 um of such a row end, the grid script
  adds a short M7 strap of that net along the flank, 0.45 to 3.45 um in from the end and at least 0.75 um from
  other straps (centre to centre), with a stack on each rail of its net and a via to each M8 strap of its net that
  it spans. With both M7 sets, eight such straps are needed (``flank_straps`` in the floorplan log).
- Stack vias. Each stack from M1 to M7 is a column of 1 x 2 cut arrays (cut pitch 0.34 x 0.08 um). The M2 of its
  lowest via reaches 8 nm past each cut, so that the deck counts its V1 cuts as capped and the corner rule for
  bare V1 cuts (V1.S.3, 30 nm) does not bind them. The router does not know that rule.
- Regfile. The reference-count regfile is 8.36 um wide, and at the SRAMs' M5 pitch it held one strap of VDD and
  two of VSS. Its M5 straps are five times as wide as the SRAMs' and stand at 3.6 um, two of each net.
- Clock buffers. Every clock buffer of the top stands on a supply point, midway between a VDD and a VSS strap
  1 um apart, and no two share a rail there (see Clock tree).

The spine's grid builds its horizontal M8 straps over its own core only, so the slices' grid adds M8 straps of
the same width and pitch over each slice. Without them the slices' current ran along the M7 straps from the
spine's edges, up to 112 um, to their pins. M8 and M9 carry no signals and are thin (0.4 ohm a square), so both
take straps of the widest width that the grid builder takes, 2 um, with the 1 um spacing that the rules ask of
such long wide wires. The SRAMs' grid has a halo a row narrower than the cells' (1.89 against 2.16 um), so that
the rails along the halo's edge keep their via stacks.

The die is fed from bumps on a 50 um grid over its whole area, VDD and VSS in a checkerboard, 64 of each, with
16 um pads (columns at x = 20 + 50 i, rows at y = 15 + 50 j). Every pad covers two or three M9 straps of its own
net, and the top's sign-off configuration gives three points along each as the supply's sources. The slices'
own power counts at the top from their own sign-off run. The top's share of the drop is 2.0% of the supply.
``make grid-study-top`` runs the layout tool's drop analysis on a layout with the power of both sign-off runs,
and the run record of the top's static drop gives its figures.

Routing
~~~~~~~

Signals take M2 to M7, and M7 also runs over the slices, which keep to M6. The trunk and its branches keep to
M5 to M7, since the trunk crosses the south-west slice on M7.

The slice's abstract covers each of M1 to M6 with one obstruction over its whole outline, pins included, so
the top reads a copy of it (``flow/top/open_pins.py``). The copy clips the obstructions to the outline, cuts
each pin out of its own layer with one spacing around it, and opens the slice's pin strip on M3 to M6, less the
slice's own metal there with two spacings around it. The opened region holds no metal of the slice but its pins,
so the copy describes the same layout, and the top's sign-off configuration names it as the slice's LEF.

With the pin strip the top's wires reach the pins without a violation. Over the handle table, M6 is the only
horizontal layer, and the SRAMs' own M5 and M6 straps leave it free enough for the buses that cross there (see
Power grid). Global routing ends without overflow, and detailed routing, and the two ECO rounds after it, end
with no violation. The run record of the top's routing gives the counts of each step.

Timing
~~~~~~

Timing is taken at the slow corner for setup and at the fast one for hold, with 5% derates, 10% on the SRAMs
and 22 ps of setup uncertainty, in the functional mode with the scan ports. After placement (ideal clocks) the
worst setup slack is -83.0 ps. With the tree and estimated wires it is -176.1 ps after the tree stage's repair,
and hold is +5.2 ps at the fast corner after repair with a 5 ps margin. On global routes setup reads -47.5 ps
after repair, and after detailed routing +1.0 ps. The ECO stage repairs on the extracted wires in two rounds
(20 ps and then 10 ps in hand). The second round also delays the clock of a register that still misses by one
to three buffers, where its output and its inputs' hold have the margin; on this layout the first flop of scan
chain 0, 450 um from ``scan_in[0]``, and a register of the release port's skid buffer took one each. The final
layout reads +10.0 ps of setup at SS and +5.1 ps of hold at FF, and flat timing across both levels +9.4 ps and
+5.1 ps.
