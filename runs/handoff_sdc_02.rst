=================================================================================
handoff_sdc_02: hand-off SDC of releases 1.0.1 and 1.1 against the implementation
=================================================================================

``runs/handoff_sdc_01.rst`` compared the plain hand-off SDC files with the implementation's
constraints on release 1.0's database (``route_11``). Release 1.0.1 changed the route, and with
it the files committed in ``views/``, and release 1.1 has its own in ``views_eco1/``. This record
repeats the comparison on both.

What was run
============

``scripts/compare_handoff_sdc.sh`` (what ``make check-handoff-sdc`` calls) on two build folders,
at 4 threads, on commits ``4539a65`` (release 1.0.1, ``eco1_trial_02``) and ``583c17b`` (``eco1_trial_04``) of
the flow:

- release 1.0.1: a copy of ``route_19``'s build folder (the release run of 1.0.1), whose views
  equal those committed in ``views/``;
- release 1.1: the ECO database of ``eco1_trial_04``'s repeat, made on a copy of ``route_19``'s
  database, with its views written by ``make eco1-views`` (``make views
  VIEWS_BUILD=build/terek_dce_eco1``). Those are the files committed in ``views_eco1/``. The
  same comparison on ``eco1_trial_02``'s database, whose files were committed before, also
  passed.

Each of the twelve sessions per release times the routed block at one corner twice: under the
implementation's constraints in OpenROAD on ``6_final.odb``, and under the hand-off file in a
fresh OpenSTA session on ``6_final.v``, both with the cell Liberty of the corner, the SRAM views
and ``6_final.spef``. The script was called directly with ``BUILD_DIR`` set to each folder: a
first attempt through ``make check-handoff-sdc VIEWS_BUILD=build/terek_dce_eco1 THREADS=4`` made
make rebuild release 1.0's stages in the copied folder, since their stamps hold the thread count
of the build (8); it was stopped and the folder copied again. Both comparisons passed::

    compare_handoff_sdc: PASS, every slack within 0.01 ps

The bad input of ``handoff_sdc_01`` (swapped ``-max`` and ``-min`` arrivals) was not planted
again; the script is unchanged since then.

Reference registers
===================

The generator takes, per corner, the register whose clock arrival lies nearest the mean, as
the sign-off command's ``at_mean_arrival`` does. Arrivals in ps at the register's ``CLK`` pin,
from the files' headers (the same in both modes):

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
   * - 1.0.1
     - TT
     - ``u_interp.g_slot[0].g_lane[4].sum[13]``
     - 249.580
     - 212.750
     - ``u_apb.cfg_scale[350]``
     - 257.273
     - 225.860
   * - 1.0.1
     - FF
     - ``u_array.g_row[1].g_column[0].u_pe.drain_sum[21]``
     - 199.575
     - 171.800
     - ``u_apb.cfg_scale[38]``
     - 203.393
     - 179.191
   * - 1.1
     - SS
     - ``u_interp.g_slot[1].neighbor_pixel[79]``
     - 341.641
     - 290.360
     - ``u_apb.cfg_scale[317]``
     - 348.594
     - 305.047
   * - 1.1
     - TT
     - ``u_array.g_row[5].g_column[1].u_pe.accumulator[25]``
     - 251.848
     - 214.669
     - ``u_apb.cfg_scale[354]``
     - 257.306
     - 225.877
   * - 1.1
     - FF
     - ``u_array.g_row[0].g_column[1].u_pe.drain_sum[25]``
     - 201.220
     - 173.237
     - ``u_apb.cfg_scale[338]``
     - 203.427
     - 179.182

The ``clk`` reference of 1.1 arrives 2.6 ps later at SS than that of 1.0.1 (late 341.641
against 339.084 ps), as the sign-off command's mean ``clk`` arrival moved with the ECO: the
``clk`` port net couples to a new net of the patch and the root buffer is about 1.8 ps slower
(``runs/eco1_trial_03.rst``). So release 1.1's port budgets count from a later point than
1.0.1's, and the hand-off files of the two releases differ in every port delay; a chip team
that moves from 1.0.1 to 1.1 takes the new files.

Release 1.0.1 (``route_19``)
============================

Functional mode, in ps; the last column is the largest difference of the hand-off file's
figures from the implementation's in that row:

=========  =========  ========  =========  ========  =========  =======  ==========
Group      SS setup   SS hold   TT setup   TT hold   FF setup   FF hold  Difference
=========  =========  ========  =========  ========  =========  =======  ==========
``fill``     +68.127   +44.148   +172.495   +26.305   +229.364  +18.269       0.000
``offs``     +28.080   +59.968   +170.261   +35.025   +246.925  +13.415       0.001
``out``      +14.674   +33.926    +92.609   +25.330   +133.688  +22.074       0.001
``rst_n``    +96.999   +63.214   +183.449   +30.971   +231.396  +14.667       0.001
``scan``    +117.681   +23.395   +186.204   +12.869   +222.825   +6.525       0.001
``apb``    +1490.968   +31.567  +1764.217   +14.650  +1910.078   +7.634       0.001
``irq``    +2136.350  +167.850  +2206.776  +109.940  +2246.637  +75.478       0.001
all paths    +12.793   +23.395    +92.609   +12.869   +133.688   +4.193       0.001
=========  =========  ========  =========  ========  =========  =======  ==========

Scan shift mode:

=========  =========  ========  =========  ========  =========  =======  ==========
Group      SS setup   SS hold   TT setup   TT hold   FF setup   FF hold  Difference
=========  =========  ========  =========  ========  =========  =======  ==========
``fill``   +6480.127   +44.148  +6584.494   +26.305  +6644.922  +18.269       0.001
``offs``   +6398.080   +59.968  +6540.262   +35.025  +6616.926  +13.415       0.001
``out``    +6510.674   +33.926  +6588.610   +25.330  +6629.688  +22.074       0.000
``rst_n``  +6593.000   +63.214  +6679.450   +30.971  +6727.397  +14.667       0.001
``scan``   +6578.850   +23.395  +6660.801   +12.869  +6703.167   +5.464       0.001
``apb``    +5990.967   +31.567  +6264.217   +14.650  +6410.078   +7.634       0.001
``irq``    +6636.350  +167.850  +6706.776  +109.940  +6746.637  +75.478       0.001
all paths  +4606.690   +23.395  +4695.748   +12.869  +4740.829   +4.193       0.001
=========  =========  ========  =========  ========  =========  =======  ==========

Release 1.1 (``eco1_trial_04``'s database)
==========================================

Functional mode:

=========  =========  ========  =========  ========  =========  =======  ==========
Group      SS setup   SS hold   TT setup   TT hold   FF setup   FF hold  Difference
=========  =========  ========  =========  ========  =========  =======  ==========
``fill``     +68.387   +44.366   +173.545   +25.966   +229.304  +17.955       0.001
``offs``     +27.453   +61.544   +169.043   +34.685   +245.726  +13.101       0.001
``out``      +15.130   +32.051    +92.489   +23.709   +133.603  +20.355       0.001
``rst_n``    +96.187   +64.483   +182.167   +31.731   +230.147  +15.347       0.000
``scan``    +117.811   +25.045   +185.978   +13.829   +222.687   +7.497       0.001
``apb``    +1474.481   +33.748  +1749.716   +16.239  +1900.953   +8.627       0.001
``irq``    +2133.267  +167.584  +2206.953  +110.164  +2246.753  +76.517       0.001
all paths    +12.867   +25.045    +92.489   +13.829   +133.603   +3.855       0.001
=========  =========  ========  =========  ========  =========  =======  ==========

Scan shift mode:

=========  =========  ========  =========  ========  =========  =======  ==========
Group      SS setup   SS hold   TT setup   TT hold   FF setup   FF hold  Difference
=========  =========  ========  =========  ========  =========  =======  ==========
``fill``   +6480.386   +44.366  +6585.545   +25.966  +6645.955  +17.955       0.001
``offs``   +6397.454   +61.544  +6539.043   +34.685  +6615.726  +13.101       0.001
``out``    +6511.129   +32.051  +6588.488   +23.709  +6629.603  +20.355       0.001
``rst_n``  +6592.188   +64.483  +6678.167   +31.731  +6726.147  +15.347       0.000
``scan``   +6579.496   +25.045  +6662.051   +13.829  +6703.062   +7.497       0.001
``apb``    +5974.480   +33.748  +6249.715   +16.239  +6400.953   +8.627       0.000
``irq``    +6633.267  +167.584  +6706.953  +110.164  +6746.753  +76.517       0.001
all paths  +4609.672   +25.045  +4697.848   +13.829  +4742.326   +3.855       0.001
=========  =========  ========  =========  ========  =========  =======  ==========

The differences of 0.001 ps come from rounding the delays in the files and the slacks to
0.001 ps. The rows of all paths equal the sign-off command's slack check of each database to
the 0.1 ps that it reports (``route_19``: +12.8, +92.6 and +133.7 ps setup, +23.4, +12.9 and
+4.2 ps hold in ``func``; ``eco1_trial_04``: +12.9, +92.5, +133.6 and +25.0, +13.8, +3.9 ps).

What was not run
================

The files were read only in OpenSTA, which stands in for the chip team's timer. The
comparison is not part of ``make signoff``, so the release runs judge the files only through
``rebuilt``, which holds the committed files equal to the ones that the run builds. Release
1.1's files come from a trial database, not yet from a recorded run of 1.1.
