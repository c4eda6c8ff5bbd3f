==============================================================
route_06: the clean run with the route repair and the views
==============================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit ``f3f5a72``
beside the locked limits, with an empty build folder, from synthesis through the GDS and the
hand-off views to the sign-off command and the own checks, uninterrupted.

The flow ran to the end with 0 router markers, and the sign-off command and every own check
started on its build. ``rebuilt`` failed at once: the abstract and the two SDC files equalled
those committed, the three timing models did not. Every other check that ended passed (28),
and every own check passed. ``faults`` and ``record``, which the command runs last, had not
ended when the run was stopped; it printed no verdict line.
The database is the best one so far (setup +4.5 ps, hold +3.0 ps, 0 markers), and its views are
now the committed ones.

.. image:: img/route_06.png
   :width: 480


Flow
====

Every stage ran as the flow scripts it. The router's first pass ended with the same single
marker as in ``route_04`` (the report is identical), and the route repair removed it in one
round, as it had on the trial (``runs/route_05.rst``)::

    route_repair: u_array.g_row_feed\[0\].row_data\[62\] moved by -4 sites, away from the supply stack at 156.060 um
    route_repair: u_array.g_row_feed\[0\].row_data\[61\] moved by -4 sites, away from the supply stack at 156.060 um
    route_repair: round 1, 1 markers, 42 nets within 1.0 um routed again: ...
    route_repair: u_arbiter.window_address\[1\]\[25\]/SE has no access point, its net net16257 is routed again
    route_repair: no router marker left after 1 rounds

The first route took 28 min at 8 threads (peak 19.1 GB) and the repair 8 min (peak 12.8 GB).

=====================================  ======================  ===========  ===========
Stage                                  Setup WNS / TNS (SS)    Hold (FF)    Shift hold
=====================================  ======================  ===========  ===========
Placement, ideal clocks                -0.3 / -0.3 ps          +9.9 ps
Clock tree, after hold repair          -1.2 / -3.1 ps          +9.5 ps      +9.5 ps
Global route, before repair            -39.0 / -6,089 ps       -10.7 ps
Global route, after repair             -33.1 / -355 ps         +2.7 ps      +2.7 ps
Routed, extracted, before the ECO      -0.7 / -0.7 ps          +3.0 ps      +3.0 ps
After the ECO, extracted               +4.5 / 0 ps             +3.0 ps      +3.0 ps
=====================================  ======================  ===========  ===========

Hold buffers by mode: 2,589 (func) and 39 (shift added) after the tree, 285 and 70 after global
route. The routed database missed setup by 0.7 ps before the ECO, on one endpoint, and the ECO
made 23 threshold swaps (20 R to L, 3 L to SL). Cells are 70,497 synthesized, 73,725 placed and
78,844 routed, at 55.93% of the frozen core; SLVT is 9.44% of the routed cells and 12.27% of the
synthesized ones.

The runs are not reproducible from global route on
--------------------------------------------------

``route_04`` and this run were built from the same RTL, constraints and stage scripts, and
their placements are equal (``3_place.def`` byte for byte, and the reports of the tree equal).
The database after the clock tree and its setup repair (``4_1_cts.odb``) already differs: written
as DEF, 27 lines differ, the numbers that the setup repair gave its new buffers around the im2col
buffer and the orientation of one flop (``u_featbuf.port_data[22]``). From there the hold repair
places its buffers differently (the same 2,589 and 39), global routing differs (580,364 um against
580,267 um), and the hold repair after global route adds 285 and 70 buffers where ``route_04``
added 282 and 72. The hold repair after the tree is itself repeatable: run twice again on this
run's ``4_1_cts.odb``, in other folders and with address randomization off, it wrote this run's
``4_cts`` exactly (DEF equal line for line).

The clock-tree stage itself (``flow/terek_dce/clock.tcl``: the tree, then setup repair and
detailed placement) does not repeat. Run twice side by side on this run's ``3_place.odb``, at 8
threads as in the flow, it wrote one database equal to this run's ``4_1_cts.odb`` and one that
differs from it in one line, the orientation of ``u_featbuf.port_data[22]`` (``FN`` against
``N``); ``route_04``'s differs in 27 lines. Run twice more at one thread, on the same placement, the stage
wrote two databases equal to each other and to this run's ``4_1_cts.odb`` (DEF equal line for
line), in about 38 min each beside other work. The stage now runs at one thread
(``flow/terek_dce/clock.tcl``); no full run has used it yet, and which step varies at 8 threads
is not yet known.



Sign-off
========

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   FAIL  rebuilt      3 of 6 items passed, 0 s
         fail views/terek_dce_ff.lib: 599 entries differ from build/terek_dce/views/terek_dce_ff.lib:
              terek_dce/apb_presetn/capacitance (1.0152 against 1.0012),
              terek_dce/clk/timing/cell_rise/values (149.91376 against 147.54921), ...
         fail views/terek_dce_ss.lib: 705 entries differ ...
         fail views/terek_dce_tt.lib: 638 entries differ ...
   PASS  design, size, structure, equiv, placement, coverage, crossings (9 of 9), bench (16 of 16),
         lvs (7 of 7), electrical, parasitics, corners, slack (36 of 36), grid, constrained,
         exceptions, clocks (16 of 16), sdc, power, macros, routing (6 of 6), gatesim (24 of 24),
         drc, ir, mutants, rtl, goals (3 of 3)
   N/A   frozen, antenna (the kit has no antenna rules), levels

=======  ======  ============  ============  ============
Mode     Check   SS            TT            FF
=======  ======  ============  ============  ============
func     setup   +4.5 ps       +109.7 ps     +150.5 ps
func     hold    +11.9 ps      +8.2 ps       +3.0 ps
shift    setup   +4,618.2 ps   +4,705.2 ps   +4,749.6 ps
shift    hold    +11.9 ps      +8.2 ps       +3.0 ps
=======  ======  ============  ============  ============

The figures come from ``signoff run --only slack,clocks,power,ir`` on this run's database, run
beside it so that they were written before the run was stopped (the full run writes its figures
only at its end). Port registers lie within 33.2 ps of their mean at SS (25.1 ps at TT, 20.9 ps at
FF; window 42.1 ps), clock slew 31.1 ps, IR drop VDD 1.15% and VSS 2.21% at 90.1 mW (TT, 52.8 mW
of it in the macros).

Own checks (``scripts/signoff_all.sh``): latency 14 cycles; SLVT 12.27% synthesized and 9.44%
routed; crossing flops 7 entries, 651 source flops; floorplan targets all passed; clock report
passed; scan shift 8 chains, 0 mismatches; four-state passed; power ratios idle 12.7% (4.73 of
37.08 mW) and quarter 36.1% (13.40 mW); timing models against the flat block passed at SS, TT and FF (1,288 figures each, 0 optimistic); cell plan written.

Cause of the ``rebuilt`` failure
--------------------------------

The committed models came from the trial build of ``route_05``, which took ``route_04``'s routed
database through the repair, the ECO, the final stage and the views. The two builds share the
flow but not the database: see the flow section above. The clock-tree stage varies from run to
run, so no clean run can yet rebuild views committed from another. The views of this run are now
committed; the stage must repeat before a release run can pass ``rebuilt``.

Timing models against the flat block
====================================

``scripts/compare_models.sh`` on the views of this run (own check ``timing_models``), a few
ports of each interface; model and flat are the requirement (setup, hold) or the clock-to-output
arrival (max, min) in ps, and the margin is positive where the model is safe:

.. code-block:: text

   port             corner check     model      flat   margin  status
   fill_valid       ss     hold     193.19    193.19     0.00  ok
   fill_valid       ss     setup   -106.00   -106.00    -0.00  ok
   fill_valid       tt     hold     154.80    154.80     0.00  ok
   fill_valid       tt     setup    -91.50    -91.50    -0.00  ok
   fill_valid       ff     hold     130.49    130.49    -0.00  ok
   fill_valid       ff     setup    -84.13    -84.13    -0.00  ok
   fill_data[0]     ss     hold     244.62    244.62     0.00  ok
   fill_data[0]     ss     setup   -161.80   -161.80     0.00  ok
   fill_data[0]     tt     hold     190.02    190.02    -0.00  ok
   fill_data[0]     tt     setup   -131.40   -131.40     0.00  ok
   fill_data[0]     ff     hold     157.32    157.32     0.00  ok
   fill_data[0]     ff     setup   -115.14   -115.14    -0.00  ok
   fill_ready       ss     max      666.52    666.55    -0.03  ok
   fill_ready       ss     min      603.04    512.84   -90.21  not carried
   fill_ready       tt     max      486.84    486.85    -0.01  ok
   fill_ready       tt     min      440.48    374.76   -65.71  not carried
   fill_ready       ff     max      326.08    384.09   -58.01  not carried
   fill_ready       ff     min      295.03    295.03     0.00  ok
   offs_valid       ss     hold     191.01    191.01    -0.00  ok
   offs_valid       ss     setup    135.48    135.48    -0.00  ok
   offs_valid       tt     hold     152.42    152.42     0.00  ok
   offs_valid       tt     setup     75.35     75.35    -0.00  ok
   offs_valid       ff     hold     128.71    128.71    -0.00  ok
   offs_valid       ff     setup     43.88     43.88    -0.00  ok
   offs_data[63]    ss     hold     195.12    195.12     0.00  ok
   offs_data[63]    ss     setup    -98.64    -98.64    -0.00  ok
   offs_data[63]    tt     hold     165.99    165.99     0.00  ok
   offs_data[63]    tt     setup    -97.73    -97.73    -0.00  ok
   offs_data[63]    ff     hold     147.50    147.50    -0.00  ok
   offs_data[63]    ff     setup    -96.17    -96.17     0.00  ok
   offs_ready       ss     max      653.01    653.05    -0.03  ok
   offs_ready       ss     min      590.82    488.86  -101.96  not carried
   offs_ready       tt     max      478.05    477.99     0.06  ok
   offs_ready       tt     min      431.14    358.04   -73.10  not carried
   offs_ready       ff     max      310.52    374.30   -63.78  not carried
   offs_ready       ff     min      280.95    280.88    -0.07  ok
   out_ready        ss     hold     222.80    222.80    -0.00  ok
   out_ready        ss     setup     11.94     11.94     0.00  ok
   out_ready        tt     hold     171.09    171.09     0.00  ok
   out_ready        tt     setup     -0.91     -0.91    -0.00  ok
   out_ready        ff     hold     139.63    139.63    -0.00  ok
   out_ready        ff     setup     -1.38     -1.38    -0.00  ok
   out_valid        ss     max      633.06    633.09    -0.03  ok
   out_valid        ss     min      572.77    527.01   -45.76  not carried
   out_valid        tt     max      457.92    457.94    -0.01  ok
   out_valid        tt     min      414.31    382.71   -31.60  not carried
   out_valid        ff     max      331.88    357.78   -25.90  not carried
   out_valid        ff     min      300.27    300.27    -0.00  ok
   out_data[0]      ss     max      575.93    575.98    -0.05  ok
   out_data[0]      ss     min      521.08    498.17   -22.90  not carried
   out_data[0]      tt     max      415.28    415.30    -0.02  ok
   out_data[0]      tt     min      375.73    360.38   -15.35  not carried
   out_data[0]      ff     max      310.76    323.15   -12.39  not carried
   out_data[0]      ff     min      281.16    281.17     0.00  ok
   apb_psel         ss     hold     222.11    222.11     0.00  ok
   apb_psel         ss     setup   -134.48   -134.48    -0.00  ok
   apb_psel         tt     hold     176.84    176.84     0.00  ok
   apb_psel         tt     setup   -113.84   -113.84    -0.00  ok
   apb_psel         ff     hold     145.39    145.39     0.00  ok
   apb_psel         ff     setup   -101.19   -101.19    -0.00  ok
   apb_pwdata[26]   ss     hold     242.65    242.65    -0.00  ok
   apb_pwdata[26]   ss     setup   -157.62   -157.62    -0.00  ok
   apb_pwdata[26]   tt     hold     190.13    190.13     0.00  ok
   apb_pwdata[26]   tt     setup   -128.86   -128.86     0.00  ok
   apb_pwdata[26]   ff     hold     154.85    154.85    -0.00  ok
   apb_pwdata[26]   ff     setup   -111.68   -111.68     0.00  ok
   apb_prdata[0]    ss     max     1162.06   1162.12    -0.06  ok
   apb_prdata[0]    ss     min     1051.39    555.31  -496.08  not carried
   apb_prdata[0]    tt     max      812.92    812.94    -0.03  ok
   apb_prdata[0]    tt     min      735.50    395.90  -339.60  not carried
   apb_prdata[0]    ff     max      335.60    624.41  -288.81  not carried
   apb_prdata[0]    ff     min      303.64    303.64     0.00  ok
   apb_pready       ss     max      933.37    933.46    -0.09  ok
   apb_pready       ss     min      844.48    509.54  -334.93  not carried
   apb_pready       tt     max      646.86    646.93    -0.06  ok
   apb_pready       tt     min      585.26    366.02  -219.24  not carried
   apb_pready       ff     max      313.25    487.73  -174.48  not carried
   apb_pready       ff     min      283.23    283.25     0.02  ok
   irq              ss     max      556.51    556.56    -0.06  ok
   irq              ss     min      503.51    477.99   -25.52  not carried
   irq              tt     max      397.30    397.33    -0.03  ok
   irq              tt     min      359.46    342.54   -16.92  not carried
   irq              ff     max      292.08    304.96   -12.87  not carried
   irq              ff     min      264.27    264.28     0.01  ok

"not carried" marks the side of the clock-to-output that a model does not hold (the earliest at
SS and TT, the latest at FF). Summary lines of the comparison:

.. code-block:: text

   compare: ss: 1288 figures, 0 optimistic or unmatched
   compare: tt: 1288 figures, 0 optimistic or unmatched
   compare: ff: 1288 figures, 0 optimistic or unmatched
   compare: ff min   worst margin    -0.07 ps at offs_ready (rise), ok
   compare: ss max   worst margin    -0.17 ps at scan_out[2] (rise), ok

Review items R5 to R7 on this run
=================================

- R5: the SRAM clock pins land 38.4 to 57.2 ps ahead of the register mean at SS (clock report);
  hold repair added 2,628 buffers after the tree and 355 after global route; hold passes at every
  corner in both modes (+3.0 ps at FF), SRAM pins included.
- R6: VDD 1.15% and VSS 2.21% at the workload's 90.1 mW (TT), fed at the M9 pins.
- R7: port registers within 33.2 ps of their mean at SS (sign-off clocks), 30.8 ps in the clock
  report.
