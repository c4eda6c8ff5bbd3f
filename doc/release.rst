==========================
Terek-DCE release 1.0
==========================

Status: **not released.** Release 1.0 is to be the design at a commit whose
clean ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` (a fresh clone, an
empty build folder, uninterrupted, beside the locked limits) gives SIGNOFF PASS
with ``signoff run signoff/terek_dce.toml --release``, nothing open, and
``lock``, ``rebuilt``, ``faults``, ``goals`` and ``record`` judged. These notes
give what that release holds and the figures of the last clean run,
``route_06`` (commit ``f3f5a72``, record ``runs/route_06.rst``), which did not
pass.

Verdict of the last clean run
=============================

``route_06`` reached the sign-off command and the own checks. ``rebuilt``
failed: the abstract and both SDC files equalled the committed ones, and the
three timing models did not (599 to 705 Liberty entries beyond 1% and
0.5 ps), because they had been committed from a trial build and the
clock-tree stage does not repeat exactly from run to run (``runs/route_06.rst``).
Every other check that ended passed, 28 in all; ``faults`` and ``record`` had
not ended when the run was stopped, so it printed no verdict line. Every own check passed. The same ``--release`` run on the trial
build (``runs/route_05.rst``) gave SIGNOFF PASS with all nine planted faults
caught.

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

All figures are from ``route_06`` and the sign-off checks run on its database,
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
     - setup WNS +4.5 ps (-0.7 ps routed before the ECO, 23 swaps)
     - sign-off slack
   * - Hold, every corner, both modes
     - 0 ps, 8 ps uncertainty
     - +3.0 ps at FF, +8.2 ps at TT, +11.9 ps at SS (func and shift alike)
     - sign-off slack
   * - Port registers
     - within 42.1 ps of the mean
     - 33.2 ps at SS, 25.1 ps at TT, 20.9 ps at FF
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
     - 9.44% routed, 12.27% synthesized
     - scripts/slvt_share.tcl
   * - Idle standard-cell power
     - at most 15% of full load
     - 12.7% (4.73 of 37.08 mW)
     - scripts/power_ratios.sh, routed with SPEF, TT
   * - Quarter-load standard-cell power
     - at most 40% of full load
     - 36.1% (13.40 of 37.08 mW)
     - scripts/power_ratios.sh, routed with SPEF, TT
   * - Static IR drop
     - at most 3% per rail
     - VDD 1.15%, VSS 2.21% at 90.1 mW (TT)
     - sign-off ir
   * - Cells
     - about 50,000 placed, ceiling 100,000
     - 78,844 routed, 70,497 synthesized
     - flow reports, sign-off size
   * - Outline
     - width 1.6 x height, die_area_um2 34,517 to 34,519
     - 235.008 x 146.880 um, 34,517.98 um2
     - sign-off goals, floorplan check
   * - Routing
     - no overflow, no DRC marker
     - global route 0 overflow; detailed route 0 markers after the repair
     - flow, sign-off routing
   * - Full sign-off
     - SIGNOFF PASS with --release
     - FAIL in ``rebuilt``; 28 other checks passed; ``faults`` and ``record`` not ended
     - signoff run --release

Views and checksums
===================

The committed views in ``views/`` are those that ``make views`` built in
``route_06``. The other views are rebuilt by ``make views`` and not committed
(the project commits no netlist, GDS or SPEF). SHA-256 of each file as
``route_06`` built it:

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
     - ``84d5e51b337492513719221508e2a6d881330dcef197dcbd06b2922b77e16e0d``
   * - ``terek_dce_tt.lib``
     - yes
     - ``7013f92b041d82de88e692fa83ad263c4112837ec79cb1fd89b1d4675ff0f079``
   * - ``terek_dce_ff.lib``
     - yes
     - ``3f36129f3de1a49c231a8b4971c0da1c6724d03e11f149b21d065f21c23568b4``
   * - ``terek_dce_func.sdc``
     - yes
     - ``919dd2b435d46c09017c90ced73a8cfb902a0bb8c9634e8cb936f6dc45585973``
   * - ``terek_dce_shift.sdc``
     - yes
     - ``c2a33f7dcee352e99931fd07872bc240bddb15542e4108579978fce2532c816b``
   * - ``terek_dce.v``
     - no
     - ``305ed8c4b5f6775c20ca637f916e57170935fcfe70620e9fbc78f602d4493998``
   * - ``terek_dce_power.v``
     - no
     - ``f53d6a4001ba62deeaf758d28eb8c203f1206c1ebfd7cb6d9a76b50b108f14a4``
   * - ``terek_dce.def``
     - no
     - ``04128cda10a4e30aa7e22d6906b3601da358b835553664ef43bf48466dd901d3``
   * - ``terek_dce.spef``
     - no
     - ``205f2371c806f8263600480b78665c0fa11f623a0c9e497cc67a08dff3ccfd5d``
   * - ``terek_dce.gds``
     - no
     - ``96e4607dc1033d92bd1d4e314752977a1603f2ae08316aac414849a0bc08c314``

The flow does not yet repeat exactly from one run to the next (the setup
repair after the clock tree differs in a few buffers), so a new run builds
views that differ slightly from these; that is what kept ``route_06`` from
passing ``rebuilt``.

Known limitations, misses and weaknesses
========================================

Each item below is also listed in the README.

- The SRAM macros have only a typical timing and power view in the kit, so
  every figure that passes through them (their paths at SS and FF, 52.8 mW of
  macro power at the workload) is an estimate.
- Cells: 78,844 routed against the plan's 50,000 (ceiling 100,000). The
  specification's cell plan explains the excess by unit; nothing was padded
  or cut.
- Setup at SS is met after the ECO stage's threshold swaps; the routed
  database before the ECO missed by 0.7 ps on one endpoint (5.5 ps in ``route_04``). The worst paths before the
  ECO start at the interpolator's slot register ``two_column``, which drives
  all eight lanes through about 115 ps of buffers; a copy in each lane is the
  known RTL fix and was not made in this release.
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
- The specification's refill timeline (a row written in cycles t+5 to t+36,
  the next row's first tap at t+38) runs two cycles ahead of a bench trace of
  the RTL (t+7 to t+38, t+40). The measured throughput (0.951 taps per cycle)
  stands; the derived bound of 0.940 has not been worked again from the
  trace.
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
