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

Each Liberty model is written in an OpenROAD session that loads only its own
corner with the extracted SPEF. ``write_timing_model`` of OpenSTA gives the
pins, the arcs and the load axis of each table, and the flow then fills every
table again from the flat timing of the routed block. With several corners in
one session the fast model would carry the slow clock-to-output, so each
corner has a session of its own. The constraints are ``terek_dce_model.sdc``,
which is ``constraints/func.sdc`` with the driving cell kept off ``clk`` and
``apb_pclk``. The chip drives those pins from its own tree.

An output has one clock-to-output table for each edge, so a model can carry
either the earliest or the latest path to that output, not both. The FF model
carries the earliest path, because the chip checks hold at FF. The SS model
carries the latest path for setup, and so does the TT model, which serves
performance estimates. The tables hold the flat arrival for each load point
divided by the chip's 5% cell derate (0.95 early, 1.05 late), because the chip
derates the model's arcs as it derates any cell. The port net is part of each
table, so output pins carry no capacitance of their own.

Setup and hold at the inputs are the largest requirements of the flat paths at
that corner, with the block's own derates, since the chip derates no timing
check. They count from the budget's ``BUFx4`` at the pin. The flow then times
the model under a wrapper with the same driving cell and takes the delay into
the model's lumped pin capacitance back out, so the chip's own driver delay is
not counted twice. For the budget's driver the model is then exact. For any
other driver the usual error of a lumped pin capacitance remains.

The models carry no clock uncertainty, and the clock pin keeps the minimum and
maximum clock tree latency that ``write_timing_model`` gives, so the chip can
balance its tree against it.

Note that each model leaves one side of the clock-to-output uncovered. The
SS model gives the chip a hold check at SS against the latest path, and the FF
model gives a setup check at FF against the earliest path. On route_03 the
earliest path at SS was up to 493 ps ahead of the SS model (``apb_prdata``),
and the latest path at FF up to 300 ps behind the FF model. Hold at SS and
setup at FF across the block's outputs must therefore be judged in flat timing,
or against those figures.

Checking the models
-------------------

``make check-views`` runs ``scripts/compare_models.sh``. At each corner it
times the routed block flat, then times the model under a wrapper with the
same ports and the same constraints, and compares every port figure. A model
fails where it is optimistic:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Figure
     - Fails when
     - Tolerance
   * - Setup at an input
     - the model's requirement is smaller than the flat one
     - 0.01 ps
   * - Hold at an input
     - the model's requirement is smaller than the flat one
     - 0.01 ps
   * - Earliest clock-to-output (FF)
     - the model's arrival is later than the flat one
     - 0.5 ps
   * - Latest clock-to-output (SS, TT)
     - the model's arrival is earlier than the flat one
     - 0.5 ps

A figure that only one side has also fails. The clock-to-output tolerance
covers the model's linear interpolation at the 5 fF port load between its
points at 2.88 and 5.76 fF. The side of the clock-to-output that a model does
not carry is listed as not carried.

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

``make signoff`` builds the views of each full run. The table below shows the
models of run ``route_03`` as they were then built, from the latest path only
and without derates, which ``scripts/compare_models.sh`` now fails. Those views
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
