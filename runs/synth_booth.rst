==============================================
synth_booth: Booth multipliers, to placement
==============================================

The synthesis script was run from a copy with ``-booth`` added to both ``synth`` calls, so that
Yosys builds the multipliers from Booth-encoded partial products in an adder tree instead of an
array, on the RTL of ``9b41919``. The netlist went through the scan swap and stitch, floorplan,
global placement, the placement stitch and placement in ``build/x_booth`` at 4 threads, with the
flow of ``cd5a6bc``. The committed synthesis script is unchanged.

========================  ================  ================
                          cts_03 placed     synth_booth
========================  ================  ================
Synthesized cells         72,747            70,393
Placed cells              77,857            75,804
Setup WNS / TNS (SS)      -8.3 / -10.0 ps   -0.5 / -0.9 ps
Hold WNS (FF)             +10.2 ps          +9.5 ps
SLVT share, placed        9.2%              8.8%
========================  ================  ================

Timing is with ideal clocks and placement parasitics, so the 8 ps gained here does not yet say
how the tree's skew and derate will treat it. The worst paths are now the interpolator's
``fraction_x_crossbar`` and ``fraction_y_row`` registers into the lanes, whose fanout to eight
lanes costs two or three buffers ahead of the arithmetic. The clock tree and routing were not run
on this netlist.
