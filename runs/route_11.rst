=====================================================================
route_11: the release run
=====================================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit ``e06f21f``,
which holds the views of ``route_10``, beside the locked limits, with an empty build folder,
uninterrupted. The README's test command ran beside it at 4 threads and a lower priority for
its first 47 minutes, and a testbench simulation at 2 threads for about an hour, which changes
its times and nothing else.

Verdict::

    SIGNOFF PASS terek_dce: 31 passed; not applicable: frozen, antenna, levels

Nothing was open in ``signoff/pending``. ``rebuilt`` found the six committed views (the
abstract, the three timing models and the two SDC files) equal to the ones that this run built,
``faults`` caught all 9 of 9 planted faults, the four ``--release`` ones among them, in 2,354 s,
and ``record`` found 19 of 19 figures within their tolerance of ``runs/signoff.csv``. Every own
check passed. The run took 4 h 6 min: 2 h 31 min from synthesis to the views, and 96 min for the
sign-off command beside the own checks.

Against route_10
================

Each file below was compared by SHA-256 with the one that ``route_10`` built from commit
``24d2b23``, whose RTL, constraints and flow this commit keeps:

::

    equal    views/terek_dce.lef
    equal    views/terek_dce_ss.lib
    equal    views/terek_dce_tt.lib
    equal    views/terek_dce_ff.lib
    equal    views/terek_dce_func.sdc
    equal    views/terek_dce_shift.sdc
    equal    views/terek_dce.v
    equal    views/terek_dce_power.v
    equal    views/terek_dce.def
    differs  views/terek_dce.spef
    differs  views/terek_dce.gds
    equal    1_synth.v
    equal    3_place.def
    equal    6_final.v
    equal    6_final.def
    differs  6_final.spef
    differs  6_final.gds

The SPEF and the GDS differ only in the dates that they carry (the ``*DATE`` line of the
SPEF, the ``BGNLIB`` and ``BGNSTR`` records of the GDS). A record-by-record comparison of the
two GDS files with those records masked found no other difference. The databases after the
tree (``4_1_cts.odb``, ``4_cts.odb``) are byte-identical as well, and the database after global
routing, written as DEF, equals ``route_10``'s.

Apart from run times, memory and paths, every log of the flow equals ``route_10``'s, so the
stage figures of ``route_10`` stand for this run: placement -0.3 ps setup with ideal clocks, the tree +9.9 ps hold at FF after 2,601
(func) and 40 (shift) hold buffers, global route 0 overflow at 588,408 um with 419 hold buffers,
detailed route 0 violations after 24 iterations, +12.3 ps setup at SS on the routed, extracted
database before the ECO, and one ECO swap (``input239``, ``BUFx2`` from L to R, shift hold at
FF). Cells: 70,497 synthesized, 73,725 placed (54.03% of the core), 78,931 routed (55.95%).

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
``row_lower[11]`` of the same lane; the worst hold at FF is ``u_featbuf.port_data[82]`` into a
scan input of ``u_addrgen.port_beat[47]``. Port registers lie within 36.0 ps of their mean at SS
(limit 42.1 ps), 27.6 ps at TT and 23.0 ps at FF; the APB port registers within 9.7 ps. Static
IR drop VDD 1.15%, VSS 2.21% at 90.2 mW (52.8 mW in the macros, an estimate from their typical
model). Wire 459,329 um after detailed routing, 740,617 vias, 0 router violations.

Own checks: latency 14 cycles; SLVT 9.69% routed (after the ECO), 12.27% synthesized; crossing
flops; floorplan targets; clock report (port registers 30.8 ps from their own mean at SS, SRAM
clock pins 38 to 57 ps ahead of the register mean); scan shift through all eight chains (9,830
flops, one lockup latch); four-state; power ratios idle 12.8% (4.73 of 37.11 mW) and quarter
36.1% (13.41 mW); timing models against the flat block at SS, TT and FF (1,288 figures each,
none optimistic); cell plan. Apart from paths and run times, the logs of every own check equal
``route_10``'s.

The sign-off command's lines::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed
    PASS  rebuilt      6 of 6 items passed
    PASS  design       14 of 14 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  crossings    9 of 9 items passed
    PASS  coverage     3 of 3 items passed
    PASS  bench        16 of 16 items passed
    PASS  grid         7 of 7 items passed
    PASS  placement    4 of 4 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  power        4 of 4 items passed
    PASS  macros       15 of 15 items passed
    PASS  ir           2 of 2 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          21 of 21 items passed
    PASS  routing      6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed
    PASS  faults       9 of 9 items passed
    PASS  record       19 of 19 items passed

Timing models against the flat block
====================================

``scripts/compare_models.sh`` in this run, for a few ports of each stream and the APB: the
model's figure against the flat block's at each corner, in ps. For inputs, ``setup`` and
``hold`` are the requirements at the pin; for outputs, ``max`` and ``min`` are the latest and
earliest clock-to-output. The FF model carries the earliest path and the SS and TT models the
latest, so the other side is marked ``not carried`` and is left to flat timing; a carried
figure fails the check if it is optimistic by more than its tolerance. The full table of
1,288 figures per corner is written to ``build/terek_dce/compare/table.txt``.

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

Not run
=======

``signoff run --record`` was not run on this build. The 17 figures of ``runs/signoff.csv``,
recorded from ``route_10``, equal this run's as the ``record`` check prints them, so the file
stays as it is.

Layout
======

``runs/img/route_11.png``: the routed layout of this run, byte-identical to
``runs/img/route_10.png``.
