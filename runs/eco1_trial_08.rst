=====================================================================================
eco1_trial_08: release 1.1 with the reset mends, the patch's take and a BUFx4 hold buffer
=====================================================================================

This run lays out release 1.1 again with the mends that ``eco1_trial_07``'s recorded sign-off
asked for (``runs/eco1_trial_07.rst``), and judges the build with the whole sign-off and
``--record``.

What was run
============

The clone ``/work/b15`` of ``eco1_trial_07`` on the same machine (AMD EPYC, family 23, model 1, 15
cores, 47 GB) and build folder, whose release 1.0.1 stages and patched synthesis make found up to
date by their content stamps:

- ``c0666f4``: ``make eco1-layout THREADS=8``, 09:10 to 10:11, beside a CI run at THREADS=4
  (``.ci/run`` with an empty HOME, 17 of 17 passed on ``c0666f4``).
- ``make eco1-views THREADS=8`` and ``make eco1-handoff-views``, committed in ``369f8c1``.
- ``69d0d33`` (three more frozen exceptions, below): ``make signoff-eco1 THREADS=8
  SIGNOFF_FLAGS=--record``, from 10:40. A start on ``369f8c1`` was stopped after seven minutes,
  before any check had ended, once the three removed gates were found missing from the
  exceptions.

Changes since eco1_trial_07
===========================

- The patch tries a cone on every value of its inputs where one netlist's cone reads all of the
  other's inputs and more (at most 12 inputs). It now takes ``u_ctrl.state[0]``, whose next state
  reads the core's ready level since the reset mends, and copies two more gates; no other
  endpoint changed. Three 1.0 gates of the old next state lose their load and are removed, and
  the configuration's frozen exceptions list them.
- The APB scan enables' hold buffer is a BUFx4 of the R flavor (a BUFx2 before).
- ``scripts/cell_plan.py`` counts the ECO's hold buffers (``eco1_hold_*``) as hold buffers.

Layout
======

The stage made 143 cells (135 gates, 7 registers, the hold buffer), removed 68 dead 1.0 cells,
moved no 1.0 cell and touched 384 nets. Attempts 1 and 2 stopped on DRT-1231 at the scan-enable
pins of ``u_arbiter.window_address[1][25]`` and ``u_ctrl.job_scale[340]``, as in every ECO trial;
attempt 3 routed with no marker (12 min 50 s, peak 14.2 GB). Chains: 1,230 flops in chains 0, 3,
4, 5 and 7, 1,229 in chains 1, 2 and 6. Seven leaf nets of the clock tree changed their wiring
(the new registers' leaves), no other clock net.

The timing step (``build/terek_dce_eco1/logs/5_3_eco.log``)::

    routed: setup -26.5 ps at SS, hold 1.9 ps at FF
    eco round 0: 62 cells faster, 1 slower, setup 12.7 ps at SS, hold 3.4 ps at FF
    eco round 1: 0 cells faster, 0 slower, setup 12.7 ps at SS, hold 3.4 ps at FF

48 swaps R to L and 14 L to SL for setup, one L to R for hold. Files (SHA-256, first 12
digits)::

    eco1.patch     9dc83dfc9480
    5_route.odb    c7c4b5ce59ba   (ECO folder)
    5_3_eco.odb    8276810478be
    6_final.odb    7f83c559757f
    6_final.def    b19bd9668e47
    6_final.v      d805be54ee50

.. image:: img/eco1_trial_08.png
   :width: 640

The new cells (red), drawn from the final DEF by ``flow/terek_dce/eco1_image.py``; the swapped
cells keep their places and are not drawn.

Recorded sign-off
=================

``make signoff-eco1 THREADS=8 SIGNOFF_FLAGS=--record`` on ``69d0d33``::

    SIGNOFF PASS terek_dce_eco1: 31 passed; not applicable: antenna, levels, record

All twelve own checks passed (latency, SLVT twice, crossing flops, floorplan targets, clock
report, scan shift, four-state on the routed netlist, timing models, cell plan, power ratios,
and the sign-off command). ``equiv``, ``rtl`` and ``gatesim`` passed, and ``electrical`` with
the BUFx4. ``record`` wrote 17 figures to ``runs/signoff.csv``; ``faults`` ran 5 of 5 (the four
planted only at a release were not run). ``frozen``: 143 cells added (goal at most 150), 68
removed, 63 resized (at most 70), 0 moved, 475 nets routed again (at most 500).

Setup and hold from the ``slack`` check (estimates at SS and FF): func SS +12.7 / +24.3 ps, TT
+93.0 / +13.5 ps, FF +133.6 / +3.4 ps; shift SS +4,596.2 / +24.3 ps, TT +4,696.2 / +13.5 ps, FF
+4,741.2 / +3.4 ps. Power 90.17 mW at TT (an estimate). The release run of release 1.1 was not
made.
