Top: the APB side's release from reset
======================================

The mend of the short ``apb_presetn`` pulse (run record *Top: five faults at the pins*) made the APB side wait
for the core side's copy of its reset to come back through a second synchronizer. The APB side's reset was
``apb_pin_reset_n && apb_core_active``, and ``apb_core_active`` rose two or three ``apb_pclk`` edges after the
stretcher's own output, so an access waiting in reset completed on the 23rd ``apb_pclk`` edge after the pin
rose, where the interface had stated the 21st (20 cycles).

Fix
---

``pktbuf_reset_sync`` has a second output, ``lead_reset_n``, which is asserted with ``reset_n`` and released
four cycles earlier, when the hold count reaches 12. The core side's copy (``u_apb_core_reset``) is taken from
it, and the return path to the APB side is unchanged. The core side's copy rises within three ``clk`` cycles
(2.2 ns), well inside one ``apb_pclk`` cycle, so ``apb_core_active`` is high two edges before the stretcher's
own output and the APB side leaves reset with it. The order stays a property of the circuit, not of the clock
ratio: the APB side still waits for the core side. Both outputs fall at the same edge after a low sample, so a
pulse is still a reset of both sides or of neither. The crossing list of both revisions names
``u_apb_reset.lead_reset_n`` in place of ``u_apb_reset.reset_n``.

Bench
-----

The run ``apb_reset_release`` (after ``ecc`` in the run list) starts a read of ``ID`` at the fourth edge after the
fall of ``apb_presetn`` and requires ``pready``, with ``ID``'s value, on the 17th to 21st edge after the rise.
It drives 18 pulses: 12 of 8 edges low with the fall and the rise at different points of the ``apb_pclk``
period, and three each of 4 and 17 edges. The bench's limit for the APB side's exit is 20 cycles, and the reads
of ``ID`` and of an unknown address in ``apb_reset_abandon`` and after the short pulses must now complete in
their first access cycle after it.

==========================================  ===============================  ==============================
RTL                                         ``apb_reset_release``            twelve entries
==========================================  ===============================  ==============================
before (``apb_reset_release.patch``)        fails, ``pready`` on edge 23     3 fail
after                                       passes, edge 21 in 18 trials     12 pass
==========================================  ===============================  ==============================

``make bench-before-mends`` takes the change back on a copy of the RTL and requires the run to fail first on its
own rule, as for the five earlier mends. It does. The B0 bench's patches were rebased on the new bench (line
numbers only), and ``make b0-bench-all`` (14 runs) and ``make b0-bench-on-a0`` pass.

Layout G
--------

The change is in the top's RTL alone, so the slice keeps its layout and the top was laid out again from
synthesis with the flow of layout F. The second ECO stage put back one port buffer (``apb_presetn``) where layout
F needed two. Synthesis gives 69,784 cells.

==================================  ==================  ==================  ==================================
figure                              layout F            layout G            note
==================================  ==================  ==================  ==================================
flow's final report, SS / FF        +10.8, +5.2 ps      +17.6, +5.1 ps      no net over the slew limit
flat timing, both levels, SS / FF   +10.9, +5.2 ps      +17.0, +4.5 ps      ``make flat-timing``
hierarchy skew, SS / FF             55.3, 46.2 ps       61.8, 51.9 ps       limit 120 ps
insertion at most, SS               551.2 ps            558.8 ps            limit 650 ps
scan shift, 40 chains               pass                pass                no wrong bit
equivalence, both steps             pass                pass                7 s and 23 s; 11 s and 31 s
B0 top ECO, cells changed           149                 162                 128 added, 34 resized; limit 400
B0 top ECO, flow's report SS / FF   +5.5, +5.2 ps       +17.8, +4.8 ps
B0 flat timing, SS / FF             +5.2, +5.3 ps       +17.2, +4.5 ps      B0 scan shift passes, 40 chains
==================================  ==================  ==================  ==================================

The worst flat setup path is now the scan output ``scan_out[6]`` from the last register of a write-engine chain,
and the worst flat hold path at FF the input ``wr1_tdata[262]`` into the write engine's input buffer. The floorplan
check and the flow gate pass. The B0 patches were rebased onto the new RTL by line number only, and the B0 slice
keeps its ECO (541 cells, unchanged).

Sign-off
--------

The slice ran whole with ``--record`` at commit 7b8eca9, since its bench is the top's, and gave SIGNOFF PASS with
every recorded figure as before. The top then ran whole with ``--record`` on 12 cores, with nothing beside it
but light jobs, and gave SIGNOFF OPEN in 3 hours 3 minutes. Every check passes but the drop::

    PASS  bench        16 of 16 items passed, 150 s
    PASS  crossings    9 of 9 items passed, 328 s
    PASS  mutants      2 of 2 items passed, 684 s
    PASS  slack        36 of 36 items passed, 3674 s
    PASS  lvs          7 of 7 items passed, 3866 s
    PASS  drc          3 of 3 items passed, 4334 s
    PASS  power        4 of 4 items passed, 9027 s
    OPEN  ir           0 of 2 items passed, 9900 s
            fail drop/VDD: 4.0946 % (at most 2), 28.7 mV at u_slice3 (595.026, 93.007)
            fail drop/VSS: 6.5971 % (at most 2), 46.2 mV at u_slice0 (194.994, 290.651)
    PASS  routing      6 of 6 items passed, 10819 s
    SIGNOFF OPEN pktbuf (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults,
    record

==============================  ====================  ====================
top, whole run                  layout F (42332d9)    layout G (7b8eca9)
==============================  ====================  ====================
setup, SS                       +36.6 ps              +20.4 ps
hold, FF                        +5.2 ps               +4.8 ps
power, workload                 659.9 mW              659.3 mW
drop at the slices' nodes       4.10%, 6.60%          4.09%, 6.60%
drop of the top's own cells     2.01%, 1.79%          1.99%, 2.14%
mutants, all and control        28/30, 18/20          29/30, 18/20
==============================  ====================  ====================

The worst setup path runs from ``u_wr_engine1.current_page[0]`` into its ingress buffer's count, and the worst
hold path from ``wr1_tdata[262]`` into the same buffer. The crossing check accepts the new synchronizer entry.

The drop of the top's own cells is new. Read from the run's voltage files, four cells of the top exceed 2% on
VSS, all of them clock leaf buffers of ``clock_cluster_5_4`` (``clkbuf_leaf_54``, ``55``, ``59`` and ``60``),
which the tree builder placed as two abutting pairs at (764.4, 206.3) and (764.4, 221.9), near the spine's east
end. They read 2.13 to 2.14%, and the next top cell 1.98%. The stand-in ``make top-drop`` sees the same spot at
2.07% (``clkbuf_leaf_55_clock_cluster_5_4``), so it fails on this layout, while every slice node still sums
with the slice's own drop to at most 1.96% against 3%. A pair of strong clock buffers on one row draws its
current through the 18 nm M1 rails to the nearest M7 straps. On layout F the top's cells read at most 1.79% on
VSS; the placement of that layout's leaf buffers was not compared with this one. The next layout of the top needs the leaf buffers kept apart (placement padding on the tree's buffers before the
tree is legalized, or a keep-out between leaf clusters), which this layout does not yet have.

Not run on layout G: a whole run of either B0 level. The B0 top's sign-off checks that ran alone are in the
README.
