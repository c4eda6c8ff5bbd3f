==============================
Terek-DCE integration notes
==============================

Terek-DCE is delivered as a flat hard block (module ``terek_dce``) that the
chip places four times, once for each deformable-convolution engine of the
NPU. All four instances are the same layout with the same ``COLUMNS`` value,
which was set to 3 after the first synthesis (3 and 4 are allowed). The
outline and power figures below come from the first placement (run
``place_02``, commit ``47c4614``). The block has no clock tree or routing
yet, so they are pre-route estimates. Any timing figure that rests on the
SRAM macros is also an estimate, because the kit has only typical timing for
them.

Outline and pins
================

The block is a rectangle of width 1.6 times height. The floorplan of run
``place_02`` gives a pre-route outline of 231.552 x 144.720 um, with the core
2.16 um inside it (227.232 x 140.400 um) at 54.4% starting utilization. The
plan had estimated about 224 x 140 um. The outline is frozen at RTL freeze
from the final netlist and may move until then.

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
``rst_n`` is timed at the port with a 463 ps input budget. ``rst_n`` must be
held low for at least 16 ``clk`` cycles. Either reset can be applied alone,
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

Standard-cell power has been estimated on the placed design of run
``place_02`` (``scripts/power_ratios.sh``), at the typical corner with
placement parasitics and the gate-level activity of the testbench's
workload, quarter-load and idle runs. These are pre-route estimates.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Run
     - Standard cells
     - Ratio to workload
     - Limit
   * - Sustained workload
     - 30.0 mW
     -
     -
   * - Quarter load
     - 9.43 mW
     - 31.4%
     - at most 40%
   * - Idle
     - 1.81 mW
     - 6.0%
     - at most 15%

The block has no clock tree yet, so the tree's power is missing from every
run and the idle ratio is optimistic. The macros' Liberty models give about
36.5 mW in each run, but they are typical-only, so that figure is an
estimate too.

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

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Contents
   * - GDS
     - full layout of the block, including the SRAM macros
   * - Abstract LEF
     - outline, pins, obstructions, with M1 to M7 open over the keep-out
   * - Liberty, SS and FF
     - timing model of the block at SS (0.63 V, 100 C) and FF, an estimate
       because the SRAM timing is typical-only and derated by 10%
   * - Netlist
     - the routed gate-level netlist with the scan chains
   * - SPEF
     - parasitics extracted from the routed block
   * - SDC
     - the block's constraints for the ``func`` and ``shift`` modes

The views are built by ``make`` from the routed database. None has been
produced yet. The power ratios from the idle, quarter-load and sustained
runs are handed over with them once measured on the routed block with its
clock tree, and until then the pre-route estimates above stand.
