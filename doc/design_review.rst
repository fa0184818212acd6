Design review
=============

The plan was reviewed before design work by readers who had no part in it and worked concrete cases
through it. R1 to R12 are their findings. C1 to C5 were found later by reading the plan against the
same cases, M1 comes from the throughput model, D1 from routing the slice, D2 from the top's slew
misses and D3 from the revision B0 bench run on the A0 RTL. The specification carries every fix. A run
name in the last column is a testbench run. Otherwise the column names the flow step or report that
shows the case.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - With one page free and both write ports refilling, the lowest and the highest free page are
       the same page, so both ports get it and later free it twice.
     - high
     - Port 1 is granted only when its pick differs from port 0's. A single free page goes to one
       port, alternating.
     - exhaustion
   * - R2
     - With two write credits, lines 3 and 7 of page p and line 0 of page p - 1 reach one east slice
       in cycles 3, 7 and 8, and the third waits a cycle for the first credit. Port 1 runs at 94%.
     - high
     - Three write queue entries and credits per port and slice. The throughput model counts the
       loop for west (5 cycles) and east (6 cycles) slices apart.
     - workload, throughput model
   * - R3
     - A line held by its bank and the next line of the same read port leave one slice, or reach
       the spine merge, in the same cycle, and one of them is lost.
     - high
     - Each read port gets at most one grant per slice per cycle, and the read return takes its lines
       into a realignment buffer (now one lane per slice, see C1).
     - bank_conflict, order assertion in every run
   * - R4
     - Two reads of different ports and a waiting read meet on one bank, so a line loses twice and
       is two cycles late. ECO 1 makes this routine.
     - medium
     - Reads wait in a three-entry queue per port and go oldest first. The realignment buffer and the
       engine's admission cover three cycles of delay. ECO 1 never lets a write pass a waiting read.
     - bank_conflict, delay bound assertion
   * - R5
     - With one prefetched page, back-to-back 576-byte packets need two pages one cycle apart and
       the write port stalls on every packet.
     - high
     - Two prefetched pages per write engine.
     - mixed_sizes (back-to-back 576-byte packets), throughput model
   * - R6
     - The slices leave core reset later than the top, so a beat is accepted while a slice is still
       in reset and its commit never returns, or late commits raise the credits above the queue depth.
     - high
     - The core reset reaches every control register of both levels at the same edge, is held at
       least 16 cycles, and no port accepts a transfer until the core is out of reset.
     - core_reset
   * - R7
     - After a core reset the egress credit counter is 0 and an idle egress never sends credits
       again, so no read delivers a line.
     - high
     - ``rd*_credit_ready`` is low during reset and initialization, and the egress sends one pulse per
       free slot on every rise.
     - core_reset
   * - R8
     - Error injection armed and then an APB reset alone leaves the core copy set, so every later
       line is written with an error.
     - medium
     - The APB side's reset also reaches the core-side control registers, through a synchronizer on
       ``clk``.
     - apb_reset
   * - R9
     - A sixteenth reference wraps the count to 0, and under the B0 release guard the pages of a
       multicast handle are never freed.
     - medium
     - The interface allows at most 15 references. More is a queue-manager error.
     - multicast
   * - R10
     - Twenty macros of 16.72 um leave 2.6 um per channel in a 360 um slice, too little for the pin
       registers, hold buffers and taps.
     - high
     - Two columns of stacked 256x64 macros (18 columns) and nine channels of 9 um, a slice of about
       390 x 120 um and a die of about 790 x 375 um.
     - floorplan check
   * - R11
     - A 100 um spine beside an 84 um handle table macro keeps too few M2 and M4 tracks for the
       buses that cross the seam.
     - high
     - A spine of about 135 um, the macros against one spine edge away from the seam, and a cut table
       that keeps every cut under 60% of M2, M4 and M6.
     - top global route
   * - R12
     - The clock path from the south-west pin to the north-east slice takes 340 to 370 ps with LVT
       repeaters, so the north-east flops land at 620 to 650 ps.
     - medium
     - SLVT buffers on the top trunk and a split of 330 ps (top) and 250 ps (slice), checked on the
       north-east path at the floorplan.
     - clock tree report
   * - C1
     - Two slices of one half return lines for one read port in the same cycle over the single lane
       of that half, because consecutive lines can fall in one half at a page boundary.
     - high
     - Four lanes per read port, one per slice, into a realignment buffer that takes up to four
       lines a cycle. About 3,100 wires now cross the seam.
     - bank_conflict
   * - C2
     - Reference counts survive a core reset, so a stale release brings a surviving count to zero and
       frees pages that are in use again.
     - high
     - After every core reset the refcount unit writes zero to all 128 rows before any ready rises.
     - core_reset
   * - C3
     - After a core reset in mid-packet the rest of the packet is stored as a new packet, and the
       egress appends the next packet to the unfinished one.
     - high
     - The write ports take a first-line flag (``wr*_tuser``) and discard lines until it is set. The
       egress drops a packet without ``tlast`` when ``rd*_credit_ready`` falls.
     - core_reset
   * - C4
     - The top's IR-drop analysis leaves out the current of the slices, so the top's 2.0% share is
       checked against too little load.
     - medium
     - The sign-off command counts a hardened block's power at the top from its own run unless its
       configuration names a figure for it, so the slices' power is part of the top's drop. The
       top's IR run on commit c5830bc's layout shows it: its solver draws 0.1246 W at each of
       ``u_slice0`` to ``u_slice3`` (the slice's own 124.6 mW) and 0.659 W in all. The drop it then
       finds at the slices' nodes (4.08% and 6.58%) is over the top's share and stays open.
     - top ``--only ir``, c5830bc
   * - C5
     - The port budgets do not account for the clock insertion delay to the port registers, so a
       neighbour with a different clock latency sees a shorter budget.
     - medium
     - Port budgets are counted from the mean clock arrival at the port registers, and the
       integration notes state that latency as a requirement on the neighbouring clocks.
     - clock tree report
   * - M1
     - Back-to-back 576-byte packets put four lines of one read port into one slice within eight
       cycles, and two read credits with a five-cycle loop hold the read ports at about 93%.
     - high
     - Fixed. Three read queue entries and read credits per port and slice give 100% in the
       throughput model.
     - workload, throughput model
   * - D1
     - The plan puts each bank's five macros together. Every data bit of the write queues and the
       return multiplexer then reaches all four banks across the row, about 2,300 wires against
       about 2,600 tracks at the middle of the slice, and the slice does not route.
     - high
     - The macro row is ordered by data bits (data macro m of banks 0 to 3 side by side, check
       macros in the middle), so each bit group stays above its own pins. Global-route usage fell
       from 44.3% to 22.7% and detailed routing ends clean.
     - slice route run
   * - D2
     - The handle table's macros stand one halo below the north slice's pin edge, from x = 60 to
       186 um, so the slice's read lanes that leave it over the table and the buses along that
       edge have only a few tracks there and detour round the macros, up to 2.5 times their length.
     - medium
     - Fixed. The macros stand 8.64 um lower, with a strip above them that global placement leaves
       to the wires. The nets over the slew limit went from 17 to none.
     - top ``--only electrical``, c5830bc
   * - D3
     - A raise and a release of one handle transfer in the same cycle while the update before them
       was a raise. The reference count unit serves its sources in turn, so the release takes effect
       first, and a count of 1 is freed although the interface says the raise goes first.
     - high
     - Fixed in revision A0 after the freeze: a waiting release is not taken while a raise waits
       (raises before releases), which the interface now states for both revisions.
     - multicast (fails on the A0 RTL before the fix, ``make bench-old-refcount``); B0 bench,
       ``release_guard``
