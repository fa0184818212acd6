Sign-off run time
=================

The whole sign-off of the top's layout of commit 085aff8 ran for 6 hours and 26 minutes (386 minutes) on 12 cores
with ``patience = 3``, and the slice's for 36 minutes. A rebuild of both levels followed by both sign-offs and our
own checks must fit in six hours on this machine (15 cores, 47 GB). It does not, and this record says why, how
``make signoff`` is now arranged, and what it is expected to take.

Each check's time in the top's run
----------------------------------

The report's ``seconds`` for a check is the time from the run's start at which its verdict was ready, not the
time that the check itself took. The tool time below adds up the check's own tool runs, each from the time stamp
of its command file to the last write of its log. Checks that share a tool run (the six timing sessions, the two
clock audits) are listed together.

==================================  ===========  ==========  ==================================================
check                               verdict at   tool time   what ran
                                    (min)        (min)
==================================  ===========  ==========  ==================================================
size, design, structure             3.1 to 3.5   0.1         netlist reads and the bench build
bench, coverage                     4.2, 5.6     0.7         twelve bench runs, coverage build and runs
equiv, rtl                          6.6, 8.3     0.1         equivalence proofs
crossings                           14.1         5.4         two SDC sessions on the database
gatesim                             14.9         76.8        102 gate-level runs, up to 12 at a time
mutants                             21.8         30.6        149 runs and proofs, side by side
placement                           33.6         4.8         survey and legality sessions
grid                                55.8         9.8         power grid check of VDD and VSS
lvs                                 64.4         no log      trace of the flat GDS inside the sign-off process
drc                                 81.1         572.7       608 windows, 12 at a time from 31.6 to 80.5 min
parasitics                          158.1        7.2         extraction, then the timing sessions
slack, corners, electrical          158.2        90.1        six timing sessions, 12.9 to 18.3 min each
power                               279.1        27.7        clock activity and power sessions
clocks, sdc, constrained,           355.7        163.0       two clock audits, 85.6 min (shift, SS) and
exceptions                                                   77.4 min (func, SS)
macros                              367.6        1.1         three view comparisons
ir                                  380.0        17.6        drop analysis of VDD and VSS
routing                             385.6        26.0        shapes and nine tile checks
lock, levels, goals, record         0            0           read the reports
==================================  ===========  ==========  ==================================================

The function checks ended within 22 minutes and drc by 81 minutes. The last five hours went to the timing
sessions, the clock audits, power, IR and routing tiles, one session at a time.

What bounds the top's run
-------------------------

- Every session on the top's database is single-threaded (``-threads 1``), and they ran strictly one after another
  from the start of the run to its end: about 355 minutes of such sessions, plus the sign-off process's own LVS
  trace and DRC window cutting in between, make up almost all of the 386 minutes.
- Sign-off starts a database session only while its memory estimates fit in the machine, and the estimate scales
  with the size of the exported database, which is 885 MB for the top (114 MB for the slice). For the top only one
  session is ever admitted. The logs show the waits: the IR analysis's script was written at 279 minutes, but its
  session started at 358, when the func SS clock audit ended; the routing tile written at 260 minutes started at
  356. In the slice's run the six timing sessions and both audits ran side by side.
- The run is therefore bound by one chain of single-threaded sessions that memory serializes, and not by cores.
  Only drc (573 core-minutes) and the function checks use more than one core, and they run beside that chain.

What the settings give on this machine:

- ``-j 15`` instead of 12 would end drc about 10 minutes sooner, which is off the chain, so the run would still
  take about 386 minutes. Fewer cores would lose little for the same reason.
- ``patience`` only multiplies each tool run's time-out. Sign-off gives a tool run an hour, and the clock audits
  took 78 and 86 minutes, so the top needs ``patience`` of at least 2; it stays at 3.
- The slice's run cannot go beside the top's. The top's levels check reads the slice's finished report (PASS on the
  same GDS and RTL passes it, OPEN leaves the top open), and its power check counts each slice with the slice's own
  run's power, while every sign-off run empties its folder when it starts. The memory estimate also covers only its
  own run's sessions.

How ``make signoff`` is arranged
--------------------------------

- The slice is built first (synthesis to GDS and timing views, about 4 minutes).
- The slice's whole sign-off then runs on 7 cores beside the top's layout stages, which take 8 threads and at most
  6.4 GB. By sign-off's own estimate the slice's sessions need about 22 GB with all six timing sessions at once.
- The top's whole sign-off starts when both have ended, on all cores, followed by our own checks (equivalence,
  scan shift, flat timing, targets, summed drop and the flow gate, about 7 minutes).
- A level is run again only when what it reads has changed in content: every file that its configuration names
  (layouts, views, constraints, models), its design's RTL and bench, its configuration and limits, its own rows of
  the pending list, the slice's report for the top (verdict, figures and input sums) and the version of the
  sign-off command. A level whose report is missing or failed, or that did not record when a record is asked for,
  runs again. The level's last report is kept otherwise.

Expected time of ``make signoff``, in minutes. The top's layout stages took 71 minutes of tool time for commit
085aff8's layout (52 of them in detailed routing) and 40 for the current flow's; with synthesis, the GDS merge and
the database reads, we take 45 to 75 minutes (one earlier rebuild of both levels to GDS took 79). The slice's
sign-off on 7 cores is an estimate: it used 314 core-minutes on 12 cores, which is at least 45 minutes on 7.

===============================================  ================  ================
step                                             slice first       as arranged
                                                 (before)
===============================================  ================  ================
slice layout, synthesis to GDS and views         4                 4
top layout, synthesis to GDS and parasitics      45 to 75          45 to 75
slice sign-off                                   36                beside the top's
                                                                   layout (45)
top sign-off                                     386               386
own checks                                       7                 7
whole rebuild and sign-off                       478 to 508        442 to 472
===============================================  ================  ================

A rebuild and whole sign-off of both levels is thus expected to take 7 hours 22 minutes to 7 hours 52 minutes,
against the 6 hours aimed at. The top's sign-off alone takes 6 hours 26 minutes, and neither cores nor patience
shortens it. When only the top changes, the slice's stages and sign-off are skipped and the time is the top's
layout, its sign-off and our checks, about 7 hours 20 minutes to 7 hours 50 minutes. With nothing changed, only the
input sums (a few seconds for 1.3 GB of files) and our own checks run.

Summed drop on the same runs
----------------------------

The specification's 3% of static drop per rail is shared between the levels, since a slice cell sees the top's drop
at the slice's supply pins plus the slice's own. ``make summed-drop`` (a final check) adds the two from the whole
runs. The top's drop at a slice's supply pins is the worst drop among the rows of the top's voltage file that lie
inside that slice instance's outline, placed as the top's DEF places ``u_slice0`` to ``u_slice3`` and sized as the
slice's run reports its die. The file holds only instance pins, and inside each outline it holds exactly one row,
the slice's own node, from which the top's analysis draws the slice's current off the grid over its pins. The
slice's own figure is the worst drop of its run's voltage file, taken with its pins held at the supply. Worst plus
worst can only overstate a cell's total. The check also fails when the DEF is not the one that the top's run read,
or when the two runs read different copies of a shared file (the slice's GDS, the RTL).

On the runs of commit 085aff8's layouts every slice rail fails:

===========  ================  ================  ================  ================
rail         u_slice0          u_slice1          u_slice2          u_slice3
===========  ================  ================  ================  ================
VDD, top     46.88%            46.77%            44.95%            45.44%
VDD, sum     47.51%            47.40%            45.58%            46.07%
VSS, top     37.46%            36.87%            39.52%            38.74%
VSS, sum     38.14%            37.55%            40.20%            39.42%
===========  ================  ================  ================  ================

The slice adds 0.63% on VDD and 0.68% on VSS to each. The top's share is the cause (its grid study is recorded in
"Static drop of the top's grid"). ``make summed-drop-bad`` shows a copy of the top's run without u_slice3's VSS row,
and a slice run with an empty VDD file, failing on each.

Checks run alone on commit c5830bc's layout
-------------------------------------------

The top's layout of commit c5830bc ran its checks in groups with ``--only``, side by side on 12 to 15 cores. Each
run's own wall time, from its report (the check's ``seconds`` in the last group of the run):

=====================================================  ===========  ==========================================
run                                                    wall (min)   beside it
=====================================================  ===========  ==========================================
slack, corners, electrical (six timing sessions)       61           ir, two drc draws
ir (with the power it needs)                           55           timing, two drc draws
drc, seed 2 and seed 3, 4 cores each                   80 each      each other, timing, ir
drc, seed 1, 12 cores                                  40           lvs, routing, grid
lvs, grid, routing                                     62           drc seed 1, then the group below
size, design, structure, equiv, rtl, crossings,        15           routing
placement, macros
power, gatesim (10 cores)                              19           the clock audits' timing sessions
=====================================================  ===========  ==========================================

Each drc draw holds about 9.5 GB while it cuts its 624 windows (13 to 35 minutes, longer when others run) and
lvs about 16 GB, so four runs at once overran the 47 GB and the kernel stopped two of them, which ran again.
Run this way, all but the clock audits ran in about 3 hours, against 6 hours 26 minutes for one whole run, but
the runs give no verdict together.

The whole run on the layout of commit 4de1a52
---------------------------------------------

The top's whole run at commit ded9b8e (``-j 12``) went faster than that of commit 085aff8. Its timing sessions
started while drc still ran, and its checks reported at these times (minutes from its start):

========================================  =========  ===========
check                                     this run   085aff8
========================================  =========  ===========
mutants                                   13.8       21.8
lvs                                       42.7       64.4
drc                                       55.6       81.1
slack, corners, electrical                100.2      158.2
power                                     146.4      279.1
========================================  =========  ===========

At about 156 minutes the kernel ended the sign-off process (19.3 GB) for memory, while the shift mode's clock
audit ran and our own ``--only power,ir,macros`` run and a B0 timing run shared the machine. So the top's whole
run needs the machine to itself: with nothing beside it, its remaining checks (the two clock audits, about 40
minutes each in the ``--only`` run that followed, then ir, routing and levels) put its end near 4 hours.

What was run and what was not
-----------------------------

- The figures above come from the logs and reports of the two whole runs of commit 085aff8's layouts, and from the
  stage logs of the top's layout flow. No whole sign-off ran for this record; the machine runs one at a time.
- The skipping was tested with a stand-in for the sign-off command (``make signoff-skip``): in a scratch copy of
  the project, 17 cases pass, among them unchanged inputs and changed dates (nothing runs), a change to the top's
  constraints (the top alone), to the slice's GDS (both), to a slice row of the pending list (the slice alone), a
  failed top, a lost report and a record request (each runs again), and ``make -n``, which shows the levels that
  would run and runs none.
- ``summed-drop`` and ``summed-drop-bad`` ran on the outputs of the two whole runs of commit 085aff8's layouts,
  with that layout's top DEF.
- The arrangement with the slice's sign-off beside the top's layout has not run whole yet, so its 7 cores and the
  memory figure are estimates until the next ``make signoff``.
