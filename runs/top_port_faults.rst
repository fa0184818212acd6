Top: five faults at the pins
============================

Five faults of the top's RTL showed at the pins of ``pktbuf``, in both revisions. Each now has a bench run that
fails on the RTL before its mend and passes after it, and the top was laid out once more on the mended RTL
(layout E), then with its input ports' buffers put back (layout F, the current one). The slice is not involved
and keeps its layout.

Faults and mends
----------------

- Credit at the rising edge of ``rd*_credit_ready``. The pin register took ``rd*_credit`` alone, and the read
  engine qualified it one cycle later with ``credit_ready`` as it then stood, so the credit sampled at the edge at
  which the ready rises (which samples the ready low) counted. An egress with 63 free slots got 64 lines and the
  engine's own assertion "egress credit counter overflow" fired. The pin register now takes the credit qualified
  with the ready of the same edge.
- Raise and release held over a core reset. The reset clears the counts, and the held raise took handle 0 from 0
  to 1, the held release back to 0, and the free engine returned the pages of the row written before the reset,
  which write port 0 held again (``FREE_PAGES`` 509 against 506, then one handle published twice). Each count row
  now marks the handles published since the reset, and a raise or release of an unmarked handle leaves its count
  at 0. In B0 such a release is dropped as one on a count of 0.
- Freeing behind a stalled read. The free engine held one handle at a time and granted nothing else while a read
  engine still read it, so one paused egress stopped every free, then the zero queue, the releases and both write
  ports. It now has seven wait slots (at most six handles are busy in the read engines) and a row read register
  that takes any clear slot.
- Access started after an abandoned one. The APB side enters reset on the third ``apb_pclk`` edge after the fall
  of ``apb_presetn``, and until then the abandoned access's acknowledge completed the next access with its
  response. A ``psel`` that falls during the handshake now marks the access abandoned, and its acknowledge ends
  the handshake without ``pready``.
- Short ``apb_presetn`` pulse. Two synchronizers, one a clock, each decided alone whether they saw the pulse: a
  pulse seen only on ``clk`` hung the APB slave, one seen only on ``apb_pclk`` left ``CONTROL`` set. The pin is
  now sampled on ``apb_pclk`` alone, the core side follows through a ``pktbuf_sync``, and the APB side leaves
  reset only after the core side (at most 22 ``apb_pclk`` cycles after the pin rises, 20 before).

Runs
----

The six runs follow existing entries of the run list with ``+then=`` (sign-off takes twelve entries at most).
``make bench-before-mends`` takes back one mend at a time on a copy of the RTL and requires its run to fail
first on its own rule. It passes; the first failures are:

=========================  ==============================================  ===========================================
run (follows)              first failure without the mend                  with the mend
=========================  ==============================================  ===========================================
``credit_edge``            rd0 line sent without an egress credit          no line for the pulse at the rising edge,
(``backpressure``)                                                         63 lines for 63 credits
``reset_held_updates``     updates of a handle not published since the     ``FREE_PAGES`` 506, later packets correct
(``multicast``)            reset must free nothing: ``FREE_PAGES`` 509
``free_behind_read``       ``FREE_PAGES`` reads 500 30 cycles after the    rd1 delivered 92 packets of 64 lines in
(``read_race``)            release of the one-page handle, expected 501    6,000 cycles, each write port 5,999 lines
``apb_reset_abandon``      read of ``ID`` set up on edge 2 after the fall  16 trials: each waits and gets ``ID``
(``apb_reset``)            got ``pready`` with 0 while in reset            or ``pslverr`` for 0x00C, 22 cycles after
                                                                           the rise
``apb_reset_short_pulse``  the read of ``ID`` 40 ``clk`` cycles after a    8 pulses change nothing, the pulses
(``core_reset``)           pulse got no ``pready`` in 64 cycles            around an ``apb_pclk`` edge reset both
                                                                           sides (``CONTROL`` 0)
``apb_reset_release``      read of ``ID`` waiting over an 8-cycle pulse    18 trials (pulses of 4, 8 and 17 cycles):
(``ecc``)                  got ``pready`` on edge 23 after the rise,       each gets ``ID`` on edge 21 after the rise
                           limit 21
=========================  ==============================================  ===========================================

Each run alone takes 0.03 to 0.12 s in Verilator, and the twelve entries 2.2 s together. The twelve entries pass
in the simulator on the mended A0 RTL, and the B0 bench (``make b0-bench-all``, 14 runs) passes on the B0 RTL,
with the release guard patch rebased on the mended reference count unit.

Layout E
--------

The flow is layout D's, unchanged, on the RTL of commit 8e442b2 (69,961 cells after synthesis, 23,220
registers). It took 13 minutes from synthesis to GDS on 8 threads.

==================================  =================  ==============================================
stage                               setup SS, hold FF  note
==================================  =================  ==============================================
tree, after repair                  -113.9, +5.1       estimate
global route, after repair          +10.9
final report                        +10.8, +5.2        no net over the slew limit, hierarchy skew
                                                       61.0 ps, insertion 556.9 ps (SS)
flat timing, both levels            +10.9, +5.2        hierarchy skew 46.2 ps at FF
==================================  =================  ==============================================

The worst setup path is the output port ``qm_hnd0_length[0]`` from its publish register (+10.8 ps against
+24.4 on layout D), a port path that the mends do not touch. The twenty worst paths of ``clk`` in flat timing
at SS are all ``qm_hnd*`` and scan outputs (+10.9 to +33.8 ps), so the paths through the new logic have more
than 33.8 ps. Equivalence of the routed netlist to the RTL (both steps), scan shift through all 40 chains and the
floorplan check, which now lists the two new synchronizers' first stages, pass.

B0 top on layout E
------------------

``make b0-top`` runs the B0 patch and repair on a copy of layout E. With the ECO's old setup aim of 10 ps the
report read -1.4 ps at ``u_rd_engine1.slice_rd_index[9]`` into ``u_slice1`` (the B0 slice's read index inputs
ask more setup), where the ECO's own extraction before the repaired nets were routed again had read +10.7 ps. The
ECO now aims at 20 ps:

=======================================  ============  ============  ============
B0 top                                   start         patched       final report
=======================================  ============  ============  ============
setup WNS at SS                          -9.8 ps       -104.7 ps     +5.5 ps
hold WNS at FF                           +5.2 ps       +4.7 ps       +5.2 ps
cells added, resized                                                 124, 12
router violations                                                    0
=======================================  ============  ============  ============

Layout F: port buffers
----------------------

The whole sign-off of layout E failed its electrical check on two ports::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 2 ports meet logic with no buffer: apb_presetn, rst_n

Each pin drives the first stage of its reset synchronizer. The placement's setup repair had removed the buffer
that the placement put at each input port, since the sink stands beside the pin. The second ECO stage of the
top (``flow/top/eco2.tcl``) now puts a BUFx3 back, 2 um inside the core edge at the pin, on every input port
that meets a standard cell other than a buffer (hold buffers count as buffers, a slice's pin as buffered). The
first version of that filter took the hold buffers for logic and marked 1,126 ports, which the stage's log
showed before routing, so that run was stopped. On the rebuilt layout it marks exactly the two ports::

    port buffer restored at apb_presetn
    port buffer restored at rst_n
    FIGURE port_buffers_restored 2

The rest of the flow is layout E's, and so are its figures:

====================================  =================  ==============================================
layout F                              setup SS, hold FF  note
====================================  =================  ==============================================
second ECO, extracted first round     +10.8, +0.6        before that stage's repair
final report                          +10.8, +5.2        no net over the slew limit, 0 router violations
flat timing, both levels              +10.9, +5.2        hierarchy skew 55.3 ps at SS, 46.2 ps at FF,
                                                         insertion 551.2 ps at most (SS)
====================================  =================  ==============================================

Equivalence of the routed netlist to the RTL (both steps, 7 s and 23 s), scan shift through all 40 chains with
no wrong bit, and the floorplan check pass on layout F.

B0 top on layout F
------------------

``make b0-top`` on a copy of layout F, with the ECO aiming at 20 ps of setup:

=======================================  ============  ============  ============
B0 top                                   start         patched       final report
=======================================  ============  ============  ============
setup WNS at SS                          -9.8 ps       -106.6 ps     +5.5 ps
hold WNS at FF                           +5.2 ps       +4.7 ps       +5.2 ps
cells added, resized                                                 135, 14
router violations                                                    0
=======================================  ============  ============  ============

The flat timing of both B0 levels passes at +5.2 ps setup (SS) and +5.3 ps hold (FF), with 56.1 ps of skew
across the hierarchy at SS, and the scan shift through all 40 chains of the B0 top and its slices passes with
no wrong bit.

Sign-off
--------

The top's whole run with ``--record`` on layout F (run record *Whole sign-off of both levels*) gave SIGNOFF OPEN
in 3 hours 8 minutes: 28 checks pass, electrical among them, and only the static drop stays open at the slices'
nodes (4.10% VDD, 6.60% VSS), as before the mends. Its worst setup path at SS is now the new credit
qualification, ``rd0_credit`` to ``credit_q[0]``, at +36.6 ps, and hold is +5.2 ps at FF. The slice's whole run
on the same bench gave SIGNOFF PASS. Its crossings check accepts the two new synchronizers of the APB reset.

For B0 on layout F, sign-off's frozen check (pins, outline and clock tree unchanged, 149 cells changed against
400), equivalence, slack, corners, electrical, parasitics and routing (6 of 6 items, wire length 3,025,800 um,
24 minutes) pass on the top, and ``make eco-budget-top`` passes. The timing group ran alone with ``--only`` in 44 minutes::

    setup/func/SS   0.005361 ns (at least 0), u_rd_engine1.slice_rd_index[9]$_DFFE_PP_/QN to u_slice1/rd1_index[9]
    hold/func/FF    0.005193 ns (at least 0), u_rd_return0.entry_data[48]$_DFFE_PP_/QN to
                    u_rd_return0.entry_data[1595]$_DFFE_PP_/SI

On the B0 slice, whose layout is the one before, the equivalence still leaves the four ECC registers undecided and our own proof passes. Neither B0
level has had a whole run.
