Revision B0 bench: aged writes and the release guard
====================================================

The B0 bench is the A0 bench with two patches in ``eco/``, written from the B0 sections of the interface
(*Interface of pktbuf*, "Bank arbitration", "References and freeing" and "APB registers", each under
"Revision B0"). ``eco/bench_b0.mk`` copies ``tb/`` to ``build/b0/tb``, applies
``b0_slice_arbitration_bench.patch`` and then ``b0_release_guard_bench.patch`` and refuses a patch that needs an
offset or fuzz. The B0 RTL is a copy of ``rtl/`` with the RTL patches of ``eco/`` in ``build/b0/bench_rtl``.

==========================  ==================================================================================
target                      what it runs
==========================  ==================================================================================
``make b0-bench-runs``      the two new runs on the B0 RTL
``make b0-bench-all``       the twelve A0 runs and the two new ones, all with the B0 bench, on the B0 RTL
``make b0-bench-on-a0``     the two new runs on the A0 RTL, which must fail
==========================  ==================================================================================

New runs
--------

``write_age`` starts right after reset, where turns, ages and the allocation order are known. Both read ports
read a 3-line packet on a page of residue 2 and then a packet on a page of residue 0, so line 2 of the first and
line 0 of the second reach bank 0 of slice 0 on consecutive edges. One port's credits start 0 to 3 edges after
the other's, which gives the bank up to four reads in a row, and one-line writes of either port on pages of
residue 0 reach that bank around them. Forty rounds go through nine cases: three losses and then a new read,
two losses and then a new read, three losses and then a waiting read (with and without a tie), both write
ports aged at once, a write tie decided before the losses, an older and a younger write, a free bank after two
losses, and one read port alone. The bank model of the A0 bench now keeps the bank ages, and gives the
publication edge of every write and the credit-to-data latency of every line read. The run fails on any
difference, on a line later than 15 cycles from its credit, and when the model counts fewer than 8 aged banks
taken by a write, 4 taken by a waiting read, 8 reads held by an aged write or 4 banks of age 2 lost to a new read.

``release_guard`` releases counts of 0 of every kind: a live packet whose count a raise wrapped, a freed handle,
a handle never published, sixteen releases in a row, releases around the zero count in one count row, and, with
the buffer full of two-page packets, sixteen releases of each freed handle whose page list now names pages of
other packets. It checks ``STATUS`` bit 4 after each, ``FREE_PAGES``, that a waiting write port gets no page,
and every packet's data. It also checks a raise and a release of a zero count on one edge (the raise first, the
packet freed, bit 4 clear), a raise and a release on the edge after another raise (nothing freed), updates of
one handle on consecutive edges through a wrap and through a free, a sweep of releases against a write of 1 to
bit 4, the bit kept through an APB reset and cleared by a core reset.

Two A0 runs change with the B0 rules. ``core_reset`` expects bit 4 after a release held through a reset, and
the probe of ``bank_conflict`` that runs with writes going on allows a line 3 cycles late instead of 2.

On the A0 RTL
-------------

``make b0-bench-on-a0`` (simulator, two threads, 1.7 s)::

    FAIL test-write_age
    ERROR cycle 639: write age: round 0 (three losses, then a new read), handle 8 of wr0 (slice 0, bank 0)
      reached it at cycle 624 and was published at cycle 628, expected 627
    ERROR cycle 639: write age: round 0 (three losses, then a new read), rd0 latencies 12 12 12 12 12 12 12 12
      12 12 12, expected 12 12 12 13 13 13 13 13 13 13 13
    BENCH FAIL 34 errors, first at cycle 639: ...
    FAIL test-release_guard
    ERROR cycle 478: STATUS after a release of a wrapped count of 0 reads 0x00000100, expected 0x00000110
    ERROR cycle 1483: after sixteen releases of a count of 0: FREE_PAGES reads 503, expected 502
    BENCH FAIL too many errors (51 errors, first at cycle 478: ...)
    every run of revision B0 fails on the A0 RTL, as it should

All 34 errors of ``write_age`` are in the rounds where the model gives an aged bank to a write, and the rounds
of the other cases agree with A0, which confirms the model's timing. ``release_guard`` stops at 50 errors, so its
later cases were run alone on the A0 RTL from a copy of the bench under the build folder:

=========================================  =========================================================================
case, alone on A0                          first failure
=========================================  =========================================================================
raise and release after a raise            FREE_PAGES reads 505, expected 504 (the release went first and freed)
raise and release of a zero count          FREE_PAGES reads 504, expected 506 (release first, wrap to 15, not freed)
updates through a free and a wrap          STATUS after a release on the edge after a free reads 0x00000100
full buffer                                qm_hnd1 handle 7 published while packet 17 still holds it, then reads of
                                           handle 12 show packet 263's lines
=========================================  =========================================================================

With the B0 bench on the A0 RTL every A0 run passes except ``core_reset``, which fails on its new check only
(``STATUS after a release held through a reset reads 0x00000100, expected 0x00000110``).

On the B0 RTL
-------------

``make b0-bench-all`` with both RTL patches of the B0 branch (simulator, two threads): all 14 runs pass. The
same 14 runs also pass in Verilator, as the sign-off runs them, in 2.8 s together.

::

    write age: aged banks taken by a write 17, by a waiting read 10, reads held by an aged write 17, banks of
      age 2 lost to a new read 22, most cycles a line was late 2
    raise first: raise of handle 4 on edge 1837, raise and release of handle 5 on edges 1838 and 1838
    updates of one handle through a free: 22 updates on edges 2040 to 2061
    STATUS bit 4 race: cleared 23 times, kept 13 times
    buffer full: 256 packets in 512 pages, releases of the zero counts of handles 0 3 511
    FIGURE throughput_pct 99.9

Each B0 check was seen to fail on a fault put into a copy of the B0 RTL under the build folder:

=====================================================  ============================================================
fault                                                  first failure
=====================================================  ============================================================
a bank is aged at 2                                    round 1 (two losses, then a new read), handle 12 published at
                                                       747, expected 748
an aged write goes before waiting reads too            round 2 (three losses, then a waiting read), handle 504
                                                       published at 866, expected 867, rd0 latencies 15 for 14
the zero test of the status event reads the row        STATUS after a raise and a release of a count of 0 on one edge
without the bypass                                     reads 0x00000110
bit 4 cleared by a write of 1 to bit 3                 STATUS after writing 1 to bits 0 to 3 reads 0x00000100
releases not held before raises (A0 order)             FREE_PAGES reads 504, expected 506
a release of a count of 0 wraps but sets the bit       after sixteen releases of a count of 0: FREE_PAGES reads 503
=====================================================  ============================================================

The check that updates of a script follow on consecutive edges failed when the bench's queue manager left gaps
(7 of 22 updates late), and the guard on the number of age cases failed with 5 rounds.

Unchecked
---------

- Two rules of the age need five reads of one bank in a row: a write that takes an aged bank from two new reads
  leaves the read turn where it is, and when one write head is written the other starts again from age 0. Each
  read port reaches one bank at most twice in a row, at a packet boundary, and a third time only after the
  short-packet delay (a one-line packet starts 4 cycles late), so the pins give at most four. Both faults
  (the turn passing at that cycle, the age kept when a write is written) passed ``write_age``.
- The bound of three cycles for a late read. With four reads a bank is aged by three of them, so an aged write
  holds at most one new read, and the latest line seen in ``write_age`` was two cycles late.
- The cycle in which a write of 1 clears bit 4 is not seen at the pins, so an event in that same cycle cannot be
  told from one just before it. The sweep checks only that a release more than three edges before the access is
  cleared and one after it shows.

Specification points
--------------------

- The requirement's change "lets a write that has waited four cycles win next", with a 2-bit age counter per bank. The
  interface takes three: "A write head that has lost its bank to reads in three cycles therefore takes it in the
  next cycle". The plan's B0 notes give the reason (four would need a third bit). ``write_age`` checks three,
  and that two losses are not enough.
- The A0 interface says of a raise and a release of one handle in one cycle that "the raise takes effect first,
  so a count of 1 is not freed". The A0 RTL breaks this when the update before them was a raise, as the B0
  notes say; the A0 bench did not see it, and ``release_guard`` does on A0 (FREE_PAGES 505 for 504).
- The B0 bench has 14 runs, and the sign-off's bench check allows twelve. The B0 sign-off configuration must
  list at most twelve of them.
