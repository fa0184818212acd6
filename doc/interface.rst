Interface of pktbuf
===================

The packet buffer takes packets on two AXI4-Stream write ports, stores them as 512-byte pages and
returns each packet's handle and length to the queue manager. The queue manager reads a packet back
by sending its handle to one of two read ports, adds and drops references to it, and the pages are
freed when the last reference is dropped. A small APB block gives control and status on its own
clock.

Everything here is seen at the pins of ``pktbuf``. Figures are for ``BANKS`` = 4, which gives 512
pages and handles. At ``BANKS`` = 2 or 3 there are 128 x ``BANKS`` pages, handles are still carried
in 9 bits, and the handles above the last page are never used.

Ports
-----

Write ports are on the west edge, read ports on the east edge, queue-manager links on the north
edge and APB, scan and reset on the south edge. ``clk`` is at the south-west corner. Every output
is driven from a register. A slice's scan chain passes through one register on ``clk`` between
``scan_in`` and the slice and one between the slice and ``scan_out``, so at the pins it is two
flip-flops longer than inside the slice.

===========================================  ===  =====  ==============================================
port                                         dir  width  notes
===========================================  ===  =====  ==============================================
``clk``                                      in   1      core clock, 1.35 GHz
``rst_n``                                    in   1      core reset, asynchronous, active low
``wr0_tvalid``, ``wr1_tvalid``               in   1
``wr0_tready``, ``wr1_tready``               out  1
``wr0_tdata``, ``wr1_tdata``                 in   512    byte 0 in bits 7:0
``wr0_tkeep``, ``wr1_tkeep``                 in   64     read on the last beat only
``wr0_tlast``, ``wr1_tlast``                 in   1      last line of a packet
``wr0_tuser``, ``wr1_tuser``                 in   1      first line of a packet
``rd0_tvalid``, ``rd1_tvalid``               out  1      no tready, the egress takes every line
``rd0_tdata``, ``rd1_tdata``                 out  512
``rd0_tkeep``, ``rd1_tkeep``                 out  64
``rd0_tlast``, ``rd1_tlast``                 out  1
``rd0_tuser``, ``rd1_tuser``                 out  1      line had an uncorrectable ECC error
``rd0_credit``, ``rd1_credit``               in   1      one pulse per free line slot in the egress
``rd0_credit_ready``, ``rd1_credit_ready``   out  1      low while the core is in reset or initializing
``qm_hnd0_valid``, ``qm_hnd1_valid``         out  1      packet published by write port 0 or 1
``qm_hnd0_ready``, ``qm_hnd1_ready``         in   1
``qm_hnd0_handle``, ``qm_hnd1_handle``       out  9      handle, equal to the packet's first page
``qm_hnd0_length``, ``qm_hnd1_length``       out  14     bytes, 1 to 9,216
``qm_req0_valid``, ``qm_req1_valid``         in   1      read request for read port 0 or 1
``qm_req0_ready``, ``qm_req1_ready``         out  1
``qm_req0_handle``, ``qm_req1_handle``       in   9
``qm_raise_valid``                           in   1      add one reference
``qm_raise_ready``                           out  1
``qm_raise_handle``                          in   9
``qm_release_valid``                         in   1      drop one reference
``qm_release_ready``                         out  1
``qm_release_handle``                        in   9
``apb_pclk``                                 in   1      APB clock, 200 MHz, asynchronous to ``clk``
``apb_presetn``                              in   1      APB reset, asynchronous, active low
``apb_psel``                                 in   1
``apb_penable``                              in   1
``apb_pwrite``                               in   1
``apb_paddr``                                in   12     byte address
``apb_pwdata``                               in   32
``apb_prdata``                               out  32
``apb_pready``                               out  1
``apb_pslverr``                              out  1
``scan_en``                                  in   1      low in functional mode
``scan_in``                                  in   40     [7:0] the top's chains, [8s+15:8s+8] slice s
``scan_out``                                 out  40     tied low until the chains are stitched
===========================================  ===  =====  ==============================================

Links
-----

Every link except APB is a valid/ready link on ``clk``. A transfer takes place at a rising edge of
``clk`` at which valid and ready are both high. Once the sender raises valid it must hold valid and
the payload unchanged until the transfer, and valid must not depend on ready. The buffer follows the
same rule on the links it drives (``qm_hnd*``). Its readies are registered outputs, and a ready may
rise or fall in any cycle. The sender must not assume that a ready stays high.

==============  ====================  ==============================================
link            payload               transfer
==============  ====================  ==============================================
``wr*``         tdata, tkeep, tlast,  valid/ready, one line per cycle at most
                tuser
``qm_hnd*``     handle, length        valid/ready, driven by the buffer
``qm_req*``     handle                valid/ready
``qm_raise``    handle                valid/ready
``qm_release``  handle                valid/ready
``rd*``         tdata, tkeep, tlast,  every cycle with tvalid high carries one line,
                tuser                 there is no ready
``rd*_credit``  none                  one credit for every ``clk`` edge that samples
                                      ``rd*_credit`` high while
                                      ``rd*_credit_ready`` is high
==============  ====================  ==============================================

Write ports
-----------

A packet is a run of lines (beats) of 64 bytes, byte 0 of the line in ``tdata[7:0]``. The first line
has ``tuser`` high and the last has ``tlast`` high, so a one-line packet has both. ``tkeep`` is all
ones on every line but the last. On the last line it is a contiguous run of ones from bit 0 with at
least one bit set, and it is read on that line only. The packet length is

    length = 64 x (lines - 1) + (number of ones in the last line's ``tkeep``)

and lies between 1 and 9,216 bytes. A packet holds at most 144 lines.

A write port starts a packet only on a line with ``tuser`` high. Every accepted line that arrives
while no packet is open and has ``tuser`` low is discarded without being counted. This is the state
after reset, after a drop, and after a line with ``tlast``, so the rest of a packet cut by a reset is
discarded. Lines are accepted (``tready`` high) while they are discarded.

Two framing faults drop a packet whole:

- A line with ``tuser`` high that arrives while a packet is open ends the open packet, which is
  dropped and counted as a framing drop (``FRAMING_COUNT``, ``STATUS`` bit 3). The flagged line
  starts a new packet.
- A packet that reaches a 145th line is dropped and counted as an oversize drop (``OVERSIZE_COUNT``,
  ``STATUS`` bit 2), whether or not that line has ``tlast``. The 145th line and the lines after it
  are discarded until a line with ``tuser`` high, which starts a new packet. A packet of exactly 144
  lines is stored. A 145th line with ``tuser`` high is instead a framing drop of the 144 lines before
  it and starts a new packet.

A dropped packet is never published, and its pages return to the allocator once every line already
written for it has reached its bank. ``FREE_PAGES`` then shows them again.

Each write port takes lines into a two-line input buffer behind its registered ``tready``, which falls
when that buffer is full. The line at the head waits while the port has no free page for it and while
the slice that it goes to has no room for it, so a port can hold two lines that it has no page for
yet. They are written once a page comes back. The line that ends a packet (its last line, a line
with ``tuser`` high inside it, or its 145th line) also waits while the port is still writing the
handle row or the count of the packet before, and while its publish queue has no room for it
(Publishing handles). A packet is never dropped because the buffer is full. It waits for pages.

Publishing handles
------------------

The handle of a packet is the number of its first page. After the last line of a packet has been
accepted and every line of it has been written to its bank, the buffer writes the packet's page list,
sets its reference count to 1 and then raises ``qm_hnd*_valid`` with the handle and the length. A
handle seen on ``qm_hnd*`` can therefore be read, raised and released at once.

Packets of one write port are published on that port's link in the order in which their last lines
were accepted. The two links are independent. The time from the last line to publication is not
fixed. For a port that is not busy it is 9 or 10 cycles without contention (see Bank arbitration),
and it grows with back-to-back packets, with bank contention and with ``qm_hnd*_ready`` held low.

The publish queue of a write port holds seven packets, the one offered on ``qm_hnd*`` included. A
packet enters it when it ends and waits in one of its four newest places until its lines have been
written, its row and count are set and the packets before it have gone on. A dropped packet waits
there in the same way and then leaves the queue without being published. The line that ends a packet
waits while these four places are taken. While a handle waits for ``qm_hnd*_ready`` the port
therefore goes on taking lines until the queue is full and the line that ends the next packet waits
at the head of its input buffer with one more line behind it.

The queue manager owns one reference to every handle that it has taken from ``qm_hnd*``. A handle
number is used again only after the pages of the earlier packet with that handle have been freed.

Read ports
----------

A read request (``qm_req0`` or ``qm_req1``) names a handle, and the packet is sent whole on the read
port of the same number. Requests on one link are served in the order of their transfers. A read
engine holds the packet it is sending and one more accepted request. The request becomes the packet
being sent once the packet before has stopped counting and its own page list has been read from the
handle table, which is at the fourth edge after its transfer at the earliest. A packet stops counting
once its last line has been issued, 10 cycles before that line is on the read port, or up to 12 (A0)
or 13 (B0) under bank contention. ``qm_req*_ready`` is low from every transfer until the edge at which
that request becomes the packet being sent, so even an idle engine takes at most one request every
five cycles. The two read ports are independent.

Every line is sent once, in order, with ``tvalid`` high for one cycle. There is no ready. Lines of
one packet, and the last line of a packet and the first of the next, can follow in consecutive
cycles. The one exception is a short packet: its last line is issued only after every line of the
packet before it has won its bank, so without bank contention a packet of four lines or fewer can
start up to four cycles after the packet before it ends. Packets of five lines or more follow without
a gap.

==========  ===================================================================================
signal      value on a line of the read port
==========  ===================================================================================
tdata       the line as written. On the last line the bytes outside ``tkeep`` are undefined.
tkeep       all ones, except on the last line, where it is the contiguous run from bit 0 of
            length - 64 x (lines - 1) ones (all ones when the length is a multiple of 64)
tlast       high on the last line of the packet only
tuser       high when some 64-bit lane of the line had an uncorrectable ECC error
==========  ===================================================================================

A read of a handle that has no reference left, or was never published, is a queue-manager error.
The buffer then sends whatever that handle's row describes, and the result is undefined.

Egress credits
~~~~~~~~~~~~~~

The read port has no ready. Instead the egress gives one credit for every free line slot it has,
and the buffer sends a line only while it holds a credit for it.

- Every ``clk`` edge that samples ``rd*_credit`` high while ``rd*_credit_ready`` is high adds one
  credit. A pulse of n cycles gives n credits.
- Credits sampled while ``rd*_credit_ready`` is low are ignored.
- The egress must never have more than 63 credits outstanding (given and not yet used by a line).
- After reset the buffer holds no credit. On every rise of ``rd*_credit_ready`` the egress must give
  one credit for each free slot it has, because credits given before the fall are lost.
- On every fall of ``rd*_credit_ready`` the egress must drop any packet whose ``tlast`` it has not
  seen. No line appears on the read port from the edge at which ``rd*_credit_ready`` falls until
  it has risen again.

Each line also needs a read credit inside the buffer for the slice that holds it and room in the
port's realignment buffer. These are internal and do not show at the pins, except as a longer
latency under contention.

Latency
~~~~~~~

The issue edge (cycle 0) is the edge at which the read engine loads a line into its issue register.
The figures below hold without bank contention.

=====================  =============  ===================================================================
figure                 value          measured
=====================  =============  ===================================================================
issue-to-data          10 cycles      from the issue edge to the edge at which the line is on the read
                       (at most 10)   port (``rd*_tvalid`` high). Internal, the specification's limit.
credit-to-data         12 cycles      from the edge that samples a ``rd*_credit`` pulse to the edge at
                                      which the line it released is on the read port, for an engine
                                      that was waiting only for egress credit
request-to-first-line  at most 32     from the ``qm_req*`` transfer to the first line, for an idle engine
                       cycles         that holds enough credits
=====================  =============  ===================================================================

The credit-to-data figure is the issue-to-data latency plus two cycles of credit input path. It is
confirmed against the read engine's RTL, which states the same figure, and the testbench asserts it.

Under bank contention a line can reach the read port up to two cycles later than without it (the
design is sized for three). In revision B0 the bound is three cycles (Bank arbitration, "Revision
B0"). Lines never leave out of order, so a late line delays the lines behind it and leaves a gap of
the same length in the port's stream.

For an engine that is still sending, the next packet's first line is on the port no later than the
latest of 32 cycles after its ``qm_req*`` transfer, the cycle after the previous packet's last line
(four cycles more for a one-line packet) and 12 cycles after the credit that releases it. Under bank
contention each of these can be later by the delay given above.

To read at full line rate the egress must keep at least 14 credits in circulation. The testbench
egress uses 32 line slots.

Bank arbitration
----------------

Each slice has four banks, and each bank serves one access per cycle. Lines of both write ports and
reads of both read ports can ask for one bank in the same cycle, and the slice then decides by the rule
below. It is the same in every slice and every bank of revision A0. The slice and bank of a line are
given in the specification (*pktbuf specification*, section "Sizes"): line k of page p lies in slice
(p + k) mod 4, and at four banks in bank 2 x (p mod 2) + k[2].

In each slice every read port and every write port has its own queue, served in arrival order. A line
arrives at a slice in the first cycle in which it can compete there, and only the oldest line of each
queue (its head) competes. In every cycle:

- A read takes its bank over any write. A write head for that bank waits.
- Of two read heads for one bank, the one that has waited more cycles since it arrived wins. The wait
  is counted up to 3, so two reads that have both waited 3 cycles or more are equal. Of two equal
  reads, the port that holds the slice's read turn wins, and the turn passes to the other port.
- Of two write heads for one bank that no read takes, the line that arrived at the slice in an earlier
  cycle is written first. Two lines that arrived in the same cycle are a tie, and the port that holds the
  slice's write turn goes first. The write turn passes to the other port at every tie that is decided,
  so a tie on a bank that a read takes leaves it where it is.
- Heads for different banks are all served in the same cycle.

Both turns are kept per slice and start at port 0 after a core reset.

A read waits only for other reads, which bounds its delay as given under Latency. A write has no bound
in cycles in A0. A line at the head of its write queue waits one cycle for every cycle in which a read
takes its bank, and one cycle for every line of the other write port for that bank that arrived before it
or wins a tie against it. Every read of its bank that reaches the head of a read queue while it waits
passes it, including reads that arrive after it, and the lines behind it in its own queue wait with it.
Revision B0 bounds the wait: a write that has waited four cycles takes its bank next, over new reads but
never over a read that is already waiting.

What the pins show
~~~~~~~~~~~~~~~~~~

The two write ports never write the same page, so the order of their lines never changes what a read
returns. It shows only in time:

- A line's room in its slice (one of the three that each write port has per slice) comes back when the
  line is written to its bank. A line that waits therefore also holds back its port's next line for that
  slice once the port has used all three, and ``wr*_tready`` can fall.
- A packet is published once its last line to be written has been written. For a packet that follows
  the previous packet of its port by six cycles or more, with ``qm_hnd*_ready`` high, the handle
  transfers 9 edges after the edge that accepted that line when it lies in slice 0 or 2, and 10 edges
  after it in slice 1 or 3, plus one for every cycle that the line waited at its bank.
- Two one-line packets that the two write ports send in the same cycle to one bank of one slice therefore
  transfer their handles one cycle apart, the port that held the write turn first. The next such pair in
  that slice comes in the other order.

Reads that wait show only as a longer latency. Two read ports that read the same page with their credits
on the same edges meet on every bank, and the port that holds the read turn of a slice gets that line at
the latency without contention, the other one cycle later.

Revision B0
~~~~~~~~~~~

Revision B0 gives each bank of a slice an age, so that a write no longer waits without bound behind
reads. The queues, the read order, the write order and the turns stay as in A0. Only the choice
between reads and writes on a bank changes.

A read is new in the cycle in which it arrives at the slice (its wait is 0) and waiting in every
later cycle, whether it lost its bank or stood behind an earlier read of its own port. A write head
asks for a bank when it is the head of its write queue and its line lies in that bank.

The age of a bank is 2 bits wide and 0 after a core reset. It counts the cycles in which a read took
the bank while a write head asked for it:

==========================================================  ========================
the bank in one cycle                                       age at the next edge
==========================================================  ========================
is written                                                  0
has no write head asking for it                             0
is taken by a read while a write head asks for it           age + 1, held at 3
==========================================================  ========================

A bank whose age is 3 is aged. In a cycle in which a write head asks for an aged bank, the reads
that ask for it decide who takes it:

==========================================  =============================================================
reads asking for the aged bank              outcome
==========================================  =============================================================
none                                        a write, as in A0
new reads only                              a write. Every read for the bank waits one cycle and is a
                                            waiting read from then on.
at least one waiting read                   a read, chosen among all reads for the bank by the A0 read
                                            order. The age stays 3.
==========================================  =============================================================

A write head that has lost its bank to reads in three cycles therefore takes it in the next cycle in
which no waiting read asks for it, over any number of new reads. When both write heads ask for a bank
that goes to a write, the A0 write order picks one: the line that arrived earlier, and at a tie the
port that holds the slice's write turn, which then passes to the other port. The age belongs to the
bank and not to a line, so when one head is written the other head for that bank starts again from 0.
In a cycle in which a write takes a bank from two new reads, no read tie is decided there and the
read turn stays where it is.

A read loses its bank to a write at most once, in the cycle in which it arrives, and only when no
read that arrived before it asks for that bank. From the next cycle on it is a waiting read, which
no write passes and which goes before every read that arrives after it. A line therefore reaches the
read port at most three cycles later than without contention, one cycle more than in A0. The
figures without contention do not change.

==============================  ==================  ===================
figure                          A0                  B0
==============================  ==================  ===================
issue-to-data, no contention    10 cycles           10 cycles
issue-to-data, contention       at most 12 cycles   at most 13 cycles
credit-to-data, no contention   12 cycles           12 cycles
credit-to-data, contention      at most 14 cycles   at most 15 cycles
==============================  ==================  ===================

The egress sees what it sees in A0, with a longer gap at most. Lines leave in order, so a late line
delays the lines behind it and leaves a gap of the same length. The credit rules do not change, and
no line can reach the egress without a credit. A credit is spent when its line is issued, and the
line's slot in the egress stays reserved until the line arrives, however late. Inside the buffer the
slice's read credit of a line returns at its bank grant, so a waiting read only holds its credit
longer, and the realignment buffer of each read port holds four lines, which covers lines up to
three cycles late (specification, section "Read pipeline"). The egress scheduler times its credits
on the latency without contention, which B0 keeps.

References and freeing
----------------------

The reference count of a handle is 1 when it is published. Each ``qm_raise`` transfer adds one and
each ``qm_release`` transfer takes one away. The count is 4 bits wide, so a handle can hold at most
15 references. Raising a count of 15 or releasing a count of 0 is a queue-manager error. In
revision A0 the count wraps (15 + 1 gives 0, 0 - 1 gives 15) and nothing else happens. ``STATUS``
bit 4 is kept for the guard of revision B0 and reads 0.

When a release brings the count to 0, the handle is queued for freeing. Its pages go back to the
allocator once no read engine is still reading that handle, that is, once every line of every read of
it that was accepted on ``qm_req*`` has been fetched from its bank. A count that reaches 0 through a
raise that wraps frees nothing.

Raises, releases and the count set at publication share one update per cycle. The readies
``qm_raise_ready`` and ``qm_release_ready`` can therefore fall for a cycle while another source is
served. Updates of one link take effect in the order of their transfers. Raises go before releases:
a waiting release is taken only in an update cycle in which no raise waits, so a raise takes effect
before every release that transferred in the same cycle or later, and before an earlier release that
is still waiting. ``qm_release_ready`` can therefore stay low while raises are served back to back.

The queue manager must hold a reference of its own while it raises, reads or releases a handle. In
particular it must not release the last reference it holds while a raise or a read request on that
handle is still waiting to transfer.

Revision B0
~~~~~~~~~~~

Revision B0 guards the counts against a release of a count of 0.

- A release that takes effect on a count of 0 is dropped. The count stays 0, no handle is queued for
  freeing and no page is freed. ``STATUS`` bit 4 (``release_at_zero``, see APB registers) is set by
  the third ``clk`` edge after the edge at which the release transferred, unless other updates
  delay it.
- A raise of a count of 15 still wraps to 0 and frees nothing, and a raise of a count of 0 gives 1,
  as in A0, once a packet has been published under the handle since the reset. The guard covers
  releases only.
- Raises go before releases, as in A0.
- A release and a raise of one handle that transfer in the same cycle on a count of 0 (with no other
  raise of that handle waiting) take effect raise first. The raise gives 1, and the release takes the
  count back to 0 and queues the handle for freeing, as any release that reaches 0 does. The release
  did not find a count of 0, so it is not dropped and ``STATUS`` bit 4 is not set. Both are
  queue-manager errors, since neither had a reference behind it.
- Updates of one handle still take effect one per cycle back to back, a release of a count of 0
  included. Two releases of a count of 0 in consecutive cycles are both dropped.
- A release held valid across a core reset, alone or behind a held raise of the same handle, finds
  the count of 0 that the reset left, since the raise takes no effect (Core reset alone). It is
  dropped, and ``STATUS`` bit 4 reads 1 after such a reset. In A0 the pair takes no effect at all.

Page allocator
--------------

Write port 0 takes the lowest free page and write port 1 the highest. A port wants a page whenever
the allocator holds none ready for it, whether or not a line waits for it. When exactly one page is
free and both ports want one, it goes to one port and the next such case goes to the other, starting
with port 0 after reset. Each write port keeps two pages taken ahead of need, and the allocator holds
one more page ready for each port, so an idle buffer shows ``FREE_PAGES`` = 506 (128 x ``BANKS`` - 6),
and at most 506 pages can hold packets while both write ports are idle.

A write port uses its pages in the order in which it took them. The allocator picks the page that it
holds ready for a port, the lowest (port 0) or highest (port 1) page free at that time, in the cycle
in which the port takes the page before, or up to two cycles later while it is still picking a page
for the other port. A page freed in that cycle is picked only if the page it displaces lies in the
same group of 32 pages (page / 32). The new page is ready within four cycles after the take. While no
page is free, the pick waits for one.

ECC
---

Every line is stored with eight Hsiao (72,64) SEC-DED codes, one per 64-bit lane (lane j covers
``tdata[64j+63:64j]``). A single-bit error in a lane is corrected. A double-bit error, and every other
syndrome that matches no single bit, is uncorrectable.

``CONTROL`` bits 0 and 1 inject errors into lines as they are written:

==================  ==========================================  ==========================================
``CONTROL``         stored line                                 seen on the read port, per line read
==================  ==========================================  ==========================================
bit 0               bit 0 of lane 0's codeword flipped          data as written, ``tuser`` low,
(inject_single)                                                 ``CORRECTED_COUNT`` + 1, ``STATUS`` bit 0
bit 1               bits 0 and 1 of lane 0's codeword flipped   ``tuser`` high, lane 0 (bytes 0 to 7)
(inject_double)                                                 undefined, other lanes as written,
                                                                ``UNCORRECTABLE_COUNT`` + 1,
                                                                ``STATUS`` bit 1
both                as for bit 1                                as for bit 1
==================  ==========================================  ==========================================

The injection applies to every line that reaches its slice while the bit is set. The counters and
status bits count lines as they leave the read port, so a packet read twice counts twice. To know
which lines are affected, change ``CONTROL`` only while no packet is open on either write port and
every packet accepted on them has been published or dropped. The change then applies to every line
accepted after the APB write has completed, and to none accepted before it.

APB registers
-------------

The registers are 32 bits wide at byte addresses. ``ID`` is held in the APB clock domain. All others
live in the core domain and are reached through a request and acknowledge handshake between the
clocks.

=========  =======================  ========  ============================================================
address    name                     access    content
=========  =======================  ========  ============================================================
0x000      ID                       RO        {16'h504B, 8'hA0, 8'(BANKS)}, so 0x504B_A004 at 4 banks
0x004      CONTROL                  RW        bit 0 inject_single, bit 1 inject_double, other bits read 0
0x008      STATUS                   RO, W1C   bit 0 corrected line seen, bit 1 uncorrectable line seen,
                                              bit 2 oversize drop seen, bit 3 framing drop seen, bit 4
                                              reserved (reads 0), bit 8 core ready, other bits read 0
0x010      CORRECTED_COUNT          RO        lines sent with a corrected error
0x014      UNCORRECTABLE_COUNT      RO        lines sent with ``tuser`` high
0x018      OVERSIZE_COUNT           RO        packets dropped as oversize
0x01C      FRAMING_COUNT            RO        packets dropped for framing
0x020      FREE_PAGES               RO        pages free in the allocator (0 to 512)
=========  =======================  ========  ============================================================

- ``STATUS`` bits 0 to 3 are sticky. They are set by the event and cleared by writing 1 to them.
  Writing 0 leaves them as they are. Bit 8 is live and shows that the core is out of reset and its
  initialization has finished.
- ``STATUS`` bits 0 and 1 and their counters count a line by the second ``clk`` edge after the edge at
  which it is on the read port. Bits 2 and 3 and their counters count a drop by the third ``clk`` edge
  after the edge that accepted the line that ends the packet (the line with ``tuser`` high, or the
  145th line), plus one edge for every cycle in which that line waits in the input buffer (Write
  ports).
- The four counters are 32 bits and saturate at 0xFFFF_FFFF. They are cleared only by a core reset.
- A write to a read-only register has no effect and completes without error.
- An address that is not in the table, including every address with ``paddr[1:0]`` nonzero,
  completes with ``pslverr`` high and has no effect. Reads of such addresses return 0.
- An access to a core-domain register while the core is in reset completes with ``pslverr`` high,
  has no effect and reads 0. During the initialization that follows a core reset the core registers
  are reached as usual, and ``STATUS`` bit 8 reads 0.

``pready`` is high in the first cycle of the access phase for ``ID`` and for the error responses
that the APB side decides alone (unknown address). An access to ``ID`` or to an unknown address
whose setup phase starts at the ``apb_pclk`` edge that completes a core-register access takes up to
2 more cycles, and one whose setup phase starts at the next edge up to 1 more, because the handshake
of the earlier access is still returning to idle. For the core registers ``pready`` stays low while
the handshake crosses the clocks. Every access completes within 8 ``apb_pclk`` cycles of the start
of its access phase, except just after an abandoned access (APB reset alone). ``pslverr`` is valid
in the cycle in which ``pready`` is high.

Revision B0
~~~~~~~~~~~

In revision B0 ``STATUS`` bit 4 is ``release_at_zero``. It is sticky like bits 0 to 3: it is set when a
release is dropped on a count of 0 (References and freeing, "Revision B0"), cleared by writing 1 to
it, and left as it is by writing 0. A core reset clears it and an APB reset alone leaves it, and an
event in the cycle of a clearing write leaves it set, as for bits 0 to 3. A ``STATUS`` write
therefore reads ``apb_pwdata[4]``. Every other bit and register is as in A0, ``ID`` included.

Resets
------

``rst_n`` and ``apb_presetn`` are asynchronous at the pins and are synchronized inside. Each is held
inside for at least 16 cycles of its own clock after the pin rises. A pulse of at least two cycles of
the clock concerned always gives a full reset, however short it is beyond that. A shorter pulse may
be missed, and then nothing happens.

Core reset alone
~~~~~~~~~~~~~~~~

Within 6 ``clk`` cycles of the fall of ``rst_n``:

- every ``wr*_tready``, every ``qm_*_ready`` and both ``rd*_credit_ready`` are low, and
  ``qm_hnd*_valid`` and ``rd*_tvalid`` are low. No port accepts a transfer until the core is ready
  again.
- APB accesses to core registers complete with ``pslverr``. An access that is waiting on the
  handshake when the core enters reset completes with ``pslverr`` and no effect.

The reset has these effects:

- Every stored packet is discarded, handles published before the reset included, and the allocator
  returns to all pages free. The queue manager must drop every handle that it holds. A read request
  or reference update that it was offering when the reset began may stay valid, as the link rule
  requires, and is accepted once the readies rise. One first offered while the readies are low after
  ``rst_n`` falls is accepted in the same way. A raise or release of a handle under which no packet
  has been published since the reset takes no effect, so such updates free nothing, alone or
  together, and the handle's count stays 0 until its next publication. A held read request reads
  whatever the handle's row then holds, so the queue manager must discard the lines it returns.
- A packet being written is lost. Its remaining lines are discarded after the reset until a line
  with ``tuser`` high.
- A packet being read stops. The egress drops it on the fall of ``rd*_credit_ready``.
- The egress credit counters, ``CONTROL``, ``STATUS`` and the four counters return to 0.
- The APB clock domain is not reset. ``ID`` stays readable.

After ``rst_n`` rises, the core stays in reset for at least 16 cycles and then clears the reference
counts of all 512 handles, one row of four counts per cycle for 128 cycles. Only after that do the
readies and ``rd*_credit_ready`` rise and ``STATUS`` bit 8 read 1. This takes at least 144 and at most
200 ``clk`` cycles from the rise of ``rst_n``. A transfer offered in the first cycle in which a ready
is high is accepted.

APB reset alone
~~~~~~~~~~~~~~~

An APB reset leaves traffic running. It returns ``CONTROL`` to 0, in the core as well, within 3
``apb_pclk`` cycles and 3 ``clk`` cycles of the fall of ``apb_presetn``, so error injection stops.
``STATUS`` and the counters keep their values.

An access in progress when ``apb_presetn`` falls is abandoned. The requester drops ``apb_psel``, and
the buffer gives that access no response. An abandoned write to ``STATUS`` may have taken effect,
and so may one to ``CONTROL`` if the APB side missed the pulse. A new access may start at any later
``apb_pclk`` edge. If the APB side misses the pulse, the handshake of an abandoned core-register
access still runs to its end, and an access started before then waits for it: ``ID`` and unknown
addresses can then take up to 6 access cycles, and the core registers up to 9. An access started
while the APB side is still in reset waits with ``pready`` low and completes normally once the APB
side has left reset, which is at most 20 ``apb_pclk`` cycles after ``apb_presetn`` rises. The APB
side and the core side take the pin from one synchronizer on ``apb_pclk``, so a pulse is either a
full APB reset of both sides or nothing.

An APB access that starts within 4 ``apb_pclk`` cycles of the core entering or leaving reset can
complete either way, with ``pslverr`` and no effect or normally.

Requests that meet
------------------

These are the cases in which two requests reach one page, handle, count, bank or register at the
same time, with the outcome the testbench must expect.

=============================================  ==================================================================
case                                           outcome
=============================================  ==================================================================
two releases of one handle in consecutive      both count. If the second brings the count to 0, the handle is
cycles                                         freed once.
raise then release of one handle in            both count, and the count is unchanged
consecutive cycles
release then raise of one handle in            both count. If the release brought the count to 0 the handle is
consecutive cycles                             already being freed and the raise is a queue-manager error.
raise and release of one handle in the         the raise takes effect first, so a count of 1 is not freed
same cycle
updates of two handles that share a count      both count (handles 4r to 4r + 3 share a row), in consecutive
row, in one or consecutive cycles              cycles as in one
release racing a read of the same handle       a release may transfer in the same cycle as the ``qm_req*``
                                               transfer for that handle or at any time after it. The packet is
                                               sent whole and freed after its lines are fetched. A release that
                                               frees the handle before the request transfers is an error.
two read ports reading one handle              both send the whole packet. The timing of one port relative to
                                               the other is free. The handle must keep a reference until the
                                               later of the two requests has transferred.
one read port reading one handle twice         the packet is sent twice, in request order
both write ports publishing in one cycle       each link carries its own handle, the handles differ, and both
                                               counts are set to 1
lines of both write ports for one bank of      both are written, one after the other, the port that holds the
one slice in one cycle                         slice's write turn first (Bank arbitration). Its packet can be
                                               published one cycle before the other port's.
publication and a raise or release in one      all take effect, in an order that is free
cycle
one free page, both write ports waiting        one port gets the page, the other waits for the next free page.
                                               Such ties alternate, port 0 first after reset. No page is granted
                                               twice.
no free page                                   both write ports stall, each after taking up to two more lines,
                                               until pages are freed. Nothing is dropped.
two read ports, or a read and a write, on      each bank serves one access per cycle, as given under Bank
one bank                                       arbitration. Reads go before writes, older reads before newer.
                                               Only the latency changes, by at most two cycles for a read.
an aged write and new reads on one bank (B0)   the write takes the bank and every read for it waits one cycle
an aged write and a waiting read on one bank   a read takes the bank by the A0 read order, and the bank stays
(B0)                                           aged until a write takes it. A read is at most three cycles late.
a release of a count of 0 (B0)                 dropped: the count stays 0, nothing is freed, ``STATUS`` bit 4
                                               is set
a release and a raise of one handle on a       the raise first, then the release, which brings the count back to
count of 0 in the same cycle (B0)              0 and queues the handle for freeing. ``STATUS`` bit 4 is not set.
an APB write of 1 and a core event on one      the event wins and the bit stays set
``STATUS`` bit in one cycle
a counter read while the counter counts        the value before or after the event
a credit pulse in the cycle in which           the credit is ignored
``rd*_credit_ready`` falls
an APB reset and a core reset together         each has its own effect as above
=============================================  ==================================================================

Throughput
----------

The buffer sustains two line writes and two line reads per cycle, 691 Gb/s per port at 1.35 GHz.
On a sustained workload of packets of 512 bytes and larger it must reach at least 97% of one line per
cycle on every port. The testbench prints

    ``FIGURE throughput_pct N``

where N is the lowest of the four ports' line rates over the measured window, in percent of one line
per cycle. The figure assumes an egress that keeps at least 14 credits in circulation, queue-manager
readies that stay high, a queue manager that requests each packet soon after it is published and
releases it once its request has transferred, and a buffer that neither fills nor runs dry.
