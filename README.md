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

<img src="runs/img/route_03.png" width="480" alt="Routed layout, run route_03">

Routed layout of run `route_03` (banks in two rows on the west, weight buffer in the north-east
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
the smaller netlist of the changes above the core starts at 52.6%:

| Figure | Value |
|---|---|
| Die width | 235.008 um |
| Die height | 146.880 um |
| `die_area_um2` | 34,517.98 |
| Core | 2.16 um inside the die, 32,886.9 um2 |

## Sign-off

`make signoff THREADS=8` ran in a fresh clone of this repository with an empty build folder
(run `route_03`, records in `runs/route_03.rst`). As fixes came in during the run it was
restarted from the stage they touched, and the final database is built from the RTL of `48ae40c`
with the flow of `e8cecc2`. Its sign-off step failed only in `record`, because
`runs/signoff.csv` still held the figures of `route_02`, so `signoff run signoff/terek_dce.toml`
was run again on the same build with `--record`, in both modes at SS, TT and FF on the routed
GDS. The verdict is **SIGNOFF OPEN**: 25 checks pass, and `slack` and `crossings`
are open, each failing item in `signoff/pending` with its figure.

| Mode | Corner | Setup WNS | Hold WNS |
|---|---|---|---|
| func | SS | +5.7 ps | +15.9 ps |
| func | TT | +118.1 ps | +8.2 ps |
| func | FF | +170.0 ps | +2.4 ps |
| shift | SS | +4,597.2 ps | +15.9 ps |
| shift | TT | +4,689.1 ps | +4.1 ps |
| shift | FF | +4,734.6 ps | -4.2 ps (1 endpoint, `scan_in[0]`) |

The open items:

- Hold in shift mode at FF misses by 4.2 ps on `scan_in[0]` into `u_apb.cfg_scale[266]/SI`. The
  shift constraints time `scan_in[0]` against `clk`, while the functional constraints, which the
  flow's hold repair and the ECO stage read, time it against `apb_pclk`, so no stage of the flow
  sees this path.
- Crossings: synthesis merged the busy level `u_ctrl.core_busy` into `u_ctrl.status_word[0]`,
  which always holds the same value, so one flop feeds both the busy synchronizer and the
  qualified capture of the status word, and the check finds no single scheme for it. The
  netlist behaves as the RTL, since the two flops always hold the same value, but the flop must
  stay apart for the check (a keep on `core_busy`).

Every other check that ran passes: setup at every corner in both modes, DRC by the kit's deck
(0 markers beyond the 52,799 in rules that stock blocks break too, on the sampled windows), LVS
(0 opens, 0 shorts, every port labelled, every well tapped), routing (0 router markers), the
grid, IR drop (VDD 1.19%, VSS 1.66%, limit 3%), power (90.1 mW at TT on the workload, 52.9 mW
of it in the macros), clocks (port registers within 28.6 ps of their mean, against 42.1 ps),
gate-level simulation, equivalence, the RTL match, structure, electrical, parasitics, SDC,
exceptions and goals. `frozen`, `antenna` (ASAP7 has no antenna rules), `rebuilt`, `levels` and
`faults` have nothing to judge yet.

## Targets and results

Figures come from run `route_03` unless the last column names another.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock at SS | 842 ps | setup WNS +5.7 ps | sign-off, `route_03` |
| Hold | 0 ps at every corner, 8 ps uncertainty | func +2.4 ps at FF; shift -4.2 ps at FF on one `scan_in[0]` path | sign-off, `route_03` |
| Port registers | within 42.1 ps of the mean | 28.6 ps | sign-off clocks, `route_03` |
| Sustained throughput | at least 0.9 taps per cycle | 0.951 | bench run `test=workload` |
| Offset port to im2col write | at most 15 cycles | 14 | `tests/latency/run_latency.sh` |
| SLVT share | at most 28% of cells | 9.4% routed, 11.8% synthesized | `scripts/slvt_share.tcl` |
| Idle standard-cell power | at most 15% of full load | 12.7% (4.71 of 37.0 mW) | `scripts/power_ratios.sh`, routed with SPEF, TT |
| Quarter-load standard-cell power | at most 40% of full load | 36.1% (13.4 of 37.0 mW) | `scripts/power_ratios.sh`, routed with SPEF, TT |
| Static IR drop | at most 3% per rail | VDD 1.19%, VSS 1.66% | sign-off ir |
| Cells | about 50,000 placed | 78,038 routed, 70,611 synthesized | sign-off placement and size |
| Starting utilization | 54% | 53.65% when the outline was frozen (`route_02`); 52.6% of the frozen core now, 55.7% routed | `runs/route_03.rst` |
| Outline | width 1.6 times height | die 235.008 x 146.880 um (frozen) | floorplan check |
| Routing | no overflow, no DRC marker | global route 0 overflow; detailed route 0 violations; DRC deck 0 | `runs/route_03.rst`, sign-off |
| Full sign-off | SIGNOFF PASS | SIGNOFF OPEN (slack and crossings open) | `signoff run`, `route_03` |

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

Figures are from run `route_03` (RTL of `48ae40c`, flow of `e8cecc2`) and the runs named. The
README's test command passed on clean clones of commits `e8cecc2` (at 4 threads beside the full
run) and `75a783e` (8 threads, about 28 minutes) with an empty HOME, 9 steps passed and 0 failed
each time; the commit after it changes the README only.

Closed:
- Specification, interface, review tables, reference model, RTL and testbench; bench, coverage
  (99.4% of lines, 98.8% of branches) and mutants (30 of 30, 19 of 20 in control logic) pass.
- The second plan review (R12 to R16 in `doc/design_review.rst`): directed checks for each case,
  one RTL fix (R14, the busy level after an APB reset), four cases already handled.
- RTL freeze at `9b41919`, with the outline above, and two changes since, each with its reason.
- `make signoff` from a clean clone to GDS and sign-off (`route_03`).
- Setup at every corner in both modes: +5.7 ps at SS, after the lane copies of the fractions,
  Booth multipliers and the ECO stage's threshold swaps.
- Port registers within 28.6 ps of their mean (R7), since the useful-skew pass leaves their
  branches alone.
- The ECO stage works on the routed database (threshold swaps only).
- Own checks on the final database: scan shift, four-state, SLVT, power ratios, latency,
  floorplan targets (with the frozen outline) and the clock report, in `make signoff`.

Open:
- Hold in shift mode at FF, -4.2 ps on one path (`scan_in[0]` into `u_apb.cfg_scale[266]/SI`),
  which only the shift constraints time (`signoff/pending`). Next: the ECO stage and the hold
  repair also read the shift constraints.
- Crossings: the busy level is merged with the status word's busy bit in synthesis
  (`signoff/pending`). Next: a keep on `u_ctrl.core_busy`, an RTL change whose reason is the
  sign-off report of `route_03`.
- Setup margin is thin (+5.7 ps at SS after 55 threshold swaps). The worst paths before the
  ECO were `fill_valid` into `u_featbuf.last_fill` and the requantizer's channel select
  (`element_column` through an adder into the 28-way multiplexer of `select_scale`), which wants
  the channel index registered ahead of the multiplexer.
- Cells are 78,038 against the plan's 50,000 (interpolator and array larger than planned).
- Mutant survivor 100 (the 64-cycle spacing after a job ends in `dce_ctrl`) changes only how
  many wait states a START written right after DONE has, which the specification does not bound,
  so no test can catch it.
- `scan_out` follows the last flop of each chain, so outside test mode it carries that flop's
  state, which is unknown after reset for seven chains that end on data registers; the four-state
  check counts it with the data outputs. `out_data` is likewise unknown until the first beat.
- `test_mode` is not read by the netlist (listed in the sign-off configuration with its reason).
- The timing models are optimistic for hold at the outputs by the spread between the earliest and
  latest path to each output (about 50 ps at FF on the first build), since each output has one
  clock-to-output table.
