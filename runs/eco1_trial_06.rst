=============================================================================
eco1_trial_06: layout of release 1.1 with the reset mends and new constraints
=============================================================================

This trial lays out release 1.1 with the mends of ``eco/rtl_reset.patch`` and judges it with
``eco/constraints.patch``, which times ``scan_en`` in shift mode and derates the SRAM macros per
corner. It is a layout trial, not a recorded run: ``frozen`` and ``slack`` were run alone.

What was run
============

A clean clone of ``aeb4f7a`` (``/work/b15``) on a new machine (AMD EPYC, family 23, model 1, 15
cores, 47 GB), with an empty build folder under ``/var/cache``, ran ``make eco THREADS=8`` from
23:42 to 02:56. Release 1.0.1's databases came out byte for byte equal to ``route_19`` and
``route_20`` (SHA-256, first 12 digits)::

    equal    1_synth.v          e95d30ddf407
    equal    5_route.odb        453fb49d9b1a
    equal    5_3_eco.odb        ac3b382facbe

The clone was then brought to ``f4a7fd5`` and ``make eco1-views THREADS=8`` built the ECO branch.
Two of its first attempts stopped on flow faults that later commits mend: the change of
``flow/lib/timing.tcl``, which the clock-tree stage hashes, started release 1.0.1's clock tree
again (stopped after two minutes, the file restored in ``b6a41db`` and the stage's stamp with it),
and a views make that overrode ``FUNC_SDC`` reached release 1.0.1's global placement through the
ECO's start database (stopped at its first step, ``f4a7fd5`` gives the views their own
variables). No database of release 1.0.1 was written by either. Then
``signoff run signoff/terek_dce_eco1.toml --only frozen,slack -j 6`` ran on the ECO's
``6_final.odb`` (frozen exceptions of ``60e4e3b``), beside the views.

Layout
======

``eco1_patch``: 7 registers added (the six of the SATURATED bit and ``u_apb.ready_watch``), 133
gates copied, no new clock gate. The stage made 140 cells, removed 65 dead 1.0 cells, moved no 1.0
cell and touched 345 nets. As in every ECO trial, attempts 1 and 2 stopped on DRT-1231 at the
scan-enable pins of ``u_arbiter.window_address[1][25]`` and ``u_ctrl.job_scale[340]``; attempt 3
routed with no marker (11 min 37 s, peak 13.9 GB). Chains: 1,230 flops in chains 0, 3, 4, 5 and 7,
1,229 in chains 1, 2 and 6. Eight leaf nets of the clock tree changed their wiring (the new
registers' leaves). ::

    eco1.patch     ad634c911a52
    5_3_eco.odb    4ded488af0c0   (ECO folder)
    6_final.odb    918e13c9ecf3
    6_final.def    d4daa7d6f8d7
    6_final.v      1c3a318780df

.. image:: img/eco1_trial_06.png
   :width: 640

The new cells (red) lie around ``u_ctrl`` and ``u_apb`` in the west half and around the
requantizer in the east, drawn from the final DEF by ``flow/terek_dce/eco1_image.py``.

Results
=======

``frozen`` passed (6 of 6 items, placement allowing the 65 removed cells, the clock tree the 7 new
registers). Its figures exceed the ECO goals of the configuration, which were derived for the ECO
without the mends: 140 cells added (goal at most 100), 65 removed, 0 moved (at most 0), 0 resized,
472 nets routed again (at most 330).

``slack`` failed, 29 of 36 items passed::

    fail setup/func/SS: -0.026483 ns, u_featbuf.read_select/QN to u_featbuf.g_bank[3].u_bank.u_macro/ce_in; 14 of 20733 endpoints miss, by 0.1933 ns in all
    fail hold/func/SS: -0.0093 ns, apb_presetn to u_apb.pending/D; 1 of 20139 endpoints miss
    fail hold/func/TT: -0.010785 ns, apb_presetn to u_apb.pending/D; 1 of 20139 endpoints miss
    fail hold/func/FF: -0.010696 ns, apb_presetn to u_apb.pending/D; 1 of 20139 endpoints miss
    fail hold/shift/SS: -0.013101 ns, scan_en to u_apb.wdata_q[8]/SE; 27 of 30692 endpoints miss, by 0.183 ns in all
    fail hold/shift/TT: -0.015889 ns, scan_en to u_apb.wdata_q[8]/SE; 29 of 30692 endpoints miss, by 0.248 ns in all
    fail hold/shift/FF: -0.015552 ns, scan_en to u_apb.wdata_q[8]/SE; 27 of 30692 endpoints miss, by 0.2215 ns in all

.. list-table::
   :header-rows: 1
   :widths: 12 10 20 20 19 19

   * - Mode
     - Corner
     - Setup, route_20
     - Setup, this trial
     - Hold, route_20
     - Hold, this trial
   * - func
     - SS
     - +12.9 ps
     - -26.5 ps
     - +24.1 ps
     - -9.3 ps
   * - func
     - TT
     - +92.6 ps
     - +92.5 ps
     - +12.9 ps
     - -10.8 ps
   * - func
     - FF
     - +133.6 ps
     - +133.5 ps
     - +2.8 ps
     - -10.7 ps
   * - shift
     - SS
     - +4,606.6 ps
     - +4,549.6 ps
     - +24.1 ps
     - -13.1 ps
   * - shift
     - TT
     - +4,695.7 ps
     - +4,695.6 ps
     - +12.9 ps
     - -15.9 ps
   * - shift
     - FF
     - +4,740.7 ps
     - +4,740.7 ps
     - +2.8 ps
     - -15.6 ps

Figures at SS and FF, and every path through a macro, are estimates, since the macros have a
typical view only.

Worst paths through the macros:

- SS setup: ``u_featbuf.read_select`` to the chip enable of feature banks 3 and 2, -26.5,
  -23.1 and -20.1 ps. Under the derived SS derates the macros' setup check is 95 ps in place of
  50 ps, and these paths had some 20 ps to spare under the flat 10%.
- FF hold: ``u_rob.im2col_wr_data[1]`` into the im2col buffer, +1.9 ps, and
  ``u_array.weight_low_half[109]`` into the weight buffer, +3.4 ps, against a hold check of
  57.5 ps (1.15 times 50 ps).
- SS hold: ``u_rob.im2col_wr_data[1]`` into the im2col buffer, +28.7 ps, against 95 ps.

Causes
======

- The SS setup misses are the derived SRAM setup derate (1.90) on the bank chip enables, whose
  paths from ``read_select`` leave about 20 ps under the flat 10%. Meeting them needs a faster
  enable path (a copy of ``read_select`` per bank half, or a new placement), which an ECO that
  keeps every 1.0 cell in place cannot give.
- The functional hold miss is new with the mend of the APB handshake: ``apb_presetn`` now reaches
  ``u_apb.pending`` through one gate, and with an input delay of 0 it arrives before the clock of
  that register. It needs a hold buffer on that input, which the ECO stage does not insert.
- The shift hold misses are on ``scan_en``, which releases 1.0 and 1.0.1 timed in no mode: with
  its 0 ns minimum input delay it reaches the scan enables of 27 to 29 APB registers before their
  clock. These registers, their clock and the ``scan_en`` tree are the same in release 1.0.1's
  layout, so the same misses are expected there, where no check times ``scan_en``; release
  1.0.1 was not timed with the new constraints here.

Not run
=======

The other checks of the configuration, the hand-off views' comparison and ``make eco1-paths``. The
views were still building when this record was written. No view of this trial is committed.
