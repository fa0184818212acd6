Top mutants: the four survivors of the draw
===========================================

The top's mutants check on the current RTL caught 28 of 30 drawn mutants and 18 of 20 in control logic, both
above their bars. Four survived::

    survivor 4 (all): rtl/pktbuf_wr_engine.sv:131: u_wr_engine0.line_slice[0] stuck at 0 in 'credit[line_slice]'
    survivor 5 (all): rtl/pktbuf_apb_regs.sv:124: u_apb_regs.state[1] stuck at 0 in 'state <= IDLE;'
    survivor 97 (control): rtl/pktbuf_refcount.sv:155: u_refcount.read_valid stuck at 1 as the condition of
        'if (read_valid) begin', in the logic of u_refcount.update_op
    survivor 103 (control): rtl/pktbuf_rd_engine.sv:105: 'read_credit[target_slice] != 2'd0' stuck at 1,
        in the logic of u_rd_engine0.issue

The first now fails the contention run. The other three change nothing that the pins of ``pktbuf`` can show, for
the reasons below, so they get no run. Each mutation is kept as a patch in ``tests/cases/mutants``, and the RTL
is unchanged.

Room of the wrong slice (4)
---------------------------

With bit 0 of the index stuck at 0, write engine 0 checks its room in slice 0 for a line to slice 1, and in slice
2 for a line to slice 3. Write port 0 takes ascending pages, so its lines rarely use all three of its places in
one slice, and the full-write-queue case fills them in slice 0, where the index is right.

We first ran the full-write-queue case in slice 1 as well. Write port 0 then waited for room in slice 1 for 12
cycles, and the mutant sent the line anyway, but that line never found the queue full: the room comes back
through two registers and a line needs three cycles to reach an east slice, so the queue had drained by then.
Reading the read pairs two to four times over did not change this, and that case was dropped.

The mutant shows in the other direction, as a line that waits for room in the wrong slice. The interface
(*Interface of pktbuf*, section "Write ports") lets the head line wait only for a page and for room in its own
slice. The contention run now ends with a case for it (``check_slice_room``):

- Write port 0 sends a 6-line packet on a page of residue 3 and a 4-line packet on the next page. Lines 1 and 5
  of the first and line 0 of the second take its three places in slice 0, and line 1 of the second goes to
  slice 1. One-line packets are written first until the port's next page has residue 3.
- Both read ports read a 4-line packet on a page of residue 1 and then a packet on a page of residue 3, with
  their credits on the same edges. Their lines 3 and 1 take bank 2 of slice 0 for four cycles, and line 1 of the
  first write packet reaches that bank in the second of them.
- No line waits for room in its own slice or for a page, so the port must take the ten lines in ten cycles.
- Guards: the two pages must be 4n + 3 and the page after it, and the bank model, run on the measured arrivals,
  must show that line 1 waited at least two cycles. Both packets are then read back.

================================  ==========================================================================
RTL                               room of one slice (contention run)
================================  ==========================================================================
current                           10 lines in 10 cycles, line 1 of the first packet waited 3 cycles
mutant 4 (write engine 0 only)    handles 7 and 8 taken in cycles 16203 to 16208 and 16209 to 16215
                                  (10 lines in 13 cycles), the first error of the run
the same fault in both engines    fails earlier, on port 1's 9-line packet in the bank-order rounds (9 lines
                                  in 11 cycles), and ``mixed_sizes`` fails on port 1's rate (89.1%)
================================  ==========================================================================

Send steps 2, 3 and 4 hold line 1 for 4, 3 and 2 cycles, and at each of them the current RTL passes and the
mutant fails. The run uses step 3. Steps 0, 1 and 5 hold it for 0, 0 and 1 cycles, and the wait guard fails
there, on the current RTL too. A probe loop aimed at the wrong residue gave pages 6 and 7, and the page guard
failed. ``make bench-mutants`` applies the patch to a copy of the RTL and requires the contention run to fail
first on this check, and it fails if the check is taken out. It is in CI after ``bench-before-mends``.

Release of the APB handshake (5)
--------------------------------

The mutated bit is in the hold value of ``state`` in WAIT_RELEASE (``acknowledge_sync ? state : IDLE`` as the
check reads the RTL), so that state now lasts one ``apb_pclk`` cycle instead of lasting until the synchronized
acknowledge is low. At the stated clocks (*Interface of pktbuf*, section "Ports": ``clk`` at 1.35 GHz,
``apb_pclk`` at 200 MHz) the early release cannot complete an access with a stale acknowledge:

- The APB side lowers ``request`` at the edge n that gives ``pready``. The core side sees it low through its
  two-flop synchronizer and lowers ``acknowledge`` at the next ``clk`` edge, at most three ``clk`` cycles
  (2.2 ns) after edge n and well before edge n + 1 (5 ns). So ``acknowledge_sync`` is low from edge n + 2.
- With the mutant the APB side is idle from edge n + 1. The next access raises ``request`` at edge n + 2 at the
  earliest, and WAIT_ACKNOWLEDGE first decides at edge n + 3, on ``acknowledge_sync`` as loaded at edge n + 2,
  which is low. The core side has seen ``request`` low for two ``apb_pclk`` cycles, so it starts the new
  request and answers with its own data.
- The same holds after WAIT_DISCARD. When the core enters reset during a handshake, ``acknowledge`` is already
  low as WAIT_RELEASE is entered, and both versions leave it at once.

What changes is the start of the next access: one set up at the edge that completes a core-register access, or
at the edge after, completes one or two cycles sooner. The interface allows this (section "APB registers": such
an access takes up to 2 more cycles, or up to 1 more, and every access completes within 8 ``apb_pclk`` cycles).
A probe in a copy of the mutated RTL, over the twelve entries in the simulator, counted 454 core-register
handshakes. 436 of them left WAIT_RELEASE with ``acknowledge_sync`` still high, in the ``ecc`` run ``request``
was low for only two cycles before the next one, and no first decision of WAIT_ACKNOWLEDGE saw a high
``acknowledge_sync``. The argument needs a core clock above about 600 MHz, three ``clk`` cycles within one
``apb_pclk`` period. A slower core clock is outside the interface, and the bench does not run one.

Update register loaded every cycle (97)
---------------------------------------

With ``read_valid`` stuck at 1, ``update_op``, ``update_handle`` and ``update_bypass`` also load in cycles
without a grant. Every reader of these registers is qualified by ``update_valid``, which is ``read_valid`` one
cycle later: the write enable of the count row (or the clear, which replaces row, data and mask), the result
register ``last_count`` and its published flag, the zero test and the zero queue's handle. In a cycle with
``update_valid`` high the registers were loaded in a granted cycle, with the same values in both versions, and
``update_bypass`` compares against ``update_valid``, which is low after a cycle without a grant. The mutant
therefore changes only the register file's write data, row and mask while its write enable is low. Every
output is the same in every cycle. The sign-off's proof did not decide it within its minute, and its rule for a
RAM's idle pins did not set it aside either.

Read credit check stuck (103)
-----------------------------

With the check stuck at 1 a read engine issues a line whatever its read credit for the target slice. That can
change the pins only if the credit ever decides the issue, that is, if the credit of the line's slice is 0 while
every other condition holds. In A0 it never is:

- A line issued at edge e reaches its read slot at edge e + 1 and leaves it at its bank grant, at edge e + 2
  without contention. The grant passes the slice's output register and a top register, and the engine counts
  it at edge e + 4, as the comment at its issue decision states. In A0 a line reaches the read port at most
  two cycles late (*Interface of pktbuf*, section "Latency"), and the grant is a fixed number of edges ahead
  of the line, so the credit is back by edge e + 6.
- The credit of slice s is therefore 0 at an issue edge e4 only if the engine issued three lines to s at edges
  e1 < e2 < e3 with e4 - e1 <= 5: four lines of one port in one slice within six edges.
- That cannot happen. The three gaps between the four lines add up to five edges at most, so each is under
  four. Two lines of one page of one packet share a slice only four lines apart, so each gap needs a page or
  packet boundary between its lines. A packet's page boundaries are eight lines apart, so each packet has at
  most one among six consecutive lines, and a packet that starts inside the six has none. Two packet boundaries
  would put a whole packet of at most four lines between them. The last line of such a short packet is issued
  only after every line of the packet before has won its bank (section "Read ports"), which the engine sees at
  the fourth edge after that packet's last line at the earliest. So it is issued at least five edges after
  that line, and the line after it lies outside the six edges. At most two boundaries fit, against three
  needed.

So the mutant issues the same lines at the same edges, and its counters hold the same values. A brute-force
count over sequences of three packets of up to 10 lines, with every residue of their pages and the short-packet
wait, gave six edges as the shortest span of four lines in one slice (lines of one port at edges 0, 1, 5 and 6).
A probe in a copy of the current RTL found, over the twelve entries, about 41,500 issued lines and no cycle in
which either engine held a line for a slice whose credit was 0. The check matters in B0, where a read can be
three cycles late and the credit can come back at e + 7.

Results
-------

All four patches apply exactly to ``rtl/``. On the current RTL the twelve entries pass in the simulator, and
with each patch:

=================================  ===========================================================================
patch in ``tests/cases/mutants``   twelve entries in the simulator
=================================  ===========================================================================
``wr_engine0_credit_slice.patch``  11 pass, contention fails on the room of one slice
``apb_release_hold.patch``         12 pass
``refcount_update_load.patch``     12 pass
``rd_engine_read_credit.patch``    12 pass (in both engines, which covers the drawn mutant in engine 0)
=================================  ===========================================================================

``signoff run signoff/pktbuf.toml --only mutants -j 4`` ran before and after the bench change, on the same
RTL, and drew the same mutants. After it (10 minutes)::

    PASS  mutants      2 of 2 items passed, 593 s
    all      96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 1 set aside)
    control  90 % (at least 70), 18 of 20 caught (2 others proved equivalent, 1 set aside)
    4,all,caught,test=contention,"rtl/pktbuf_wr_engine.sv:131: u_wr_engine0.line_slice[0] stuck at 0 ..."

==============================  ============  ============  ==========
figure                          before        after         bar
==============================  ============  ============  ==========
top mutants, all                28 of 30      29 of 30      26
top mutants, control            18 of 20      18 of 20      14
contention run, cycles          15,715        16,377
twelve entries, Verilator       3.2 s         4.8 s         40 s
==============================  ============  ============  ==========

The twelve entries pass in Verilator inside the check, with the same result for the new case as in the
simulator. The times are the wall times of the check's runs without a mutant, taken beside its other jobs, so
they vary with the load. The contention run grows by 662 cycles (4%).

The B0 bench (``make b0-bench-all``, 14 runs) passes with both bench patches rebased on the new testbench, where
only their hunk positions moved, and ``make b0-bench-on-a0`` still fails each B0 run on the A0 RTL.

Afterwards, at commit 69c271c, CI's function runs of both levels (bench, mutants and coverage with ``--only``)
passed on this bench, the top's mutants at 29 of 30 and 18 of 20 as above and its coverage at 99.7% of lines
and 99.0% of branches, and ``--only gatesim,bench`` passed at each level (24 of 24 gate-level runs each). The
slice's mutants in CI's run were caught at 27 of 30 and 14 of 20, as in its whole run. No other sign-off check
ran on this bench.
