# ============================================================================
# hobby_ilp_1250b.toml : sign-off configuration of release 1.3
# ============================================================================

include = "signoff/hobby_ilp.limits.toml"
name    = "hobby_ilp_1250b"
design  = "build/g1250/design.json"

# The sources of release 1.2, laid out a second time with delay cells for
# hold repair and a new clock tree. The layout is the final one unless
# named (-D layout=5_fill before recovery).
[vars]
layout = "6_final"

[files]
synth = "build/g1250b/synth/hobby_ilp.v"
def   = "build/g1250b/pnr/$layout.def"
gds   = "build/g1250b/pnr/$layout.gds"

# ============================================================================
# Frozen from release 1.2
# ============================================================================

# Release 1.3 replaces release 1.2 in the SoC floorplan, so its outline and
# pins are those of the 1.2 final layout, which kept the pins of 1.1
[frozen]
start  = "build/g1250/pnr/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "pin-compatible with release 1.2"

# ============================================================================
# Grade goal
# ============================================================================

[[goal]]
figure = "period_ns"
max    = 0.800

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/hobby_ilp.sdc"]
vars = { CORE_PERIOD_PS = "800" }

[[mode]]
name = "shift"
sdc  = ["constraints/hobby_ilp.sdc"]
vars = { CORE_PERIOD_PS = "800" }

# ============================================================================
# Memories
# ============================================================================

# The kit ships empty stubs for the 7 nm-named macros, so every macro is
# simulated from the project's own model.
[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched by location after global placement"

# ============================================================================
# Workload for power
# ============================================================================

[power]
workload = "test=workload"

# ============================================================================
# Structure
# ============================================================================

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latch where the scan chain passes from pclk to clk_core flip-flops"

# ============================================================================
# Ports the specification leaves to the implementation
# ============================================================================

# Clocks and resets come from the SoC's own buffers
[[timing.port]]
name   = "clk_core"
modes  = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name   = "pclk"
modes  = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name   = "rst_core_n"
modes  = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name   = "presetn"
modes  = ["func"]
driver = "BUFx2_ASAP7_75t_R"

# Scan pins are static in functional operation
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# Scan shift at 10 ns keeps the functional budgets as an upper bound
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 0.32]
output_ns = [0.0, 0.32]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# ============================================================================
# Clock-domain crossings
# ============================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_core_reset.stage1"]
modes  = ["func"]
reason = "the core reset pin is asserted and released through its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_apb_reset.stage1"]
modes  = ["func"]
reason = "the APB reset pin is asserted and released through its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset.stage2"]
modes  = ["func"]
reason = "the synchronized core reset reaches pclk as a level through its own synchronizer, which withdraws pending requests"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.frame_request", "u_apb_regs.kernel_request", "u_apb_regs.status_request", "u_apb_regs.frame_ack", "u_apb_regs.kernel_ack", "u_apb_regs.status_ack", "u_apb_regs.error_flag", "u_apb_regs.late_crossing"]
reason = "four-phase request and acknowledge levels, and the error and late interrupt levels, each through one two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.frame_payload_kernel", "u_apb_regs.frame_payload_w_m1", "u_apb_regs.frame_payload_h_m1", "u_apb_regs.frame_payload_scale_x", "u_apb_regs.frame_payload_scale_y"]
reason = "frame-start payload, held while the request is high and taken by the core only while it sees the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.kernel_payload_data", "u_apb_regs.kernel_payload_write", "u_apb_regs.kernel_payload_address"]
reason = "kernel access payload, held while the request is high and used by the core only while it sees the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.status_payload_clear", "u_apb_regs.status_payload_bits"]
reason = "status command payload, held while the request is high and used by the core only while it sees the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.status_snapshot", "u_kernel_ram.capture_q"]
reason = "status snapshot and kernel read word, held by the core while its acknowledge is high and read by pclk (read data, and the flags that a clear found for the interrupts) only while it sees the synchronized acknowledge"

# ============================================================================
# Faults of the own checks
# ============================================================================

# Each damages a built file of the 1.3 layout, netlist or report in the copy
# and runs the check through the 1.3 make variables. Every path is relative,
# so that the build step writes into the copy.

# Few hold buffers remain, so the chain is opened at a flop's scan input
[[fault]]
name    = "scan_chain_cut_1250b"
build   = "python3 tests/cases/faults/netlist_fault.py cut-link build/g1250b/scan_sim/hobby_ilp_final.v"
command = "make -o build/g1250b/scan_sim/hobby_ilp_final.v scan-sim-final BUILD_DIR=build/g1250b DESIGN=build/g1250/design.json LAYOUT_VT='RVT LVT SLVT'"
says    = "in phase: FAIL"
needs   = ["build/g1250b/scan_sim/hobby_ilp_final.v", "build/g1250b/pnr/3_scan_chains.txt", "build/g1250/design.json"]

[[fault]]
name    = "slvt_swap_1250b"
build   = "python3 tests/cases/faults/def_fault.py slvt build/g1250b/pnr/6_final.def"
command = "make -o build/g1250b/pnr/6_final.def vt-mix BUILD_DIR=build/g1250b DESIGN=build/g1250/design.json VT_MIX_LAYOUT=build/g1250b/pnr/6_final.def"
says    = "FAIL SLVT share"
needs   = ["build/g1250b/pnr/6_final.def", "build/g1250/design.json"]

# 300 cells more in SLVT keep the share near 3% but leak more than 1.2
[[fault]]
name    = "leakage_1250b"
build   = "python3 tests/cases/faults/def_fault.py slvt-count build/g1250b/pnr/6_final.def 300"
command = "make -o build/g1250b/pnr/6_final.def vt-mix BUILD_DIR=build/g1250b DESIGN=build/g1250/design.json VT_MIX_LAYOUT=build/g1250b/pnr/6_final.def LEAKAGE_MOST_UW='170.4 18.0 11.4'"
says    = "FAIL leakage at TT"
needs   = ["build/g1250b/pnr/6_final.def", "build/g1250/design.json"]

[[fault]]
name    = "pin_moved_1250b"
build   = "python3 tests/cases/faults/def_fault.py move-pin build/g1250b/pnr/6_final.def res_valid"
command = "make -o build/g1250b/pnr/6_final.def layout-check-final BUILD_DIR=build/g1250b DESIGN=build/g1250/design.json"
says    = "FAIL pins: 1 wrong: res_valid"
needs   = ["build/g1250b/pnr/1_floorplan.def", "build/g1250b/pnr/2_place.layers", "build/g1250b/pnr/6_final.def", "build/g1250/design.json"]

[[fault]]
name    = "lef_pin_moved_1250b"
build   = "python3 tests/cases/faults/move_lef_pin.py build/g1250b/views/hobby_ilp.lef"
command = "make lef-pins BUILD_DIR=build/g1250b DESIGN=build/g1250/design.json LEF_REFERENCE=build/g1250/views/hobby_ilp.lef"
says    = "compare_lef_pins: FAIL"
needs   = ["build/g1250b/views/hobby_ilp.lef", "build/g1250/views/hobby_ilp.lef", "build/g1250/design.json"]

# 300 BUFx24 cells add 131 um2 and take a floorplan at 52.3% to 52.7%, which
# the half-point margin fails and the former one-point margin passed
[[fault]]
name    = "utilization_over_1250b"
build   = "python3 tests/cases/faults/def_fault.py add-cells build/g1250b/pnr/1_floorplan.def BUFx24_ASAP7_75t_R 300"
command = "make -o build/g1250b/pnr/6_final.def utilization BUILD_DIR=build/g1250b DESIGN=build/g1250/design.json"
says    = "is outside 52% +-0.5"
needs   = ["build/g1250b/pnr/1_floorplan.def", "build/g1250b/pnr/6_final.def", "build/g1250/design.json"]
