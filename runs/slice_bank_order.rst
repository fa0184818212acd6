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

Still open
----------

The sign-off draws its mutants in the tested instance alone (``dut.u_slice0``), while the faults above
were in every slice. About a quarter of the rounds meet in slice 0, which is why some of the faults that
fail the run by hand survive the draw. Aiming the rounds at slice 0 is the next step; it was not run.

- Write-queue survivors: ``entry_ahead[entry] != 0`` stuck at 0 in port 0's queue (a line that was
  behind an older line of the other port must wait two more cycles after it leaves and then meet a
  younger one), the age test ``pop_ahead > 1`` at a pop in port 1's queue (lines 141 and 142),
  ``entry_ahead[2]`` bit 0 in port 0's queue, and ``next_pointer[0]`` at a pop in port 0's queue.
- ``push`` stuck at 1 in the entry write enable of port 1's queue changes only a full queue, three lines
  of one port waiting in one slice, which no run reaches.
- Four read-queue survivors. The shift of a fourth read into the third slot while the first is granted
  needs a fourth read of one port in one slice, which its three read credits never allow. The saturation
  of the read age at 3 needs a read that has waited three cycles to wait again, and coverage shows that
  branch is never taken. A search of all arrival patterns of one bank over 9 cycles, with three credits
  and the 4-cycle credit loop, finds three reads of one port queued at once but no such wait. The two age
  bits stuck at 1 need a read queued behind its own port to meet a read of the other port on its bank
  with the read turn against it. No run queues three reads of one port in one slice yet.
- The clock gate survivors are unchanged.
