=======================================================================================
eco1_trial_07: release 1.1 with the reset mends, hold buffer and threshold swaps
=======================================================================================

This run lays out release 1.1 with the mends of ``eco/rtl_reset.patch`` and the constraints of
``eco/constraints.patch`` again, after eco1_trial_06 missed setup at SS and hold in both modes.
Its build was then judged by the whole sign-off with ``--record`` (section "Recorded sign-off").

What was run
============

The clone ``/work/b15`` of eco1_trial_06, whose build folder under ``/var/cache`` still held
release 1.0.1's build of that trial (``5_3_eco.odb`` ac3b382facbe, equal to ``route_19``), on the
same machine (AMD EPYC, family 23, model 1, 15 cores, 47 GB), brought to ``57b9d00``:

- ``make eco1-layout THREADS=8``, 06:14 to 07:22, beside a CI run at THREADS=4. Make found
  release 1.0.1's stages and the patched synthesis up to date by their content stamps and ran
  the ECO from the patch on. A first try of ``4ef049d`` stopped in the new timing step, which
  reads the shift constraints through release 1.0.1's timing library; ``57b9d00`` gives the step
  its own copy (below), and make went on from the routed database.
- ``signoff run signoff/terek_dce_eco1.toml --only frozen,slack -j 4 --out
  build/signoff/eco1-trial07``, beside ``make eco1-views THREADS=8``.
- ``make eco1-handoff-views`` (committed in ``f780d93``), then ``make signoff-eco1 THREADS=8
  SIGNOFF_FLAGS=--record`` on ``f780d93``.

Changes since eco1_trial_06
===========================

- A new load of an input port joins the port's 1.0 loads behind the buffers that the port drives
  alone. The mended APB handshake read ``apb_presetn`` ahead of its three hold buffers and its
  input buffer (-10.7 ps at FF); it now reads the input buffer's output.
- The 48 APB registers whose scan enables hang on the net of ``scan_en``'s input buffer move
  behind a hold buffer of their own (``eco1_hold_scan_en``, BUFx2 of the R flavor, at their
  centre). Only that net missed: the APB registers behind the tree's next buffers passed by
  38.9 ps or more at FF, the clk registers on the net by 29 ps. A first version buffered the APB
  scan enables of every net of the tree (34 buffers) and was stopped before routing.
- Release 1.0.1's timing ECO (``flow/terek_dce/eco.tcl``, unchanged) runs on the routed ECO
  database with release 1.1's constraints: cells on paths that miss setup at SS move one
  threshold flavor faster, cells on paths that miss hold one flavor slower, each swap kept only
  while the other check keeps its level; footprint, pins and wires stay as they are. The route's
  last step now writes ``5_route.odb`` and this step ``5_3_eco.odb`` in the ECO folder.
  Release 1.0.1's timing library frees ``scan_en`` and ``test_mode`` in the shift constraints by
  removing both lines of case analysis and stops where one is missing, so the step reads a copy
  of 1.1's shift SDC with the ``scan_en`` line added for the library to remove
  (``timing_shift.sdc``, written by ``flow/eco1_layout.mk``).

Layout
======

The stage made 141 cells (133 gates, 7 registers, the hold buffer), removed 65 dead 1.0 cells,
moved no 1.0 cell and touched 383 nets. As in every ECO trial, attempts 1 and 2 stopped on
DRT-1231 at the scan-enable pins of ``u_arbiter.window_address[1][25]`` and
``u_ctrl.job_scale[340]``; attempt 3 routed with no marker (12 min 55 s, peak 14.3 GB). Chains:
1,230 flops in chains 0, 3, 4, 5 and 7, 1,229 in chains 1, 2 and 6. Seven leaf nets of the clock
tree changed their wiring (the new registers' leaves), no other clock net.

The timing step (``build/terek_dce_eco1/logs/5_3_eco.log``), with the flow's extraction::

    routed: setup -26.5 ps at SS, hold 1.9 ps at FF
    eco round 0: 62 cells faster, 1 slower, setup 12.9 ps at SS, hold 3.4 ps at FF
    eco round 1: 0 cells faster, 0 slower, setup 12.9 ps at SS, hold 3.4 ps at FF

The 62 setup swaps are 48 R to L and 14 L to SL on the paths into and out of the feature banks;
the hold swap is ``place12860`` (BUFx2, L to R). Files (SHA-256, first 12 digits)::

    eco1.patch     ad634c911a52   (equal to eco1_trial_06's)
    5_route.odb    21b686d92522   (ECO folder)
    5_3_eco.odb    e11fa64d6e4c
    6_final.odb    d1e604f3abb2
    6_final.def    b6ae2c46160e
    6_final.v      2333189b0549

.. image:: img/eco1_trial_07.png
   :width: 640

The new cells (red) lie around ``u_ctrl`` and ``u_apb`` in the west half and around the
requantizer in the east, drawn from the final DEF by ``flow/terek_dce/eco1_image.py``; the
swapped cells keep their places and are not drawn.

Frozen and slack
================

``frozen`` passed (6 of 6 items; placement allowing the 65 removed cells, the clock tree the 7 new
registers): 141 cells added, 65 removed, 63 resized (the swaps), 0 moved, 470 nets routed again.
These figures set the new ECO goals of ``signoff/terek_dce_eco1.toml`` (at most 150 added, 500
nets, 70 resized, 0 moved), derived as the earlier bounds were from their trials: room for a hold
repair of 8 buffers and their nets, about 5% more nets and about 10% more swaps. The goals of the
ECO without the mends (100 cells, 330 nets) are exceeded by the mends' 49 cells and their nets.

``slack`` passed, 36 of 36 items:

.. list-table::
   :header-rows: 1
   :widths: 12 10 20 20 19 19

   * - Mode
     - Corner
     - Setup, eco1_trial_06
     - Setup, this run
     - Hold, eco1_trial_06
     - Hold, this run
   * - func
     - SS
     - -26.5 ps
     - +12.9 ps
     - -9.3 ps
     - +23.6 ps
   * - func
     - TT
     - +92.5 ps
     - +92.5 ps
     - -10.8 ps
     - +13.0 ps
   * - func
     - FF
     - +133.5 ps
     - +133.5 ps
     - -10.7 ps
     - +3.4 ps
   * - shift
     - SS
     - +4,549.6 ps
     - +4,596.0 ps
     - -13.1 ps
     - +23.6 ps
   * - shift
     - TT
     - +4,695.6 ps
     - +4,695.5 ps
     - -15.9 ps
     - +13.0 ps
   * - shift
     - FF
     - +4,740.7 ps
     - +4,740.6 ps
     - -15.6 ps
     - +3.4 ps

Figures at SS and FF, and every path through a macro, are estimates, since the macros have a
typical view only. The worst setup path at SS is in the array
(``u_pe.product[0]`` to ``u_pe.accumulator[31]`` of row 6, column 2), as in ``route_20``.

Worst paths through the macros (``func``, from the ``slack`` check's tables):

- SS setup: ``u_featbuf.read_select_bank[3]`` to ``wd_in[20]`` of feature bank 3, +16.0 ps;
  bank 1's ``rd_out[26]`` to ``u_interp.g_slot[0].neighbor_pixel[218]``, +25.5 ps. The chip
  enables from ``u_featbuf.read_select`` that missed by 26.5 ps now pass by 68.1 ps or more.
- SS hold: ``u_rob.im2col_wr_data[19]`` into the im2col buffer, +33.8 ps.
- FF setup: bank 1's ``rd_out[26]`` to ``neighbor_pixel[218]``, +358.4 ps.
- FF hold: ``u_array.weight_low_half[109]`` into the weight buffer, +3.4 ps (the block's worst
  hold).

The new paths: from ``apb_presetn`` the worst hold is now ``u_apb.reset_port_n``, +16.4 ps at FF,
as in release 1.0.1, and ``u_apb.pending`` passes by more; the worst hold from ``scan_en`` in
shift mode is ``u_ctrl.job_scale[256]``'s scan enable, +9.7 ps at FF (eco1_trial_06: +29.0 ps),
since the input buffer now drives 48 pins fewer; the APB scan enables pass by 16.4 ps or more.

Recorded sign-off
=================

``make signoff-eco1 THREADS=8 SIGNOFF_FLAGS=--record`` on ``f780d93`` (07:39 to 08:57, the
sign-off command 4,694 s beside the own checks) failed; its rows in ``runs/signoff.csv`` were not
kept::

    SIGNOFF FAIL terek_dce_eco1 (not signed off): 27 passed; failed: gatesim, equiv, rtl, electrical; not applicable: antenna, levels, record

- ``equiv``: ``u_ctrl.state[0]``'s next state differs from the patched netlist's. The reset mends
  put the core's ready level into the take, so the state's cone reads ``u_ctrl.core_ready`` beside
  the eleven inputs of release 1.0's. The patch compares such cones by random vectors, which
  missed the narrow condition (idle, request seen, armed, spacing done, ready low), and kept
  1.0's next state: the core still left idle on a request while its ready level was low. The
  patch took every other changed endpoint of the mends, and ``eco1_trial_06``'s layout, which
  ``equiv`` never judged, had the same fault.
- ``gatesim``: ``core_reset`` failed on the final netlist at every seed: a WLOAD written right
  after a one-cycle core reset was refused with ``apb_pslverr`` and then run, and the next write
  waited for ``apb_pready`` in vain, the fault 1 that the mend removes in RTL.
- ``rtl``: 1,067 registers and 48 macro inputs differ from the RTL in the random runs, which
  diverge once ``u_ctrl.state`` does (the first named).
- ``electrical``: the new hold buffer (BUFx2) slews 455 ps at SS into the 48 scan enables that
  it drives, over the limit of 320 ps (49 pins, in both modes).
- Own checks: 10 passed (latency, SLVT, crossing flops, floorplan targets, clock report, scan
  shift, four-state on the routed netlist of release 1.1 in 143 s, timing models, power ratios,
  and the sign-off command's own steps aside), ``cell_plan`` failed: it knew no kind for the name
  ``eco1_hold_scan_en``.
- Passed among others: ``frozen``, ``slack`` as above, ``goals`` (7 of 7 against the bounds
  derived above), ``rebuilt`` (12 of 12, the views committed in ``f780d93``), ``lvs``, ``drc``,
  ``power`` (90.17 mW), ``ir``, ``bench`` (16 of 16), ``coverage``, ``mutants`` and ``faults``
  (5 of 5; the four planted only at a release were not run).

The next layout (``eco1_trial_08``) takes the mends of ``c0666f4``: the patch tries a cone on
every value of its inputs where one netlist's cone reads the other's inputs and more (at most 12),
which adds exactly ``u_ctrl.state[0]`` and two gates; the hold buffer is a BUFx4 (in a trial
timing of this build with its SS, TT and FF parasitics: about 245 ps of slew at SS and 35 ps of
hold at FF); and ``scripts/cell_plan.py`` counts the ECO's hold buffers with the flow's.
