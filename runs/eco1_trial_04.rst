==================================================================
eco1_trial_04: new cells kept off the clock tree's wires, repeated
==================================================================

``eco1_trial_03`` found that the ECO's route had moved ``delaynet_49_clk``, a wire of the
``clk`` tree's delay chain that the patch does not touch, around an inverter placed under it.
This trial changes the apply step (``flow/terek_dce/eco1_apply.tcl``, commit ``ca121aa``) and
runs ``make eco1-layout`` again on the same base, then repeats it in another clone and judges
the result with ``make signoff-eco1 SIGNOFF_FLAGS=--release``.

Change
======

- Placement: every new cell keeps clear, by 0.25 um on either side, of the clock tree's wire
  shapes on M1 to M3 other than those of its leaf nets (19,203 shapes), as new flops already
  kept clear of the via stacks under the M9 straps. The leaf nets that new flops join are
  routed again in any case.
- Report: before the route the apply step writes the wiring of every clock net
  (``eco1_clock_wiring.txt``), and the last step names each clock net whose wiring the route
  changed.

Layout
======

``make eco1-layout THREADS=8 ECO1_LAYOUT_DIR=build/terek_dce_eco1_t4`` on the release 1.0.1
database of ``route_19`` (a copy of its build folder) and the patched synthesis of
``eco1_trial_02``. The patch is the same (92 cells made, 6 of them registers, 29 dead cells
removed, 232 nets touched), and so are the scan links and chain lengths (1,230 1,229 1,229 1,230
1,230 1,229 1,229 1,230). 19 of the 92 new cells were placed elsewhere than in trial 02;
``eco1_cell_12`` moved from x = 114.588 to 115.074 um, off the delay net's M3 wire. As before,
attempts 1 and 2 stopped on DRT-1231 at ``u_arbiter.window_address[1][25]/SE`` and
``u_ctrl.job_scale[340]/SE``, and attempt 3 (172 nets' wires removed, 2 of them for DRT-1231)
routed with no marker, peaking at 13.4 GB. The last step reported::

    eco1: clock nets whose wiring changed: 5 leaf nets (clknet_leaf_110_clk_regs
    clknet_leaf_30_apb_pclk clknet_leaf_69_clk_regs clknet_leaf_79_clk_regs
    clknet_leaf_81_clk_regs), 0 others ()

The stage took 30 min beside another sign-off run.

Repeat
======

A second clone of the same commit, with another build folder (a copy of the same release 1.0.1
build and patched synthesis), ran ``make eco1-layout THREADS=8`` in the default ECO folder. Its
logs equal the first run's but for times, and so do its results, byte for byte (SHA-256, first
16 hex digits):

=================  ================  ================
File               First run         Repeat
=================  ================  ================
``eco1.patch``     5678ad2388beaa99  5678ad2388beaa99
``5_3_eco.odb``    5f846a0cfe2b9ae9  5f846a0cfe2b9ae9
``6_final.odb``    af0b7f7b072c82f2  af0b7f7b072c82f2
``6_final.def``    5cc55e6d1f2623a2  5cc55e6d1f2623a2
``6_final.v``      0e8f999b3a4d3409  0e8f999b3a4d3409
=================  ================  ================

The GDS files differ in their date records only, as release 1.0's do. The repeat took 22 min.
``make eco1-views THREADS=8`` then wrote the views from it, and ``make eco1-handoff-views``
copied them into ``views_eco1/``: the LEF and the two implementation SDC files equal trial
02's, and the three timing models and six hand-off SDC files changed.

Sign-off
========

``make signoff-eco1 THREADS=8 SIGNOFF_FLAGS=--release`` in the repeat's clone (commit
``583c17b`` with the new ``views_eco1/`` in its working tree) gave ``SIGNOFF FAIL terek_dce_eco1
(not signed off): 31 passed; failed: record; not applicable: antenna, levels``, with ``faults 9
of 9 items passed, 5472 s`` and all eleven own checks passed. As in ``eco1_trial_03``, only
``record`` failed, for want of a recorded row. The command took 7,092 s, longer than trial 03's
4,626 s, because a CI run of the project shared the machine during its faults. Memory in use on the
machine reached 23 GB during the command's checks, with a hand-off SDC comparison beside them.

``frozen``: ``cells_added`` 92, ``cells_removed`` 29, ``cells_moved`` 0, ``cells_resized`` 0 and
``nets_rerouted`` 321 (trial 02: 311), against the goals of at most 0 moved, 100 added and 330
rerouted. Other figures: power 90.17 mW at TT on the workload, IR drop 2.20% at worst, port
skew 35.6 ps, clock skew 107.4 ps, mean ``clk`` arrival at SS 316.0 ps (trial 02: 316.0 ps,
release 1.0.1: 313.0 ps), 78,994 placed cells, 9,836 registers, ``drc`` clean.

Setup and hold from the ``slack`` check (ps), with trial 02's (``eco1_trial_03``) and release
1.0.1's (``route_19``):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup 1.0.1
     - Setup trial 02
     - Setup trial 04
     - Hold 1.0.1
     - Hold trial 02
     - Hold trial 04
   * - func
     - SS
     - +12.8
     - +12.9
     - +12.9
     - +23.4
     - +24.5
     - +25.0
   * - func
     - TT
     - +92.6
     - +92.7
     - +92.5
     - +12.9
     - +13.9
     - +13.8
   * - func
     - FF
     - +133.7
     - +133.5
     - +133.6
     - +4.2
     - +3.7
     - +3.9
   * - shift
     - SS
     - +4,606.7
     - +4,609.4
     - +4,609.7
     - +23.4
     - +24.5
     - +25.0
   * - shift
     - TT
     - +4,695.7
     - +4,697.7
     - +4,697.8
     - +12.9
     - +13.9
     - +13.8
   * - shift
     - FF
     - +4,740.8
     - +4,742.2
     - +4,742.3
     - +4.2
     - +3.7
     - +3.9

The paths behind these figures were not reported one by one in this run.

What is still open
==================

The mean ``clk`` arrival still moves: the ``clk`` port net couples 1.29 fF to the new net
``eco1_net_89``, whose M5 segment lies on the next track over 11.9 um, and the root buffer
``clkbuf_0_clk`` is 1.78 ps slower (``eco1_trial_03``). ``eco1_trial_05`` tried the keep-out on
M4 and M5 as well. The two DRT-1231 stops still cost
about 14 min of each run.

.. image:: img/eco1_trial_04.png
   :width: 640
   :alt: New cells of the ECO in red over release 1.0.1's cells

New cells of the ECO (red) over release 1.0.1's placed cells, from the repeat's final DEF
(``flow/terek_dce/eco1_image.py``).
