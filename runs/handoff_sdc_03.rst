=====================================================================
handoff_sdc_03: hand-off SDC of release 1.1 from its recorded run
=====================================================================

``runs/handoff_sdc_02.rst`` compared release 1.1's hand-off SDC files of the trial
``eco1_trial_04`` with the implementation's constraints. The recorded run ``route_20`` (commit
``23946ca``, whose ECO placement also keeps new cells off the clock tree's M4 and M5 wires) built
a new ECO database and new files, which ``views_eco1/`` now holds. This record repeats the
comparison on them.

What was run
============

``scripts/compare_handoff_sdc.sh`` (what ``make check-handoff-sdc`` calls), at 4 threads from a
clone of commit ``3cf0ad2`` (the script and its timing script unchanged since ``handoff_sdc_01``), with ``BUILD_DIR``
set to ``route_20``'s ECO folder and the views that ``make eco1-views`` had written there, beside
the run's sign-off of release 1.0.1. As before, each of the six sessions times the routed block at
one corner under the implementation's constraints in OpenROAD on ``6_final.odb`` and under the
hand-off file in a fresh OpenSTA session on ``6_final.v``, both with the corner's cell Liberty, the
SRAM views and ``6_final.spef``. Result::

    compare_handoff_sdc: PASS, every slack within 0.01 ps

Release 1.0.1's files are unchanged and were not compared again (``handoff_sdc_02``).

Reference registers
===================

Arrivals in ps at the register's ``CLK`` pin, from the files' headers (the same in both modes),
beside release 1.0.1's (``route_19``):

.. list-table::
   :header-rows: 1

   * - Release
     - Corner
     - ``clk`` reference
     - Late
     - Early
     - ``apb_pclk`` reference
     - Late
     - Early
   * - 1.0.1
     - SS
     - ``u_array.g_row[2].g_column[2].u_pe.drain_sum[1]``
     - 339.084
     - 286.871
     - ``u_apb.cfg_scale[355]``
     - 348.626
     - 305.026
   * - 1.1
     - SS
     - ``u_interp.g_slot[0].neighbor_pixel[123]``
     - 338.581
     - 287.620
     - ``u_apb.cfg_scale[317]``
     - 348.626
     - 305.083
   * - 1.0.1
     - TT
     - ``u_interp.g_slot[0].g_lane[4].sum[13]``
     - 249.580
     - 212.750
     - ``u_apb.cfg_scale[350]``
     - 257.273
     - 225.860
   * - 1.1
     - TT
     - ``u_interp.g_slot[0].g_lane[4].sum[13]``
     - 249.679
     - 212.845
     - ``u_apb.cfg_scale[354]``
     - 257.329
     - 225.896
   * - 1.0.1
     - FF
     - ``u_array.g_row[1].g_column[0].u_pe.drain_sum[21]``
     - 199.575
     - 171.800
     - ``u_apb.cfg_scale[38]``
     - 203.393
     - 179.191
   * - 1.1
     - FF
     - ``u_array.g_row[4].g_column[0].u_pe.drain_sum[13]``
     - 199.675
     - 171.812
     - ``u_apb.core_reset``
     - 203.449
     - 179.196

In ``eco1_trial_04`` the ``clk`` reference of 1.1 arrived 2.6 ps later at SS than 1.0.1's (late
341.641 ps); in ``route_20`` it lies within 0.5 ps of 1.0.1's at every corner, since no new net
runs beside the ``clk`` port net's M5 wire any more. The files still differ from 1.0.1's in their
port delays by these fractions of a picosecond and in the models of the ECO's new logic, so a
chip that moves from 1.0.1 to 1.1 takes the new files.

Release 1.1 (``route_20``)
==========================

Functional mode, in ps, as timed under the hand-off files; the last column is the largest
difference of the hand-off file's figures from the implementation's in that row:

=========  =========  ========  =========  ========  =========  =======  ==========
Group      SS setup   SS hold   TT setup   TT hold   FF setup   FF hold  Difference
=========  =========  ========  =========  ========  =========  =======  ==========
``fill``     +67.059   +44.747   +172.286   +26.301   +229.328  +18.212       0.001
``offs``     +28.809   +60.562   +170.320   +35.020   +246.859  +13.358       0.001
``out``      +15.258   +31.053    +92.567   +22.803   +133.616  +19.392       0.001
``rst_n``    +97.619   +63.508   +183.484   +30.789   +231.301  +14.368       0.001
``scan``    +117.339   +24.062   +185.637   +12.933   +222.321   +6.539       0.001
``apb``    +1478.370   +33.382  +1750.368   +15.971  +1901.327   +8.592       0.001
``irq``    +2133.879  +167.488  +2207.081  +110.090  +2246.848  +76.392       0.001
all paths    +12.857   +24.062    +92.567   +12.933   +133.616   +2.798       0.001
=========  =========  ========  =========  ========  =========  =======  ==========

Scan shift mode:

=========  =========  ========  =========  ========  =========  =======  ==========
Group      SS setup   SS hold   TT setup   TT hold   FF setup   FF hold  Difference
=========  =========  ========  =========  ========  =========  =======  ==========
``fill``   +6479.059   +44.747  +6584.286   +26.301  +6644.863  +18.212       0.001
``offs``   +6398.810   +60.562  +6540.319   +35.020  +6616.858  +13.358       0.001
``out``    +6511.258   +31.053  +6588.566   +22.803  +6629.616  +19.392       0.001
``rst_n``  +6593.619   +63.508  +6679.484   +30.789  +6727.301  +14.368       0.001
``scan``   +6578.193   +24.062  +6660.809   +12.933  +6703.198   +6.163       0.001
``apb``    +5978.369   +33.382  +6250.368   +15.971  +6401.328   +8.592       0.001
``irq``    +6633.879  +167.488  +6707.081  +110.090  +6746.848  +76.392       0.001
all paths  +4606.616   +24.062  +4695.674   +12.933  +4740.733   +2.798       0.001
=========  =========  ========  =========  ========  =========  =======  ==========

The differences of 0.001 ps come from rounding the delays in the files and the slacks to
0.001 ps. The rows of all paths equal the sign-off command's slack check of the database to the
0.1 ps that it reports.

What was not run
================

The files were read only in OpenSTA, which stands in for the chip team's timer. The comparison is
not part of ``make signoff``; the release run judges the files through ``rebuilt``.
