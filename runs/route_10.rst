=====================================================================
route_10: a clean run of the repeatable flow, to the end
=====================================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit ``24d2b23``
(the flow of ``route_09``: address randomization off, the clock-tree and hold stages without
``optimize_mirroring``) beside the locked limits, with an empty build folder, uninterrupted, on a
machine other than ``route_09``'s. The README's test command ran beside it at 4 threads and a
lower priority for its first 45 minutes, and from the hand-off views on a further clean run of
the next commit ran beside its sign-off, which changes its times and nothing else.

Verdict::

    SIGNOFF FAIL terek_dce (not signed off): 30 passed; failed: rebuilt; not applicable: frozen, antenna, levels

Every check but ``rebuilt`` passed, ``faults`` (all nine planted faults caught, the four
``--release`` ones among them, 2,212 s) and ``record`` (19 of 19 figures within their tolerance
of ``runs/signoff.csv``) among them, and every own check passed. ``rebuilt`` failed on the three
timing models alone (1,374 to 1,378 Liberty entries beyond 1%), since the committed ones were
``route_06``'s (below). The run took 4 h 40 min: 3 h 11 min from synthesis to the views, and
the sign-off command 88 min beside the own checks.

Flow
====

Every stage gave the figures of ``route_09``, to the tenth of a picosecond and the single cell:

=====================================  ======================  ===========  ===========
Stage                                  Setup WNS / TNS (SS)    Hold (FF)    Shift hold
=====================================  ======================  ===========  ===========
Placement, ideal clocks                -0.3 / -0.3 ps          +9.9 ps
Clock tree, after hold repair          -1.5 / -5.3 ps          +9.9 ps      +9.9 ps
Global route, before repair            -41.0 / -7,097.8 ps     -9.0 ps
Global route, after repair             -8.4 / -28.5 ps         +9.8 ps      +9.9 ps
Routed, extracted, before the ECO      +12.3 / 0 ps            +3.4 ps      +2.4 ps
After the ECO, extracted               +12.3 / 0 ps            +3.4 ps      +3.4 ps
=====================================  ======================  ===========  ===========

Hold buffers by mode: 2,601 (func) and 40 (shift) after the tree, 419 and 0 after global route.
Global route: 588,408 um, 0 overflow. The detailed route ended with 0 violations, so the route
repair had nothing to do. The routed, extracted database met setup at SS before the ECO; the
ECO made one swap, ``input239`` (``BUFx2``) from L to R for shift hold at FF, the same swap as
in ``route_09``. Cells: 70,497 synthesized, 73,725 placed (54.03% of the core), 78,931 routed
(55.95%).

The abstract and both SDC files that the run built equal those committed before it (from
``route_06``); the three timing models differ from them, because ``route_06``'s tree had
flipped one flop that this flow no longer flips. They are committed as the hand-off views with
this record, and the next clean run is to rebuild them.

Sign-off figures
================

From the sign-off command's report of this run:

=======  ======  ==============  =============
Mode     Corner  Setup WNS       Hold WNS
=======  ======  ==============  =============
func     SS      +12.3 ps        +24.7 ps
func     TT      +91.6 ps        +13.6 ps
func     FF      +131.7 ps       +3.4 ps
shift    SS      +4,606.7 ps     +24.7 ps
shift    TT      +4,695.9 ps     +13.6 ps
shift    FF      +4,740.9 ps     +3.4 ps
=======  ======  ==============  =============

The worst setup path at SS runs from ``u_interp.g_slot[1].g_lane[6].fraction_x_lane[0]`` to
``row_lower[11]`` of the same lane; the worst hold at FF is ``scan_in[1]`` into a scan input of
``u_arbiter.window_address[2]``. Port registers lie within 36.0 ps of their mean at SS (limit
42.1 ps), 27.6 ps at TT and 23.0 ps at FF; the APB port registers within 9.7 ps. Static IR drop
VDD 1.15%, VSS 2.21% at 90.2 mW (52.8 mW in the macros). Wire 459,329 um after detailed
routing, 740,617 vias, 0 router violations.

Own checks: latency 14 cycles; SLVT 9.69% routed (after the ECO), 12.27% synthesized; crossing
flops; floorplan targets; clock report (port registers 30.8 ps from their own mean at SS, SRAM
clock pins 38 to 57 ps ahead of the register mean); scan shift through all eight chains (9,830
flops, one lockup latch); four-state; power ratios idle 12.8% (4.73 of 37.11 mW) and quarter
36.1% (13.41 mW); timing models against the flat block at SS, TT and FF (1,288 figures each,
none optimistic); cell plan.

The sign-off command's lines::

    PASS  lock         2 of 2 items passed
    FAIL  rebuilt      3 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        3 of 3 items passed
    PASS  faults       9 of 9 items passed
    PASS  record       19 of 19 items passed

and 20 more passing (design, size, structure, equiv, placement, grid, bench, electrical,
parasitics, corners, coverage, crossings, power, exceptions, constrained, sdc, macros, gatesim,
mutants, rtl).

Recorded figures
================

``signoff run signoff/terek_dce.toml -D build=build/terek_dce -j 4 --only
bench,size,placement,routing,power,slack,sdc,exceptions,constrained,record --record`` on this
run's build, with an output folder of its own, renewed the 17 figures of ``runs/signoff.csv``
from this run (verdict ``SIGNOFF PARTIAL``, 9 passed, ``record`` not applicable while writing).
Before, the file held ``route_04``'s figures, against which this run's ``record`` check had
passed.

Timing models against the flat block
====================================

``scripts/compare_models.sh`` in this run, for a few ports of each stream and the APB: the
model's figure against the flat block's at each corner, in ps. For inputs, ``setup`` and
``hold`` are the requirements at the pin; for outputs, ``max`` and ``min`` are the latest and
earliest clock-to-output. The FF model carries the earliest path and the SS and TT models the
latest, so the other side is marked ``not carried`` and is left to flat timing; a carried
figure fails the check if it is optimistic by more than its tolerance. The full table of 1,288
figures per corner is written to ``build/terek_dce/compare/table.txt``.

::

    port             corner check     model      flat   margin  status
    fill_valid       ss     hold     192.28    192.28    -0.00  ok
    fill_valid       ss     setup   -104.94   -104.94     0.00  ok
    fill_valid       tt     hold     153.58    153.58     0.00  ok
    fill_valid       tt     setup    -90.05    -90.05     0.00  ok
    fill_valid       ff     hold     129.23    129.23    -0.00  ok
    fill_valid       ff     setup    -82.84    -82.84    -0.00  ok
    fill_data[0]     ss     hold     204.14    204.14     0.00  ok
    fill_data[0]     ss     setup   -120.08   -120.08     0.00  ok
    fill_data[0]     tt     hold     160.14    160.14     0.00  ok
    fill_data[0]     tt     setup   -101.04   -101.04     0.00  ok
    fill_data[0]     ff     hold     133.62    133.62    -0.00  ok
    fill_data[0]     ff     setup    -91.25    -91.25    -0.00  ok
    fill_ready       ss     max      680.54    680.57    -0.03  ok
    fill_ready       ss     min      615.72    517.86   -97.87  not carried
    fill_ready       tt     max      498.46    498.47    -0.01  ok
    fill_ready       tt     min      450.99    380.35   -70.64  not carried
    fill_ready       ff     max      332.64    394.08   -61.44  not carried
    fill_ready       ff     min      300.96    300.96     0.00  ok
    offs_valid       ss     hold     188.36    188.36    -0.00  ok
    offs_valid       ss     setup    135.20    135.20     0.00  ok
    offs_valid       tt     hold     149.14    149.14     0.00  ok
    offs_valid       tt     setup     75.81     75.81    -0.00  ok
    offs_valid       ff     hold     125.45    125.45     0.00  ok
    offs_valid       ff     setup     44.85     44.85     0.00  ok
    offs_data[63]    ss     hold     149.52    149.52    -0.00  ok
    offs_data[63]    ss     setup    -49.70    -49.70    -0.00  ok
    offs_data[63]    tt     hold     133.25    133.25     0.00  ok
    offs_data[63]    tt     setup    -63.44    -63.44    -0.00  ok
    offs_data[63]    ff     hold     122.70    122.70    -0.00  ok
    offs_data[63]    ff     setup    -69.85    -69.85     0.00  ok
    offs_ready       ss     max      671.42    671.45    -0.04  ok
    offs_ready       ss     min      596.00    491.21  -104.79  not carried
    offs_ready       tt     max      481.01    481.02    -0.02  ok
    offs_ready       tt     min      433.94    359.17   -74.77  not carried
    offs_ready       ff     max      311.04    375.80   -64.76  not carried
    offs_ready       ff     min      281.41    281.35    -0.06  ok
    out_ready        ss     hold     211.58    211.58     0.00  ok
    out_ready        ss     setup     22.84     22.84    -0.00  ok
    out_ready        tt     hold     159.98    159.98    -0.00  ok
    out_ready        tt     setup     19.69     19.69    -0.00  ok
    out_ready        ff     hold     128.67    128.67     0.00  ok
    out_ready        ff     setup     22.33     22.33     0.00  ok
    out_valid        ss     max      633.72    633.76    -0.03  ok
    out_valid        ss     min      573.37    527.90   -45.47  not carried
    out_valid        tt     max      457.24    457.25    -0.01  ok
    out_valid        tt     min      413.69    382.46   -31.23  not carried
    out_valid        ff     max      331.08    356.65   -25.57  not carried
    out_valid        ff     min      299.55    299.55     0.00  ok
    out_data[0]      ss     max      554.19    554.25    -0.06  ok
    out_data[0]      ss     min      501.41    479.15   -22.26  not carried
    out_data[0]      tt     max      396.49    396.52    -0.03  ok
    out_data[0]      tt     min      358.73    343.82   -14.91  not carried
    out_data[0]      ff     max      294.00    305.88   -11.88  not carried
    out_data[0]      ff     min      266.00    266.01     0.01  ok
    apb_psel         ss     hold     250.82    250.82    -0.00  ok
    apb_psel         ss     setup   -166.74   -166.74    -0.00  ok
    apb_psel         tt     hold     195.52    195.52     0.00  ok
    apb_psel         tt     setup   -134.87   -134.87    -0.00  ok
    apb_psel         ff     hold     158.57    158.57     0.00  ok
    apb_psel         ff     setup   -115.97   -115.97     0.00  ok
    apb_pwdata[26]   ss     hold     244.29    244.29     0.00  ok
    apb_pwdata[26]   ss     setup   -159.29   -159.29    -0.00  ok
    apb_pwdata[26]   tt     hold     191.23    191.23     0.00  ok
    apb_pwdata[26]   tt     setup   -130.01   -130.01    -0.00  ok
    apb_pwdata[26]   ff     hold     155.55    155.55     0.00  ok
    apb_pwdata[26]   ff     setup   -112.45   -112.45    -0.00  ok
    apb_prdata[0]    ss     max     1174.05   1174.11    -0.06  ok
    apb_prdata[0]    ss     min     1062.24    549.65  -512.58  not carried
    apb_prdata[0]    tt     max      825.66    825.70    -0.03  ok
    apb_prdata[0]    tt     min      747.03    389.44  -357.58  not carried
    apb_prdata[0]    ff     max      327.60    633.03  -305.43  not carried
    apb_prdata[0]    ff     min      296.40    296.41     0.01  ok
    apb_pready       ss     max      933.81    933.89    -0.08  ok
    apb_pready       ss     min      844.87    507.26  -337.61  not carried
    apb_pready       tt     max      647.18    647.22    -0.04  ok
    apb_pready       tt     min      585.55    363.08  -222.46  not carried
    apb_pready       ff     max      309.15    487.84  -178.68  not carried
    apb_pready       ff     min      279.53    279.55     0.01  ok
    irq              ss     max      556.88    556.92    -0.04  ok
    irq              ss     min      503.84    480.76   -23.09  not carried
    irq              tt     max      397.31    397.32    -0.02  ok
    irq              tt     min      359.47    343.63   -15.84  not carried
    irq              ff     max      289.60    304.68   -15.08  not carried
    irq              ff     min      262.02    262.02     0.00  ok


Repeat test from the next commit
================================

A third clean run, ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a fresh clone of
``0856a89`` (this run's views committed) with an empty build folder, started when this run's
views were written and ran beside its sign-off. It was stopped when this work was handed in, after its detailed route. Its synthesized netlist
and placement DEF equal this run's, byte for byte; its databases after the tree and its hold
repair and after global routing and its repair, written as DEF, equal this run's; and its detailed
route reported the same violation count as this run's at every one of the 24 iterations, ending at 0,
and gave a routed database whose DEF equals this run's. Its ECO, views and sign-off did not run.

Layout
======

``runs/img/route_10.png``: the routed layout of this run.
