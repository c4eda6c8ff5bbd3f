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
