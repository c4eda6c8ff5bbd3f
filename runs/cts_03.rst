==============================================
cts_03: new feature-buffer RTL to global route
==============================================

The whole flow was rebuilt in ``build/r2`` at 8 threads up to global routing, on the RTL of
``9b41919`` (beat buffers loaded on the registered ready, ten copies of ``read_select``), with the
grid's via stacks at a cut pitch of 0.108 um and a BUFx6f at each SRAM clock pin. Synthesis gave
72,747 cells, and the floorplan at 54% gave a die of 234.144 x 146.340 um.

=========================  ================  ================  ==================
                           cts_02            cts_03 tree       cts_03 global route
=========================  ================  ================  ==================
Setup WNS / TNS (SS)       -53.5 / -117 ps   -34.4 / -141 ps   -57.8 / -1,407 ps
Hold WNS (FF)              +5.4 ps           +3.5 ps           -5.2 ps
Hold buffers               2,011             2,414             +617
Cells                      79,947            82,194
Register skew (SS)         68.7 ps           93.5 ps
=========================  ================  ================  ==================

The fill clock gates no longer limit setup, and ``read_select`` left the worst paths. What limits
now is the skew of the tree. The worst path at global route launches from
``u_requant.partial_sum[8]`` at 412.7 ps and is captured at 311.3 ps, and the interpolator's
worst (``fraction_y_row`` to ``sum[15]``) has 80 to 100 ps of the same kind. From
``scripts/clock_report.tcl`` at SS::

    group                               sinks buffers     mean      min      max   skew    +/-
    registers                            8834    2-15    333.9    271.0    364.6   93.5   62.9
    free registers                        958   15-15    346.4    332.6    359.8   27.2   13.8
    port registers                        550    2-15    336.0    298.4    360.3   61.9   37.6
    gated registers                      7876     2-3    332.4    271.0    364.6   93.5   61.3
    APB registers                         711     3-3    115.6    105.4    124.5   19.1   10.2

Each of the 120 gated branches holds its registers within 2 to 7 ps, but the branch means spread
from 271 to 364 ps, because the tree builder balances a clock gate by an estimate of the delay
below it. The fix (``cts_04``) delays each early branch ahead of its gate or leaf buffer. The APB
registers arrive 210 ps before the core's, which breaks hold in shift mode on the paths between
the domains (sign-off preview on ``route_01``: -125 ps on 645 endpoints), so the APB root is
delayed to the core's mean as well.

Detailed routing was not run on this database. The port registers' spread (37.6 ps of a 42.1 ps
window) and the worst clock-pin slew (44.6 ps at SS, at the im2col write clock) were read from
the clock report; the SRAM pins landed 36 to 53 ps ahead of the register mean.
