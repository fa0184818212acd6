Integration notes
=================

The DPU carries two instances of ``pktbuf``, one for receive and one for transmit. Each is a hard
block of about 790 x 375 um with its write ports on the west edge, read ports on the east edge,
queue-manager links on the north edge and APB, scan and reset on the south edge. Port timing and
behaviour are specified in the interface document (*Interface of pktbuf*). These notes list what the
chip around the block must provide.

Clocks
------

==============  ==========  ==============================================================
clock           frequency   notes
==============  ==========  ==============================================================
``clk``         1.35 GHz    pin at the south-west corner, where the chip's clock spine ends
``apb_pclk``    200 MHz     asynchronous to ``clk``
scan shift      100 MHz     both clock pins, with ``scan_en`` high
==============  ==========  ==============================================================

The port budgets (write ports 260 ps, read ports 370 ps, queue-manager links 330 ps, APB 2.0 ns) are
counted from the mean clock arrival at the block's port registers, not from the clock pin. The
registers of the neighbouring blocks that launch into or capture from these ports must therefore be
clocked with the same latency from the chip's clock spine, within the chip's skew budget.

=========================================  ====================================================
figure                                     value
=========================================  ====================================================
clock latency, ``clk`` pin to registers    484 to 541 ps at the slow corner and 337 to 384 ps at
                                           the fast one, for the registers of both levels, from the
                                           flat timing of the routed layouts.
insertion delay, ``clk`` pin to any flop   at most 650 ps
=========================================  ====================================================

Resets
------

``rst_n`` and ``apb_presetn`` are asynchronous, active low and synchronized inside. A low pulse of
at least two cycles of the clock concerned always resets. After ``rst_n`` rises the block stays
unready for 144 to 200 ``clk`` cycles while it clears its reference counts. The two resets are
independent. A core reset alone discards every stored packet. An APB reset alone leaves traffic
running and clears only ``CONTROL``.

Ingress
-------

- Every packet starts with ``wr*_tuser`` high on its first line. After a reset or a drop the block
  discards lines until such a line.
- ``wr*_tkeep`` is all ones except on the last line, where it is a contiguous run from bit 0.
- A packet has at most 144 lines (9,216 bytes). A longer one is dropped and counted.

Egress
------

- The egress gives one ``rd*_credit`` pulse per free line slot, never more than 63 outstanding.
- On every rise of ``rd*_credit_ready`` it gives one pulse for each free slot, because credits given
  before are lost.
- On every fall of ``rd*_credit_ready`` it drops any packet whose ``tlast`` it has not seen.
- To read at full line rate it keeps at least 14 credits in circulation.

Queue manager
-------------

- A handle holds at most 15 references. The block does not check this in revision A0.
- The queue manager keeps a reference of its own while it raises, reads or releases a handle, and
  does not release its last reference before its raises and read requests on that handle have
  transferred.
- After a core reset it drops every handle it holds and every request and update it has sent. A
  release of a handle held before the reset must not be sent.
- It reads only handles that it has taken from ``qm_hnd*`` and still holds.

Test
----

``scan_en`` is low in functional mode. ``scan_in`` and ``scan_out`` are 40 bits, eight chains for
the top's own logic and eight for each slice.
