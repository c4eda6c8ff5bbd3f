=====================================================================
handoff_sdc_01: plain hand-off SDC of route_11's database
=====================================================================

The SDC views committed for release 1.0 (``views/terek_dce_func.sdc`` and
``views/terek_dce_shift.sdc``) are copies of the implementation's constraints. They source
``sdc.tcl`` of the sign-off command for ``at_mean_arrival`` and test the flow's
``clock_tree_built`` variable, so a chip team's timer cannot read them. *Plan review of the
Terek-DCE architecture*, section "Review of the release 1.1 change", finding E5, adds that one
mean arrival written as a number would launch ``-max`` and ``-min`` from the same point, while
``-reference_pin`` uses the late and the early arrival, and that the arrivals must be the routed
ones.

``make handoff-sdc`` now writes ``terek_dce_handoff_MODE_CORNER.sdc`` for ``func`` and
``shift`` at SS, TT and FF into the views folder of the build. Each session reads the final
database and its SPEF at one corner, reads the implementation's constraints there, and rewrites
them as plain SDC: the clocks propagated without a condition, and every port delay against the
reference register that ``at_mean_arrival`` chose, as a number. An input delay is its budget plus
the register's clock arrival and an output delay its budget minus it, with the late arrival in
``-max`` and the early arrival in ``-min``, which is where OpenSTA puts a ``-reference_pin``
delay. Comments, derates, case analysis, drivers, loads and the crossing exceptions with their
reasons are carried over as they stand.

This run used a copy of ``route_11``'s build folder (the release build) and commit ``2e6701f``,
at 4 threads. The six files that it built are the ones committed in ``views/``, and ``signoff
run signoff/terek_dce.toml --only rebuilt`` on that build passed 12 of 12 items, the six new
files among them.

Reference registers
===================

The generator picked the same registers as sign-off's own sessions of ``route_11`` did, in both
modes. Arrivals are in ps at the register's clock pin ``CLK``:

======  ===================================================  =======  =======  ===========================  =======  =======
Corner  ``clk`` reference                                    Late     Early    ``apb_pclk`` reference       Late     Early
======  ===================================================  =======  =======  ===========================  =======  =======
SS      ``u_interp.g_slot[0].neighbor_pixel[189]``           338.552  287.703  ``u_apb.cfg_scale[371]``     348.481  304.980
TT      ``u_array.g_row[4].g_column[1].u_pe.drain_sum[20]``  249.478  213.047  ``u_apb.cfg_scale[350]``     257.182  225.788
FF      ``u_featbuf.buffer_data[1][21]``                     200.305  171.190  ``u_apb.cfg_scale[39]``      203.350  179.153
======  ===================================================  =======  =======  ===========================  =======  =======

At SS the late and early arrival of the ``clk`` reference lie 50.8 ps apart, so a single number
midway between them would be 25.4 ps off on either side, more than the finding's estimate of
about 15.7 ps.

Two traps turned up on the way. In shift mode the first files took ``clk`` from
``u_array.g_row[6].g_column[0].u_pe.operand_valid`` at SS, 17.4 ps later than sign-off's
register. OpenSTA with the kit's Liberty passes no clock through an ICG whose test enable is held
at 1, so the gated registers dropped out of the mean. The generator now measures with
``scan_en`` and ``test_mode`` free, as the flow's shift scenes do (``flow/lib/timing.tcl``), and
the files keep their case analysis. Second, the implementation's constraints read by hand in a
plain ``sta`` session at SS chose ``neighbor_pixel[127]`` (late 338.403 ps), because without a
database ``sdc.tcl`` cannot tell the ten SRAM clock pins from registers, and they pull the mean
earlier. The comparison therefore times the implementation's constraints in OpenROAD on the
database, as the flow and sign-off read them.

Port slacks
===========

``make check-handoff-sdc`` (``scripts/compare_handoff_sdc.sh``) timed the routed block at each
corner twice: under the implementation's constraints in OpenROAD on ``6_final.odb``, and under
the hand-off file in a fresh OpenSTA session on ``6_final.v``. Both sessions read the cell Liberty
of the corner in the three Vt flavours and the SRAM views as the flow reads them, and
``6_final.spef``. In shift mode both free ``scan_en`` and ``test_mode`` for the reason above. The
check fails when a group's worst setup or hold slack differs by more than 0.01 ps, or when a
figure is missing. It passed:

::

    compare_handoff_sdc: PASS, every slack within 0.01 ps

The figures below are the implementation's, in ps; the last column is the largest difference of
the hand-off file's figures from them in that row.

Functional mode:

=========  =========  ========  =========  ========  =========  =======  ==========
Group      SS setup   SS hold   TT setup   TT hold   FF setup   FF hold  Difference
=========  =========  ========  =========  ========  =========  =======  ==========
``fill``     +65.336   +45.043   +170.584   +26.658   +228.463  +17.719       0.001
``offs``     +26.351   +60.698   +168.532   +34.722   +245.206  +12.575       0.001
``out``      +14.277   +36.227    +91.625   +26.644   +131.738  +22.445       0.001
``rst_n``    +98.460   +63.126   +184.171   +30.611   +231.167  +13.543       0.001
``scan``    +118.937   +24.679   +186.772   +13.596   +222.516   +6.448       0.001
``apb``    +1493.409   +32.362  +1756.666   +15.268  +1901.769   +8.084       0.001
``irq``    +2135.682  +168.554  +2205.875  +110.076  +2245.970  +75.543       0.001
all paths    +12.327   +24.679    +91.625   +13.596   +131.738   +3.392       0.001
=========  =========  ========  =========  ========  =========  =======  ==========

Scan shift mode:

=========  =========  ========  =========  ========  =========  =======  ==========
Group      SS setup   SS hold   TT setup   TT hold   FF setup   FF hold  Difference
=========  =========  ========  =========  ========  =========  =======  ==========
``fill``   +6477.336   +45.043  +6582.583   +26.658  +6644.154  +17.719       0.001
``offs``   +6396.351   +60.698  +6538.532   +34.722  +6615.206  +12.575       0.001
``out``    +6510.277   +36.227  +6587.625   +26.644  +6627.738  +22.445       0.001
``rst_n``  +6594.461   +63.126  +6680.171   +30.611  +6727.167  +13.543       0.001
``scan``   +6578.678   +24.679  +6660.968   +13.596  +6703.969   +4.853       0.001
``apb``    +5993.409   +32.362  +6256.666   +15.268  +6401.769   +8.084       0.001
``irq``    +6635.682  +168.554  +6705.875  +110.076  +6745.970  +75.543       0.001
all paths  +4606.684   +24.679  +4695.860   +13.596  +4740.921   +3.392       0.001
=========  =========  ========  =========  ========  =========  =======  ==========

The differences of 0.001 ps come from rounding the delays in the files and the slacks to
0.001 ps. The row of all paths equals, to the 0.1 ps that it reports, the sign-off command's
slack check of ``route_11`` in both modes (+12.3, +91.6 and +131.7 ps setup and +24.7, +13.6 and
+3.4 ps hold in ``func``). The full table is written to
``build/terek_dce/compare_handoff_sdc/table.txt``. The check took 12 min 35 s for the twelve
sessions.

A bad input
===========

A copy of the SS functional file with the ``-max`` and ``-min`` arrivals swapped (each ``clk``
delay moved by the 50.849 ps between the late and early arrival, each ``apb_pclk`` delay by
43.501 ps) was put in a scratch folder outside the project and checked there
(``scripts/compare_handoff_sdc.sh FOLDER func_ss``). The check failed on every group:

::

    func  ss     fill        65.336     14.487      45.043     95.893  50.850  FAIL
    func  ss     offs        26.351     23.603      60.698    111.548  50.850  FAIL
    func  ss     out         14.277     61.301      36.227     87.077  50.850  FAIL
    func  ss     rst_n       98.460    149.310      63.126    113.976  50.850  FAIL
    func  ss     scan       118.937    115.828      24.679     26.107   3.109  FAIL
    func  ss     apb       1493.409   1449.908      32.362     75.863  43.501  FAIL
    func  ss     irq       2135.682   2092.181     168.554    125.053  43.501  FAIL
    func  ss     all         12.327     12.327      24.679     26.107   1.428  FAIL
    compare_handoff_sdc: FAIL: slacks differ by more than 0.01 ps, or were not compared, at func_ss

With a folder that holds no hand-off file it failed before timing anything
(``compare_handoff_sdc: FAIL: .../terek_dce_handoff_func_ss.sdc not found``).

What was not run
================

The files were read only in OpenSTA, which stands in here for the chip team's timer. No clean ``make signoff`` has run with these targets: ``make views`` now builds the six
files, and the ``rebuilt`` check above ran on the copied build alone. The comparison is not part
of ``make signoff`` and has no ``[[fault]]`` in the sign-off configuration.
