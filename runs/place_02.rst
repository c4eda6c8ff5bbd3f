======================================================
place_02: three columns, reworked interpolator
======================================================

Commit ``47c4614``, ``make place BUILD_DIR=build/c3 THREADS=4``. The scan netlist with clock gates
was floorplanned at 54% and placed with timing-driven global placement, electrical and timing
repair at SS and FF, and detailed placement. The SRAM clock pins were given the tree's planned
50 ps advance for hold repair. Timing is at SS with ideal clocks, the SDC's uncertainty and 5%
derates (10% on the SRAMs), and placement parasitics.

.. image:: img/place_02.png
   :width: 640

========================  =================================
Synthesized cells          70,766 (9,534 flops, 120 clock gates)
Die / core                 231.552 x 144.720 um / 227.232 x 140.400 um
Utilization                54.4% at floorplan, 56.34% after repair
Placed cells               76,091 (and 4,335 taps)
Setup WNS / TNS at SS      -2.0 / -2.4 ps (3 endpoints)
Hold WNS at FF             +9.9 ps
SLVT share                 9.3%
========================  =================================

The worst paths all start at the interpolator's registered fraction bits and end in the row blend::

    u_interp.g_slot[1].fraction_x_crossbar[0]/QN (SDFHx1_ASAP7_75t_R)   91.5
    place18658/Y (BUFx10_ASAP7_75t_SL)         fanout 39             173.0
    ...
    u_interp.g_slot[1].g_lane[6].row_upper[11]/D                      778.3
    library setup time                                                -40.7
    slack (VIOLATED)                                                   -2.0

Before and after
================

=====================  ===========  ===========
                       place_01     place_02
=====================  ===========  ===========
COLUMNS                4            3
Placed cells           99,909       76,091
Setup WNS at SS        -58.1 ps     -2.0 ps
Setup TNS at SS        -5,321.8 ps  -2.4 ps
=====================  ===========  ===========

Placed setup is within 5% of the period (42 ps), the margin a trial placement is held to before the clock tree. The remaining paths come
from one fraction register driving all eight lanes of a slot through a buffer tree, so duplicating
that register per lane group is the cheap RTL fix if the clock tree and routing eat the margin.
Power ratios
============

``scripts/power_ratios.sh build/c3/3_place.odb`` simulated the placed netlist with the bench's
workload, quarter and idle runs (Verilator, zero-delay cell models), dumped the activity inside
each run's steady-state window, and read it into OpenROAD at the typical corner with placement
parasitics. All pins were annotated::

    run                    window (ns)  total (mW)  macros (mW)  cells (mW)  annotated
    workload      1751.781-4301.357         66.509       36.500      30.009     100.0%
    quarter       3202.547-13010.163        45.887       36.460       9.427     100.0%
    idle          1793.881-5161.881         38.240       36.431       1.809     100.0%

    idle / workload            6.0%      15%    pass
    quarter / workload        31.4%      40%    pass

These are estimates. There is no clock tree yet: the clk port drives its 990 fF of sinks directly,
so about 0.58 mW of clock net switching and all of the tree's power are missing from every run,
which makes the idle ratio optimistic. The macro figures come from typical-only Liberty.

Not checked here: routing, the clock tree, hold with real clock skew, and shift-mode timing.
