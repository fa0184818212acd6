Slice mutants: the write order at the banks
===========================================

The slice's function checks had stood at 10 of 20 mutants caught in control logic against a bar of 14.
Six of the survivors were in the write queue and two in the bank arbiter. They change which write port's
line a bank takes first, and the interface left that order free, so no run could fail on them. We now
specify the arbitration (*Interface of pktbuf*, section "Bank arbitration") and check it at the pins.

Cause and fix
-------------

The order of the two write ports never changes data, because they never share a page. It shows only in
time: a one-line packet of a port that is not busy is published 9 edges after its line (10 for an east
slice), plus the cycles its line waited at its bank. The contention run now starts, right after reset,
with 48 rounds in which the bench aims one-line writes of both ports at one bank of one slice, using
the allocation order to predict pages:

- ties on a free bank, and ties behind a burst of reads that holds the bank,
- an older write held by reads and a younger one arriving 1 or 2 cycles later, with the write turn on
  the younger one's side,
- a 9-line packet of write port 1 whose lines 7 and 8 fall into one slice, held by reads so that line 8
  queues behind line 7, met by a write of port 0.

A model of the rule (``pktbuf_bank_model`` in the testbench package) takes every line's arrival from the
edge that accepted it and every read's arrival from its credit burst, and gives the cycle in which each
packet must be published. The run prints what it reached::

    bank order: write ties won by wr0 9 and wr1 7, older writes first against the turn 17, cycles writes
    lost to reads 123, deepest write queue 2

and fails if it sees fewer than four ties won by each port, four age decisions against the turn or no
queue two deep.

Each check was seen to fail on a fault put into a copy of the RTL outside the repository (simulator, the
contention run). These faults were in all four slices:

=====================================================  ==================================================
fault                                                  first failure
=====================================================  ==================================================
write turn never passes (``!write_priority`` as 1)     round 15, slice 0, wr0 and wr1 published swapped
write turn stays at port 0 (``write0_first``)          round 8, slice 0, the same
``entry_ahead[2]`` held at 0                           round 36, slice 1
next head after entry 2 not taken from entry 0         round 23, a packet never published
age of the next head at its own pop forced to 1        round 1, slice 0, line 8 of wr1 loses its place
=====================================================  ==================================================

Results
-------

``signoff run signoff/pktbuf_slice.toml --only lock,design,bench,mutants,coverage`` (11 minutes, 4 jobs)::

    PASS  bench        15 of 15 items passed, 261 s
    PASS  coverage     3 of 3 items passed, 264 s
    OPEN  mutants      1 of 2 items passed, 644 s
            fail control: 65 % (at least 70), 13 of 20 caught (1 others proved equivalent)

==========================  ============  ============  ==========
figure                      before        after         bar
==========================  ============  ============  ==========
slice mutants, all          26 of 30      26 of 30      26
slice mutants, control      10 of 20      13 of 20      14
top mutants, all            28 of 30      28 of 30      26
top mutants, control        17 of 20      17 of 20      14
bench, 12 runs (Verilator)  4.0 s         4.3 s         40 s
==========================  ============  ============  ==========

Coverage stays above its bar: the slice 100% of lines and 98.5% of branches (the age saturation of the read
queue is the one branch missed), the top 99.6% and 98.7%. The top's function checks ran after the slice's
(15 minutes) and passed, with the same mutant score as before.

The arbiter's two survivors, the write turn's reset value and the read turn's update are caught in the
contention run now.

Slice 0 as the target
---------------------

The sign-off draws its mutants in the tested instance alone (``dut.u_slice0``), while the faults above
were in every slice, and only about a quarter of the rounds met in slice 0. We now aim the contention
run's cases at slice 0:

- Three bank-order rounds in four meet in slice 0, by the number of one-line fillers each port sends
  ahead of its write. 64 rounds ran into the run's watchdog later on, most likely short of pages as 160 rounds were, so it
  stays at 48.
- The read-order pairs (a 3-line packet on a page of residue 2, then a packet on residue 0) meet on
  bank 0 of slice 0. Each port is twice the one whose second read waits behind its first.
- A new read-order step reads a 9-line packet that write port 1 put on pages 4n + 1 and 4n, then a
  packet on residue 0. Lines 7 and 8 and the next packet's line 0 reach slice 0 in three consecutive
  cycles, and a step of three credits over them gives the port that loses the tie on line 7 two reads
  queued in slice 0 and the third at its pins, all three of its read credits for the slice. The pair is
  read twice with a one-line read in slice 0 between, so each port is once the loser. The run fails
  unless the model counts this on both ports.
- A new case fills both write queues of slice 0. One-line packets are written and those on pages of
  residue 0 released, so that each port's next pages are of residue 0 (after the three it holds ahead),
  all on bank 0 of slice 0. Both ports then send eight such packets against the read pairs above, which
  take that bank for four cycles. The run checks the pages, requires the bank model on the measured
  arrivals to show a full queue, and reads every packet back. The model has no credit limit and starts
  with both turns at port 0, so its depth (4) is an estimate. Publication times are not checked here,
  because the interface does not fix them for back-to-back packets.

The read model's note that the turn after reset is unspecified was out of date and is corrected.

Each new check was seen to fail on a fault put into a copy of the RTL under the build folder, in all
slices (contention run, Verilator):

=====================================================  ==================================================
fault                                                  first failure
=====================================================  ==================================================
write queue entries loaded every cycle (``push`` as 1  full write queue, rd0 handle 12 line 0 shows the
in the entry write enable)                             data of an older packet
age of a read moving down a slot with bit 1 set        read order, the tie on line 4 after the three-read
                                                       step, rd0 and rd1 latencies swapped (and the pairs)
=====================================================  ==================================================

The guards failed on the first versions of the cases: three reads on rd0 only (the pair was read once),
the stream of port 1 running past the freed pages (page 479), and no full queue while the streams met no
reads (depth 1).

Results
~~~~~~~

``signoff run signoff/pktbuf_slice.toml --only lock,design,bench,mutants,coverage`` (4 jobs)::

    PASS  bench        15 of 15 items passed, 272 s
    PASS  coverage     3 of 3 items passed, 274 s
    FAIL  mutants      2 of 3 items passed, 611 s
            fail pending/*: nothing fails under the pending row pktbuf_slice:mutants: remove the row

Both draws pass, so the pending row is removed.

==========================  ============  ============  ==========
figure                      before        after         bar
==========================  ============  ============  ==========
slice mutants, all          26 of 30      26 of 30      26
slice mutants, control      13 of 20      14 of 20      14
bench, 12 runs (Verilator)  4.3 s         4.6 s         40 s
==========================  ============  ============  ==========

Coverage is unchanged: 100% of lines and 98.5% of branches in the slice. ``entry_ahead[2]`` bit 0 stuck
at 0 in port 0's queue is now caught (round 38, a write of wr0 in slice 0 published one cycle early).

Still open
----------

These survive, with the reason as we understand it from the RTL:

- ``push`` stuck at 1 in the enable of ``entry_bank`` in port 1's queue. The tail entry is free unless the
  queue is full, and then it is the head, whose bank the arbiter takes from ``head_bank``. An entry's
  bank is read only as ``pop_bank``, for the entry after the head. So the stale bank is never used, and
  no traffic can show the fault. The proof did not finish within the draw's minute. The same fault on the
  row and codeword, which is observable, fails the full-queue case.
- ``entry_ahead[entry] != 0`` stuck at 0 in port 0's queue, ``next_pointer[0]`` at a pop in port 0's
  queue and the ``pop_ahead > 1`` test at a pop in port 1's queue. Each gives a line a wrong age against
  the other port, which shows only in the order of two writes on one bank. For example the first needs a
  line of port 1 that waits, and then a line of each port that arrived in one cycle behind it on its bank,
  with the write turn at port 0. The full-queue case reaches these states, but only the publication time
  shows the order, and the interface fixes it only for packets six cycles apart. No round builds them yet.
- Three read-queue survivors act only from the higher slots (traced in the mutated netlist):
  ``kept_valid[2]`` in the shift of the third slot, the age saturation of a read in the second slot, and
  the age of a read that moves from the third slot to the second, all in port 0's queue. Reads of one port
  reach one slice in consecutive cycles only across a page or packet boundary, where the later read is
  line 0 of a page, on the lower half of the banks. Three in a row is line 7, the next page's line 0 as
  the packet's last line, and the next packet's line 0, as the new read-order step makes them. The first
  is on an upper bank, and to fill the third slot it must lose that bank twice. The other port would need
  two reads on that bank that arrived no later, but two reads of one port on one upper bank of one slice
  arrive at least four cycles apart, so the first of them must have waited three cycles itself, which
  needs the same again earlier. So the third slot is never loaded, no read waits long enough to saturate,
  and ``kept_valid[2]`` further needs a fourth read, which three read credits never allow.
- Bit 0 of the age step stuck at 1 in port 1's queue, on the move from the second slot to the first. It
  turns an age of 2 into 3, so it needs a read of port 1 that waited one cycle behind a read of its own
  port that lost twice, meeting a read of port 0 of age 2 on its bank. We have not built it and have not
  shown that it cannot occur.
- A bank's clock-gate enable stuck at 1, unchanged.
