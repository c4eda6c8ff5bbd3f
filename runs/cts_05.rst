==========================================================
cts_05: lane copies of the fractions, Booth, port branches
==========================================================

The trial took the RTL of commit ``48ae40c`` and the flow of ``b4b8179`` through global route
and its repair, at 8 threads, in a working copy. It still derived the outline from the netlist,
so its die was 231.552 x 144.720 um rather than the frozen 235.008 x 146.880 um, which the flow
builds from ``3fcad05`` on. Three changes went in together, each with its own cause in
``route_02``:

- Each interpolator lane keeps its own copy of the row and column fractions. The worst paths of
  ``route_02`` started at ``fraction_y_row``, whose one register drove the blend selects of all
  eight lanes through two or three buffers. A first synthesis merged the copies again
  (``opt_merge`` sees equal inputs), so synthesis now sets keep on the driving cell of every
  signal that the RTL marks keep. The netlist has 128 copy flops.
- Multipliers are Booth-coded (``synth_booth`` measured -0.5 ps against -8.3 ps placed).
- The useful-skew pass leaves out every branch with a port register, which spread the port
  registers to 61.9 ps in ``route_02``. It found 9 such branches of 236 and delayed 11 others.

=================================  ========================  ========================
Stage                              route_02                  cts_05
=================================  ========================  ========================
Synthesized cells                  72,747                    70,621
Placement, setup / hold            -8.3 / +10.2 ps           -1.7 / +10.5 ps
Clock tree, setup / hold           -36.9 / +3.5 ps           -1.0 / +5.3 ps
Global route before repair         -62.7 / -9.9 ps           -40.7 / -4.7 ps
Global route after repair          -58.1 / -4.0 ps           -13.6 / +1.8 ps
Hold buffers, tree / global route  2,895 / 609               2,559 / 394
Cells after the tree               82,432                    77,688
=================================  ========================  ========================

Setup is at SS and hold at FF, both from the flow's own reports with placement or global-route
parasitics. Global route had no overflow (578,276 um). The worst path after repair ends in the
requantizer (``partial_sum``), no longer in the interpolator's lane sums.

The trial went on to detailed routing to test the new ECO stage; its figures are in the record of
the full run that followed.
