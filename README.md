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

<img src="runs/img/route_02.png" width="480" alt="Routed layout, run route_02">

Routed layout of run `route_02` (banks in two rows on the west, weight buffer in the north-east
beside the keep-out, im2col buffer in the east half; M8 and M9 supply straps drawn over the
cells).

## RTL freeze and outline

The RTL is frozen at commit `9b41919`, whose RTL every result below was built from. After
freeze an RTL change needs a reason from a report, a review or a failing test. The floorplan at
the 54% starting utilization (53.65% of cells and macros over the core) gave this outline, which
is fixed from now on:

| Figure | Value |
|---|---|
| Die width | 235.008 um |
| Die height | 146.880 um |
| `die_area_um2` | 34,517.98 |
| Core | 2.16 um inside the die, 32,886.9 um2 |

## Sign-off

`make signoff` at commit `c995e0a` rebuilt the design to GDS (run `route_02`, build
`build/terek_dce`, 8 threads), wrote the hand-off views and ran every own check. Its sign-off
step read a pending list drafted on the older `route_01` database and failed on those stale
rows alone, so `signoff run signoff/terek_dce.toml` was run again on the same build with the
pending list of this commit, in both modes at SS, TT and FF on the routed GDS. The verdict is
**SIGNOFF OPEN**: 26 checks pass, and `slack` and `clocks` are open, each failing item in
`signoff/pending` with its figure. `runs/route_02.rst` records the run and `runs/signoff.csv`
its figures.

| Mode | Corner | Setup WNS | Hold WNS |
|---|---|---|---|
| func | SS | -36.7 ps (14 endpoints, TNS -245 ps) | +14.5 ps |
| func | TT | +115.3 ps | +5.2 ps |
| func | FF | +165.2 ps | -2.2 ps (1 endpoint, `scan_in[1]`) |
| shift | SS | +4,614.8 ps | +14.5 ps |
| shift | TT | +4,699.6 ps | +5.2 ps |
| shift | FF | +4,742.8 ps | -2.2 ps (the same `scan_in[1]` path) |

Every other check that ran passes: DRC by the kit's deck (0 markers beyond the 52,052 in rules
that stock blocks break too, on the sampled windows), LVS (0 opens, 0 shorts, every port
labelled, every well tapped), routing (0 router markers, 0 opens, 0 shorts), the grid, IR drop
(VDD 1.15%, VSS 1.74%, limit 3%), power (91.5 mW at TT on the workload, 52.9 mW of it in the
macros), gate-level simulation, equivalence, the RTL match, structure, crossings, electrical,
parasitics, SDC, exceptions and goals. The clocks check fails on the port-register window (61.9 ps
at SS, 48.7 ps at TT, against 42.1 ps). `frozen`, `antenna` (ASAP7 has no antenna rules),
`rebuilt`, `levels` and `faults` have nothing to judge yet.

## Targets and results

Figures come from run `route_02` (RTL of `9b41919`, flow of `c995e0a`) unless the last column
names another.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock at SS | 842 ps | setup WNS -36.7 ps, TNS -245 ps (14 endpoints) | sign-off, `route_02` |
| Hold | 0 ps at every corner, 8 ps uncertainty | -2.2 ps at FF on one `scan_in[1]` path; TT +5.2 ps, SS +14.5 ps | sign-off, `route_02` |
| Port registers | within 42.1 ps of the mean | 61.9 ps at SS, 48.7 ps at TT (9 of 550) | sign-off clocks, `route_02` |
| Sustained throughput | at least 0.9 taps per cycle | 0.951 | bench run `test=workload` |
| Offset port to im2col write | at most 15 cycles | 14 | `tests/latency/run_latency.sh` |
| SLVT share | at most 28% of cells | 14.3% routed, 13.3% synthesized | `scripts/slvt_share.tcl` |
| Idle standard-cell power | at most 15% of full load | 12.7% (4.89 of 38.4 mW) | `scripts/power_ratios.sh`, routed with SPEF, TT |
| Quarter-load standard-cell power | at most 40% of full load | 36.0% (13.8 of 38.4 mW) | `scripts/power_ratios.sh`, routed with SPEF, TT |
| Static IR drop | at most 3% per rail | VDD 1.15%, VSS 1.74% | sign-off ir |
| Cells | about 50,000 placed | 83,406 routed, 72,737 synthesized | sign-off placement and size |
| Starting utilization | 54% | 53.65% at the floorplan, 57.1% routed | `runs/route_02.rst` |
| Outline | width 1.6 times height | die 235.008 x 146.880 um | floorplan of `route_02` |
| Routing | no overflow, no DRC marker | global route 0 overflow; detailed route 0 violations; DRC deck 0 | `runs/route_02.rst`, sign-off |
| Full sign-off | SIGNOFF PASS | SIGNOFF OPEN (slack and clocks open) | `signoff run`, `route_02` |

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
at a fixed thread count (the placement of `route_02` equalled that of `cts_03`). Other targets:
`make synth`, `floorplan`, `place`, `cts`, `global_route`, `route`, `eco`, `finish`, `gds`,
`views`, `clock-report`, `check-floorplan`.

Own checks, each seen to fail once on a bad input:

| Check | Command |
|---|---|
| Scan shift through every chain, one lockup latch, no chain ending on a synchronizer | `scripts/scan_shift.sh DATABASE` |
| Four-state simulation in Icarus: no control output unknown after reset | `scripts/four_state.sh [NETLIST]`, `--self-test` |
| SLVT share of cells (at most 28%) | `tclsh scripts/slvt_share.tcl NETLIST_OR_DATABASE` |
| Idle and quarter-load power against the workload, routed netlist with SPEF | `scripts/power_ratios.sh DATABASE` |
| Offset-to-im2col latency (at most 15 cycles) | `tests/latency/run_latency.sh 15` |
| Utilization, keep-out, pin sides, macro orientation, layers | `make check-floorplan CHECK_ODB=DATABASE` |
| Clock tree: skew by group, port-register spread, SRAM advance, clock-pin slew | `make clock-report CLOCK_ODB=DATABASE` |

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

Figures are from run `route_02` (commit `c995e0a`, RTL of `9b41919`) and the runs named. The README's test command passed on a
clean clone of commit `b2af3f5` with an empty HOME (9 steps passed, 0 failed, about 20 minutes at 8 threads); the commits after it change documents only.

Closed:
- Specification, interface, review table, reference model, RTL and testbench; bench, coverage
  (99.4% of lines, 98.8% of branches) and mutants (30 of 30, 19 of 20 in control logic) pass.
- RTL freeze at `9b41919`, with the outline above.
- The first full pass to GDS (`route_02`): scan on eight chains of 1,193 flops stitched by
  placement with one lockup latch, clock tree with SRAM branches and the APB root delayed to the
  core's insertion, global route without overflow, detailed route to zero violations, fill, the
  final database, SPEF, GDS and the hand-off views, and the full sign-off run in both modes.
- The grid's via stacks at a 0.108 um cut pitch, so M5.W.3 no longer fires.
- Own checks on the final database: scan shift, four-state, SLVT, power ratios, latency,
  floorplan targets and the clock report, in `make signoff`.

Open:
- Setup at SS misses by 36.7 ps on 14 endpoints (`signoff/pending`). The worst paths are the
  interpolator's lane sums behind the `fraction_y_row` registers, which fan out to eight lanes,
  and the requantizer's product; their clock paths add skew and a 5% derate on about 370 ps that
  the launch and capture do not share. Three attempts missed it: the repair of the flow after the
  feature-buffer RTL fix, branch balance (`cts_04`, worse) and useful skew (no eligible branch
  on the worst paths). Next: a copy of the fraction registers per lane (a reason from
  `runs/route_02.rst`), and Booth multipliers (`runs/synth_booth.rst`: -0.5 ps against -8.3 ps
  placed, 2,000 fewer cells).
- Port-register spread 61.9 ps at SS and 48.7 ps at TT against 42.1 ps (R7), and the one hold
  miss of 2.2 ps at `scan_in[1]` that follows from it: the useful-skew pass delayed leaf branches
  that carry port registers, and must leave those alone.
- The ECO stage stops in the tools on the routed database (RSZ-0074, a crash in the global
  router's callback, a crash of the detailed router after wires were removed), so it is switched
  off and passes the database on.
- Cells are 83,406 against the plan's 50,000 (interpolator and array larger than planned).
- `make signoff` has run in the working build folder, not yet from a clean clone.
- Mutant survivor 100 (the 64-cycle spacing after a job ends in `dce_ctrl`) changes only how long
  a START held after an APB reset waits, which the specification does not bound, so no test can
  catch it.
- `scan_out` follows the last flop of each chain, so outside test mode it carries that flop's
  state, which is unknown after reset for six chains that end on data registers; the four-state
  check counts it with the data outputs. `out_data` is likewise unknown until the first beat.
- The locked limits give `irq` the catch-all port budget (379 ps out) while the specification
  gives it the APB budget (2.5 ns); the SDC uses 2.5 ns, which satisfies both.
- `test_mode` is not read by the netlist (listed in the sign-off configuration with its reason).
- The hand-off views of `route_02` are built, but the arcs in `doc/integration.rst` are from the
  first build on `route_01` and have not been read again. The timing models are optimistic for
  hold at the outputs by about 50 ps at FF (one clock-to-output table per output).
