==========================
Terek-DCE release 1.0
==========================

Release 1.0.1 (commit ``288b94b``) replaces release 1.0 for chip
integration. It has the same RTL, constraints and abstract, and a flow whose
result no longer depends on the build machine's environment, paths or
processor. Its timing models and hand-off SDC files changed with its route.
The section on release 1.0.1 below gives the cause, the fix and its sign-off.

The GDS of releases 1.0 and 1.0.1 breaks the kit's rule V8.W.1 at four
supply cuts; see "Supply grid cuts east of the weight buffer" below. The
verdicts in these notes were given on layouts with those cuts.

Release 1.0 is commit ``e06f21f``. Its clean ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` (a fresh clone, an empty build folder,
uninterrupted, beside the locked limits; run ``route_11``, record
``runs/route_11.rst``) ran ``signoff run signoff/terek_dce.toml --release`` on
the build and every own check beside it. Nothing is open in
``signoff/pending``, and ``lock``, ``rebuilt``, ``faults``, ``goals`` and
``record`` were judged. The commits after the release commit change records
and documents only.

Verdict
=======

::

    SIGNOFF PASS terek_dce: 31 passed; not applicable: frozen, antenna, levels

``rebuilt`` held the committed views to the ones that the run built, and all
six were equal. ``faults`` caught all 9 of 9 planted faults, the four
``--release`` ones among them, in 2,354 s, and ``record`` found 19 of 19
figures within their tolerance of ``runs/signoff.csv``. Every own check
passed: latency, SLVT (synthesis and routed), crossing flops, floorplan
targets, clock report, scan shift, four-state, power ratios, the timing models
against the flat block at SS, TT and FF, and the cell plan. The run took 4 h 6
min: 2 h 31 min from synthesis to the views, and 96 min for the sign-off
command beside the own checks.

What the release holds
======================

- The RTL (``rtl/``), frozen at commit ``9b41919`` with the changes since
  whose reasons the README gives, the SRAM simulation models (``sim/``), the
  reference model (``model/``) and the self-checking testbench (``tb/``,
  ``tests/``).
- The constraints of the ``func`` and ``shift`` modes (``constraints/``).
- The flow from synthesis to GDS and the hand-off views (``flow/``,
  ``Makefile``), the own checks (``scripts/``) and the sign-off configuration
  with the locked limits and the planted faults (``signoff/``).
- The hand-off views that chip integration reads, in ``views/``, which
  sign-off holds to the ones that the release run rebuilt (``[[rebuilt]]``).
- The specification, the interface, the design review and the integration
  notes (``doc/``), and the records of the runs (``runs/``).

Figures against the targets
===========================

All figures are from ``route_11`` and the sign-off checks run on its database,
unless another source is named.

.. list-table::
   :header-rows: 1
   :widths: 24 22 34 20

   * - Target
     - Limit
     - Measured
     - Source
   * - Core clock at SS, 5% OCV
     - 842 ps
     - setup WNS +12.3 ps (+12.3 ps routed before the ECO; the ECO made one swap, for hold in shift at FF)
     - sign-off slack
   * - Hold, every corner, both modes
     - 0 ps, 8 ps uncertainty
     - +3.4 ps at FF, +13.6 ps at TT, +24.7 ps at SS (func and shift alike)
     - sign-off slack
   * - Port registers
     - within 42.1 ps of the mean
     - 36.0 ps at SS, 27.6 ps at TT, 23.0 ps at FF
     - sign-off clocks
   * - Sustained throughput
     - at least 0.9 taps per cycle
     - 0.951
     - bench run test=workload, sign-off goals
   * - Offset port to im2col write
     - at most 15 cycles
     - 14
     - tests/latency/run_latency.sh
   * - SLVT share
     - at most 28% of cells
     - 9.69% routed, 12.27% synthesized
     - scripts/slvt_share.tcl
   * - Idle standard-cell power
     - at most 15% of full load
     - 12.8% (4.73 of 37.11 mW)
     - scripts/power_ratios.sh, routed with SPEF, TT
   * - Quarter-load standard-cell power
     - at most 40% of full load
     - 36.1% (13.41 of 37.11 mW)
     - scripts/power_ratios.sh, routed with SPEF, TT
   * - Static IR drop
     - at most 3% per rail
     - VDD 1.15%, VSS 2.21% at 90.2 mW (TT)
     - sign-off ir
   * - Cells
     - about 50,000 placed, ceiling 100,000
     - 78,931 routed, 70,497 synthesized
     - flow reports, sign-off size
   * - Outline
     - width 1.6 x height, die_area_um2 34,517 to 34,519
     - 235.008 x 146.880 um, 34,517.98 um2
     - sign-off goals, floorplan check
   * - Routing
     - no overflow, no DRC marker
     - global route 0 overflow; detailed route 0 markers
     - flow, sign-off routing
   * - Full sign-off
     - SIGNOFF PASS with --release
     - SIGNOFF PASS, 31 checks passed
     - signoff run --release

Views and checksums
===================

The committed views in ``views/`` are those that ``make views`` built in
``route_10`` and rebuilt, equal, in ``route_11``. The other views are rebuilt
by ``make views`` and not committed (the project commits no netlist, GDS or
SPEF). SHA-256 of each file as ``route_11`` built it:

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - File
     - Committed
     - SHA-256
   * - ``terek_dce.lef``
     - yes
     - ``be159aecdd1ced4480255a9a4644285d3c0989106442452cbbe5d2b908de7da9``
   * - ``terek_dce_ss.lib``
     - yes
     - ``9294313d6d8a679e5e0472cea68215d2e6603750a222ae01b2381aba97b7ce3c``
   * - ``terek_dce_tt.lib``
     - yes
     - ``3cad8555bab55dc43bf0d36ca551979c3fe67446a97fc33f8e8799768bef7019``
   * - ``terek_dce_ff.lib``
     - yes
     - ``0433beb90c27807540823c82ea698a8bf24c178bc59694e22e09efe812c813d3``
   * - ``terek_dce_func.sdc``
     - yes
     - ``919dd2b435d46c09017c90ced73a8cfb902a0bb8c9634e8cb936f6dc45585973``
   * - ``terek_dce_shift.sdc``
     - yes
     - ``c2a33f7dcee352e99931fd07872bc240bddb15542e4108579978fce2532c816b``
   * - ``terek_dce.v``
     - no
     - ``8047ad0d9f75a60c3638f085e079c37569fcf136a9be0b0cfbb50379b3759f3c``
   * - ``terek_dce_power.v``
     - no
     - ``cd0c52ca9fa8b704602c8e07616131da7f508fa52844ebb4d53858e2d4d99961``
   * - ``terek_dce.def``
     - no
     - ``dfffab1b79825fa9c2153ca11703d8d1749496c9f43fdd3b4291c9bef537f4e1``
   * - ``terek_dce.spef``
     - no
     - ``df5dd5ee5c4228bc6eef961fe5fffffea9cd5050deaf2fb80110fe8e109f994e``
   * - ``terek_dce.gds``
     - no
     - ``3cfbab0af658e4382c80e11c474fcf6502f010f8027d5cd3ede2f002041275a6``

The SPEF and the GDS carry the date at which they were written, so their
checksums change from run to run. Those of ``route_10`` differed from the ones
above in these dates alone.

Until commit ``9b2b8de`` the flow did not repeat exactly from one run to the
next: ``optimize_mirroring`` in the clock-tree stage flipped one flop in some
runs and not in others, and every later stage followed
(``runs/route_07.rst``). The step is out of the flow. ``route_09``,
``route_10`` and ``route_11``, clean runs of this flow, gave the same figures
at every stage and the same routed layout picture, byte for byte, and
``route_11`` rebuilt the views of ``route_10`` (the netlists, the placement
and the final DEF byte for byte, the SPEF and GDS apart from their date
records).

Rebuilding on another machine, and release 1.0.1
================================================

A clean release run of this release on another machine of the same kind
(``route_12``) failed ``rebuilt``: the abstract and the SDC files were equal,
the three timing models were not, since its detailed route had taken another
course. Its placement was equal as DEF. The cause was in the scan stage, which
removed the scan output buffers that its stitch left unloaded in the order of
their nets' object handles. A handle's text carries the object's address, so
the order, and with it the numbers that the next stage gave its new cells,
followed the process's memory layout, which the size of the environment
shifts. The clock-tree, hold and routing stages visit cells in that numbering
(``runs/determinism.rst``).

Release 1.0 therefore rebuilds byte for byte only where the scan stage's
process sees an environment of the same size as in ``route_11``; it did on
this machine (``route_10``, ``route_11``) and not on ``route_12``'s.

Main fixes this for release 1.0.1. The scan stage removes the buffers in name
order (``7573c1c``), and every OpenROAD step that writes a database or a view
runs in an environment, from paths and with a stack limit that the flow sets
(``79fad30``). Two clean runs in different environments, build folders and
stack limits built byte-identical databases through detailed routing
(``route_13`` and ``route_14``, ``runs/route_13.rst``). The order by name is
not ``route_11``'s, so the route differs from release 1.0's and left one
marker. The route stage's repair now moves the cells at a marker and routes the
block again from the global route's guides (``0568091``), and two runs that
went on from those builds reached 0 markers in one round and built
byte-identical final databases and views (``route_15`` and ``route_16``,
``runs/route_15.rst``). Their views were lost with their build machine before
they were committed. A clean run of ``0568091`` on a machine with another
processor (``route_17``, AMD EPYC) then built every database that was compared,
from the synthesized netlist to the final database, and every view,
byte-identical to theirs (``runs/determinism.rst``). Its views are now in
``views/``. The abstract and the two SDC files of the implementation are
unchanged from release 1.0. The three timing models and the six hand-off SDC
files changed, since the route did.

Release 1.0.1 is commit ``288b94b``. Two clean runs of it on a machine with a
third processor, an Intel Xeon of model 106, built every database and view
byte-identical to ``route_15`` to ``route_17`` again (``runs/route_18.rst``).
``route_18`` ran the sign-off command with ``--record`` and wrote
``runs/signoff.csv`` unchanged. ``route_19`` ran ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` in another environment, build folder and stack
limit, and gave::

    SIGNOFF PASS terek_dce: 31 passed; not applicable: frozen, antenna, levels

with ``rebuilt`` 12 of 12, ``faults`` 9 of 9 and ``record`` 19 of 19, and
every own check passed. Setup WNS is +12.8 ps at SS, hold WNS +4.2 ps at FF in
both modes, static IR drop 2.20% at 90.15 mW. The sign-off step of each run
passed on its second pass over the finished build. The first pass of
``route_19`` could not raise the stack limit for its simulations, since the
run's shell had lowered the hard limit, and that of ``route_18`` was ended by
the kernel for want of memory. The record gives both. Release 1.0.1 has now
been rebuilt byte for byte on three processors: Intel Xeon models 85 and 106
and AMD EPYC family 23.

SHA-256 of the views of ``route_17`` (equal to those of ``route_15`` and
``route_16``):

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - File
     - Committed
     - SHA-256
   * - ``terek_dce.lef``
     - yes
     - ``be159aecdd1ced4480255a9a4644285d3c0989106442452cbbe5d2b908de7da9``
   * - ``terek_dce_ss.lib``
     - yes
     - ``f796ba1b75e3342863b11cb7e2b5b7bc58217e41356aa0f95f2a33ce7c97ff6f``
   * - ``terek_dce_tt.lib``
     - yes
     - ``e43704cfce200a2904319a2a82335c5b6ea7f0ef60b4c2dd9804bd131bd642db``
   * - ``terek_dce_ff.lib``
     - yes
     - ``0725ac099aec7e388173acfa01e5a0e51ec54567e4f6d781b5ed419ec7d57676``
   * - ``terek_dce_func.sdc``
     - yes
     - ``919dd2b435d46c09017c90ced73a8cfb902a0bb8c9634e8cb936f6dc45585973``
   * - ``terek_dce_shift.sdc``
     - yes
     - ``c2a33f7dcee352e99931fd07872bc240bddb15542e4108579978fce2532c816b``
   * - ``terek_dce_handoff_func_ss.sdc``
     - yes
     - ``87d90d7a10d4d36a730d63e5c0a35f63de842b298f42d694ef00abc63a20b906``
   * - ``terek_dce_handoff_func_tt.sdc``
     - yes
     - ``a6b047efa7b138e5e75537f2acdf17bc21b0bacc35e91f6288a378709daa4c45``
   * - ``terek_dce_handoff_func_ff.sdc``
     - yes
     - ``b7e8699d1d6ef7445fc7eb953fd6895e6fcc0c80faa807a1d9a24b0ff3037740``
   * - ``terek_dce_handoff_shift_ss.sdc``
     - yes
     - ``130528c43050ed09257366535ccd17d9fb6eb003ed1470a1f3d13cdf4eee90d0``
   * - ``terek_dce_handoff_shift_tt.sdc``
     - yes
     - ``f7e365bb5d65be937f5ca8a5b19adf80f71c957e07793f05a0eb33812c4ea565``
   * - ``terek_dce_handoff_shift_ff.sdc``
     - yes
     - ``f6aa00d8cf1bc11bded00cda96a74be44cdfaf6cfc6336e720a11d6c93212ce7``
   * - ``terek_dce.v``
     - no
     - ``c45ae237ef46d1de95904677ff6e177e611fb091c339f276ea0ada84dec7f092``
   * - ``terek_dce_power.v``
     - no
     - ``9b891547c03e3effe05c33440b172a8c4e86e89d74a4a32a81a09723a9da3360``
   * - ``terek_dce.def``
     - no
     - ``8a84b54d6b953e91414652aae11e4e35df060ab5aef63d98989e13122c04a386``

Supply grid cuts east of the weight buffer
==========================================

The rows east of the weight buffer's halo start at x = 221.038 um, part-way
under a VSS M9 strap (220.588 to 221.132 um), and the M8 straps there start
at 221.048 um. Where such an M8 strap lies over a VSS rail, the rail's M2-M9
via stack and the strap's M8-M9 via array each centre a V8 cut on their own
overlap with the M9 strap, 13 nm apart, and the two merge into one cut of
53 x 40 nm. The kit's rule V8.W.1 allows V8 cuts of 40 x 40 and 40 x 120 nm
only, so the GDS of release 1.0.1 fails it at x = 221.057 um and y = 96.64,
107.44, 118.24 and 129.04 um. Release 1.0 has the same outline, floorplan
script and grid script, so it has the same four cuts (not measured on its
own build). The DRC deck of the sign-off command ran on 72 of the die's 360
windows (below), and none of the four lay in them.

From commit ``b4eb323`` the grid script removes the stack's cut of each such
pair, and ``scripts/grid_gaps.py`` measures the V8, M8 and M9 shapes of the
whole die. Nothing on M1 to M7 changes. Run ``route_22`` built release
1.0.1's design with the mended grid: the netlists ``1_synth.v``,
``1_scan.v`` and ``6_final.v`` and all twelve committed views equal those
listed above, and only the DEF and the GDS differ. The DEF of ``route_22``
has the SHA-256 checksum
``592c8d5f7dc4d59f4f78bfeb8c5659c693df211061287609ccf664817008ca34``.
On that build ``signoff run signoff/terek_dce.toml --release`` gave
``SIGNOFF PASS terek_dce: 31 passed; not applicable: frozen, antenna,
levels`` (``rebuilt`` 12 of 12, ``faults`` 9 of 9, ``record`` 19 of 19),
every own check passed, the grid measurement among them, and slack, power and
IR equal those of ``route_19`` above. With seed 4 the deck's windows hold the
first of the four places and find nothing there.

What sign-off left out
======================

The sign-off command noted these limits of its own checks in the release run,
and they stand beside its verdict:

- The RTL-to-netlist comparison ran with ``scan_en`` and ``test_mode`` low,
  left the eight ``scan_out`` outputs out, and decided 197 of 30,736 compare
  points (product bits of the array's processing elements) on 20,000 random
  cycles rather than by proof. Shifting through the chains of the netlist is
  simulated by the own scan-shift check.
- The DRC deck ran on 72 of the die's 360 windows, with the SRAM macros taken
  as their LEF pins. 52,755 markers in 19 rules that stock blocks also break
  were not judged.
- The IR analysis is static, with ideal supplies at the M9 pins.

Known limitations, misses and weaknesses
========================================

Each item below is also listed in the README.

- The GDS breaks the kit's rule V8.W.1 at four supply cuts east of the weight
  buffer ("Supply grid cuts east of the weight buffer" above). The flow from
  commit ``b4eb323`` builds the same design without them.
- Early DONE after a back-to-back operation (design review E10). New testbench
  cases written for release 1.1, not part of this release's bench, fail on
  this release's RTL:
  in the first cycle of a run, ``dce_ctrl`` still sees the done levels that
  the previous operation left high, so a job started right after a job can end
  once its offsets and outputs are done while fill rows past its last window
  are still to come, and a weight load right after a weight load can end
  before all its beats are taken. Bench run ``fillstall`` of release 1.1 shows
  it with a job started as soon as the previous job's DONE is read and a fill
  row below its last window held back (DONE after 1,088 of 1,120 fill beats),
  and with a weight load right after a weight load whose last two beats are
  held back. Releases 1.0 and 1.0.1 have the fault. Release 1.1 fixes it and
  is not yet signed off.

- Three reset and crossing faults, found after release 1.0.1, that releases
  1.0 and 1.0.1 keep. Release 1.1 mends them (``eco/rtl_reset.patch``) and is
  not yet signed off. A request that the APB side accepts just before it sees
  CORE_READY fall after a short core reset completes with ``apb_pslverr``
  and still runs, since the core takes it while its own ready level is low (a
  weight load taken this way holds ``fill_ready`` high and BUSY set until the
  next core reset). At power-up with one-cycle resets, the APB handshake can
  raise the request level for one cycle from its power-up state, so an
  operation that nobody wrote runs (STATUS 0x11 or 0x16 instead of 0x10), and
  a core reset applied with the APB reset can set CORE_RESET. A core reset
  shortly after a final status word clears the word while the APB side
  captures it, so DONE, ERROR and SATURATED can be lost or, in silicon, mixed.
  Release 1.1's bench and four-state check carry a case for each.

- Two constraint gaps that releases 1.0 and 1.0.1 keep. Shift mode holds
  ``scan_en`` at 1 by case analysis and gives it no input delay, so its 3 ns
  budget is checked in no mode. The SRAM macros carry a flat 10% derate at
  every corner and none on their setup and hold checks, which the kit's own
  corner ratios do not support. Release 1.1's constraints time ``scan_en`` in
  shift mode and derate the macros per corner (specification, section Macro
  derates).

- The SRAM macros have only a typical timing and power view in the kit, so
  every figure that passes through them (their paths at SS and FF, 52.8 mW of
  macro power at the workload) is an estimate.
- Cells: 78,931 routed against the plan's 50,000 (ceiling 100,000). The
  specification's cell plan explains the excess by unit; nothing was padded
  or cut.
- Setup at SS was met before the ECO in ``route_11`` (+12.3 ps); in
  ``route_06`` and ``route_08``, whose trees differed, the routed database
  missed by 0.7 and 7.4 ps before the ECO. Those worst paths started at the
  interpolator's slot register ``two_column``, which drives all eight lanes
  through about 115 ps of buffers; a copy in each lane is the known RTL fix
  and was not made.
- Each timing model carries one side of the clock-to-output: the FF model the
  earliest path (hold), the SS and TT models the latest (setup). Hold at SS
  and setup at FF at the outputs need flat timing.
- ``scan_out`` follows the last flop of its chain outside test mode, so it is
  unknown after reset until that flop is loaded, for the chains that end on
  data registers; the four-state check counts it with the data outputs.
  ``out_data`` is unknown after a core reset until the first output beat.
- ``test_mode`` is not read by the netlist: the block has synchronous resets
  and no clock multiplexer (listed in the sign-off configuration).
- Mutant survivor 100 (the 64-cycle spacing after a job ends in
  ``dce_ctrl``) changes only how many wait states a START written right after
  DONE has, which the specification does not bound, so no test catches it.
- The four-state check reads only lowercase ``x`` and ``z`` in the
  simulator's output.
- ``make check-floorplan`` and ``make clock-report`` name a database as a
  prerequisite, so on a tree whose stages are out of date they rebuild it
  first.
- The gate-level netlist is a view that ``make views`` rebuilds and that is
  not committed, since the project commits no netlist, GDS or SPEF; its
  checksum from the release run is above.
- The block was signed off alone, in R0; no chip with four instances was timed
  here.
