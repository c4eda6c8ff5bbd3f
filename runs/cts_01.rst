==========================================
cts_01: first clock tree, stock builder
==========================================

``flow/terek_dce/clock.tcl`` on the placement of ``place_02`` (``build/cts``, 4 threads). The
eleven SRAM clock pins (the im2col buffer has ``rclk`` and ``wclk``) were taken off ``clk`` before
``clock_tree_synthesis`` (BUFx4 to BUFx12f in LVT, clock wires on M5) and hung back on the tree
after it, each behind a tap buffer on the nearest ungated net. The SDC was then read again with the
tree built, and setup and hold were repaired. This is a first pass: the tree is the stock
builder's, not yet the designed trunk and port subtree, and the SRAM advance is missed.

==========================  =================  =================
                            place_02           cts_01
==========================  =================  =================
Setup WNS / TNS (SS)        -2.0 / -2.4 ps     -42.6 / -157 ps
Hold WNS (FF)               +9.9 ps            +9.3 ps
Hold buffers                186                1,664
Cells                       76,091             80,406
Utilization                 56.34%             58.1%
==========================  =================  =================

From ``scripts/clock_report.tcl`` at SS (arrivals in ps, mean of early and late)::

    group                   sinks     mean      min      max   skew    +/-
    registers                8824    310.6    260.4    345.4   85.0   50.2
    free registers            948    323.4    309.4    342.1   32.7   18.7
    port registers            547    307.0    285.4    344.6   59.2   37.6
    SRAM clock pins            11    355.4    322.6    404.3   81.6   48.9
    APB registers             711    118.9    109.1    126.3   17.2    9.8

Findings
========

The SRAM clock pins arrive 5 to 94 ps after the register mean instead of about 50 ps before it.
The builder put the 120 clock gates on one tree and the 948 free registers on another, padded the
free tree with delay buffers to balance them, and the only ungated nets near the north banks and
the weight buffer are leaves of that padded tree. The late SRAM clock costs hold at every bank
input (most of the 1,664 hold buffers end on bank ``wd_in`` pins) and setup on the weight buffer's
read path (``u_array.weight_low_half[*]``, -32 ps). The fix is a dedicated ungated SRAM branch
taken from an early upper net, with a short buffer chain placed at each macro.

The worst setup endpoints are two clock gates' enables in the fill path (-42.6 ps): the gate's
clock arrives early, which shortens its enable path.

The port registers lie within 37.6 ps of their own mean at SS (34.1 ps of the mean of all
registers), inside the 42 ps window but with little margin, because most of them sit behind
twelve different gates.

``scripts/clock_report.tcl`` failed, as it should, on a missing file, on a file that is not a
database, and on an earlier tree whose port registers lay 53.5 ps from the mean.

Not checked: clock-pin slew at the typical corner (the worst over SS and FF was 64.8 ps, at the
im2col ``wclk`` tap, against 60 ps at typical), routing, and shift mode.
