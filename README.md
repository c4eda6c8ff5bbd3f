# Terek-DCE

Terek-DCE is the modulated deformable-convolution engine of an automotive camera NPU. It takes a
stream of fractional sample offsets and masks, reads an 8-channel INT8 feature tile from eight
SRAM banks at those positions, forms the masked bilinear samples, and runs them through an
output-stationary INT8 array (8 rows by COLUMNS = 3 columns, INT32 accumulators) with
per-channel requantization or a raw INT32 output. It is hardened flat on ASAP7 for 842 ps
(1.188 GHz) at SS, 0.63 V, 100 C, with ten SRAM macros, and the chip places it four times.

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the plan review is `doc/design_review.rst`, and the notes for chip
integration, with the hand-off views, are `doc/integration.rst`.

<img src="runs/img/route_15.png" width="480" alt="Routed layout of release 1.0.1">

Routed layout of release 1.0.1, from the final DEF of run `route_15`, which equals `route_19`'s (banks in two rows on the west, weight buffer in the north-east
beside the keep-out, im2col buffer in the east half; M8 and M9 supply straps drawn over the
cells). `runs/img/route_22.png` is the same layout with the mended supply grid.

**The GDS of every release so far breaks one rule of the kit.** As their commits build them, the
layouts of releases 1.0.1 and 1.1 have four V8 cuts of 53 x 40 nm east of the weight buffer,
where the kit's rule V8.W.1 allows only 40 x 40 and 40 x 120 nm (see "Power grid cuts" below);
release 1.0 has the same grid script and outline. The sign-off command's DRC runs the kit's deck
on 72 of the die's 360 windows of 10 um, and its draws in the release runs held none of the four.
The verdicts below for `route_11`, `route_19` and `eco1_trial_09` were given on layouts with the
fault. Main's flow, from commit `b4eb323`, removes the four cuts and changes nothing else
(`route_22`).

**Release 1.0.1 is commit `288b94b`, signed off**, on a GDS that breaks one rule of the kit at
four places (below). Its clean `make signoff THREADS=8
SIGNOFF_FLAGS=--release` in a changed environment, build folder and stack limit (run `route_19`,
record in `runs/route_18.rst`) rebuilt every database and view byte for byte and gave SIGNOFF
PASS, with nothing pending. The release notes are `doc/release.rst`. Release 1.0.1 has release
1.0's RTL, constraints and abstract. Release 1.0 (commit `e06f21f`, run `route_11`) rebuilt only
on machines whose detailed route repeated its own (`route_12` failed `rebuilt` on another
machine). The cause was the scan stage, which removed the scan buffers that its stitch left
unloaded in an order set by memory addresses, so the database's numbering, and every later stage
with it, followed the size of the environment (`runs/determinism.rst`). Release 1.0.1 removes
them in name order, runs every OpenROAD step in an environment, from paths and with a stack
limit that the flow sets, and repairs the route's last marker by routing the block again from
the global route's guides. Its build has been repeated byte for byte on three processors (Intel
Xeon models 85 and 106, AMD EPYC family 23). Its timing models and hand-off SDC files changed
with its route and are committed in `views/`.

**Main also holds release 1.1 in the making**, made as an ECO on the release 1.0.1 database (see
"Release 1.1" below), with the mends of three reset and crossing faults and of two constraint
gaps that releases 1.0 and 1.0.1 keep (`eco/rtl_reset.patch`, `eco/constraints.patch`), and
BUSY's clear after a CORE_READY fall that the APB side's ready watch leaves out. `make signoff`
builds and judges both releases. Release 1.1's layout with the mends is `eco1_trial_09`
(`runs/eco1_trial_09.rst`, commit `2577cb1`, views in `views_eco1/` from its build): the ECO adds
145 cells, removes 66, moves none, swaps 63 cells to another threshold flavor in place and routes
the touched nets again. Its recorded sign-off (`make signoff-eco1 THREADS=8
SIGNOFF_FLAGS=--record` on `095a7b1`) gave `SIGNOFF PASS terek_dce_eco1: 31 passed; not
applicable: antenna, levels, record`, with all twelve own checks passing, and wrote release 1.1's
rows in `runs/signoff.csv`: setup +12.9 ps at SS, hold +3.4 ps at FF (estimates). Release 1.1 is
not signed off until its release run passes. The figures below are release 1.0.1's (`route_19`) unless a run is named.

## RTL freeze and outline

The RTL was frozen at commit `9b41919`. After freeze an RTL change needs a reason from a report,
a review or a failing test, and these have been made since:

| Commit | Change | Reason |
|---|---|---|
| `7d226c3` | A busy level crosses from the core and sets BUSY again after an APB reset, so a request to a running core is refused with `apb_pslverr` | Second plan review, case R14 in `doc/design_review.rst`; bench run `apb_reset` failed on the RTL before it |
| `48ae40c` | Each interpolator lane keeps its own copy of the row and column fraction registers | Timing report of `route_02`: the worst setup paths started at `fraction_y_row`, which drove all eight lanes |
| `dc28bd5` | The busy level and the status word carry a keep, so synthesis no longer merges `core_busy` into `status_word[0]` | Crossings report of `route_03`: one flop fed both the busy synchronizer and the qualified status capture |
| `693244f` | The requantizer keeps its channel and element index as registers, and `out_data` leaves a head register of the output queue | Routed timing of `route_03` before the ECO: `select_scale[8]` -20.0 ps and `out_data[26]` -24.6 ps at SS |
| `903ff77` | The fill stream enters a port register, and `fill_ready` is set for the beat after next | Timing of `route_03`: `fill_valid` into `u_featbuf.last_fill`, -38.1 ps at global route and -2.5 ps routed |
| `ba5483f` | Comments only: the reasons of three register groups | Cell count by unit (`scripts/cell_plan.py`), which found them without one |

The floorplan at the 54% starting utilization (53.65% of cells and macros over the core) gave
this outline, which is fixed from then on. The flow builds it whatever the netlist, and with
the netlist of `route_04` the core starts at 53.1%:

| Figure | Value |
|---|---|
| Die width | 235.008 um |
| Die height | 146.880 um |
| `die_area_um2` | 34,517.98 |
| Core | 2.16 um inside the die, 32,886.9 um2 |

## Sign-off

`make signoff THREADS=8 SIGNOFF_FLAGS=--release` ran in a fresh clone of commit `288b94b` beside
the locked limits, with an empty build folder (run `route_19`, record in `runs/route_18.rst`).
It rebuilt every stage from synthesis to the GDS and the hand-off views, then ran `signoff run
signoff/terek_dce.toml --release` beside the own checks on that build:

    SIGNOFF PASS terek_dce: 31 passed; not applicable: frozen, antenna, levels

`rebuilt` found the twelve committed views equal to the ones just built, `faults` caught all 9
of 9 planted faults, the four `--release` ones among them, and `record` found 19 of 19 figures
within their tolerance of `runs/signoff.csv`, which `route_18`'s run with `--record` wrote. Every
own check passed: latency, SLVT (synthesis and routed), crossing flops, floorplan targets, clock
report, scan shift, four-state, power ratios, the timing models against the flat block at SS, TT
and FF, and the cell plan. The sign-off step passed on its second pass over the finished build.
The first could not raise the stack limit for its simulations, because the run's shell had
lowered the hard limit (`runs/route_18.rst`).

| Mode | Corner | Setup WNS | Hold WNS |
|---|---|---|---|
| func | SS | +12.8 ps (estimate) | +23.4 ps (estimate) |
| func | TT | +92.6 ps | +12.9 ps |
| func | FF | +133.7 ps (estimate) | +4.2 ps (estimate) |
| shift | SS | +4,606.7 ps (estimate) | +23.4 ps (estimate) |
| shift | TT | +4,695.7 ps | +12.9 ps |
| shift | FF | +4,740.8 ps (estimate) | +4.2 ps (estimate) |

These are the sign-off command's slack check in `route_19`. The SRAM macros have only a typical
timing and power view in the kit, so every figure that passes through them, the slack at SS and FF,
the power and the IR drop, is an estimate and is marked so here.

## Power grid cuts

The rows east of the weight buffer's halo start at x = 221.038 um, part-way under a VSS M9 strap
(220.588 to 221.132 um), and the M8 straps there start at 221.048 um. Where such an M8 strap lies
over a VSS rail, the rail's M2-M9 via stack and the strap's M8-M9 via array each centre a V8 cut on
their own overlap with the M9 strap, 13 nm apart, and the two merge into one cut of 53 x 40 nm.
The kit's rule V8.W.1 fails on it at x = 221.057 um and y = 96.64, 107.44, 118.24 and 129.04 um.

`flow/terek_dce/pdn.tcl` now removes the stack's single cut of each such pair after the grid is
made: the stack's M8 pad lies on the M8 strap, which the array's three cuts join to M9, so the rail
keeps its path, and `check_power_grid` still finds both nets whole. The floorplan stage then stops
if any two supply cuts on V2 to V8 overlap without being equal or lie closer than their layer's
spacing, corner to corner. Nothing on M1 to M7 changes, so placement, clock tree and routing are
those of before: in `route_22` the synthesized and final netlists equal `route_19`'s, the detailed
route's violations per iteration were the same, and all twelve committed views came out equal.

`scripts/grid_gaps.py` measures a GDS over the whole die: every merged V8 shape is 40 x 40 or
40 x 120 nm, V8 shapes lie 57 nm apart corner to corner, and every M8 or M9 edge shorter than
80 nm keeps the kit's spacing for its pair of edge lengths (43, 46 or 60 nm), measured corner to
corner, where the kit's deck measures by projection and so passes gaps between edges that do not
face each other. On a stream of the floorplan before the change it reports the four 53 x 40 nm
cuts; on the floorplan and both final layouts of `route_22` it reports none, with the smallest V8
gap 68.0 nm and no M8 or M9 shape within 60 nm of another's short edge. CI runs its cases
(`tests/grid_gaps`) and the floorplan's grid (`make check-grid`); `make signoff` runs it on each
release's final GDS among the own checks.

Run `route_22` (commit `b4eb323`, `runs/route_22.rst`) built both releases' layouts with the
mended grid from an empty build folder. Release 1.0.1's design passed its sign-off with the
release bars again, on the mended GDS: `SIGNOFF PASS terek_dce: 31 passed; not applicable:
frozen, antenna, levels`, with `rebuilt` 12 of 12, `faults` 9 of 9, `record` 19 of 19, all
thirteen own checks, and slack, power and IR equal to `route_19`'s. Release 1.1's layout passed
`make signoff-eco1 THREADS=8` without the release bars: `SIGNOFF PASS terek_dce_eco1: 32
passed; not applicable: antenna, levels` (`rebuilt` 12 of 12, `frozen`, `faults` 5 of 5 without
the four `--release` ones, `record` 19 of 19), all thirteen own checks (the grid measurement among them), and slack, power and IR equal to
`eco1_trial_09`'s; its final netlist and twelve views equal `eco1_trial_09`'s. With seed 4 the
deck's windows hold the first of the four places in both layouts and find nothing there.

## Targets and results

Figures come from run `route_19` (release 1.0.1, commit `288b94b`) and the sign-off checks on its
database.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock at SS | 842 ps | setup WNS +12.8 ps, an estimate (+12.8 ps routed before the ECO; the ECO made one swap, for hold in shift at FF) | sign-off slack |
| Hold | 0 ps at every corner, 8 ps uncertainty | +4.2 ps at FF and +23.4 ps at SS (estimates), +12.9 ps at TT, in both modes | sign-off slack |
| Port registers | within 42.1 ps of the mean | 35.5 ps at SS | sign-off clocks |
| Sustained throughput | at least 0.9 taps per cycle | 0.951 | bench run `test=workload` |
| Offset port to im2col write | at most 15 cycles | 14 | `tests/latency/run_latency.sh` |
| SLVT share | at most 28% of cells | 9.69% routed, 12.27% synthesized | `scripts/slvt_share.tcl` |
| Idle standard-cell power | at most 15% of full load | 12.8% (4.73 of 37.11 mW) | `scripts/power_ratios.sh`, routed with SPEF, TT |
| Quarter-load standard-cell power | at most 40% of full load | 36.1% (13.41 of 37.11 mW) | `scripts/power_ratios.sh`, routed with SPEF, TT |
| Static IR drop | at most 3% per rail | VDD 1.15%, VSS 2.20% at 90.15 mW (estimates) | sign-off ir |
| Cells | about 50,000 placed | 78,931 routed, 70,497 synthesized (per unit in the specification) | flow reports, `scripts/cell_plan.py` |
| Starting utilization | 54% | 53.65% when the outline was frozen (`route_02`); 55.95% routed | `runs/route_11.rst` |
| Outline | width 1.6 times height, `die_area_um2` 34,517 to 34,519 | die 235.008 x 146.880 um, 34,517.98 um2 | floorplan check, sign-off goals |
| Routing | no overflow, no DRC marker | global route 0 overflow; detailed route 0 markers | flow, sign-off routing |
| Full sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks passed, nothing pending; again on the mended grid | `signoff run --release`, `route_19`, `route_22` |

## Running it

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model self-check, RTL lint, `signoff run --only lock,design,bench,coverage,mutants`
(coverage is in CI), the latency check, release 1.1's patched copy (`make eco1`) with its model
self-check, lint, `signoff run signoff/terek_dce_eco1.toml --only
lock,design,bench,coverage,mutants` and latency check, synthesis, the SLVT check, the crossing
flops, release 1.1's synthesis and crossing flops, the flow through global placement, the
floorplan target check, `signoff run --early` on the placed database, the cases of the power
grid measurement and the floorplan's grid (`make check-grid`), and ends with a count of passed
and failed steps.

    make signoff THREADS=8

rebuilds every result from the committed files: synthesis, scan, floorplan, grid, placement,
clock tree, global and detailed routing, the ECO stage, fill, the final database, the GDS and
the hand-off views (`make views`), then runs the sign-off command and every own check
(`scripts/signoff_all.sh`) and ends with a count. Release 1.1's branch (`make eco1-views`:
patched synthesis, the layout ECO on the same build's `5_3_eco.odb`, its finishing and views)
runs beside release 1.0.1's finishing and views, and its sign-off (`make signoff-eco1`) follows
release 1.0.1's; `SIGNOFF_FLAGS` reaches both. A run of release 1.0.1 at 8 threads takes two to
three hours to the views (2 h 3 min in `route_19`, 3 h 24 min in `route_17`, on different
machines), and the sign-off command with its planted faults and the own checks 50 to 100
minutes more (50 min in `route_19`'s second pass, 96 min in `route_11`); release 1.1's branch
took 22 to 30 min and its sign-off 77 min in the trials (`runs/eco1_trial_03.rst`,
`runs/eco1_trial_04.rst`). The one `make signoff` of both releases so far, `route_21`, had not finished release 1.1's sign-off command after 5 h 36 min (`runs/route_21.rst`). Each stage redoes itself when the content of its inputs changes.
OpenROAD runs with address randomization off, the clock-tree stage at one thread, and neither
the clock-tree nor the hold stage runs `optimize_mirroring`, which flipped one flop from run to
run on equal databases and so changed every later stage (`runs/route_07.rst`). Each OpenROAD
step that writes a database or a view runs through `flow/lib/openroad.sh`, in an environment of
its own, from a working folder of fixed path and with a fixed stack limit, and no flow script
orders objects by their handles, whose text carries their addresses (`runs/determinism.rst`).
`make signoff` writes the tools, kit and machine that it used to
`build/terek_dce/toolchain.txt`. With that, `route_13` and `route_14`, clean runs in different
environments, build folders and stack limits, built the same databases byte for byte through
detailed routing (`runs/route_13.rst`), and `route_15` and `route_16`, which went on from them
with the new repair, byte-identical final databases and views (`runs/route_15.rst`); `route_09`, `route_10` and
`route_11`, before the fix, repeated on this machine. The route stage's repair moves the cells at any marker that the
router leaves and routes the block again from the global route's guides, up to three rounds,
and fails while a marker remains (`runs/route_15.rst`). The
ECO stage moves cells on failing setup paths one threshold flavor faster and data cells on
failing hold paths one slower, on the extracted routed database, and applies the swaps to the
routed database as it was, in a session of its own, so every wire stays. Other targets: `make
synth`, `floorplan`, `place`, `cts`, `global_route`, `route`, `eco`, `finish`, `gds`, `views`,
`clock-report`, `check-floorplan`, `check-grid`, `handoff-sdc` (plain SDC of each mode at SS, TT and FF for
the chip's timer) and `check-handoff-sdc`; for release 1.1 `eco1`, `eco1-synth`, `eco1-lint`,
`eco1-layout`, `eco1-views`, `eco1-handoff-views` and `signoff-eco1`.

Own checks, each seen to fail once on a bad input:

| Check | Command |
|---|---|
| Scan shift through every chain, one lockup latch, no chain ending on a synchronizer | `scripts/scan_shift.sh DATABASE` |
| Four-state simulation in Icarus: no control output unknown after reset | `scripts/four_state.sh [NETLIST]`, `--self-test` |
| SLVT share of cells (at most 28%) | `tclsh scripts/slvt_share.tcl NETLIST_OR_DATABASE` |
| Idle and quarter-load power against the workload, routed netlist with SPEF | `scripts/power_ratios.sh DATABASE` |
| Offset-to-im2col latency (at most 15 cycles) | `tests/latency/run_latency.sh 15` |
| Frozen outline, keep-out, pin sides, macro orientation, layers | `make check-floorplan CHECK_ODB=DATABASE` |
| Clock tree: skew by group, port-register spread, SRAM advance, clock-pin slew | `make clock-report CLOCK_ODB=DATABASE` |
| Every clock-domain crossing of the sign-off configuration starts on flops of its own in the synthesized netlist | `python3 scripts/crossing_flops.py signoff/terek_dce.toml NETLIST` |
| Timing models against the flat block at SS, TT and FF (setup and hold at inputs, the carried side of clock-to-output) | `scripts/compare_models.sh VIEWS_DIR` |
| Power grid's top layers over the whole die: exact V8 cuts, V8 gaps and M8 and M9 gaps at short edges, corner to corner | `python3 scripts/grid_gaps.py GDS [TOP]`, `make check-grid [GRID_ODB=DATABASE]` |

Each of these but the last has a `[[fault]]` in `signoff/terek_dce.toml`, and again in
`signoff/terek_dce_eco1.toml` on release 1.1's sources and database, a bug planted in a copy of
the project (`signoff/faults/`) that the check must catch; the four that damage the routed database
or its views (scan enable tied low, a delayed clock branch, the interpolator's clock gates held
on, the FF model written from the latest paths) run only with `--release`. The power grid
measurement has no `[[fault]]`, since a planted grid fault needs a layout of its own; it fails on
the floorplan of the grid script before `b4eb323` (four 53 x 40 nm cuts) and on its drawn cases
in CI (overlapping cuts, cuts corner to corner, a 120 nm square cut, M8 pads corner to corner).
`scripts/cell_plan.py NETLIST` counts cells, flops and area per unit for the cell plan in the
specification. `make signoff` runs the sign-off command beside the own checks.
`scripts/compare_handoff_sdc.sh VIEWS_DIR` (`make check-handoff-sdc`) compares the hand-off SDC
files with the block's constraints by worst port slack at SS, TT and FF. It was seen to fail on a
file with its `-max` and `-min` arrivals swapped (`runs/handoff_sdc_01.rst`), but it is not yet
part of `make signoff` and has no `[[fault]]`.

The hand-off views are built by `make views` into `build/terek_dce/views`; `make handoff-views`
copies the abstract, the three timing models, the two SDC files and the six hand-off SDC files
into `views/`, where they are committed and held to the ones just built by `[[rebuilt]]`, and
`make view-checksums` prints the checksums of every view. `doc/integration.rst` describes them.

Tools the project needs, as installed on the build machine: the `signoff` command (the project's
sign-off; only SIGNOFF PASS is signed off), OpenROAD and OpenSTA, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, Python 3, and the ASAP7 platform of OpenROAD-flow-scripts
under `$FLOW_HOME`.

## Release 1.1

Release 1.1 adds `STATUS[5]` SATURATED (W1C, set with DONE at the end of a requantized job in
which a value, after rounding half to even, lay outside -128 to +127), reads ID as 0x7DCE0302,
and fixes the early DONE of release 1.0 (design review E10). It is made as an ECO, as the
specification describes one. Release 1.0.1's RTL, scripts and database stay as they are, and:

- `eco/rtl.patch`, `eco/rtl_done_levels.patch`, `eco/model.patch` and `eco/tb.patch` hold the
  RTL, model and testbench changes. `eco/rtl_reset.patch` mends three reset and crossing faults
  of releases 1.0 and 1.0.1: the core takes a request only while its own ready level is high; the
  APB handshake is also cleared by `apb_presetn` itself, and the APB side watches for a
  CORE_READY fall only from the second cycle after its own reset; a core reset leaves the status
  word, its toggle and the busy level stable until 33 `clk` cycles after the reset tree releases.
  The same patch clears BUSY in every cycle in which the APB side reads CORE_READY as 0, since
  its ready watch leaves out a fall in the first cycle after an APB reset, which would otherwise
  leave BUSY set for good (a fault of the watch alone, not of releases 1.0 and 1.0.1).
  `eco/constraints.patch` times `scan_en` against its 3 ns budget in shift mode and derates the
  SRAM macros per corner (specification, Macro derates; `scripts/macro_derates.py` prints the
  kit's ratios and the derates). `eco/four_state.patch` runs the four-state check with one-cycle
  resets of both domains, applied together and released in either order, in eight cases, and
  expects ID revision 0x02. `make eco1` copies `rtl/`, `sim/`, `model/`, `tb/`, `tests/`,
  `scripts/` and `constraints/` into `build/eco1`, applies the patches and generates the cases
  again with the patched model. `make eco1-synth` synthesizes the patched RTL with release 1.0's
  scripts, and `make eco1-lint` lints it. `doc/interface.rst` and `doc/specification.rst`
  describe both releases.
- `make eco1-layout` makes the netlist change in release 1.0.1's routed database (`5_3_eco.odb`
  of the same build): seven new scan flops and 137 gates, 66 dead cells removed, no 1.0 cell
  moved (`eco1_trial_09`), new cells kept clear of the M9 via stacks and of the clock tree's wires,
  new loads of an input port placed behind the port's input and hold buffers, the APB scan
  enables on `scan_en`'s input-buffer net moved behind a hold buffer of their own (`scan_en`, now
  timed, missed hold there by up to 15.9 ps), and the touched nets routed again. Release 1.0.1's
  timing ECO (`flow/terek_dce/eco.tcl`) then swaps threshold flavors in place on the routed
  database with release 1.1's constraints (63 cells: the derived SRAM derates left setup misses
  at SS, down to -26.4 ps, on paths into and out of the feature banks), before fill and the final
  database in `build/terek_dce_eco1`. `make eco1-views` writes its views, and `make
  eco1-handoff-views` copies them into `views_eco1/`.
- `signoff/terek_dce_eco1.toml` is its sign-off configuration, with the same locked limits, a
  `[frozen]` table that starts from release 1.0.1's `5_3_eco.odb`, the ECO goals, `[[rebuilt]]`
  entries for `views_eco1/` and nine faults for the own checks. `make signoff-eco1` runs it and
  the own checks on the ECO build; those that read the RTL or the bench run in the patched copy.
- `make signoff` builds release 1.0.1 to its routed database, runs the ECO branch beside 1.0.1's
  finishing and views, and then runs the two sign-offs one after the other (in the trials one
  reached 23 GB in its checks, and the machine 38 GB of its 48 with an ECO layout beside it).

Function (CI, `make ci` through `.ci/run` with an empty HOME): the bench's twelve runs pass on
the patched RTL with the new cases folded in, coverage 99.60% of lines and 99.14% of branches,
mutants 30 of 30 and 19 of 20 in control logic (survivor 100, the spacing after a job, as in
release 1.0), in the CI run of `2577cb1`. `fillstall` fails on the patched RTL without the
done-level fix (DONE after 1,088 of 1,120 fill beats) and passes with it. Without
`eco/rtl_reset.patch`, `core_reset` fails on its case of a WLOAD written just after a one-cycle
core reset (`fill_ready` opens for a refused request) and `apb_reset` on its case of a request
in the first cycle of both resets (STATUS 0x16 in place of 0x10); the case of a core reset just
after a final status word, run alone without the patch, fails with BUSY cleared without DONE or
CORE_RESET. With `eco/rtl_reset.patch` as of `8650905`, which lacked BUSY's clear, `apb_reset`
fails on its case of a one-cycle core reset near a one-cycle APB reset (STATUS 0x11 once
CORE_READY reads 1, with a WLOAD write waiting through the APB reset). All twelve runs pass with
the patch. The four-state check with one-cycle resets fails on the
synthesized netlist without the patch (all eight cases, `fill_ready`, `offs_ready` and `irq`
unknown) and passes with it, on the RTL and the netlist (140 s).

Sign-off (`make signoff-eco1 THREADS=8 SIGNOFF_FLAGS=--record` on the build of `eco1_trial_09`,
commit `095a7b1`, `runs/eco1_trial_09.rst`): `SIGNOFF PASS terek_dce_eco1: 31 passed; not
applicable: antenna, levels, record`; own checks 12 of 12 (four-state on the routed netlist
among them). Setup and hold from the `slack` check, beside release 1.0.1's (`route_19`):

| Mode | Corner | Setup WNS 1.0.1 | Setup WNS 1.1 | Hold WNS 1.0.1 | Hold WNS 1.1 |
|---|---|---|---|---|---|
| func | SS | +12.8 ps (estimate) | +12.9 ps (estimate) | +23.4 ps (estimate) | +23.7 ps (estimate) |
| func | TT | +92.6 ps | +92.9 ps | +12.9 ps | +13.5 ps |
| func | FF | +133.7 ps (estimate) | +133.5 ps (estimate) | +4.2 ps (estimate) | +3.4 ps (estimate) |
| shift | SS | +4,606.7 ps (estimate) | +4,597.2 ps (estimate) | +23.4 ps (estimate) | +23.7 ps (estimate) |
| shift | TT | +4,695.7 ps | +4,695.6 ps | +12.9 ps | +13.5 ps |
| shift | FF | +4,740.8 ps (estimate) | +4,740.7 ps (estimate) | +4.2 ps (estimate) | +3.4 ps (estimate) |

Release 1.1's figures use its own constraints: `scan_en` timed in shift mode and the derived SRAM
derates, which release 1.0.1's figures do not. `frozen` against the ECO goals: 145 cells added
(at most 150), 66 removed, 63 resized (at most 70), 0 moved (at most 0), 475 nets routed again
(at most 500). The goals are derived from `eco1_trial_07` for the ECO with the reset mends; the
ECO without them had bounds of 100 cells and 330 nets. Power 90.17 mW at TT on the workload (an
estimate).

The hand-off SDC files of 1.0.1 and 1.1 give the implementation's port slacks within 0.001 ps
in OpenSTA at SS, TT and FF, for the ECO without the mends (`runs/handoff_sdc_02.rst`) and for
release 1.1's files of `eco1_trial_09` with the mends and its new constraints
(`runs/handoff_sdc_04.rst`). Release 1.1 is not signed off: its release run
is still to come, and so are its release notes and tag.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/files.f` lists them |
| `sim/` | simulation models of the three SRAM macros |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `tb/` | self-checking top-level testbench (twelve runs) |
| `tests/` | generated cases and the latency check |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | the Tcl flow from synthesis to GDS and the hand-off views |
| `scripts/` | own checks, CI and the sign-off driver |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `runs/` | run table (`runs.csv`), run records and layout pictures; `signoff.csv` holds the recorded sign-off figures |
| `views/` | hand-off views of release 1.0.1 committed for chip integration (written by `make views`) |
| `views_eco1/` | hand-off views of release 1.1 (written by `make eco1-views`, copied by `make eco1-handoff-views`) |
| `eco/` | release 1.1's patches to the RTL, model, testbench and four-state bench, and its design file |
| `doc/` | specification, interface, design review, integration notes, release notes |

## Closed and open

Figures are from run `route_19`, the release run of release 1.0.1 (commit `288b94b`), and the
runs named; release 1.1's are from `eco1_trial_09` (commit `2577cb1`); the mended power grid's
are from `route_22` (commit `b4eb323`). The README's test command passed through `.ci/run` on a
clean clone with an empty HOME, 19 steps passed and 0 failed, on `b4eb323` (THREADS=4); the
commits after it change only run records and documents, which the test command does not build.

Closed:
- The kit's rule V8.W.1 at four cuts of the supply grid east of the weight buffer, in the GDS of
  every release so far: the grid script removes the rail stack's cut where it overlaps an M8
  strap's via array, and the whole-die measurement `scripts/grid_gaps.py` finds no V8, M8 or M9
  fault in either layout of `route_22` (see "Power grid cuts"). Release 1.0.1's design on the mended grid passed
  `signoff run --release` in `route_22`.
- SIGNOFF PASS with `--release` on the clean run `route_19` of commit `288b94b`, and with it
  release 1.0.1 (`doc/release.rst`); `route_18` recorded its figures. Release 1.0 passed the same
  way in `route_11` (commit `e06f21f`).
- Release 1.0.1 rebuilds byte for byte, databases and views, in other environments, build
  folders and stack limits and on three processors: Intel Xeon model 85 (`route_15`,
  `route_16`), AMD EPYC family 23 (`route_17`) and Intel Xeon model 106 (`route_18`, `route_19`).
  Release 1.0 rebuilt only on the machine of `route_10` and `route_11`.
- Specification, interface, review tables, reference model, RTL and testbench; bench, coverage
  (99.4% of lines, 98.9% of branches) and mutants (30 of 30, 19 of 20 in control logic) pass.
- The plan reviews (R1 to R16 in `doc/design_review.rst`), with R12's top-row case: a tap whose
  upper neighbour is the oldest window row while its replacement is offered, which fails on an
  early-write mutant that the other fill-stall jobs pass.
- RTL freeze at `9b41919`, the outline frozen with it (also a sign-off goal), and the changes
  since, each with its reason.
- Hold in both modes at every corner: the hold repair after the tree, after global route and in
  the ECO checks the `func` and `shift` constraints at FF (+4.2 ps at FF in `route_19`, an estimate).
- Crossings: each crossing starts on its own flop (`scripts/crossing_flops.py` on the
  synthesized netlist, and sign-off crossings 9 of 9).
- Setup at every corner in both modes (+12.8 ps at SS, an estimate). The routed database of `route_19` met
  setup at SS before the ECO (+12.8 ps, an estimate), so the ECO was a touch-up (one swap, for hold in shift at FF); in
  `route_06` and `route_08`, whose trees differed, it had missed by 0.7 and 7.4 ps (estimates).
- Routing: the router's last marker (M3 spacing at a VSS via stack, on a flop's scan-enable pin)
  is removed by the route stage's repair, which moves the cell away from the stack and routes
  the nets around it again (`runs/route_05.rst`, `runs/route_15.rst`); `route_19` routed with 0 markers.
- The cell plan by unit in the specification, from the netlists of `route_04`.
- Timing models that are safe for hold at FF and for setup at SS and TT, with an own check that
  compares them with the flat block; it passed on `route_19` and fails on a model built the
  former way (planted fault).
- Own checks on the final database: scan shift, four-state, SLVT, power ratios, latency,
  floorplan targets (with the frozen outline), the clock report, the crossing flops and the model
  comparison, in `make signoff`; each has a planted fault, and all nine faults were caught in the
  clean `--release` runs `route_08`, `route_10`, `route_11` and `route_19`.
- Hand-off views committed in `views/` (those of `route_17`, rebuilt equal by `route_19`) and
  held by `[[rebuilt]]`; integration notes (`doc/integration.rst`) with the figures of `route_11`
  and the differences of release 1.0.1.
- Plain hand-off SDC files for each mode at SS, TT and FF, built from the routed database
  with the port delays as numbers against sign-off's reference registers, need no sign-off
  command. In OpenSTA they give every port group's worst setup and hold slack within 0.001 ps of
  the block's constraints, on `route_11` (`runs/handoff_sdc_01.rst`), on release 1.0.1's files
  of `route_19` and on release 1.1's of `eco1_trial_04` (`runs/handoff_sdc_02.rst`), and on
  release 1.1's of `eco1_trial_09`, with the mends and its own constraints (`runs/handoff_sdc_04.rst`).
- The bench case of a one-cycle core reset near a one-cycle APB reset fails without BUSY's clear
  on its WLOAD points and, run alone in a scratch copy of the bench, on its job points (STATUS
  0x11 once CORE_READY reads 1), and passes with it (`runs/reset_probes_01.rst`).
- The specification's refill timeline follows a trace of the workload run (rows written in
  cycles t+7 to t+38, next row's first beat at t+40, 37 cycles lost per refill), so the
  derived bound of 0.940 and the measured 0.951 rest on the RTL's own timing.
- Runs that repeat: the flop that `optimize_mirroring` flipped from run to run was the cause
  of every difference between clean runs (`runs/route_07.rst`); the step is out of the
  clock-tree and hold stages, and OpenROAD runs with address randomization off.
- The cause of `route_12`'s different route: the scan stage ordered its buffer removal by object
  handles, whose text carries addresses (`runs/determinism.rst`). It now removes them in name
  order (`7573c1c`), and every OpenROAD step runs through `flow/lib/openroad.sh` (`79fad30`).
  `route_13` and `route_14`, clean runs in different environments, build folders and stack
  limits, built byte-identical databases and logs through detailed routing
  (`runs/route_13.rst`).
- The limits in `signoff/terek_dce.limits.toml` were read against the specification's targets
  (periods, uncertainties, port budgets, IR limit and macro powers, routing layers, throughput
  and outline) and match them wherever the specification gives a figure.

Open:
- Release 1.1 on the mended grid passed its sign-off without the release bars in `route_22`;
  its release run (`--release`, with the four planted faults that rebuild or damage the layout)
  is still to come, as before the mend.
- The kit's deck runs on the sign-off command's sampled windows only (72 of 360 per draw), and no
  run covers the whole die. The whole-die measurement `scripts/grid_gaps.py` covers V8, M8 and M9
  only, not notches within one merged shape, gaps between two long edges, or gaps at short edges
  on M1 to M7; the floorplan's own scan of supply cuts covers V2 to V8, not V1.
- The GDS that the release commits `e06f21f` (1.0) and `288b94b` (1.0.1) build keeps the four
  53 x 40 nm V8 cuts; release 1.0's were inferred from its identical outline and grid scripts, not
  measured.
- Release 1.1's ECO goals were derived anew for the ECO with the reset mends from its trial
  `eco1_trial_07` (at most 150 cells added, 500 nets routed again, 70 cells resized, 0 moved);
  the ECO without the mends had bounds of 100 and 330, which the mends' 51 cells and their nets
  exceed. The patch's random vectors missed one changed next state (`u_ctrl.state[0]`) in
  `eco1_trial_06` and `eco1_trial_07`, which `equiv` found; the patch now tries nested cones of at
  most 12 inputs on every value, and wider cones still rest on the vectors and on `equiv`.
- The four-state check's cases step the `rst_n` pulse in `clk` cycles at one clock phase, with
  `apb_presetn` low for one cycle. Power-ups from random flop state with one-cycle resets were
  run outside the bench, in a scratch copy of it (`runs/reset_probes_01.rst`): 12,000 of 12,000
  reach STATUS 0x10 on release 1.1's RTL, and 100 of 2,000 fail without `eco/rtl_reset.patch`.
  They are not part of the bench or of CI.
- Not run since the four-state check of release 1.1 changed: its planted fault in
  `signoff/terek_dce_eco1.toml`, which runs only with `--release`. The check passed on the routed
  netlists of `eco1_trial_07` (143 s), and the recorded sign-offs of `eco1_trial_08` and
  `eco1_trial_09` ran it again; its
  `--self-test` passed on the synthesized netlist of the mended RTL (both mutants fail in RTL and
  netlist, 215 s).
- The fault-3 case of the bench allows either outcome (the whole word with CORE_RESET, or the
  operation dropped with CORE_RESET), since a word loaded 1 to 9 `clk` edges before a core reset
  is dropped when the APB side sees CORE_READY fall first; it catches the fault through the wrong
  STATUS that lasts one `apb_pclk` cycle.
- Early DONE after a back-to-back operation (design review E10): in the first cycle of a run,
  `dce_ctrl` still sees the done levels that the previous operation left high, so a job started
  right after a job can end once its offsets and outputs are done while fill rows past its last
  window are still to come, and a weight load right after a weight load can end before all its
  beats are taken. Releases 1.0 and 1.0.1 have this fault, and their bench does not show it.
  Release 1.1 fixes it (`eco/rtl_done_levels.patch`), and its bench run `fillstall` fails
  without the fix.
- Release 1.1 is not signed off. Its release run `route_21` (`make signoff THREADS=8
  SIGNOFF_FLAGS=--release` in a fresh clone of `077d8cf`, record `runs/route_21.rst`) started
  from a build folder in which release 1.0.1's stages up to `5_3_eco.odb` had been built from
  nothing at `8650905`, whose inputs to them `077d8cf` does not change. In it release 1.0.1
  passed again (`SIGNOFF PASS terek_dce: 31 passed; not applicable: frozen, antenna, levels`,
  `rebuilt` 12 of 12, `faults` 9 of 9, `record` 19 of 19, own checks 12 of 12), the ECO branch
  rebuilt every file of `eco1_trial_09` byte for byte (so the ECO stage with its timing step
  repeats), and release 1.1's eleven own checks beside the command passed; the command was still in its
  planted faults when this landed, so its verdict, its release notes in `doc/release.rst` and
  its tag are still to come. A release run from an empty build folder takes about 7 to 8 h on
  this machine (release 1.0.1's stages 3 to 4 h, then `route_21`'s steps, which had run 5 h 36
  min when this landed), past the six hours of design review E6.
- Release 1.1's `clk` root is about 1.8 ps slower than 1.0.1's: a new net of the ECO
  (`eco1_net_89`) runs 11.9 um on the M5 track next to the `clk` port net's wire and adds 1.29 fF
  to it, so most `clk` registers arrive later and the hand-off budgets of 1.1 count from a later
  mean (`runs/eco1_trial_03.rst`). Setup and hold are met with it. `eco1_trial_05`, a layout run
  only, kept new cells off the clock tree's M4 and M5 wires too, and the `clk` port net's
  coupling fell to 0.93 fF (1.0.1: 0.89 fF), with `nets_rerouted` 317 (goal at most 330), the
  `frozen` and `slack` checks passing alone on it, and hold at FF +2.80 ps (an estimate) on a new path
  (`runs/eco1_trial_05.rst`). Commit `23946ca` puts that rule in the flow, and in `route_20` the
  mean `clk` arrival at the port registers at SS is 313.1 ps (1.0.1: 313.0 ps) and the hand-off
  files' `clk` reference lies within 0.5 ps of 1.0.1's (`runs/handoff_sdc_03.rst`). Closed.
- Each layout ECO run loses about 14 minutes to two DRT-1231 stops at untouched scan-enable pins
  before its third attempt routes.
- The database after global routing (`5_1_grt.odb`) differs in its bytes between runs whose DEF,
  routing guides, access points, object numbers, logs and every later file are equal; the part
  that differs was not identified.
- The interpolator's slot register `two_column` drives all eight lanes through about 115 ps of
  buffers; it set the worst path before the ECO in `route_06`. A copy in each lane is the known
  RTL change, not made; `route_11` met setup before the ECO without it.
- Cells are 78,931 against the plan's 50,000; the specification explains the excess by unit.
- The gate-level netlist, the GDS and the SPEF are built by `make views` but not committed, since
  the project commits no netlist, GDS or SPEF; `doc/release.rst` lists their checksums.
- Mutant survivor 100 (the 64-cycle spacing after a job ends in `dce_ctrl`) changes only how
  many wait states a START written right after DONE has, which the specification does not bound,
  so no test can catch it.
- `scan_out` follows the last flop of each chain, so outside test mode it carries that flop's
  state, which is unknown after reset for seven chains that end on data registers; the four-state
  check counts it with the data outputs. `out_data` is likewise unknown until the first beat.
- `test_mode` is not read by the netlist (listed in the sign-off configuration with its reason).
- Each timing model carries one side of clock-to-output: hold at SS and setup at FF at the
  block's outputs need flat timing (`doc/integration.rst`).
- The hand-off SDC files were read in OpenSTA only, and their comparison
  (`make check-handoff-sdc`) is not in `make signoff`. `route_19` built them clean and `rebuilt`
  held the committed ones equal; `runs/handoff_sdc_02.rst` compared those of 1.0.1 and 1.1 by
  calling the script directly. Called with `VIEWS_BUILD` of the ECO's folder and another
  `THREADS` than the build's, `make check-handoff-sdc` and `make check-views` rebuild release
  1.0's stages first, since the stamps hold the thread count.
- The four-state check reads only lowercase `x` and `z`; `make check-floorplan` and `make
  clock-report` rebuild their database first when its stages are out of date.
