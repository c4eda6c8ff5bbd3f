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

<img src="runs/img/route_04.png" width="480" alt="Routed layout, run route_04">

Routed layout of run `route_04` (banks in two rows on the west, weight buffer in the north-east
beside the keep-out, im2col buffer in the east half; M8 and M9 supply straps drawn over the
cells).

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

`make signoff THREADS=8 SIGNOFF_FLAGS=--record` ran once, uninterrupted, in a fresh clone of
commit `4eb6961` with an empty build folder (run `route_04`, record in `runs/route_04.rst`). The
verdict is **SIGNOFF FAIL** on one item: the detailed router left one spacing marker on M3
between `net16359` and a VSS rail, which the routing check fails. The other 26 checks pass, the
pending list is empty, and every own check passes. The clone's parent folder held no copy of the
locked limits, so `lock` read N/A there (it passes in this checkout), and `record`, `rebuilt`,
`levels` and `faults` had nothing to judge.

| Mode | Corner | Setup WNS | Hold WNS |
|---|---|---|---|
| func | SS | +5.7 ps | +11.4 ps |
| func | TT | +110.7 ps | +5.9 ps |
| func | FF | +153.6 ps | +2.5 ps |
| shift | SS | +4,618.9 ps | +11.4 ps |
| shift | TT | +4,706.1 ps | +5.9 ps |
| shift | FF | +4,750.3 ps | +2.5 ps |

The routing fault has its fix in the route stage: the signal nets of any marker left are routed
again, and the stage fails while a marker remains (`runs/route_04.rst`). SIGNOFF PASS needs a
new clean run with that stage.

Every other check passes: setup and hold at every corner in both modes, crossings (the busy flop
stands apart), DRC by the kit's deck (0 markers beyond the 52,993 in rules that stock blocks
break too, on the sampled windows), LVS, the grid, IR drop (VDD 1.15%, VSS 2.21%, limit 3%),
power (90.1 mW at TT on the workload, 52.8 mW of it in the macros), clocks (port registers
within 32.9 ps of their mean, against 42.1 ps), gate-level simulation, equivalence, bench,
coverage, mutants, the RTL match, structure, electrical, parasitics, SDC, exceptions and goals
(the frozen outline, `die_area_um2` 34,517.98). `antenna` is N/A (ASAP7 has no antenna rules).

## Targets and results

Figures come from run `route_04` (commit `4eb6961`).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock at SS | 842 ps | setup WNS +5.7 ps (-5.5 ps routed before the ECO, 27 swaps) | sign-off, `route_04` |
| Hold | 0 ps at every corner, 8 ps uncertainty | func +2.5 ps at FF; shift +2.5 ps at FF, +5.9 ps at TT | sign-off, `route_04` |
| Port registers | within 42.1 ps of the mean | 32.9 ps | sign-off clocks, `route_04` |
| Sustained throughput | at least 0.9 taps per cycle | 0.951 | bench run `test=workload` |
| Offset port to im2col write | at most 15 cycles | 14 | `tests/latency/run_latency.sh` |
| SLVT share | at most 28% of cells | 9.43% routed, 12.27% synthesized | `scripts/slvt_share.tcl` |
| Idle standard-cell power | at most 15% of full load | 12.7% (4.72 of 37.07 mW) | `scripts/power_ratios.sh`, routed with SPEF, TT |
| Quarter-load standard-cell power | at most 40% of full load | 36.1% (13.40 of 37.07 mW) | `scripts/power_ratios.sh`, routed with SPEF, TT |
| Static IR drop | at most 3% per rail | VDD 1.15%, VSS 2.21% | sign-off ir |
| Cells | about 50,000 placed | 78,824 routed, 70,497 synthesized (per unit in the specification) | sign-off placement and size, `scripts/cell_plan.py` |
| Starting utilization | 54% | 53.65% when the outline was frozen (`route_02`); 53.1% of the frozen core now, 55.9% routed | `runs/route_04.rst` |
| Outline | width 1.6 times height, `die_area_um2` 34,517 to 34,519 | die 235.008 x 146.880 um, 34,517.98 um2 | sign-off goals, floorplan check |
| Routing | no overflow, no DRC marker | global route 0 overflow; detailed route 1 marker (open); DRC deck 0 | `runs/route_04.rst`, sign-off |
| Full sign-off | SIGNOFF PASS | SIGNOFF FAIL (routing, 1 marker) | `signoff run`, `route_04` |

## Running it

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model self-check, RTL lint, `signoff run --only lock,design,bench,coverage,mutants`
(coverage is in CI), the latency check, synthesis, the SLVT check, the flow through global
placement, the floorplan target check and `signoff run --early` on the placed database, and ends
with a count of passed and failed steps.

    make signoff THREADS=8

rebuilds every result from the committed files: synthesis, scan, floorplan, grid, placement,
clock tree, global and detailed routing, the ECO stage, fill, the final database, the GDS and
the hand-off views (`make views`), then runs the sign-off command and every own check
(`scripts/signoff_all.sh`) and ends with a count. A full run takes about three hours at
8 threads. Each stage redoes itself when the content of its inputs changes; runs repeat exactly
at a fixed thread count (the placement of `route_02` equalled that of `cts_03`, and the ECO of
`route_03` found the same 55 swaps twice). The ECO stage moves cells on failing setup paths one
threshold flavor faster and data cells on failing hold paths one slower, on the extracted routed
database, and applies the swaps to the routed database as it was, in a session of its own, so
every wire stays. Other targets: `make synth`, `floorplan`, `place`, `cts`, `global_route`,
`route`, `eco`, `finish`, `gds`, `views`, `clock-report`, `check-floorplan`.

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

Each of these but the timing-model comparison has a `[[fault]]` in `signoff/terek_dce.toml`, a
bug planted in a copy of the project (`signoff/faults/`) that the check must catch; the three that
damage the routed database run only with `--release`. The timing-model comparison was seen to fail
on the models of `route_03`, built the former way, and has no fault entry yet. `scripts/cell_plan.py NETLIST` counts cells, flops and area per unit
for the cell plan in the specification.

Tools the project needs, as installed on the build machine: the `signoff` command (the project's
sign-off; only SIGNOFF PASS is signed off), OpenROAD and OpenSTA, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, Python 3, and the ASAP7 platform of OpenROAD-flow-scripts
under `$FLOW_HOME`.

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
| `doc/` | specification, interface, design review, integration notes |

## Closed and open

Figures are from run `route_04` (commit `4eb6961`) and the runs named. The README's test command
passed on a clean clone with an empty HOME at 4 threads, beside the full run, 10 steps passed and
0 failed, on commit `331971e`; later commits change records and documents only.

Closed:
- Specification, interface, review tables, reference model, RTL and testbench; bench, coverage
  (99.4% of lines, 98.9% of branches) and mutants (30 of 30, 19 of 20 in control logic) pass.
- The plan reviews (R1 to R16 in `doc/design_review.rst`), with R12's top-row case: a tap whose
  upper neighbour is the oldest window row while its replacement is offered, which fails on an
  early-write mutant that the other fill-stall jobs pass.
- RTL freeze at `9b41919`, the outline frozen with it (now also a sign-off goal), and the changes
  since, each with its reason.
- Hold in shift mode: the hold repair after the tree, the repair after global route and the ECO
  check hold at FF in both modes, with the port budgets counted as sign-off counts them; shift
  hold is +2.5 ps at FF (-4.2 ps on `route_03`).
- Crossings: each crossing starts on its own flop (`scripts/crossing_flops.py` on the
  synthesized netlist, and sign-off crossings 9 of 9).
- Setup at every corner in both modes (+5.7 ps at SS). The fill port, the requantizer's selects
  and `out_data` now start or end on flops; the routed database missed by 5.5 ps before the ECO
  (24.6 ps on `route_03`), and the ECO took 27 threshold swaps (55 before).
- The cell plan by unit in the specification, from the netlists of `route_04`.
- Timing models that are safe for hold at FF and for setup at SS and TT, and an own check that
  compares them with the flat block (seen to fail on the models of `route_03`); not yet built by
  a full run.
- Own checks on the final database: scan shift, four-state, SLVT, power ratios, latency,
  floorplan targets (with the frozen outline), the clock report and the crossing flops, in
  `make signoff`; each but the model comparison has a planted fault in the sign-off
  configuration.

Open:
- SIGNOFF PASS: `route_04` failed only in routing, on one router marker that the route stage
  left in the database. The stage now routes the nets of any remaining marker again and fails if
  one is left. Next: a clean run of the commit with that stage, from a clone beside the locked
  limits so that `lock` is judged.
- Setup before the ECO (-5.5 ps): the interpolator's slot register `two_column` drives all eight
  lanes through about 115 ps of buffers; a copy in each lane is the next RTL change.
- Cells are 78,824 against the plan's 50,000; the specification explains the excess by unit.
- The specification's refill timeline (row written in cycles t+5 to t+36, first tap of the next
  row at t+38) runs two cycles ahead of a bench trace of the RTL, before and after the fill port
  register (writes at t+7 to t+38, next tap at t+40). The measured throughput (0.951) stands; the
  derived bound of 0.940 is to be worked again from the trace.
- Release 1.0 (views held by `[[rebuilt]]`, integration and release notes, `--release`) is not
  done. The gate-level netlist, the GDS and the SPEF are built by `make views` but not committed,
  since the project commits no netlist, GDS or SPEF.
- Mutant survivor 100 (the 64-cycle spacing after a job ends in `dce_ctrl`) changes only how
  many wait states a START written right after DONE has, which the specification does not bound,
  so no test can catch it.
- `scan_out` follows the last flop of each chain, so outside test mode it carries that flop's
  state, which is unknown after reset for seven chains that end on data registers; the four-state
  check counts it with the data outputs. `out_data` is likewise unknown until the first beat.
- `test_mode` is not read by the netlist (listed in the sign-off configuration with its reason).
- Each timing model carries one side of clock-to-output: hold at SS and setup at FF at the
  block's outputs need flat timing (`doc/integration.rst`).
