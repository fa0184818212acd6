pktbuf specification
====================

``pktbuf`` is the 256 KB packet buffer of the 2x400G DPU. Packets arrive on two 512-bit
AXI4-Stream write ports and are stored as 512-byte pages spread over four slices. Each packet gets a
handle, the number of its first page, which goes to the queue manager with the packet length. The
queue manager reads packets back by handle on two read ports and counts references to them. The last
release frees the pages. The DPU carries two instances, one for receive and one for transmit.

We harden it in ASAP7 at 1.35 GHz (740.7 ps) as two levels: the slice ``pktbuf_slice``, placed four
times, and the top ``pktbuf``, which holds the control logic and five SRAMs in a spine between the
slices. The port-level behaviour is specified in the interface document (*Interface of pktbuf*).

The handle table follows the network interface page table of *Virtual-Memory-Mapped Network
Interfaces* (section "SHRIMP-II network interface"). As in that article's DMA transfers (section
"SHRIMP-I network interface"), a transfer to a slice never crosses a page.

Sizes
-----

Everything below is for ``BANKS`` = 4, the planned value. ``BANKS`` is a parameter of both levels and
may be 2 to 4.

============================  ====================================================================
item                          value
============================  ====================================================================
line                          64 bytes, one beat of a 512-bit port
page                          512 bytes, 8 lines
pages and handles             128 x ``BANKS`` = 512, so page numbers and handles are 9 bits
line k of page p              slice (p + k) mod 4, slice line index i = 2p + k[2]
inside a slice                bank = i mod ``BANKS``, row = i div ``BANKS``. At 4 banks,
                              bank = {p[0], k[2]} and row = p[8:1].
bank                          256 rows of 512 data and 64 check bits
ECC                           eight Hsiao (72,64) SEC-DED lanes per line
handle table row              page count (5 b), length (14 b), 18 pages (162 b), 181 bits
handle table                  512 rows in four ``fakeram_256x128``, two banks by handle[0], each
                              two macros wide
reference counts              4 bits per handle in one ``fakeregfile_128x64``, row = handle[8:2],
                              nibble = handle[1:0], written under mask
read tags                     3 bits, realignment buffer of four lines per read port
============================  ====================================================================

We derive the main sizes as follows.

- 256 KB in 512-byte pages gives 512 pages. The handle is the first page, so it needs no table of
  its own and has the same 9 bits.
- Each page puts two lines in every slice, lines k and k + 4 with (p + k) mod 4 equal to the slice.
  The slice therefore needs 2 x 512 = 1,024 line slots, which is a 10-bit index i = 2p + k[2], and
  four banks of 256 rows. Each bank holds 16 KB, each slice 64 KB.
- A bank row is 576 bits wide. Four 256x128 macros give 512 bits and one 256x64 gives the 64 check
  bits, so a bank is five macros and a slice twenty.
- The longest packet is 9,216 bytes, or 18 pages, so a handle table row holds 18 page numbers
  (162 bits), a 5-bit count and a 14-bit length. Two 128-bit macros side by side hold one row, and
  two such pairs (by handle[0]) hold 512 rows.
- 512 counts of 4 bits are 2,048 bits. The smallest kit register file with two ports is 128x64, so
  each of its 128 rows holds the counts of four handles and uses 16 of its 64 bits.
- Macros: 20 in each slice, 80 in the slices, and five in the top (four for the handle table, one for
  the counts), 85 in all.

Cell estimates
~~~~~~~~~~~~~~

We count registers from the widths above and logic from the ECC trees and multiplexers.

=======================================  ==========  =================
group (slice)                            registers   cells, all told
=======================================  ==========  =================
pin registers and output registers       2,100       2,600
write queues (2 ports x 3 x 522 bits)    3,130       5,300
bank pipelines (4 x about 2,260)         9,040       9,800
Hsiao encode and decode (4 banks)                    19,800
read return multiplexer, arbiter                     4,200
macro pin hold buffers and taps                      12,600
timing repair and clock buffers                      about 15,000
total                                    14,300      about 70,000
=======================================  ==========  =================

The top holds the two write engines (input register, two-entry skid, issue register), the east
repeater stage, the spine return registers of four lanes for each read port (about 4,100
registers), the two realignment buffers, the read port registers, the allocator bitmap and its
priority search, and the APB block. That is about 16,000 registers and 35,000 cells. The design is
about 4 x 70,000 + 35,000 = 315,000 placed cells. Synthesis will replace these estimates.

Units
-----

Top (``pktbuf``):

=========================  ====================================================================
unit                       job
=========================  ====================================================================
``pktbuf_wr_engine`` x2    AXI4-Stream ingress with a registered tready and a two-entry skid.
                           Applies the first-line flag, keeps two pages prefetched, maps each
                           line to its slice and issues it with a write credit for that slice,
                           gathers the page list, writes the handle row and sets the count to 1,
                           and publishes once every line has committed. Drops oversize and
                           broken packets.
``pktbuf_page_alloc``      Two-level bitmap, 16 words of 32 bits under a 16-bit summary. Port 0
                           takes the lowest free page, port 1 the highest, and a single free page
                           goes to one port, alternating. Takes back two pages per cycle.
``pktbuf_handle_table``    Serves the row writes of the write engines and the row reads of the two
                           read engines and the free engine on the two macro banks.
``pktbuf_refcount``        One update per cycle from the count set at publication, the raise link
                           and the release link. Reads the row, adds or subtracts in the next cycle
                           with a one-deep bypass, writes the nibble under mask and tests for
                           zero. Clears all 128 rows after every core reset.
``pktbuf_free_engine``     Reads the row of a handle whose count reached zero, once no read engine
                           holds it busy, and returns its pages two per cycle.
``pktbuf_rd_engine`` x2    Takes handle requests, fetches the next request's row while the current
                           packet is sent, and issues one tagged line per cycle while it holds an
                           egress credit, a read credit for the slice and room in the realignment
                           buffer.
``pktbuf_rd_return`` x2    Takes one lane from each slice into a four-entry realignment buffer,
                           puts the lines back in tag order, adds tkeep, tlast and tuser and drives
                           the read port register.
``pktbuf_apb_regs``        APB registers on ``apb_pclk``. Core-domain registers are reached by a
                           request and acknowledge handshake.
wrappers                   ``pktbuf_sram_256x128``, ``pktbuf_sram_256x64``, ``pktbuf_rf_128x64``,
                           ``pktbuf_clock_gate``, ``pktbuf_sync``, ``pktbuf_reset_sync``
=========================  ====================================================================

Slice (``pktbuf_slice``):

=========================  ====================================================================
unit                       job
=========================  ====================================================================
``pktbuf_slice``           Registers every port at the pin edge. Holds a write queue and a read
                           queue of three entries per port, returns a commit pulse per write and
                           a grant pulse per read, and multiplexes the banks onto one output
                           register per read port.
``pktbuf_bank_arbiter``    One access per bank per cycle. Reads before writes, older reads first,
                           then an alternating port priority. Only the head of each write queue
                           competes. Each read port gets at most one grant per slice per cycle.
``pktbuf_bank`` x4         Command register, Hsiao encode, the five macros, raw, syndrome and
                           corrected data registers, its own clock gate and the error flags.
=========================  ====================================================================

Read pipeline
-------------

The issue edge (edge 0) is the edge that loads the read engine's issue register. Without bank
contention a line is on the read port at edge 10, the specification's limit.

======  ======================================  ========================================
edge    register                                where
======  ======================================  ========================================
0       read engine issue (slice valid,         spine, middle
        index, tag)
1       slice input                             slice pin edge
2       bank command, after arbitration         channel beside the bank's macros
3       macro access (240 ps derated)           macro
4       raw read data, 576 bits                 channel beside the macros
5       data and syndrome                       bank band
6       corrected data and flags                bank band
7       slice output, one per read port         slice pin edge
8       lane repeater, one lane per slice       spine
9       spine return, one lane per slice        spine, east part
10      read port register                      east end of the spine
======  ======================================  ========================================

The slices own edges 1 to 7 and must not add a stage, because the egress times its credits on this
latency. The spare cycle went to the spine: every lane passes a repeater register at edge 8, since
the west slices' lanes missed setup by up to 18.9 ps in one cycle across the spine to the read
returns at its east end. The east lanes take the same stage, so that all lanes keep one latency.

A read that loses its bank waits in its port's read queue. Reads go oldest first, so a read can lose
at most twice (a waiting read and a new read of the other port on the same bank), and in A0 a line
reaches the spine up to two cycles late. The engine issues at most one line per cycle, so the
departure of line t is at most issue(t) + 10 + D for a delay bound D. The lines that have arrived and
not yet left were then issued within D + 1 consecutive cycles, which is at most four lines for
D = 3. A four-entry buffer indexed by tag[1:0] with 3-bit tags therefore never overflows or aliases,
and it leaves one cycle for ECO 1.

Four read lanes
~~~~~~~~~~~~~~~

Each slice has its own output register for each read port, and each read return takes four lanes,
one per slice. A single lane per half does not work. Within a page consecutive lines alternate
between the halves, but at a page boundary two consecutive lines can fall in one half, and a line
held by its bank is caught up by the line behind it. A held line of slice 0 and the next line of
slice 2 then reach the single west lane in the same cycle. With one lane per slice the return takes
up to four lines a cycle, and the realignment buffer puts them in order. The cost is two more
518-bit lanes across the seam for each read port, which the cut table below accounts for.

Write path and credits
----------------------

A write line goes from the west pins through the skid to the engine's issue register (edge 0). For
the east slices (1 and 3) it passes one repeater register in the middle of the spine. It reaches the
slice pin register at edge 1 (west) or 2 (east), enters the bank at the next edge unless it loses to
a read, and the slice returns a commit pulse as it leaves the queue. The pulse passes one top
register and updates the engine's counter. A credit taken at edge 0 can be used again at edge 5
for a west slice and edge 6 for an east one.

- Write credits, three per slice and port. At a page boundary of a port that takes descending pages,
  lines 3 and 7 of page p and line 0 of page p - 1 go to one slice in cycles 3, 7 and 8. With two
  credits the third line waits for the credit of cycle 3, which returns at cycle 9 for an east slice,
  so every other page boundary costs a cycle (94%). Three credits cover any three lines within six
  cycles.
- Read credits, three per slice and port. Reads have no repeater and the grant returns the credit,
  so the loop is five cycles for every slice. At the boundary of back-to-back 576-byte packets one
  slice can get four lines of a read port within about eight cycles, while two credits allow only
  two lines of a port in any five cycles of one slice. The throughput model shows the loss (below).
- Prefetched pages, two per write engine. A 576-byte packet needs a page at its line 8 and the next
  packet another one cycle later. A refill takes three cycles, so with one page prefetched the port
  stalls on every packet.
- Egress credits. A credit sampled at edge c releases a line on the port at edge c + 12, and the
  egress sees the line one edge later and returns the credit after one more. The loop is 14 cycles,
  so full rate needs 14 credits in circulation. The counter holds up to 63.

The credit-to-data figure is the issue-to-data latency plus two cycles of credit input path. The read
engine's RTL states the figure, and the testbench asserts it.

Throughput model
~~~~~~~~~~~~~~~~

The throughput model runs the allocator in its real order, the slice mapping, the arbitration of
A0, both credit loops counted apart for west and east slices, the two prefetched pages, the
realignment and a 16-slot egress. The queue manager requests packets in the order they are
published (or read port q takes write port q's packets) and releases each one when its request is
accepted. Figures are line rates over 20,000 cycles after a warm-up, in percent of one line per
cycle, from the run ``python3 model/pktbuf_model.py``.

==============================  ========  ========  ========  ========  ========
workload                        write 0   write 1   read 0    read 1    lowest
==============================  ========  ========  ========  ========  ========
uniform 512 to 9,216 bytes      100.0     100.0     100.0     100.0     100.0
uniform 512 to 1,536 bytes      100.0     100.0     100.0     100.0     100.0
back-to-back 512 bytes          100.0     100.0     100.0     100.0     100.0
back-to-back 576 bytes          100.0     100.0     100.0     100.0     100.0
576 bytes, port q to port q     100.0     100.0     100.0     100.0     100.0
576 bytes, writes only          100.0     100.0     ..        ..        100.0
==============================  ========  ========  ========  ========  ========

For comparison, two write credits give 92.6% on write port 1 on the uniform workload (R2), and one
prefetched page gives 75.0% on 576-byte writes (R5). The realignment buffer never held more than
four lines, and no line was more than two cycles late. The run
``python3 model/pktbuf_model.py --check`` requires 97% on every workload in both request orders.

We chose three read credits because two gave about 93% on back-to-back 576-byte packets (93.2% on
both read ports, and 92.5% on read port 1 when read port q takes write port q's packets). The ninth
line of a packet and the first lines of the next often land in one slice, for example lines 3 and 7
of a page, line 8 and then line 1 of the next packet in cycles 3, 7, 8 and 10. With two credits the
run ``python3 model/pktbuf_model.py --check --read-credits 2`` fails. The third read queue entry per
port costs about 30 registers per slice, and the realignment bound above still holds.

Clocks, resets and modes
------------------------

==========  ===============  ============  ===========
clock       port             functional    scan shift
==========  ===============  ============  ===========
``clk``     ``clk``          0.7407 ns     10 ns
``pclk``    ``apb_pclk``     5 ns          10 ns
==========  ===============  ============  ===========

The clocks are asynchronous to each other. The modes are ``func`` and ``shift``. In ``shift``,
``scan_en`` is 1 by case analysis and every port is timed against the 10 ns clocks. Uncertainty is
22 ps for setup and 10 ps for hold in both modes.

``rst_n`` and ``apb_presetn`` are asynchronous at the pins. Each passes a ``pktbuf_reset_sync`` whose
first flops take the pin as data, so that no register of the design needs an asynchronous reset
(the ASAP7 scan flops have none). A sampled pulse, however short, gives a synchronous reset held for
at least 16 cycles. The core reset then passes one register in the top (``core_reset_n_q``), which
drives the slice reset pins and, through one more register, the top's own control logic. The slice
registers its reset pin once. Top and slice control logic therefore leave reset at the same edge,
and datapath registers have no reset.

After the core reset the refcount unit writes zero to all 128 rows, one per cycle. Only then does
``core_ready`` rise, and with it every ready and ``rd*_credit_ready``. The APB side's reset, which
alone samples ``apb_presetn``, reaches the core-side control registers through a ``pktbuf_sync`` on
``clk``, so an APB reset alone returns ``CONTROL`` to 0 and a pulse is a reset of both sides or of
neither. That copy is taken from a second output of the APB side's stretcher, which is released four
``apb_pclk`` cycles ahead of the first, and it returns to the APB side through one more
``pktbuf_sync``. The APB side leaves reset only when it sees the core side out, so its first request
always finds the core side ready. With the 200 MHz and 1.35 GHz clocks the core side is seen out at
least one cycle before the APB side's own release, so the return path adds no delay.
The crossings are the APB handshake, the status synchronizers and these resets, each behind
``pktbuf_sync`` or ``pktbuf_reset_sync``.

Timing budgets
--------------

- SRAM views are typical only, so we derate them by 10%: 240 ps clock to output and 55 ps setup.
  The raw data register stands in the channel beside its macro, so the macro output path keeps
  740.7 - 240 - 22 - 60 (skew) = about 420 ps for a few micrometres of wire and the flop's setup.
- Every partition port is registered on both sides. The slice's input and output delays are 40% of
  the period (296 ps) outside the slice, which leaves the slice about 420 ps from pin to register.
  The top's launching and capturing registers stand within 60 um of the slice pin edge.
- Top port budgets: write ports 260 ps, read ports 370 ps and queue-manager links 330 ps, each both
  ways, APB 2.0 ns, and scan ports 30% of their clock in every mode (all ports 30% in ``shift``).
  They are counted from the mean clock arrival at the port registers. The integration notes state
  that latency as a requirement on the neighbouring blocks' clocks. Pins are driven by BUFx4
  (BUFx8 on the clock pins) into 10 fF.
- The refcount loop keeps 80 ps of slack for ECO 2, which adds a zero compare and a hold of the old
  count on the one-cycle loop, about three gate levels at the slow corner.
- The slice arbiter keeps 60 ps of slack for ECO 1, which adds the age test to every bank grant, two
  gate levels.

Floorplan
---------

These are first-cut numbers. They will be updated from the first synthesis and placement, and the
outlines are fixed at RTL freeze.

Slice
~~~~~

The twenty macros of a slice stand in one row along the edge away from the spine: sixteen 256x128
(16.72 x 84 um) and two columns of two stacked 256x64 (16.72 x 42 um each), 18 columns. The macros
block M1 to M4 and have their pins on M4 along one long edge. They form nine mirrored pairs whose
pin edges face a common channel.

Each channel holds the pin registers of its two macros, their hold buffers (the macros need 50 ps of
hold) and taps:

- pin registers, 2 x (128 + 128 + 8 + 2) = 532 flops of 0.29 um², 155 um²
- hold buffers and taps, about 1,400 cells, 100 um²
- 255 um² at 55% is 465 um², which over the 84 um macro height is 5.5 um
- two macro halos of 1 um, and 1.5 um of M3 for the data wires from the pin registers to the bank
  band (M5 over the macros carries the rest), give 9 um

The slice is then 18 x 16.72 + 9 x 9 + 2 x 4 (edge margins) = 390 um wide. For the height, about
70,000 cells at an average of 0.14 um² are 9,800 um², which at 55% needs 17,800 um² outside macros
and halos. The channels give 9 x 9 x 84 = 6,800 um², so the band between the macros and the pin
edge needs 11,000 um², or 28 um over 390 um. With the macro row (84 um), its halo (2 um) and 6 um
of pin access, the slice is 84 + 2 + 28 + 6 = 120 um high. Utilization is counted as cell area over
the core area left after macros and halos, and starts at 55%.

The row is ordered by data bits, not by bank: data macro m of banks 0 to 3 stand side by side above
the pins and pipeline of bits 128m to 128m + 127, and the four check macros stand in the middle. A
row ordered by bank made every data bit reach all four banks, and the slice did not route (26,726
router violations, 5,631 even with a slice 9 um taller). Each bank's encode, decode and pipeline
therefore spread along the row below the macros that hold their bits. The port registers, write
queues, arbiter and return multiplexer lie along the pin edge. The built outline is 389.988 x
114.48 um, the height following from 55% utilization of the synthesized cells (51,517, fewer than
the estimate above) at the nearest step of the macro row's 2.16 um grid, once the 2.16 um pin strip
under the core is counted. The slice signal pins (about 2,100)
stand on the spine-facing long edge on M3 and M5. The write input pins take the west part of that
edge and the read output pins the east part, so the same slice brings its read lanes close to the
seam in the west half and close to the read ports in the east half.

Die and spine
~~~~~~~~~~~~~

The slices stand 2x2, slice 0 north-west, 1 north-east, 2 south-west and 3 south-east, with a
10 um channel between west and east. North slices are placed R0 with their pins on the south edge and
south slices MX with their pins on the north edge, so every slice faces the spine with its long
edge. The die is 2 x 390 + 10 = 790 um wide and 2 x 120 + 135 = 375 um high (2.1:1).

The spine follows the data. The write pins, write engines and the handle table macros are at the
west end, the allocator, refcount register file, free engine, read engines and APB block in the
middle, and the read returns and read port registers at the east end. The handle table macros stand
unrotated against the north spine edge with their pins toward the write engines. We place them in
the west third, where only the write buses to the east pair pass, because the west read lanes
would not fit beside them (see the cut table). The queue-manager pins stand on the north edge over
the west/east channel, and APB, scan and reset pins on the south edge.

Seam cut
~~~~~~~~

About 3,100 wires cross the west/east seam:

- two write buses to the east pair, 2 x (512 + 10 + 2) = 1,048
- four west read lanes (slices 0 and 2, both read ports), 4 x (512 + 3 + 1 + 2) = 2,072
- requests, grants, commits, ECC controls, scan and reset, about 60

The horizontal layers of the top are M2, M4 and M6, at pitches of 36, 48 and 64 nm in the kit's
technology LEF. The 135 um spine then has 3,750 M2 tracks, 2,812 M4 tracks and 2,109 M6 tracks.
Beside a handle table macro (84 um and 1 um halos) 49 um of M2 and M4 remain, while M6 runs over
the macro. Each cut must stay under 60% on every layer.

==========================  ========  ==============  ==============  ==============
cut                         wires     M2              M4              M6
==========================  ========  ==============  ==============  ==============
west/east seam              3,180     700 of 3,750    1,330 of 2,812  1,150 of 2,109
                                      (19%)           (47%)           (55%)
handle table macros         1,110     150 of 1,361    300 of 1,020    660 of 2,109
                                      (11%)           (29%)           (31%)
east end                    2,130     300 of 3,750    900 of 2,812    930 of 2,109
                                      (8%)            (32%)           (44%)
==========================  ========  ==============  ==============  ==============

At 60% on every layer the strip beside the macros carries at most 0.6 x (1,361 + 1,020 + 2,109) =
2,690 wires, fewer than the seam's 3,100. The macros therefore must not stand in the path of the west
read lanes, which is why they stand in the west third. The spine height of 135 um comes from the
84 um macros standing unrotated and the 49 um strip beside them. M2 is kept low because the spine's
own cells route on it.

Top pins
~~~~~~~~

The write pins (2 x 580) stand at the west end of the spine on M4 and M6, and the read pins
(2 x 581) at the east end. ``clk`` is at the south-west corner.

Clock tree
----------

The clock enters at the south-west corner and runs as a trunk with a non-default rule to the spine,
then along the spine to the four slice clock pins, one at the middle of each slice's pin edge, and to
the spine's register clusters. SRAM clock pins hang on the register tree. The top's tree balances the
slice clock pins against the slices' own insertion delay from their timing views.

The longest path runs from the corner pin to the north-east slice's clock pin at (595, 255) um, about
595 + 255 = 850 um of Manhattan route. Its first 120 um cross the south-west slice on M7, where no
top buffer can stand. With LVT repeaters this path takes 340 to 370 ps at the slow corner, which
with 250 ps in the slice and the 5% derate reaches the 650 ps limit. We therefore:

- build the top trunk from SLVT clock buffers,
- budget 330 ps (top, corner pin to slice clock pin) and 250 ps (inside the slice), derates
  included, 580 ps against the 650 ps limit,
- check the north-east path at the floorplan with a trial tree.

Skew is at most 60 ps in a slice and 120 ps across the hierarchy.

Power and IR drop
-----------------

The static IR drop limit of 3% per rail is split between the levels, because their drops add:
2.0% (12.6 mV at 0.63 V) for the top and 1.0% (6.3 mV) inside a slice. For the analysis each
256x128 macro draws 3 mW and each 256x64 or 128x64 2 mW at full access, so the macros of a slice
draw 16 x 3 + 4 x 2 = 56 mW and those of the top 14 mW.

The slice grid has M1 rails and M5/M6 straps with its supply pins on M6. The top grid has M7 straps
down to the slice supply pins and an M8/M9 mesh, over the slices too, fed at bump sites on M9. The
top's analysis draws each slice's current, from the slice's own sign-off run, at its supply pins
(doc/floorplan.rst, Power grid; runs/top_ir.rst).

Vt mix
------

LVT is the main flavour and RVT is allowed. SLVT may be used where timing needs it, mainly the top
clock trunk and the macro output paths, and must stay under 35% of cells at each level. The clock
buffers count like any other cell.

ECOs
----

Both ECOs are for revision B0. They are scripts on the routed A0 databases, with the RTL change as a
patch in ``eco/``, on frozen macros, pins, power grid and clock tree, with at most 400 cells added or
resized and 2,000 moved per level. New flops join the nearest clock leaf and scan chain of their
domain.

- ECO 1 (slice): a 2-bit age counter per bank. A write that has waited four cycles wins next over new
  reads, never over a read that is already waiting. The losing read waits in the read queue and the
  top realigns it, so nothing outside the slice changes. The arbiter's region keeps placement room.
- ECO 2 (top): a release on a zero count is dropped and sets ``STATUS`` bit 4. The bit position is
  reserved in A0. The ECO adds the sticky flop and its two synchronizer flops.

B0 notes
~~~~~~~~

The rules that B0 changes at the ports are specified in the interface document (*Interface of
pktbuf*), each in a section "Revision B0": under "Bank arbitration" for ECO 1, under "References and
freeing" for ECO 2 and under "APB registers" for the status bit. The ECOs leave the A0 RTL as it
is. Each ECO is a patch in ``eco/`` that ``make b0-rtl`` applies to a copy in ``build/b0/rtl``.

- ECO 1 changes ``pktbuf_bank_arbiter`` alone. Each bank gets a 2-bit age, eight flops per slice, and
  each bank grant gets the aged-write test, which adds two gate levels to the arbiter's paths.
- ECO 2 changes ``pktbuf_refcount``, the register block (``pktbuf_apb_core``, ``pktbuf_apb_regs``) and
  the wiring in ``pktbuf``. The decrement of every nibble holds at 0, which puts a zero test and a
  gate on the one-cycle loop. The three flops are the dropped release's event register in the
  refcount unit, the sticky bit and bit 4 of the APB side's request data register. ``STATUS`` lives
  in the core domain and is read through the existing handshake, so the bit needs no synchronizer
  of its own.

Two points differ from the ECO lines above, and we chose them as follows.

- A 2-bit age counts three lost cycles. A write head that has lost its bank to reads in three cycles
  goes before new reads in the next one. Four lost cycles would need a third bit per bank.
- Raises have priority over releases in the update arbiter (one gate). That gate was first part of
  ECO 2; it is now in A0 too (see the RTL changes after the freeze), so ECO 2 no longer carries it.
  Without it the arbiter serves its four sources in turn, and a release can take effect before a
  raise that transferred in the same cycle, which the interface rule for that case forbids.

``make b0-cells`` synthesizes each changed module alone, from the A0 and from the B0 sources, on two
threads, and compares them. The module's whole cone is mapped again, so a count can also fall where
the new logic shares a term with the old.

=======================  ========  ========  =======  ========  ========  ===============
module                   A0 cells  B0 cells  added    A0 flops  B0 flops  area (um2)
=======================  ========  ========  =======  ========  ========  ===============
``pktbuf_bank_arbiter``  88        144       56       2         10        7.99 to 14.80
``pktbuf_refcount``      686       682       -4       128       129       362.94 to 363.24
``pktbuf_apb_core``      861       859       -2       178       179       114.25 to 114.76
``pktbuf_apb_regs``      173       175       2        49        50        24.42 to 24.84
=======================  ========  ========  =======  ========  ========  ===============

- ECO 1 adds 56 cells, 8 of them the age flops, against the estimate of about 80 gates and a 2-bit
  age per bank. Each slice carries one arbiter, so the four slices add 224 cells in all.
- ECO 2 adds three flops as planned, and its gates cost no cells net: the refcount unit's old-count
  select now serves both zero tests. Its area grows by 1.2 um2 over the three modules, about the
  three flops and a few gates, against the estimate of about 25 gates. The A0 figures include the
  raises-before-releases gate, which ECO 2 no longer carries.
- These are counts before layout, with ideal clocks and no port budgets, so their slacks say nothing
  about the 80 ps kept on the refcount loop or the 60 ps kept in the arbiter. Timing is checked on the
  B0 layouts.

The A0 testbench runs unchanged on the B0 RTL (``designs/pktbuf_b0.json`` and
``designs/pktbuf_slice_b0.json``, each with its configuration in ``signoff/``). ``signoff run
signoff/pktbuf_b0.toml --only lock,design,bench`` passes with every one of the twelve runs (throughput
99.9%, credit-to-data 12 cycles), as does the slice's, and so do the same twelve runs in the simulator
(``make b0-bench``), and ``make b0-compile`` compiles each ECO alone and both together with the
testbench. No A0 check relies on reads always winning. The A0 runs age a bank now and then, but in each
such cycle no read asks for the bank, so no aged write takes a bank from a read and the runs do not test
the new rule. The run ``core_reset`` releases a count of 0 once, with the release it holds across the
reset, which B0 drops, but reads neither the count nor ``STATUS`` bit 4 afterwards. In the run
``multicast`` a raise and a release of one handle wait together only on counts of 1 or more, which both
revisions treat alike. Both runs therefore pass on either revision, and the new rules are left to the B0
bench. The two B0 configurations also name the B0 layouts, the slice's views, the supply feed and the
``[frozen]`` tables, with goals on the cells that each ECO changes and moves.

Protocol models
---------------

Two Murphi models are checked with ``make model``. Both run with all their rules in place and find
no error.

==================  ====================  ============  ==================
model               size                  states        time (4 threads)
==================  ====================  ============  ==================
handle life         2 pages of 2 lines,   651,507       about 4 s
                    2 write ports,
                    1 read engine,
                    2 references
refcount pipeline   2 rows of 2 handles,  2,530,663     about 11 s
                    2 references
==================  ====================  ============  ==================

The handle life model (``model/murphi/handle_life.m``) passes allocate, grant, write, commit, row
write, publish, raise, release, read request, line read, free and reallocation as messages between
the allocator, the write engines, the slices, the read engine, the refcount unit and the queue
manager. A message that its receiver does not expect in its state is an error. It checks that no
page is handed out twice, no handle is published before its lines have committed, no read sees a
reallocated page, the count matches the references held, and that nothing deadlocks.

The refcount pipeline model (``model/murphi/refcount_pipe.m``) steps the unit cycle by cycle: the
arbitration of count set, raise and release, the register file read (which returns the old row
when the same row is written at that edge), the modify stage with its one-deep bypass, the masked
nibble write, the zero test and the clear after reset. It checks that no update is lost, that a page
list is freed exactly once, that a handle with no reference left has been freed, and that nothing is
accepted during the clear.

What the models leave out:

- a packet is a single page of two lines, and the allocator grants directly, without prefetch
- banks, arbitration, the realignment and ECC are left out of the handle life model, where the
  slices serve messages in any order
- the handle life model applies a reference update in one step, and the refcount model does not model
  the registered readies or skid registers of the links (the arbitration grant stands for ready)
- the clear covers two rows instead of 128, and no reset falls during the clear
- core reset is only in the refcount model, and the B0 release guard is in neither

What we had to decide:

- The queue manager's references count from the transfer of its raise, and it gives a reference up
  when it sends the release.
- Of a raise and a release that wait together, the raise goes first. With that priority the refcount
  model finds no fault when the queue manager releases its last reference while a raise waits. The
  handle life model, in which the order of the two links is free, does. The interface therefore
  states the priority and asks the queue manager to keep its last reference until its raise and
  read request have transferred.
- A stale release (one sent for a handle held before a core reset) is allowed at most once per
  handle and must transfer before the handle is published again. Later than that, it releases the
  new packet and no rule of the design can see it, which is why the queue manager must drop its
  handles at a core reset.

Each rule that the models rely on can be turned off by a constant at the top of its model, and each
then gives a counterexample, listed here with the bench case that covers it.

=========================  ======================================================  ===============
constant set false         counterexample                                          bench case
=========================  ======================================================  ===============
``LAST_PAGE_RULE``         both write ports get the last free page                 exhaustion
``DRAIN_BEFORE_FREE``      a dropped packet's page is reused while one of its      mixed_sizes
                           lines is in flight, and its late commit reaches the
                           next packet
``HOLD_UNTIL_RAISED``      in the handle life model, a release of the last         multicast
                           reference goes before a waiting raise, and the raise
                           hits a freed handle
``HOLD_UNTIL_REQUESTED``   a release frees a handle whose read request has not     read_race
                           transferred
``FREE_AFTER_READS``       the free engine returns a page that the read engine     read_race
                           is still fetching, and the read sees the next packet
``MASKED_WRITE``           two handles of one row updated back to back, and the    multicast
                           second write restores the first one's old count
``BYPASS``                 two updates of one handle in consecutive cycles, and    multicast
                           the second reads the old count
``CLEAR_AFTER_RESET``      a stale release brings a surviving count to zero and    core_reset
                           frees pages that are in use again
(environment rule)         a stale release that transfers after its handle is      core_reset
                           published again frees the new packet. It was found
                           while writing the model and is kept out as a
                           queue-manager error.
=========================  ======================================================  ===============

RTL freeze
----------

The RTL of both levels is frozen. From here on an RTL change needs a reason from a report, a review
or a failing test, and is recorded with that reason. The outlines were fixed at the freeze and stand
in the sign-off configurations as a goal on the die area:

================  ===========================  ============
level             die and core (um)            area (um2)
================  ===========================  ============
``pktbuf_slice``  389.988 x 114.48             44,646
``pktbuf``        790.02 x 384.21              303,534
================  ===========================  ============

The slice outline follows from its 51,517 synthesized cells at 55% utilization and its macro row.
It was first declared 112.32 um high. Once the 2.16 um pin strip came out of its core, that height
gave 57.7% at the start, so the outline grew by one macro-row step to 114.48 um (54.8%).
The top's follows from two slices side by side across the seam and a 155 um spine between the north
and south rows, which keeps the worst handle-table cut at 46.5% of the tracks.

RTL changes after the freeze:

======================  ==========================================  ==========================================
unit                    change                                      reason
======================  ==========================================  ==========================================
``pktbuf_skid``         the free entry loads whenever ``in_ready``  flat timing at SS missed setup by up to
                        is high, not only on a beat                 9.1 ps on ``wr*_tvalid`` into the write
                                                                    engines' skid entries (1,156 load enables
                                                                    behind each port, with hold buffers)
``pktbuf``              a repeater register on every read lane      the top's final timing at SS missed setup
                        (issue-to-data 10 cycles, credit-to-data    by 18.9 ps from slice 0's read lanes into
                        12)                                         the east read returns
``pktbuf_wr_engine``    the record queue's room flag is a register  the top's final timing at SS of the layout
                        of its own, loaded with the next count's    with the repeater register missed setup by
                        compare                                     27.3 ps from the record count through the
                                                                    close decision into the record wait
                                                                    counters
``pktbuf_refcount``     a waiting release is not taken while a      design review D3: a raise and a release of
                        raise waits (raises before releases)        one handle in one cycle, after a raise,
                                                                    took effect release first, and a count of
                                                                    1 freed a live handle; the revision B0
                                                                    bench's release-guard run failed on the A0
                                                                    RTL (``FREE_PAGES`` 505, 504 due)
``pktbuf``,             the credit pin register takes               the bench run ``credit_edge``: a credit
``pktbuf_rd_engine``    ``rd*_credit`` qualified with the           sampled at the edge at which
                        ``rd*_credit_ready`` of the same edge       ``rd*_credit_ready`` rises was counted,
                                                                    and an egress with 63 free slots got 64
                                                                    lines
``pktbuf_refcount``     count rows mark the handles published       the bench run ``reset_held_updates``: a
                        since the reset, and an update of an        raise and a release of handle 0 held over
                        unmarked handle leaves its count at 0       a core reset freed its old pages again
                                                                    (``FREE_PAGES`` 509, 506 due)
``pktbuf_free_engine``  seven wait slots, so a handle still being   the bench run ``free_behind_read``: a
                        read waits while the others are freed       handle waiting on a paused egress held up
                                                                    every free, then releases and both write
                                                                    ports
``pktbuf_apb_regs``     an access whose ``psel`` falls during the   the bench run ``apb_reset_abandon``: an
                        handshake ends without a response           access set up 2 or 3 edges after the fall
                                                                    of ``apb_presetn`` took the abandoned
                                                                    access's response
``pktbuf``              ``apb_presetn`` is sampled on ``apb_pclk``  the bench run ``apb_reset_short_pulse``: a
                        alone, the core side follows through a      pulse that only the core side saw hung the
                        synchronizer, and the APB side leaves       APB slave, and one that only the APB side
                        reset after the core side                   saw left ``CONTROL`` set
======================  ==========================================  ==========================================

The run ``multicast`` makes the D3 case in A0. A raise and a release of one handle transfer at one edge on
a count of 1, with no update or with a raise at the edge before, and ``FREE_PAGES``, reads of the handle
and its later releases show that it stays live and is freed once. ``make bench-old-refcount`` runs it on
the unit as it was before the change, where it must fail.

``make bench-before-mends`` takes back one of the last five changes at a time, on a copy of the RTL
(``tests/cases/port_faults``), and requires the run made for it to fail first on its own rule.
``make bench-mutants`` puts each surviving mutant of the top's sign-off that the bench now catches into a copy
of the RTL (``tests/cases/mutants``) and requires its run to fail first on the check written for it. The
survivors that no input can show at the pins are argued in ``runs/top_mutants.rst``.
