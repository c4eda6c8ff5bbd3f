=====================================================================
route_15 and route_16: the route repair in rounds
=====================================================================

``route_13`` and ``route_14`` left one router marker, and the repair's first round turned it
into 19 (``runs/route_13.rst``). We looked at that round before running the next one. The
repair moved the two flops at the marker and then ran ``detailed_route`` on the routed block.
That run rerouted the whole die in its first iteration (16,000 violations again), and in it the
router stopped on a pin far from the marker for want of an access point (DRT-1231 on
``u_ctrl.job_scale[340]/SE``), which stripped that net's wire. Routing again on a routed block
does not converge here.

Fix
===

The route stage now has two steps, each with its own stamp:

* ``5_2_route.odb``: detailed routing from the global route's guides, as before.
* ``5_route.odb``: up to three repair rounds while the previous report still has a marker. Each
  round reads ``5_1_grt.odb`` afresh, moves the core cells that have a pin of a marker's net
  within 0.3 um of the marker, and routes the whole block from the guides, so that every round
  is a first route on a slightly changed placement. The moves of all rounds so far are kept in
  ``5_route.moves`` and applied again in each round.

Two details came out of route_13's marker. Most cells in the array's rows abut, so a cell that
must keep the placer's padding found no place within 40 sites (``12bc807``, padding no longer
kept). And the marker lies at a VSS via stack, so the cells now move to the side of the stack
on which the marker lies, where the row had room (``0568091``).

Runs
====

Both runs are of ``0568091``. They did not start clean: each went on from the build folder of
``route_13`` or ``route_14`` at ``5_2_route.odb``, whose stamps were rewritten by hand for the
new stamp inputs after their contents had been compared. ``route_15`` ran ``make signoff
THREADS=8 SIGNOFF_FLAGS=--record`` in ``/work/r13``; ``route_16`` ran ``make gds`` and ``make
-j3 views`` in the other folder, environment, stack limit and glibc features of ``route_14``.
The two ran side by side at 8 threads each.

Round 1 moved two flops of the array's feed, each by four sites away from the VSS stack at
x = 156.060 um::

    u_array.g_row_feed[0].row_data[62]  -> (155.736, 40.500)
    u_array.g_row_feed[0].row_data[61]  -> (154.872, 40.770)

and the router then came to 0 markers:

.. list-table::
   :header-rows: 1

   * - Figure
     - route_13 (first route)
     - route_15 and route_16, round 1
   * - Violations after iterations 0, 1, 2, 3
     - 16,387, 2,347, 1,966, ...
     - 16,394, 2,411, 2,006, 107
   * - Iterations to the end
     - 57
     - 19
   * - Markers left
     - 1
     - 0
   * - Wire, vias
     - 459,338 um, 740,942
     - 459,309 um, 740,462
   * - Time at 8 threads, peak memory
     -
     - 1 h 03 min (beside the other run), 14.5 GB

The timing ECO found setup at SS +12.8 ps and hold at FF +4.2 ps (func) and +3.0 ps (shift)
before it, made one swap, and left hold in shift at FF at +4.2 ps. The final database has
78,931 cells at 55.95% utilization, as release 1.0's.

The two runs built the same files byte for byte (SHA-256, first 8 digits)::

    equal    1_synth.v         e95d30dd
    equal    3_place.def       59df8bde
    equal    4_cts.odb         2e64f059
    equal    5_2_route.odb     b94b6aa9
    equal    5_route_1.odb     453fb49d   (= 5_route.odb)
    equal    5_route.moves
    equal    5_3_eco.odb       ac3b382f
    equal    6_final.odb       ee558591
    equal    6_final.def       8a84b54d
    equal    6_final.v         c45ae237
    equal    terek_dce.lef     be159aec
    equal    terek_dce_ss.lib  f796ba1b
    equal    terek_dce_tt.lib  e43704cf
    equal    terek_dce_ff.lib  0725ac09
    equal    terek_dce_func.sdc, terek_dce_shift.sdc, the six hand-off SDC files,
             terek_dce_power.v
    dates    6_final.spef, 6_final.gds (equal apart from the dates they carry)
    differs  5_1_grt.odb (as in every pair of runs so far; the next database is equal)

Sign-off
========

``route_15``'s sign-off run with ``--record`` wrote ``runs/signoff.csv``: setup slack
+12.793 ps, hold slack +4.193 ps, 90.15 mW, 459,310 um of wire. Its log and report were lost
with the build machine before they were read, so its verdict is not known here. It could not
pass ``rebuilt``, since ``views/`` still held release 1.0's views. The views of both runs were
lost with the machine as well. The views now committed are those of ``route_17``, a clean run
on another machine that built every compared database and view equal to these
(``runs/determinism.rst``).

Layout
======

``runs/img/route_15.png`` is the final DEF of ``route_15``.
