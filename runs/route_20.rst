=====================================================================
route_20: recorded run of releases 1.0.1 and 1.1
=====================================================================

``route_20`` is the recorded run of release 1.1 (design review E1): a clean run of commit
``23946ca`` in a fresh clone (``/work/rec11``) beside the locked limits, with an empty build
folder under ``/var/cache``, a stack limit of 8,192 KiB (soft limit only), on the Intel Xeon of
family 6, model 106 (15 cores, 47 GB) with the tools, kit and glibc of ``route_18`` and
``route_19`` (``toolchain.txt``). Commit ``23946ca`` is the flow of ``eco1_trial_04`` with new
cells also kept off the clock tree's M4 and M5 wires (``runs/eco1_trial_05.rst``). It ran::

    make signoff THREADS=8 SIGNOFF_FLAGS=--record

from 08:24:24 to 11:43:52, 3 h 19 min, with nothing else on the machine but a CI run of
``9c2a039`` (4 threads) until 09:14 and, from 11:16, the hand-off SDC comparison of
``runs/handoff_sdc_03.rst`` and ``make eco1-paths``.

Build
=====

Release 1.0.1's stages built every compared database byte for byte equal to ``route_19``'s
(SHA-256, first 12 digits)::

    equal    1_synth.v          e95d30ddf407
    equal    2_floorplan.odb    ea8d6769214b
    equal    3_place.odb        c74cb32e48ca
    equal    4_1_cts.odb        4a9915c15030
    equal    4_cts.odb          2e64f0591ec3
    equal    5_2_route.odb      b94b6aa9252f
    equal    5_route.odb        453fb49d9b1a
    equal    5_3_eco.odb        ac3b382facbe
    equal    6_final.odb        ee558591b165

and ``rebuilt`` of ``terek_dce`` found the twelve committed views of ``views/`` equal to the ones
built. The ECO branch (patched synthesis, ``make eco1-layout`` on this run's ``5_3_eco.odb``,
finishing and views) built the same files as the layout trial ``eco1_trial_05``, which ran the
same placement rule on a copy of ``route_19``'s database::

    equal    eco1.patch         5678ad2388be
    equal    eco1_base.odb      ac3b382facbe   (release 1.0.1's 5_3_eco.odb, copied)
    equal    5_3_eco.odb        934a6ebb6b02   (ECO folder)
    equal    6_final.odb        3c55c6243694
    equal    6_final.def        c673ce148658
    equal    6_final.v          0e8f999b3a4d   (also equal to eco1_trial_04's)

As in every ECO trial, routing attempts 1 and 2 stopped on DRT-1231 at the scan-enable pins of
``u_arbiter.window_address[1][25]`` and ``u_ctrl.job_scale[340]``, and attempt 3 routed with no
marker.

Times, from the files' dates::

    Step                                                   Ended       From start
    Synthesis (``1_synth.v``)                              08:25:12    0 h 01
    Placement (``3_place.odb``)                            08:37:24    0 h 13
    Clock tree (``4_cts.odb``)                             08:53:23    0 h 29
    Global route (``5_1_grt.odb``)                         09:10:01    0 h 46
    Detailed route (``5_2_route.odb``)                     09:41:00    1 h 17
    Route repair (``5_route.odb``)                         10:04:05    1 h 40
    Release 1.0.1's ECO stage (``5_3_eco.odb``)            10:06:37    1 h 42
    Release 1.0.1's GDS and views                          10:19:32    1 h 55
    ECO branch: patch, layout ECO, finish, views (2,148 s) 10:42:24    2 h 18
    Release 1.0.1's sign-off (command 1,381 s)             11:05:20    2 h 41
    Release 1.1's sign-off (command about 1,535 s)         11:43:52    3 h 19

Release 1.1's sign-off waited for the power-ratio simulations (2,305 s), which ran beside the
command. Memory in use on the machine peaked at 27.5 GB (10:11, the ECO's detailed route beside
release 1.0.1's finishing), sampled every 30 s. With ``--record`` the four faults planted only at
a release do not run, and ``faults`` took 126 s for release 1.1; with ``--release`` the whole
``faults`` check took 1,445 s for release 1.0.1 (``route_19``) and 2,695 to 5,472 s for release
1.1 (``eco1_trial_03`` and ``eco1_trial_04``).

Sign-off
========

Verdicts::

    SIGNOFF PASS terek_dce: 30 passed; not applicable: frozen, antenna, levels, record
    SIGNOFF FAIL terek_dce_eco1 (not signed off): 30 passed; failed: rebuilt; not applicable: antenna, levels, record

``record`` wrote ``runs/signoff.csv``: release 1.0.1's 19 rows unchanged, and 17 new rows of
``terek_dce_eco1``. Every own check passed for both: 12 of 12 and 11 of 11 (latency, SLVT,
crossing flops, floorplan targets, clock report, scan shift, four-state, timing models, cell
plan, power ratios).

Release 1.1's ``rebuilt`` failed 9 of its 12 items, as it had to in this run: ``views_eco1/`` of
commit ``23946ca`` held ``eco1_trial_04``'s views, and the new placement rule changes the three
timing models and the six hand-off SDC files (the abstract and the two implementation SDC files
were equal). This run gives the views to commit. They were copied from the run's
``build/terek_dce_eco1/views`` into the clone's ``views_eco1/`` at 11:16, after the check had
read the old ones, and ``signoff run signoff/terek_dce_eco1.toml --only rebuilt`` on the finished
build then passed 12 of 12. The release run judges them again.

Release 1.1's figures (sign-off command and own checks on its database):

- ``frozen`` 6 of 6 and ``goals`` 6 of 6: cells added 92 (at most 100), removed 29, moved 0 (at
  most 0), resized 0, nets routed again 317 (at most 330); pins, pin order, outline, placement
  and clock tree show no change other than the excepted ones.
- ``equiv`` 6 of 6 against the patched RTL's synthesized netlist, ``rtl`` 7 of 7, ``gatesim``
  24 of 24, ``bench``, ``coverage``, ``mutants`` (survivor 100, as in release 1.0), ``faults`` 5
  of 5 (the others are planted only at a release).
- Power 90.17 mW at TT on the workload; idle 12.8% and quarter load 36.2% of it (limits 15% and
  40%). Static IR drop: VDD 1.15%, VSS 2.20%.
- Port skew of ``clk`` 35.8 ps at SS (window 42.1 ps), mean ``clk`` arrival at the port registers
  at SS 313.1 ps (release 1.0.1: 313.0 ps; ``eco1_trial_04``: 316.0 ps).
- Scan chains of 1,230 flops (chains 0, 3, 4 and 7) and 1,229 (1, 2, 5 and 6), each shifted
  through by the scan-shift check.

Setup and hold from the ``slack`` checks of both configurations in this run, and the worst paths
through the ECO's new cells and registers from ``make eco1-paths`` (ps):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup 1.0.1
     - Setup 1.1
     - Setup 1.1, new paths
     - Hold 1.0.1
     - Hold 1.1
     - Hold 1.1, new paths
   * - func
     - SS
     - +12.8
     - +12.9
     - +113.0
     - +23.4
     - +24.1
     - +42.4
   * - func
     - TT
     - +92.6
     - +92.6
     - +339.7
     - +12.9
     - +12.9
     - +17.6
   * - func
     - FF
     - +133.7
     - +133.6
     - +468.7
     - +4.2
     - +2.8
     - +2.8
   * - shift
     - SS
     - +4,606.7
     - +4,606.6
     - +6,009.3
     - +23.4
     - +24.1
     - +42.4
   * - shift
     - TT
     - +4,695.7
     - +4,695.7
     - +6,273.7
     - +12.9
     - +12.9
     - +17.6
   * - shift
     - FF
     - +4,740.8
     - +4,740.7
     - +6,416.3
     - +4.2
     - +2.8
     - +2.8

Release 1.1's worst hold path at FF in both modes is a new one:
``u_requant.product[47]`` to the new register ``u_requant.round_high_ones`` (+2.8 ps, within the
8 ps hold uncertainty that the slack already counts). Its worst new setup path at SS ends at the
same register (from ``u_requant.product_shift[0]``); in shift mode the new paths run from
``u_apb.address_q`` to ``apb_prdata``. The worst path of every other row is a path of release
1.0.1's logic.

What is still open
==================

- The release run of release 1.1: ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` from a clean
  clone of the commit that holds these rows and views, which judges ``rebuilt``, ``record`` and
  the release faults of both configurations. From this run's times and the release faults' times
  above it should take about 4 h 40 min.
- The two DRT-1231 stops still cost about 14 min of the ECO branch, which runs beside release
  1.0.1's finishing and does not lengthen the run.

.. image:: img/route_20.png
   :width: 640
   :alt: New cells of the ECO in red over release 1.0.1's cells

New cells of the ECO (red) over release 1.0.1's placed cells, from this run's final DEF of the
ECO (``flow/terek_dce/eco1_image.py``).
