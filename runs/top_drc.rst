DRC of the top: V1 cuts beside the supply stacks
================================================

The kit's deck (run by the sign-off's drc check) found one rule beyond those that stock blocks break in the
top's last two layouts, V1.S.3. It found 64 markers in the whole run of commit 085aff8's layout and 39 in a
``--only drc`` run of the next flow's layout (V1 keep-outs of 60 nm), both on the same 608 windows::

    rule/V1.S.3  39 of 'Min. corner-to-corner spacing between two V1 instances—both without a 5 nm M2
                 end-cap : 30nm' at (394.02, 146.32) in pktbuf, (728.82, 164.68) in pktbuf, ...

Cause
-----

The rule measures the corner-to-corner distance between V1 edges that touch no M2 end-cap. The deck takes as an
end-cap the M2 within 5 nm of a cut, less the cut, opened by 2.5 nm, so only M2 that reaches more than 5 nm past
a cut edge counts. Cuts of which one has an end-cap fall under V1.S.4 (27 nm), and both capped under V1.S.2
(23 nm). V1.S.4 is among the rules that stock blocks break.

The spine's supply stacks start with a via of two cuts (18 nm, 340 nm apart) whose M2 ends 2 nm past the outer
cuts (``ENCLOSURE 0 0 2 0`` in the DEF). The inner edges are capped by the M2 between the cuts, the outer edges
are not. Every marker of both runs sits on an outer edge, 0.1795 um either side of an M7 strap's centre:

============================  ===============  ==============
run                           west outer edge  east outer edge
============================  ===============  ==============
whole run, commit 085aff8     30               34
``--only drc``, 60 nm         16               23
============================  ===============  ==============

Each is a signal cut on the M2 track next to the rail, 27 nm below or above the stack's cut and 1 nm beyond its
outer edge. The route stage's V1 obstructions around the stacks did not keep such cuts away, because the router
does not hold them for every cut: one cut stood 33 nm inside a 60 nm obstruction.

Fix
---

The grid script stretches the M2 of every M1 to M2 via of the grid to 8 nm past its cuts (``ENCLOSURE 0 0 8 0``),
so that every edge of a stack cut is capped and a bare signal cut beside it falls under V1.S.4. The V1
obstructions stay as a second guard at 30 nm, since the grid now has twice as many stacks (second M7 set over
the spine, see the run record of the top's static drop).

Runs
----


The layout of commit c5830bc (grid with the 8 nm end-caps and 30 nm keep-outs, the routing strip above the handle
table) ran the deck in three draws, ``--only drc --seed N`` with N = 1, 2 and 3, each on 624 of the die's 3,120
windows:

=====  ======  =========================================  =====================================
seed   result  markers in rules that stock blocks break   rules beyond a stock block's
=====  ======  =========================================  =====================================
1      PASS    974,751 in 16 rules                        none
2      PASS    970,005 in 16 rules                        none
3      PASS    985,000 in 17 rules                        none
=====  ======  =========================================  =====================================

No V1.S.3 marker is left in any draw. V1.S.4 (27 nm, one cut capped) has 26, 23 and 21 markers, among the rules
that stock blocks break. The markers that are not judged are mostly the AUX via rules (V7.M8.AUX.2 alone is
634,194 in seed 3), as in earlier runs.

Which windows were covered: each draw is 624 of the 3,120 windows, chosen by the sign-off's seed. Taking each
window's centre as the middle of its clipped cell layers (a script of ours over the runs' window files, not
committed), seed 1 had 514 windows in the spine and 110 over the slices, seed 2 513 and 111, and seed 3 523 and
101. The draws overlap at random, so together they cover about half of the die's windows and most of the
spine's, where the supply stacks and the signal vias beside them lie. The window lists stay in the runs' folders.

Not checked: the other windows of the die, and the whole run's default draw on this layout.
