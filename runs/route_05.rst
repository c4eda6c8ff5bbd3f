==============================================================
route_05: the route stage's marker repair, tried in the flow
==============================================================

``route_04`` ended with one router marker, which the route stage of commit ``331971e`` was to
remove by routing the marker's signal net again, up to three rounds, in the session of the first
route. Two runs were started on the same commit (``ad659dc``, whose flow is that of ``331971e``):
a clean ``make signoff THREADS=8`` in a fresh clone, and ``make views THREADS=8`` on a copy of
the build of ``route_04``, in which only the route stage and the stages after it were out of
date. Both were stopped once the second showed that the stage could not succeed.

What the tool said
==================

The route stage on the copy of ``route_04`` repeated the router's first pass exactly: the same
counts in each iteration (16,805, 2,311, 1,840, 93, 46 ... 1 violations), 37 min 45 s at
8 threads with a peak of 27.9 GB, and the same last marker::

    violation type: Metal Spacing
        srcs: net:VSS net:net16359
        bbox = (155.8440, 41.0090) - (155.8620, 41.0230) on Layer M3

Then::

    route: 1 markers left, round 1 routes again: net16359
    [INFO DRT-0199]   Number of violations = 15.
    [INFO DRT-0199]   Number of violations = 1.
    ... (every later iteration 1)
    [INFO DRT-0267] cpu time = 00:57:53, elapsed time = 00:08:28
    route: 1 markers left, round 2 routes again: net16359

Round 2 began from the same state as round 1 and was stopped; round 3 would have ended the stage
with an error, and the clean run with it.

Diagnosis
=========

The marker is the wire of ``net16359`` passing a VSS via stack on M3. With every neighbour's wire
kept, the router finds the same path for that net in each round, so routing the one net again
cannot remove the marker. The stage had been tried in ``route_04``'s record on the routed
database read into a new session, where the first attempt stopped with DRT-1231 on
``u_arbiter.window_address[1][25]/SE`` and the retry, with that pin's net also stripped, ended
clean: a new session computes pin access again and routes more than the one net.

Fix
===

The repair is now a session of its own (``flow/terek_dce/route_repair.tcl``): the route stage
writes ``5_2_route.odb`` after the first route, and the repair reads it afresh. A first version
took the wires off every signal net with a pin on a cell within 1 um of the marker (40 nets),
then 2.5 um (142 nets), and routed again. On the database of the first route (the router's first
pass is the same as in ``route_04``, so this is what the flow hands to the repair) the same
marker came back after the first round, and two after the second::

    route_repair: round 1, 1 markers, 40 nets within 1.0 um routed again: ...
    [INFO DRT-0199]   Number of violations = 157.  ... 11. 3. 1. ... 1. 8. 2. ... 2.
    violation type: Metal Spacing
        srcs: net:VSS net:net16359
        bbox = (155.8440, 41.0090) - (155.8620, 41.0230) on Layer M3
    route_repair: round 2, 1 markers, 142 nets within 2.5 um routed again: ...
    route_repair: round 3, 2 markers, 449 nets within 5.0 um routed again: ...

``net16359`` is a branch of the scan-enable tree, and the marker lies on the ``SE`` pin of the
flop ``u_array.g_row_feed[0].row_data[61]``, 0.2 um west of the centre of the VSS via stack under
the M9 strap at x 156.06 um (the stack's M8 pad spans x 155.817 to 156.303 um at the rail). The
pin's access cannot avoid the stack, whatever the wires around it do: the cause is the cell's
place, not the routing.

Each round now also moves every cell that has a pin of a marker's net within 0.3 um of the
marker along its row, away from the nearest supply stack (from the M8 and M9 shapes of VDD and
VSS within 1 um), to the first free place at least 4 sites off (8 and 12 in later rounds; with
no room on that side, past the stack on the other), and routes its nets again with the window's.
On the same database::

    route_repair: u_array.g_row_feed\[0\].row_data\[62\] moved by -4 sites, away from the supply stack at 156.060 um
    route_repair: u_array.g_row_feed\[0\].row_data\[61\] moved by -4 sites, away from the supply stack at 156.060 um
    route_repair: round 1, 1 markers, 42 nets within 1.0 um routed again: ...
    [ERROR DRT-1231] Pin u_arbiter.window_address\[1\]\[25\]/SE does not have access point
    route_repair: u_arbiter.window_address\[1\]\[25\]/SE has no access point, its net net16257 is routed again
    [INFO DRT-0199]   Number of violations = 154.  10.  8.  0.
    route_repair: no router marker left after 1 rounds
    stage 5_route written: 78824 cells, 55.93% utilization

The repair took 14 min at 8 threads (two pin-access passes of about 4 min each and the route),
with a peak of 12.8 GB. The next clean run uses this stage.

The trial build, taken on to sign-off
=====================================

The repaired database of the trial was taken on in the same copy through the ECO stage, the
final stage, the GDS and ``make views``, with the flow of commit ``f3f5a72`` (which differs from
the trial's copy only in comments of the repair script and in how ``make signoff`` orders its
steps). The ECO found the same figures as in ``route_04``: -5.5 ps (TNS -8.4 ps) at SS before it,
27 threshold swaps, +5.7 ps after; hold at FF +2.6 ps in both modes (+2.5 ps in ``route_04``).
The views that this build wrote are the ones committed in ``views/``.

``signoff run signoff/terek_dce.toml --release -j 6`` then judged this build beside the locked
limits, with every check and every planted fault:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  crossings    9 of 9 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        3 of 3 items passed
   PASS  faults       9 of 9 items passed, 2662 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS terek_dce: 31 passed; not applicable: frozen, antenna, levels

Every planted fault was caught, the four of ``--release`` among them: the scan shift found the
tied-low scan enable, the clock report the delayed branch (port registers 50.8 ps from their mean
at FF), the power ratios the interpolator's gates held on, and the model comparison the FF model
written from the latest paths (``apb_pready`` hold -158.7 ps, ``irq`` -12.1 ps). Its clean copy
of the comparison at FF passed. Setup +5.7 ps at SS, hold +2.6 ps at FF, IR drop 2.21% (VSS),
90.1 mW, routing 0 violations. The whole run took 83 min at 6 jobs beside the clean run's flow.

This is not the closing run: the build did not come from a clean clone, and its route stage
was run by hand from ``route_04``'s first route. It showed that the release bars (``lock``,
``rebuilt``, ``faults``, ``goals``, ``record``) can be met by this flow on one database. The clean
run ``route_06`` then showed that a second run of the flow does not rebuild the same views.
