# Terek-DCE release 1.1 sign-off: the ECO on the release 1.0 database
include = "signoff/terek_dce.limits.toml"
name = "terek_dce_eco1"
design = "eco/design.json"

# flat block of about 50,000 cells: every tool gets four times its usual time
patience = 4

# the release 1.0 database that the same make run built, and the ECO's own folder
[vars]
base = "build/terek_dce"
build = "build/terek_dce_eco1"

[files]
synth = "build/eco1-synth/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

# Release 1.1's hand-off views, committed in views_eco1/ (make handoff-views
# VIEWS_BUILD=build/terek_dce_eco1 HANDOFF_FOLDER=views_eco1), against the ones make views has just
# built from the ECO's database
[[rebuilt]]
committed = "views_eco1/terek_dce.lef"
built = "$build/views/terek_dce.lef"

[[rebuilt]]
committed = "views_eco1/terek_dce_*.lib"
built = "$build/views/terek_dce_*.lib"

[[rebuilt]]
committed = "views_eco1/terek_dce_func.sdc"
built = "$build/views/terek_dce_func.sdc"

[[rebuilt]]
committed = "views_eco1/terek_dce_shift.sdc"
built = "$build/views/terek_dce_shift.sdc"

# Plain hand-off SDC of each mode at SS, TT and FF
[[rebuilt]]
committed = "views_eco1/terek_dce_handoff_func_*.sdc"
built = "$build/views/terek_dce_handoff_func_*.sdc"

[[rebuilt]]
committed = "views_eco1/terek_dce_handoff_shift_*.sdc"
built = "$build/views/terek_dce_handoff_shift_*.sdc"

# The ECO starts from release 1.0's routed database before fill, which make eco1-layout copies
# into its folder unchanged.
[frozen]
start = "$base/5_3_eco.odb"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    # placement: 1.0 gates that the patched netlist leaves without a load (ID.REVISION, STATUS read, done levels, the status word's reset, the take and the state's next value with it, the APB handshake's reset, the ready-fall history and BUSY's next value), and one repair buffer between them
    "_066940_", "_106720_", "_106721_", "_106722_", "_106816_", "_106817_", "_106820_", "_106823_",
    "_106826_", "_106827_", "_106828_", "_106829_", "_106830_", "_106831_", "_106832_", "_106833_",
    "_106834_", "_106835_", "_106836_", "_106860_", "_106862_", "_106863_", "_106864_", "_106865_",
    "_106866_", "_107021_", "_107022_", "_107023_", "_107024_", "_107025_", "_107027_", "_107028_",
    "_107029_", "_107030_", "_107031_", "_107033_", "_107035_", "_107036_", "_107037_", "_107040_",
    "_107041_", "_125935_", "_125936_", "_125937_", "_125958_", "_126047_", "_126048_", "_126061_",
    "_126062_", "_126066_", "_126427_", "_126428_", "_126429_", "_126430_", "_126431_", "_126432_",
    "_126436_", "_126437_", "_126439_", "_126447_", "_126448_", "_126449_", "_126450_", "_126451_",
    "_126452_", "place15846",
    # clock_tree: the release 1.1 registers, each on the leaf net of the flop that it follows in its scan chain
    "u_apb.ready_watch", "u_apb.saturated", "u_apb.status_captured_saturated", "u_ctrl.job_saturated", "u_ctrl.status_word[3]", "u_requant.round_high_ones", "u_requant.value_saturated",
]
reason = "Release 1.1 ECO: the removed cells are 1.0 logic that the patched netlist no longer uses (ID.REVISION, STATUS read, done levels, and the reset, take, handshake and ready-fall logic that the reset mends replace), and the added flops are the new SATURATED registers and the APB side's ready-fall watch, clocked from existing leaf nets with no new clock gate"

# ECO targets
# Bounds of the ECO with the reset mends, from its layout trial eco1_trial_07: 141 cells added
# (133 gates and 7 registers of the patch and the APB scan enables' hold buffer), 470 nets routed
# again, 63 cells swapped to another threshold flavor in place (62 for setup at SS, 1 for hold),
# none moved. The stage repeats exactly, so the bounds leave room only for a hold repair on the new
# paths (8 buffers and their nets), about 5% more nets routed for a different balance of the scan
# chains, and about 10% more swaps. The ECO without the reset mends had bounds of 100 cells and
# 330 nets from its trials eco1_trial_01 and eco1_trial_02 (92 cells, 304 and 311 nets), derived
# the same way; the mends add 49 cells and their nets.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "nets_rerouted"
max = 500

[[goal]]
figure = "cells_resized"
max = 70

# release 1.1's constraints, from the patched copy
[[mode]]
name = "func"
sdc = ["build/eco1/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco1/constraints/shift.sdc"]

# feature banks: the kit's model, whose OR-ed writes sign-off corrects
[[macro]]
name = "fakeram_256x64"

# the kit ships a model with other pins than its Liberty and LEF
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# the kit ships only an empty stub
[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the clock gates' test enables are added after synthesis"

# Both resets are synchronous and timed at their ports against their own clocks, so they are no
# asynchronous inputs and have no entry here.

# APB to core
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request_level"]
reason = "The START and weight-load request level of the four-phase handshake enters the core through the two-flop u_ctrl.u_request_sync."

[[crossing]]
scheme = "qualified"
from = ["u_apb.cfg_*", "u_apb.request_wload"]
reason = "The APB side holds the job registers and the request kind from the rise of the request level until the acknowledge returns. The core loads them on u_ctrl.capture, one cycle after it takes the synchronized request level."

# core to APB
[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.acknowledge"]
reason = "The acknowledge level of the four-phase handshake enters the APB domain through the two-flop u_apb.u_core_sync."

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.core_ready"]
reason = "The core-ready level falls with a core reset and rises 64 cycles after the reset tree releases. It enters the APB domain through the two-flop u_apb.u_core_sync."

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.core_busy"]
reason = "The busy level rises when the core takes a request and falls with the final status word, or 33 core cycles after a core reset's release. It enters the APB domain through the two-flop u_apb.u_core_sync and sets BUSY again after an APB reset."

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.status_toggle"]
reason = "The status toggle flips once the status word is stable and enters the APB domain through the two-flop u_apb.u_core_sync. After a core reset it clears 33 core cycles after the release, while the core-ready level is still low, and the APB side drops that change."

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.status_word"]
reason = "Busy, done, error and saturated are held stable from before the toggle flips until at least 64 core cycles later, or, when a core reset comes first, until 33 core cycles after its release, which is at least 37 cycles after the flip. The APB side captures the word at the fourth apb_pclk edge after the flip at the latest, within 24 core cycles. The APB side captures the whole word on u_apb.status_change, which follows the synchronized toggle: the three bits of release 1.0 into u_apb.status_captured and the saturated bit into u_apb.status_captured_saturated."

# scan
[[allow]]
what = "latch"
names = ["scan_lockup_latch_0"]
reason = "Lockup latch of chain 0, added by the scan stitch where the chain passes from the APB flops to the core flops. It is open while apb_pclk is low, so the first core flop takes the bit half a shift cycle after the last APB flop launched it."

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "The block has synchronous resets and no clock multiplexer, so test mode has nothing to select. The port is kept for the chip's test controller and is held low in functional use."

# APB register map
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "Registers are 32-bit words, so the byte address bits are ignored."

[[allow]]
what = "unread_input"
names = ["apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "No writable register field lies above bit 26, so writes to these bits are ignored."

[[allow]]
what = "constant_output"
names = ["apb_prdata[31]"]
reason = "No register has a bit 31 that can be set, and ID reads 0 there, so the bit always reads 0."

[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# Own checks, each with a fault that it must catch, on the ECO's sources and database
# Every fault is planted in a copy of the project. The RTL faults go through make eco1, which copies
# the sources and applies the ECO's patches after them; a fault with release = true damages the
# ECO's routed database (6_final.odb), so it runs only with --release.

[[fault]]
name = "latency_extra_stages"
patch = "signoff/faults/latency_extra_stages.patch"
build = "make eco1"
command = "build/eco1/tests/latency/run_latency.sh 15"
says = "16 cycles is over the limit of 15"

[[fault]]
name = "four_state_fill_ready"
patch = "signoff/faults/four_state_fill_ready.patch"
build = "make eco1-synth"
command = "build/eco1/scripts/four_state.sh build/eco1-synth/1_synth.v"
says = "four_state: FAIL: rtl fail, netlist fail"
needs = ["build/eco1-synth/1_synth.v"]

[[fault]]
name = "slvt_swap"
build = "env FAULT_NETLIST=build/eco1-synth/1_synth.v signoff/faults/slvt_swap.sh"
command = "tclsh scripts/slvt_share.tcl build/eco1-synth/1_synth.v"
says = "is over 28%"
needs = ["build/eco1-synth/1_synth.v"]

# The ECO keeps release 1.0's floorplan, and the floorplan check reads both databases with the
# same script; this fault plants release 1.0's floorplan fault and checks the floorplan it builds.
[[fault]]
name = "floorplan_im2col_beside_weight"
patch = "signoff/faults/floorplan_im2col_beside_weight.patch"
build = "make floorplan THREADS=4"
command = "make check-floorplan CHECK_ODB=build/terek_dce/2_floorplan.odb THREADS=4"
says = "FAIL  weight and im2col buffers"
needs = ["build/terek_dce/1_synth.v", "build/terek_dce/1_swap.odb", "build/terek_dce/1_scan.v", "build/terek_dce/2_floorplan.odb"]

# The clock report and the scan and power checks are called as scripts/signoff_all.sh calls them,
# not through make, because make would rebuild a missing stage of the copy's flow.
[[fault]]
name = "scan_enable_tied_low"
build = "env FAULT_BUILD=build/terek_dce_eco1 openroad -no_init -no_splash -exit signoff/faults/scan_enable_tied_low.tcl"
command = "scripts/scan_shift.sh build/terek_dce_eco1/6_final.odb"
says = "scan shift mismatch"
needs = ["build/terek_dce_eco1/6_final.odb"]
release = true

[[fault]]
name = "clock_branch_delay"
build = "env FAULT_BUILD=build/terek_dce_eco1 openroad -no_init -no_splash -exit signoff/faults/clock_branch_delay.tcl"
command = "env BUILD_DIR=build/terek_dce_eco1 CLOCK_ODB=build/terek_dce_eco1/6_final.odb openroad -no_init -exit -threads 4 scripts/clock_report.tcl"
says = "clock_report: FAIL"
needs = ["build/terek_dce_eco1/6_final.odb"]
release = true

[[fault]]
name = "interp_gates_on"
build = "env FAULT_BUILD=build/terek_dce_eco1 openroad -no_init -no_splash -exit -threads 4 signoff/faults/interp_gates_on.tcl"
command = "env THREADS=8 build/eco1/scripts/power_ratios.sh build/terek_dce_eco1/6_final.odb"
# the idle row of the ratio table
says = "15%    FAIL"
# The gate-level bench that make signoff built at 8 threads in the patched copy serves the clean
# copy, whose netlist is the same; the planted copy builds its own.
needs = ["build/terek_dce_eco1/6_final.odb", "build/terek_dce_eco1/6_final.spef", "build/eco1/build/power-routed/obj/power_bench", "build/eco1/build/power-routed/obj/stamp"]
release = true

[[fault]]
name = "crossing_merged_busy"
build = "signoff/faults/eco1_crossing_merged_busy.sh"
command = "python3 scripts/crossing_flops.py signoff/terek_dce_eco1.toml build/eco1-synth/1_synth.v"
says = "crossing_flops: FAIL"
needs = ["build/eco1-synth/1_synth.v"]

[[fault]]
name = "model_ff_late"
build = "env FAULT_BUILD=build/terek_dce_eco1 FAULT_SCAN_NETLIST=build/terek_dce/1_scan.v FAULT_CONSTRAINTS=build/eco1/constraints signoff/faults/model_ff_late.sh"
command = "env BUILD_DIR=build/terek_dce_eco1 THREADS=4 FUNC_SDC=build/eco1/constraints/func.sdc scripts/compare_models.sh build/terek_dce_eco1/views ff"
says = "compare_models: FAIL"
needs = ["build/terek_dce_eco1/6_final.odb", "build/terek_dce_eco1/6_final.spef", "build/terek_dce/1_scan.v", "build/terek_dce_eco1/views/terek_dce.lef", "build/terek_dce_eco1/views/terek_dce_model.sdc", "build/terek_dce_eco1/views/terek_dce_ff.lib"]
release = true
