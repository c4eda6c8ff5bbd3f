=====================================================================
route_21: release run of release 1.1
=====================================================================

``route_21`` is the release run of release 1.1, not finished at this record: ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``
in a fresh clone of commit ``077d8cf`` (``/work/rel``) beside the locked limits, on the AMD EPYC of
family 23, model 1 (15 cores, 47 GB) with the tools, kit and glibc of ``eco1_trial_09``
(``toolchain.txt``), a stack limit of 8,192 KiB. It started at 23:49 on 24 December and had
not ended at 05:25 on 25 December, when this record was written (below).

The build folder was not empty. Release 1.0.1's stages up to its ``5_3_eco.odb`` had been built
from an empty build folder by ``make eco THREADS=8`` in a clean clone of commit ``8650905``
(about 4 h, beside other runs), and a copy of that folder was the run's build folder. Make found
those stages up to date by their content stamps: commits ``8650905`` to ``077d8cf`` change none of
their inputs (flow scripts, constraints, RTL, kit files and thread count). Every later stage, the
whole ECO branch, both releases' views and both sign-offs were built or run at ``077d8cf`` in
this run.

Build
=====

Release 1.0.1's files equal those of ``route_15`` to ``route_19`` (SHA-256, first 12 digits)::

    1_synth.v          e95d30ddf407   (built at 8650905)
    5_3_eco.odb        ac3b382facbe   (built at 8650905)
    6_final.odb        ee558591b165
    6_final.def        8a84b54d6b95
    6_final.v          c45ae237ef46

and its twelve views equal those committed in ``views/``. The ECO branch (patched synthesis, the
layout ECO on this build's ``5_3_eco.odb``, its timing step, finishing and views) built every
file equal to ``eco1_trial_09``'s, so the ECO stage with its timing step repeats byte for byte::

    eco1-synth/1_synth.v  db8c42bc9135
    eco1.patch            e2aa9d493cfc
    eco1_base.odb         ac3b382facbe   (release 1.0.1's 5_3_eco.odb, copied)
    5_route.odb           46a748fc8452   (ECO folder, after the netlist change and routing)
    5_3_eco.odb           8604b0a4798b   (after the timing step)
    6_final.odb           17d7fd661b68
    6_final.def           31888735d2e1
    6_final.v             be8685456b7a

Routing attempts 1 and 2 stopped on DRT-1231 at the scan-enable pins of
``u_arbiter.window_address[1][25]`` and ``u_ctrl.job_scale[340]``, as in every ECO run, and
attempt 3 routed with no marker. The timing step (``logs/5_3_eco.log``)::

    routed: setup -26.4 ps at SS, hold 1.9 ps at FF
    eco round 0: 62 cells faster, 1 slower, setup 12.9 ps at SS, hold 3.4 ps at FF
    eco round 1: 0 cells faster, 0 slower, setup 12.9 ps at SS, hold 3.4 ps at FF

Times::

    Step                                                   Ended       From start
    Release 1.0.1's final database (6_final.odb)           23:56:53    0 h 07
    Release 1.0.1's GDS and views                          00:20:12    0 h 31
    ECO branch: patch, layout ECO, finish, views (5,076 s) 01:14       1 h 25
    Release 1.0.1's sign-off (command 6,378 s)             02:59       3 h 10
    Release 1.1's own checks (power ratios 5,380 s)        04:29       4 h 40
    Release 1.1's sign-off command                         not ended at 05:25

Beside the run: the hand-off SDC comparison of ``runs/handoff_sdc_04.rst`` (2 threads, 23:49 to
00:27), three scratch bench builds and their runs (``runs/reset_probes_01.rst``, 23:51 to 02:12),
a CI run of ``9985fd1`` (4 threads, 00:52 to 02:30) and the macro path probe below (02:40, a few
minutes). They lengthened the ECO branch and release 1.0.1's sign-off.

Release 1.0.1's sign-off
========================

::

    SIGNOFF PASS terek_dce: 31 passed; not applicable: frozen, antenna, levels

``rebuilt`` 12 of 12, ``faults`` 9 of 9 (the four ``--release`` ones among them, 2,866 s),
``record`` 19 of 19; all twelve own checks passed. Setup func SS +12.8, TT +92.6, FF +133.7 ps;
hold SS +23.4, TT +12.9, FF +4.2 ps in both modes; IR VDD 1.15%, VSS 2.20% at 90.15 mW; 78,931
cells. These equal ``route_19``'s.

Release 1.1's sign-off
======================

Release 1.1's sign-off started at 03:00 (``make signoff-eco1`` within the run, with
``--release``). The eleven own checks beside the sign-off command all passed: latency 14 cycles, SLVT 12.40% synthesized and 9.70%
routed, crossing flops, floorplan targets, clock report, scan shift through all eight chains,
four-state on the routed netlist in its eight one-cycle reset cases, timing models, cell plan,
and power ratios (idle 12.8% and quarter load 36.2% of 37.13 mW, 5,380 s). The sign-off command
(``signoff run signoff/terek_dce_eco1.toml --release``) had written the folders of its other
checks and was in its planted faults, compiling the power bench of the fault ``interp_gates_on``,
when this record was written at 05:25; it reports its checks only at its end, and the session's
landing time came before that. Release 1.1 is therefore not signed off by this run, and its verdict is still
to come.

Worst paths through the SRAM macros in ``func`` (estimates, under the derived derates), from an
OpenROAD session per corner on ``eco1_trial_09``'s database, which equals this run's, with release
1.1's constraints, in the way of ``scripts/eco1_paths.tcl`` with the searches ``-to`` the macros'
data, address and enable pins and ``-through`` their outputs (a probe outside the repository):

- SS setup: ``u_featbuf.read_select_bank[3]`` to ``wd_in[20]`` of feature bank 3, +16.1 ps; bank
  1's ``rd_out[26]`` to ``u_interp.g_slot[0].neighbor_pixel[218]``, +25.5 ps.
- SS hold: ``u_rob.im2col_wr_data[19]`` into the im2col buffer's ``wdata_in[19]``, +33.8 ps; out
  of a macro, im2col ``rdata_out[59]`` to ``u_array.g_row_feed[3].row_data[59]``, +118.1 ps.
- FF setup: bank 1's ``rd_out[26]`` to ``neighbor_pixel[218]``, +358.4 ps; into a macro,
  ``u_featbuf.read_select_load[1]`` to the weight buffer's ``wd_in[236]``, +362.4 ps.
- FF hold: ``u_array.weight_low_half[109]`` into the weight buffer's ``wd_in[109]``, +3.4 ps (the
  block's worst hold); out of a macro, +61.3 ps.

.. image:: img/route_21.png
   :width: 640
   :alt: New cells of the ECO in red over release 1.0.1's cells

New cells of the ECO (red) over release 1.0.1's placed cells, from this run's final DEF of the
ECO (``flow/terek_dce/eco1_image.py``); the picture equals ``eco1_trial_09``'s byte for byte.
