==============================
Terek-DCE integration notes
==============================

Terek-DCE is delivered as a flat hard block (module ``terek_dce``) that the
chip places four times, once for each deformable-convolution engine of the
NPU. All four instances are the same layout with the same ``COLUMNS`` value,
which was set to 3 after the first synthesis (3 and 4 are allowed). The
outline and power figures below come from the full run ``route_03``, which is
not signed off: the README lists what is still open.
Any timing figure that rests on the SRAM macros is an estimate, because the
kit has only typical timing for them.

Outline and pins
================

The block is a rectangle of width 1.6 times height. The outline is
235.008 x 146.880 um (34,517.98 um2), with the core 2.16 um inside it, from
the floorplan of the frozen RTL at 54% starting utilization. The plan had
estimated about 224 x 140 um. The outline is fixed from RTL freeze on.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Edge
     - Ports
     - Neighbor
   * - West
     - ``fill_*``, ``offs_*`` (196 pins, between the bank rows)
     - fill and offset sources
   * - East
     - ``out_*`` (34 pins, below the keep-out)
     - output sink
   * - South
     - ``clk``, ``rst_n``, ``apb_*``, ``irq``, ``scan_en``, ``test_mode``,
       ``scan_in``, ``scan_out`` (104 pins, east of the south bank row)
     - clock, reset controller, APB, test
   * - North
     - none
     -

The port list, the stream formats and the timing budgets are given in
``interface.rst``. The budgets assume that each input is driven by a
``BUFx4_ASAP7_75t_R`` and that each output sees 5 fF. The chip must keep its
own paths to and from each port within those budgets. ``out_ready`` is
budgeted as the output of a neighbor with 379 ps of its own output budget.

Clocks
======

``clk`` runs at 1.188 GHz (842 ps), eight times the 148.5 MHz camera pixel
clock, and enters at the south edge. ``apb_pclk`` runs at 200 MHz and is
asynchronous to ``clk``. The block contains two-flop synchronizers
for the four crossings between the domains, so the chip needs no timing
between the two clocks at the block's boundary and should declare them
asynchronous. In scan shift both clock ports are driven at 100 MHz in phase.

Resets
======

``rst_n`` and ``apb_presetn`` are synchronous and active low, and the chip's
reset controller must deliver each one synchronous to its own clock, since
``rst_n`` is timed at the port with a 463 ps input budget. A reset of one
cycle is enough for either domain. Either reset can be applied alone,
and the other domain keeps working. At power-up both are applied, and they
can be released in either order. The host must wait for STATUS.CORE_READY
before its first request, because a request written before that is refused.
A core reset drops the loaded weights, so the host loads them again before
the next job.

Scan
====

Scan is full, on eight chains with ``scan_in[7:0]`` and ``scan_out[7:0]``.
Shift runs at 100 MHz with ``scan_en`` and ``test_mode`` high, and the scan
ports have 3 ns in and out of the 10 ns period. The chains invert, because the
scan flops have only a QN output. One chain crosses from the APB flops to the
core flops through a lockup latch. In functional use ``scan_en`` and
``test_mode`` must be tied or driven low. After test mode, both resets must
be applied before functional use.

Power
=====

The block's VDD and VSS pins are on its M9 stripes, and the chip feeds them
from above. Inside, the grid runs on M8 and M9, and signals use M1 to M7.
The specification's static IR limit of 3% per rail belongs to the block
alone. It is measured from the block's M9 pins, so the chip's drop above
those pins is not included and must be budgeted by the chip on top of it.

The IR analysis uses the specification's macro powers, 1.5 mW for each of
the eight feature banks, 1.0 mW for the im2col buffer and 2.5 mW for the
weight buffer, 15.5 mW in all, with the standard-cell power of the
sustained-workload run.

Standard-cell power was measured on the routed design of run ``route_03``
(``scripts/power_ratios.sh``), at the typical corner with the extracted
parasitics, the built clock tree and the gate-level activity of the
testbench's workload, quarter-load and idle runs on the routed netlist.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Run
     - Standard cells
     - Ratio to workload
     - Limit
   * - Sustained workload
     - 37.0 mW
     -
     -
   * - Quarter load
     - 13.4 mW
     - 36.1%
     - at most 40%
   * - Idle
     - 4.71 mW
     - 12.7%
     - at most 15%

Most of the idle power is the clock tree. The macros' Liberty models give
about 36.5 mW in each run, but they are typical-only, so that figure is an
estimate.

Keep-out
========

A 14 x 14 um keep-out in the northeast corner is reserved for the NPU's
thermal and process monitor, which the chip places there. The block puts no
cells and no M1 to M7 shapes inside it, and only its M8 and M9 grid crosses
it. Because the keep-out touches the north and east edges, the chip can
reach the monitor on M1 to M7 without crossing the block. The abstract LEF
leaves M1 to M7 open over the keep-out.

Hand-off views
==============

The chip takes the block as the views in the table below. ``make views``
writes them from the final database into the folder ``views`` of the build
(``build/terek_dce/views`` by default), and writes a view again only when the
content of its inputs has changed. All of them come from the one database, so
the netlists, the abstract, the timing models and the layout describe the same
block. Because ``make views`` first brings the final database up to date, on a
new checkout it runs the whole flow.

.. list-table::
   :header-rows: 1
   :widths: 30 36 34

   * - View
     - File
     - Corner or mode
   * - Abstract LEF
     - ``terek_dce.lef``
     - all
   * - Liberty timing model
     - ``terek_dce_ss.lib``
     - SS, 0.63 V, 100 C
   * - Liberty timing model
     - ``terek_dce_tt.lib``
     - TT, 0.70 V, 25 C
   * - Liberty timing model
     - ``terek_dce_ff.lib``
     - FF, 0.77 V, 0 C
   * - Netlist
     - ``terek_dce.v``
     - all
   * - Netlist with supply pins
     - ``terek_dce_power.v``
     - all
   * - DEF
     - ``terek_dce.def``
     - all
   * - Parasitics (SPEF)
     - ``terek_dce.spef``
     - the single extraction corner of the kit
   * - GDS
     - ``terek_dce.gds``
     - all
   * - Constraints
     - ``terek_dce_func.sdc``, ``terek_dce_shift.sdc``
     - ``func`` and ``shift``
   * - Constraints of the timing models
     - ``terek_dce_model.sdc``
     - ``func`` without input drivers

Abstract
--------

The abstract is written by ``write_abstract_lef`` in OpenROAD, with each layer
that the block uses obstructed over the whole outline. The chip places four
copies and reaches each one only at its pins, so its router never has to fit a
wire between the shapes inside the block, and the abstract stays small (about
54 kB). We then cut the keep-out out of these obstructions again on M1 to M7
and on the implant layers, because the chip places and wires the monitor
there. Over the keep-out only M8 and M9 are obstructed. VDD and VSS are pins
on the M9 straps.

Timing models
-------------

Each Liberty file is written by ``write_timing_model`` of OpenSTA in an
OpenROAD session that loads only its own corner, together with the extracted
SPEF. With several corners in one session the fast model would carry the slow
clock-to-output and hide hold faults at the chip. The models are written from
``terek_dce_model.sdc``, which is ``constraints/func.sdc`` without its
``set_driving_cell``. Otherwise the delay of the driving cell on the clock
port enters every arc, which at SS made the clock latency and the
clock-to-output 26 to 31 ps longer. The models carry no OCV derate and no
clock uncertainty, so the chip applies its own drivers, derates and
uncertainty to them.

The clock pin ``clk`` carries the clock tree latency of the block as a minimum
and a maximum, so the chip can balance its own tree against it. Inputs have
setup and hold against ``clk``, and each output has a clock-to-output table
over its load. Because the registers see an edge 217 to 331 ps after it
reaches ``clk`` at SS, the hold figures are large. For example, ``fill_valid``
must stay stable for 174.0 ps after a rising edge at ``clk`` (route_03). VDD and VSS are
supply pins (``pg_pin``) at the corner's voltage. ``write_timing_model`` lists
them as plain inputs, so the flow converts them.

The kit has Liberty for every cell at TT, so a TT model is built as well. The
SRAM macros have a single typical view, which the flow uses at all three
corners, so any arc through an SRAM is an estimate in the SS and FF models.
The Liberty area is the sum of the cell and macro areas (18,019 um2 in
route_03), not the outline (34,518 um2). The models cover the ``func`` mode only.

Note that each output has a single clock-to-output table, taken from its
latest path, so a hold check at the chip against a model is optimistic by the
spread between the earliest and the latest path to that output. On the
first build of the views (run ``route_01``) the earliest path to
``fill_ready`` reached the port at 300.5 ps after the edge at ``clk`` at FF
and the latest at 353.5 ps, while the model gave 349.9 ps for a 5 fF load.
That spread has not been measured again on ``route_03``. Hold at the outputs of the block must be checked with that margin, or in
flat timing with the netlist and the SPEF.

Netlists, layout and constraints
--------------------------------

Both netlists are written from the final database and leave out the filler and
tap cells. ``terek_dce_power.v`` also connects VDD and VSS on all cells and
macros. The DEF, the SPEF and the GDS are copies of the final files of the
flow. The SPEF holds the single extraction corner of the kit, which the flow
reads at all timing corners. The two SDC files are the constraints of the
block as they stand. They source ``sdc.tcl`` of the sign-off command, which
sets each port delay against the mean clock arrival at the registers of the
routed tree.

Views of route_03
-----------------

``make signoff`` builds the views of each full run. Those of run ``route_03``
were read back: each model in OpenSTA and in Yosys, with its 334 signal pins
and the area above (18,019 um2), and the abstract in OpenROAD as a
235.008 x 146.880 um block with 334 signal pins and two supply pins. The
table gives a few arcs. Setup and hold are the worse of a rising and a falling
``fill_valid``, and clock-to-output is interpolated in the model's table for a
5 fF load on ``fill_ready``.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Corner
     - ``clk`` latency (rise), min and max
     - ``fill_valid`` setup and hold
     - ``fill_ready`` clock-to-output, rise and fall
   * - SS
     - 217.0 and 330.6 ps
     - -19.0 and 174.0 ps
     - 608.3 and 612.2 ps
   * - TT
     - 162.2 and 247.5 ps
     - -26.7 and 136.3 ps
     - 446.4 and 452.9 ps
   * - FF
     - 131.2 and 200.5 ps
     - -25.6 and 112.4 ps
     - 353.8 and 361.9 ps

The power ratios of the idle, quarter-load and sustained runs are handed over
with the views, as measured on the routed block under Power.
