==============================
Terek-DCE integration notes
==============================

Terek-DCE is delivered as a flat hard block (module ``terek_dce``) that the
chip places four times, once for each deformable-convolution engine of the
NPU. All four instances are the same layout with the same ``COLUMNS`` value
(3). Every figure below comes from the release run ``route_11`` (``make
signoff THREADS=8 SIGNOFF_FLAGS=--release`` on a fresh clone of commit
``e06f21f``, record in ``runs/route_11.rst``) and the sign-off checks run on
its database, unless another run is named. That run gave SIGNOFF PASS. The views
now in ``views/`` are those of release 1.0.1 (commit ``288b94b``, built by
``route_17`` and rebuilt equal by its release run ``route_19``, which gave
SIGNOFF PASS). Their abstract and implementation SDC files equal release
1.0's, and their timing models and hand-off SDC files follow a different
detailed route (release notes, section on release 1.0.1). Release 1.0.1's
slack differs from ``route_11``'s by at most 2 ps: setup +12.8 ps at SS, hold
+4.2 ps at FF. A figure that rests on the SRAM
macros' timing or power is an estimate, because the kit gives those macros
only a typical view.

The GDS that commits ``e06f21f`` and ``288b94b`` build breaks the kit's rule
V8.W.1 at four supply cuts east of the weight buffer (release notes, "Supply
grid cuts east of the weight buffer"). Take the DEF and the GDS from a build
of commit ``b4eb323`` or later, whose grid script removes them; the netlists
and the committed views are the same.

Outline and orientation
=======================

The block is a rectangle of 235.008 x 146.880 um (34,517.98 um2), width 1.6
times height, with its core 2.16 um inside the outline. The abstract is a LEF
macro of ``CLASS BLOCK`` with its origin at the lower-left corner. The outline
is 4,896 M5 tracks wide and 3,060 M4 tracks high (pitch 0.048 um), and 544
standard-cell rows of 0.270 um high, so every mirror of it lands on the same
grids as the original.

The block may be placed in R0, MY, MX or R180. It is not rotated by 90
degrees, because each routing layer of the kit has one preferred direction
and the block's pins and obstructions follow them. The four orientations
move the pins and the keep-out as follows (sides as the chip sees them):

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Orientation
     - Fill and offset pins
     - Output pins
     - Clock, reset, APB, test pins
     - Keep-out corner
   * - R0
     - west
     - east
     - south
     - northeast
   * - MY
     - east
     - west
     - south
     - northwest
   * - MX
     - west
     - east
     - north
     - southeast
   * - R180
     - east
     - west
     - north
     - southwest

A mirror keeps each pin on its layer and reverses the order of the pins along
its edge (under MY the south pins run from ``scan_out[7]`` at the west to
``clk`` at the east, and under MX the west and east pins run from top to
bottom in the opposite order). Pin centres lie on the kit's track grid
(offset 0.012 um, pitch 0.048 um) when the instance origin lies on a multiple
of 0.048 um in R0. A mirror about an axis moves the pins by half a pitch on
that axis: under MY the origin's x, and under MX the origin's y, goes to
0.024 um plus a multiple of 0.048 um (under R180 both). The M9 supply pins
then lie 10.8 um apart as before, with the first VDD strap centre at
10.260 um from the west edge in R0 and 8.748 um in MY.

The sign-off of the block was run on the block alone in R0. The timing
models, the power figures and the IR drop hold in every orientation, since
the block's own layout does not change.

Pins
====

All signal pins are 0.024 um wide and 0.084 um deep, at a pitch of 0.096 um
(every second track), on M4 on the west and east edges and on M5 on the south
edge. The north edge has no pins. Positions are in um from the lower-left
corner in R0, measured on the pin centres in the abstract of ``route_11``.

.. list-table::
   :header-rows: 1
   :widths: 10 8 44 20 18

   * - Edge
     - Layer
     - Ports, in order
     - Span
     - Pins
   * - West
     - M4
     - ``fill_valid``, ``fill_ready``, ``fill_data[0:127]``, ``offs_valid``,
       ``offs_ready``, ``offs_data[0:63]``, upwards
     - y 63.660 to 82.380
     - 196
   * - East
     - M4
     - ``out_valid``, ``out_ready``, ``out_data[0:31]``, upwards
     - y 72.876 to 76.044
     - 34
   * - South
     - M5
     - ``clk``, ``rst_n``, ``apb_pclk``, ``apb_presetn``, ``apb_psel``,
       ``apb_penable``, ``apb_pwrite``, ``apb_paddr[0:11]``,
       ``apb_pwdata[0:31]``, ``apb_prdata[0:31]``, ``apb_pready``,
       ``apb_pslverr``, ``irq``, ``test_mode``, ``scan_en``,
       ``scan_in[0:7]``, ``scan_out[0:7]``, eastwards
     - x 117.516 to 129.228
     - 104
   * - North
     -
     - none
     -
     - 0

``clk`` and ``rst_n`` stand together at the west end of the south group, and
the fill pins between the two bank rows, so that the fill stream reaches the
banks without crossing the block. The port list, the stream formats and the
registers are in the Terek-DCE interface.

Keep-out
========

A 14 x 14 um keep-out in the northeast corner (in R0) is reserved for the
NPU's thermal and process monitor, which the chip places there. The block has
no cells and no M1 to M7 shapes inside it; only its M8 and M9 supply grid
crosses it. Because the keep-out touches the north and east edges, the chip
reaches the monitor on M1 to M7 from outside the block without crossing it.
The abstract obstructs M1 to M7 over the whole outline except the keep-out,
and M8 and M9 over the whole outline, the keep-out included. The chip may
place the monitor and route M1 to M7 in the keep-out; it may not route M8 or
M9 there except on the block's own supply straps.

Supply
======

VDD and VSS are pins on the block's M9 straps, which run north to south over
the whole height (y 2.151 to 144.729 um): 22 VDD and 22 VSS straps of
0.544 um, alternating 5.4 um apart, so each rail's straps lie 10.8 um apart,
with VSS first at the west edge (centre 4.860 um). The VDD strap at x 67.396 um
is cut between y 45.67 and 101.21 um. Under them the
block's grid runs on M8 across and reaches the cell rails through via
stacks. The chip feeds the block from above, by its own M9 straps over the
block's straps or by bumps on them.

The specification's static IR limit of 3% per rail belongs to the block
alone, measured from its M9 pins; the chip's drop above those pins comes on
top of it. In ``route_11`` the block dropped 1.15% on VDD and 2.21%
on VSS at the sustained workload's power.

At that workload the block draws 90.2 mW at TT (0.70 V), of which
52.8 mW is in the SRAM macros (typical-only models, an estimate).
That is 129 mA of supply current per instance, and 515 mA for the
four instances.

Clocks
======

``clk`` runs at 1.188 GHz (842 ps), eight times the 148.5 MHz camera pixel
clock. ``apb_pclk`` runs at 200 MHz and is asynchronous to ``clk``. The block
holds two-flop synchronizers for its crossings between the domains, so the
chip needs no timing between the two clocks at the block's boundary and
should declare them asynchronous. In scan shift both clock ports are driven at
100 MHz in phase.

The block's clock tree starts at its own clock pins. For each corner the table
gives the earliest and latest rising clock arrival at the block's clock sinks,
from ``min_clock_tree_path`` and ``max_clock_tree_path`` of the timing models
of ``route_11`` (routed block, extracted parasitics, no driving cell on the
clock pins), and their difference as the skew. The earliest ``clk`` sinks are
the SRAM clock pins, which the tree clocks ahead of the registers on purpose
(review R5 in the Terek-DCE design review). The register mean is the mean clock
arrival at the registers from sign-off's clocks check, which is the reference
of every port budget, and the last column is how far the port registers lie
from it. The chip balances its tree to the block's pins against the register
mean.

.. list-table::
   :header-rows: 1
   :widths: 10 14 15 15 15 15 16

   * - Corner
     - Clock
     - Earliest
     - Register mean
     - Latest
     - Skew
     - Port registers
   * - SS
     - ``clk``
     - 223.6 ps
     - 313.1 ps
     - 354.5 ps
     - 130.8 ps
     - within 36.0 ps
   * - SS
     - ``apb_pclk``
     - 306.8 ps
     - 326.7 ps
     - 331.3 ps
     - 24.5 ps
     - within 9.7 ps
   * - TT
     - ``clk``
     - 170.3 ps
     - 231.3 ps
     - 268.7 ps
     - 98.3 ps
     - within 27.6 ps
   * - TT
     - ``apb_pclk``
     - 226.8 ps
     - 241.5 ps
     - 245.5 ps
     - 18.7 ps
     - within 7.8 ps
   * - FF
     - ``clk``
     - 139.7 ps
     - 185.7 ps
     - 220.6 ps
     - 80.9 ps
     - within 23.0 ps
   * - FF
     - ``apb_pclk``
     - 179.8 ps
     - 191.2 ps
     - 195.4 ps
     - 15.5 ps
     - within 6.8 ps

Port budgets
============

The block was closed to these budgets, which are the part of each period that
belongs outside the block (``constraints/func.sdc``, ``constraints/shift.sdc``
and the Terek-DCE interface, section Timing budgets). Each input is assumed to be driven by a
``BUFx4_ASAP7_75t_R`` and each output to carry 5 fF. The port delays count
from the mean clock arrival at the block's registers, so the chip's clock at
its own registers must arrive with the block's pins as the models give it.
The implementation's constraints name the register nearest that mean with
``-reference_pin``, and the hand-off SDC files below give the same delays as
plain numbers for each corner.

.. list-table::
   :header-rows: 1
   :widths: 22 26 16 16 20

   * - Interface
     - Ports
     - Input delay
     - Output delay
     - Clock
   * - Fill
     - ``fill_valid``, ``fill_data``, ``fill_ready``
     - 463 ps
     - 379 ps
     - ``clk``
   * - Offset
     - ``offs_valid``, ``offs_data``, ``offs_ready``
     - 337 ps
     - 379 ps
     - ``clk``
   * - Output
     - ``out_ready``, ``out_valid``, ``out_data``
     - 463 ps
     - 379 ps
     - ``clk``
   * - Core reset
     - ``rst_n``
     - 463 ps
     -
     - ``clk``
   * - APB and interrupt
     - ``apb_*``, ``irq``
     - 2.5 ns
     - 2.5 ns
     - ``apb_pclk``
   * - Scan shift
     - every port
     - 3 ns
     - 3 ns
     - 10 ns, both clocks

The minimum delay of every port is 0 in both modes: the block meets hold at
its inputs with no delay outside it, and its outputs change no earlier than
the FF model's clock-to-output.

Resets and CORE_READY
=====================

``rst_n`` and ``apb_presetn`` are synchronous and active low. The chip's
reset controller delivers each one synchronous to its own clock, since
``rst_n`` is timed at the pin with its 463 ps budget and ``apb_presetn`` with
2.5 ns. A reset of one cycle is enough for either domain. Either reset can be
applied alone, and the other domain keeps working. At power-up both are
applied, in either order of release.

After ``rst_n`` is released, the core reset tree releases in three registered
stages. The core's ready level rises 64 ``clk`` cycles (53.9 ns) after the
tree has released, and CORE_READY in the STATUS register shows it from the
second or third ``apb_pclk`` edge after that, once it has crossed the
synchronizer. The host reads STATUS until CORE_READY is 1, loads the weights
(WLOAD), and then starts jobs. A request written before CORE_READY is refused
with ``apb_pslverr``. A core reset drops the loaded weights, so the host loads
them again before the next job; the APB side sees CORE_READY fall, sets
CORE_RESET and raises ``irq``. The Terek-DCE interface, section Core reset, gives the full sequence.

Scan
====

Scan is full, on eight chains from ``scan_in[i]`` to ``scan_out[i]``,
9,830 scan flops in all:

.. list-table::
   :header-rows: 1
   :widths: 10 14 14 22 40

   * - Chain
     - Flops
     - Shift length
     - scan_in to scan_out
     - Last flop
   * - 0
     - 1,229
     - 1,229
     - inverting
     - ``u_ctrl.job_scale[339]``
   * - 1
     - 1,228
     - 1,228
     - non-inverting
     - ``u_addrgen.port_column_base[0][11]``
   * - 2
     - 1,229
     - 1,229
     - inverting
     - ``u_arbiter.window_address[2][18]``
   * - 3
     - 1,229
     - 1,229
     - inverting
     - ``u_ctrl.job_scale[201]``
   * - 4
     - 1,228
     - 1,228
     - non-inverting
     - ``u_ctrl.job_scale[311]``
   * - 5
     - 1,229
     - 1,229
     - inverting
     - ``u_ctrl.job_scale[295]``
   * - 6
     - 1,229
     - 1,229
     - inverting
     - ``u_requant.select_accumulator[11]``
   * - 7
     - 1,229
     - 1,229
     - inverting
     - ``u_requant.partial_sum[11]``

Shift runs at 100 MHz with ``scan_en`` and ``test_mode`` high, both clocks
driven in phase, and the scan ports have 3 ns in and out of the 10 ns period.
The chains invert at each flop, because the kit's scan flop has only a QN
output; the table gives the parity of each chain from ``scan_in`` to
``scan_out``. Chain 0 starts at ``scan_in[0]`` in the APB flops, clocked by
``apb_pclk``, and crosses to the core flops through the lockup latch
``scan_lockup_latch_0``, which is open while ``apb_pclk`` is low, so the
latch adds no shift cycle: each chain shifts in as many cycles as it has
flops. The other chains hold core flops only. No chain ends on the first stage of a synchronizer. Capture uses the
functional clocks with ``scan_en`` low.

Release 1.1 adds seven scan flops (the six of the SATURATED bit and
``u_apb.ready_watch``), 9,837 in all, and its layout ECO moves three flops
between chains to keep them within one flop of each other. Its chains hold
1,230 flops (chains 0, 3, 4, 5 and 7) and 1,229 (chains 1, 2 and 6), so
chains 0, 3, 4, 5 and 7 are non-inverting and the others inverting, and each
ends on the same flop as in release 1.0. These figures come from the recorded
run ``eco1_trial_09``; release 1.1 has not been signed off yet.

In functional use ``scan_en`` and ``test_mode`` are tied or driven low. After
test mode both resets are applied before functional use. Outside test mode
each ``scan_out`` follows the last flop of its chain, so it is unknown until
that flop is loaded; the chip must not use it as a functional signal.

Power by mode
=============

Standard-cell power of the routed block of ``route_11`` at TT with its
extracted parasitics, the built clock tree and the gate-level activity of the
testbench's sustained workload, quarter-load and idle runs
(``scripts/power_ratios.sh``):

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Run
     - Standard cells
     - Ratio to workload
     - Limit
   * - Sustained workload
     - 37.11 mW
     -
     -
   * - Quarter load
     - 13.41 mW
     - 36.1%
     - at most 40%
   * - Idle
     - 4.73 mW
     - 12.8%
     - at most 15%

Most of the idle power is the clock tree, which keeps running while the clock
gates hold the datapath still. In these runs the script counts about 36.5 mW
for the SRAM macros from their typical-only models; sign-off's power check, by
its own reading of the same models, counts 52.8 mW of its 90.2 mW at TT on the
workload for them. Both macro figures are estimates.

Hand-off views
==============

``make views`` writes the views from the final database into the folder
``views`` of the build (``build/terek_dce/views`` by default), and writes a
view again only when the content of its inputs has changed. The LEF, the
three Liberty models, the two SDC files and the six hand-off SDC files are
also committed in ``views/``
(``make handoff-views`` copies them there), and sign-off holds the committed
files to the ones just built. The netlists, the DEF, the SPEF and the GDS are
rebuilt by ``make views`` and not committed; the release notes list their
checksums for the release run.

.. list-table::
   :header-rows: 1
   :widths: 30 36 14 20

   * - View
     - File
     - Committed
     - Corner or mode
   * - Abstract LEF
     - ``terek_dce.lef``
     - yes
     - all
   * - Liberty timing model
     - ``terek_dce_ss.lib``
     - yes
     - SS, 0.63 V, 100 C
   * - Liberty timing model
     - ``terek_dce_tt.lib``
     - yes
     - TT, 0.70 V, 25 C
   * - Liberty timing model
     - ``terek_dce_ff.lib``
     - yes
     - FF, 0.77 V, 0 C
   * - Constraints
     - ``terek_dce_func.sdc``, ``terek_dce_shift.sdc``
     - yes
     - ``func`` and ``shift``
   * - Hand-off constraints
     - ``terek_dce_handoff_func_ss.sdc`` and the same for ``shift`` and for
       ``tt`` and ``ff``
     - yes
     - ``func`` and ``shift`` at SS, TT and FF
   * - Netlist
     - ``terek_dce.v``
     - no
     - all
   * - Netlist with supply pins
     - ``terek_dce_power.v``
     - no
     - all
   * - DEF
     - ``terek_dce.def``
     - no
     - all
   * - Parasitics (SPEF)
     - ``terek_dce.spef``
     - no
     - the single extraction corner of the kit
   * - GDS
     - ``terek_dce.gds``
     - no
     - all
   * - Constraints of the timing models
     - ``terek_dce_model.sdc``
     - no
     - ``func`` without a driving cell on the clock pins

Abstract
--------

The abstract is written by ``write_abstract_lef`` in OpenROAD, with each layer
that the block uses obstructed over the whole outline. The chip places four
copies and reaches each one only at its pins, so its router never has to fit a
wire between the shapes inside the block, and the abstract stays small. The
flow then opens the keep-out in these obstructions again on M1 to M7 and on
the implant layers, because the chip places and wires the monitor there. VDD
and VSS are pins on the M9 straps.

Timing models
-------------

Each Liberty model is written in an OpenROAD session that loads only its own
corner with the extracted SPEF, because with several corners in one session
the fast model would carry the slow clock-to-output. ``write_timing_model`` of
OpenSTA gives the pins, the arcs and the load axis of each table, and the flow
then fills every table again from the flat timing of the routed block. The
constraints are ``terek_dce_model.sdc``, which is ``constraints/func.sdc``
with the driving cell kept off ``clk`` and ``apb_pclk``: the chip drives those
pins from its own tree, and ``write_timing_model`` would otherwise add that
cell's delay to every arc.

An output has one clock-to-output table for each edge, so a model carries
either the earliest or the latest path to that output, not both. The FF model
carries the earliest path, because the chip checks hold at FF; the SS model
carries the latest path, for setup, and so does the TT model. The tables hold
the flat arrival for each load point divided by the chip's 5% cell derate
(0.95 early, 1.05 late), because the chip derates the model's arcs as it
derates any cell. Setup and hold at the inputs are the largest requirements of
the flat paths at that corner, with the block's own derates, since the chip
derates no timing check. They count from the budget's ``BUFx4`` at the pin;
the flow times the model under a wrapper with the same driving cell and takes
the delay into the model's lumped pin capacitance back out, so for the
budget's driver the model is exact. The models carry no clock uncertainty.

Each model leaves one side of the clock-to-output uncovered: the SS model
gives a hold check at SS against the latest path, and the FF model a setup
check at FF against the earliest. The chip closes hold at FF and setup at SS,
which the models cover; hold at SS and setup at FF at the block's outputs are
judged in flat timing if the chip needs them.

``scripts/compare_models.sh`` (in ``make signoff`` and ``make check-views``)
times the routed block flat and each model under a wrapper with the same
constraints, and fails a model wherever it is optimistic: an input's setup or
hold requirement smaller than the flat one (tolerance 0.01 ps), or a carried
clock-to-output later (FF) or earlier (SS, TT) than the flat one (tolerance
0.5 ps, the interpolation at the 5 fF load). A few ports of each interface in
``route_11`` are listed in ``runs/route_11.rst``.

Netlists, layout and constraints
--------------------------------

Both netlists are written from the final database and leave out the filler and
tap cells. ``terek_dce_power.v`` also connects VDD and VSS on all cells and
macros. The DEF, the SPEF and the GDS are copies of the final files of the
flow; the SPEF holds the single extraction corner of the kit, which the flow
reads at all timing corners. The two SDC files are the block's constraints
with a first line that names their source. They source ``sdc.tcl`` of the
sign-off command, which sets each port delay against the mean clock arrival at
the registers of the routed tree.

Hand-off constraints
--------------------

The two SDC files above can only be read where the sign-off command is
installed. ``make handoff-sdc`` (also part of ``make views``) writes a plain
SDC file for each mode and corner, which any timer can read with the netlist,
the Liberty of that corner and the SPEF. It holds the mode's clocks,
uncertainties, derates, case analysis, drivers, loads and crossing exceptions
with their reasons, as the block's constraints give them, with the clocks
propagated, since it describes the routed block.

Each port delay is written as a number. The flow reads the block's
constraints on the final database with its SPEF at that corner and takes the
register that they name as the reference. An input delay is then its budget
plus that register's clock arrival, and an output delay its budget minus it,
with the late arrival in every ``-max`` delay and the early arrival in every
``-min`` delay. A ``-reference_pin`` delay is timed the same way, so the two
launch and capture at the same times. A comment in each file names the
register and both arrivals. At SS the ``clk`` reference is
``u_interp.g_slot[0].neighbor_pixel[189]``, with a late arrival of 338.552 ps
and an early arrival of 287.703 ps. The files hold for the routed parasitics
only, so read each with the SPEF, at its own corner.

OpenSTA with the kit's Liberty passes no clock through a clock gate whose test
enable is held at 1, so with the shift files it leaves the registers behind
clock gates untimed. The flow measures the shift references with ``scan_en``
and ``test_mode`` free, so they are the registers that sign-off uses, and the
files keep the case analysis of shift mode. Release 1.1's shift files hold
only ``test_mode`` at 1 and give ``scan_en`` its 3 ns budget against ``clk``
like the other core inputs, so that its paths to every scan enable are timed.

``scripts/compare_handoff_sdc.sh`` (``make check-handoff-sdc``) times the
routed block under the block's constraints in OpenROAD and under each hand-off
file in a fresh OpenSTA session on the final netlist. It fails when the worst
setup or hold slack of any port group (fill, offset, output, ``rst_n``, scan,
APB, ``irq``) or of all paths differs by more than 0.01 ps. For the files of
``route_11`` every figure agreed within 0.001 ps (``runs/handoff_sdc_01.rst``),
and so it did for release 1.0.1's files (``route_19``) and release 1.1's
(``eco1_trial_04``) in ``runs/handoff_sdc_02.rst``. In release 1.0.1's files
the ``clk`` reference at SS is ``u_array.g_row[2].g_column[2].u_pe.drain_sum[1]``
(late 339.084 ps, early 286.871 ps).

Release 1.1 views
-----------------

Release 1.1's views are in ``views_eco1/``, with the same file names as
release 1.0.1's in ``views/``. ``make eco1-views`` writes them from the ECO's
final database (``build/terek_dce_eco1/views``), by the rules that write
release 1.0.1's, and ``make eco1-handoff-views`` copies them into
``views_eco1/``, where the sign-off configuration of release 1.1 holds them
(``[[rebuilt]]`` in ``signoff/terek_dce_eco1.toml``). The abstract LEF
equals release 1.0.1's: the ECO keeps the outline and the pins. The two
implementation SDC files are release 1.1's constraints, which time
``scan_en`` in shift mode and derate the SRAM macros per corner (Terek-DCE
specification, Macro derates). The three timing models and the six hand-off
SDC files follow the ECO's routed database and those constraints: its new
logic (the ``STATUS`` read reaches ``apb_prdata``), its threshold swaps on
the paths into and out of the feature banks, and the port budgets, which
count from the mean clock arrival at the registers. A chip that moves from
1.0.1 to 1.1 takes all of ``views_eco1/``. The files now committed come from
the recorded run ``eco1_trial_09``; release 1.1's release run is still
to come, so it is not signed off yet. Release 1.0 and
1.0.1 lack ``STATUS[5]``, read ID revision 0x01 and keep the reset and
status faults that release 1.1 mends (Terek-DCE interface, sections ID,
STATUS and Releases 1.0 and 1.0.1).

Known limitations
=================

- The SRAM macros have only a typical timing and power view, so the block's
  timing and power figures that pass through them are estimates.
- Each timing model carries one side of the clock-to-output (above).
- ``scan_out`` follows the last flop of its chain outside test mode and is
  unknown after reset for the chains that end on data registers; ``out_data``
  is unknown after a core reset until the first output beat and is read only
  with ``out_valid``.
- ``test_mode`` is not read inside the block, which has synchronous resets
  and no clock multiplexer; the chip drives it for its own test controller.
- The hand-off SDC files have been read in OpenSTA only.
- The block was signed off alone, in R0. No chip with four instances was
  timed flat here; the block's worst hold slack is +3.4 ps at FF.
