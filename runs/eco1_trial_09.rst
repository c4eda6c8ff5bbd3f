============================================================================
eco1_trial_09: release 1.1 with the BUSY clear of the APB side's ready watch
============================================================================

This run lays out release 1.1 again with one more reset mend in ``eco/rtl_reset.patch``, and
judges the build with the whole sign-off and ``--record``.

The fault
=========

The reset mends of ``eco1_trial_08`` watch for a CORE_READY fall only from the second cycle after
the APB reset tree releases (``ready_previous <= ready_sync & ready_watch``). With a one-cycle APB
reset and a one-cycle core reset whose fall left the synchronizer in the first cycle after the
release, BUSY could be set in that same cycle, from the core's busy level (a job running) or by
a request accepted there (a WLOAD write waiting through the APB reset), and afterwards only
``ready_fall`` or a status update cleared it. The core clears its word while its ready level is
low, so no update followed: STATUS read 0x11 once CORE_READY was back, and every request was
refused until the next core reset.

The mend: BUSY clears in every cycle in which ``ready_sync`` is 0; CORE_RESET is still set only by
the watched fall, as the interface states. The request handshake clears on the ready level
itself and the status capture is qualified by it, so nothing else that the APB side keeps waits
for the fall.

Bench
=====

Bench run ``apb_reset`` gains the case of a one-cycle core reset near a one-cycle APB reset, with a
job running and with a WLOAD write waiting through the APB reset; the core reset's sampling edge
is stepped in 1 ns steps from 3.9 ns before to 16.6 ns after the APB reset's (42 points). After
each point STATUS must read CORE_READY alone or with CORE_RESET, ``irq`` must follow it, and a
WLOAD must be taken and run with all its beats.

Run with a scratch build of the bench (Verilator with the project's flags plus split output, runs
``apb_reset`` and ``core_reset`` only):

- Patched RTL of ``8650905`` (without the mend): ``apb_reset`` fails at the WLOAD point 3,611 ps
  after the APB reset's edge, ``STATUS 00000011 (BUSY 1, ... CORE_RESET 0, CORE_READY 1)`` once
  CORE_READY reads 1. The run stops at its first miss, so the points after it, and the job points
  alone, were not run without the mend.
- With the mend: ``apb_reset`` and ``core_reset`` pass; CORE_RESET was set in 17 points and clear
  in 25.

CI (``.ci/run`` with an empty HOME, THREADS=4) on ``2577cb1``: 17 of 17 steps passed; release
1.1's bench 12 of 12 runs, coverage 99.60% of lines and 99.14% of branches, mutants 30 of 30
and 19 of 20 in control logic.

What was run
============

The clone ``/work/w17`` of ``2577cb1`` on the same machine as ``eco1_trial_08`` (AMD EPYC, family
23, model 1, 15 cores, 47 GB), with that trial's build folder, whose release 1.0.1 stages make
found up to date by their content stamps:

- ``make eco1-layout THREADS=8``, 17:40 to 18:50, beside a release 1.0.1 build at THREADS=8 in
  another clone and, from 18:30, the CI run.
- ``make eco1-views THREADS=8`` and ``make eco1-handoff-views``, committed in ``ba91149``.
- ``make signoff-eco1 THREADS=8 SIGNOFF_FLAGS=--record`` on ``095a7b1`` (the frozen exceptions
  below), from 19:08.

Layout
======

The patch (``build/terek_dce_eco1/logs/eco1_patch.log``): 7 registers added, 26 endpoints changed
(``u_apb.busy`` among them, and the STATUS read bits 0, 1 and 5), 137 gates copied. The stage
made 145 cells (137 gates, 7 registers, the hold buffer), removed 66 dead 1.0 cells and moved no
1.0 cell. The read bits now take other copied gates, so 12 read-multiplexer gates of 1.0 are
removed that ``eco1_trial_08`` kept, and 14 that it removed stay; the configuration's frozen
exceptions list exactly the 66 (names from the ECO's base and routed databases). Attempts 1 and 2
stopped on DRT-1231 at the scan-enable pins of ``u_arbiter.window_address[1][25]`` and
``u_ctrl.job_scale[340]``, as in every ECO trial; attempt 3 routed with no marker (15 min 27 s,
peak 13.5 GB). Chains: 1,230 flops in chains 0, 3, 4, 5 and 7, 1,229 in chains 1, 2 and 6, as
before. Eight leaf nets of the clock tree changed their wiring (the new registers' leaves), no
other clock net.

The timing step (``build/terek_dce_eco1/logs/5_3_eco.log``)::

    routed: setup -26.4 ps at SS, hold 1.9 ps at FF
    eco round 0: 62 cells faster, 1 slower, setup 12.9 ps at SS, hold 3.4 ps at FF
    eco round 1: 0 cells faster, 0 slower, setup 12.9 ps at SS, hold 3.4 ps at FF

Files (SHA-256, first 12 digits)::

    eco1.patch     e2aa9d493cfc
    5_route.odb    46a748fc8452   (ECO folder)
    5_3_eco.odb    8604b0a4798b
    6_final.odb    17d7fd661b68
    6_final.def    31888735d2e1
    6_final.v      be8685456b7a

.. image:: img/eco1_trial_09.png
   :width: 640

The new cells (red), drawn from the final DEF by ``flow/terek_dce/eco1_image.py``; the swapped
cells keep their places and are not drawn.

Recorded sign-off
=================

``make signoff-eco1 THREADS=8 SIGNOFF_FLAGS=--record`` on ``095a7b1``::

    SIGNOFF PASS terek_dce_eco1: 31 passed; not applicable: antenna, levels, record

All twelve own checks passed (latency, SLVT twice, crossing flops, floorplan targets, clock
report, scan shift, four-state on the routed netlist, timing models, cell plan, power ratios,
and the sign-off command); the whole run took 1 h 48 min beside the CI run and a release 1.0.1
build.

``equiv``, ``rtl``, ``gatesim``, ``electrical`` and ``rebuilt`` (12 of 12, the views of
``ba91149``) passed. ``record`` wrote 17 figures to ``runs/signoff.csv``; ``faults`` ran 5 of 5
(the four planted only at a release were not run). ``frozen``: 145 cells added (goal at most
150), 66 removed, 63 resized (at most 70), 0 moved, 475 nets routed again (at most 500); no
frozen exception matches no change.

Setup and hold from the ``slack`` check (estimates at SS and FF): func SS +12.9 / +23.7 ps, TT
+92.9 / +13.5 ps, FF +133.5 / +3.4 ps; shift SS +4,597.2 / +23.7 ps, TT +4,695.6 / +13.5 ps, FF
+4,740.7 / +3.4 ps. The worst setup path at SS runs from ``u_array.g_row[6].g_column[2].u_pe.product[0]``
to that PE's ``accumulator[31]``; the worst hold at FF from ``u_array.weight_low_half[109]`` into
the weight buffer's ``wd_in[109]``. Power 90.17 mW at TT on the workload (an estimate). The
release run of release 1.1 was not made.
