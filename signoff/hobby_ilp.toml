# ============================================================================
# hobby_ilp.toml : sign-off configuration of the flat macro
# ============================================================================

include = "signoff/hobby_ilp.limits.toml"
design  = "design.json"

# The layout is the final one unless named, so that a check can also be run
# on the routed block before recovery (-D layout=5_fill)
[vars]
layout = "6_final"

[files]
synth = "build/synth/hobby_ilp.v"
def   = "build/pnr/$layout.def"
gds   = "build/pnr/$layout.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/hobby_ilp.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hobby_ilp.sdc"]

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
from   = ["u_apb_regs.frame_request", "u_apb_regs.kernel_request", "u_apb_regs.status_request", "u_apb_regs.frame_ack", "u_apb_regs.kernel_ack", "u_apb_regs.status_ack", "u_apb_regs.error_flag", "u_apb_regs.late_flag"]
reason = "four-phase request and acknowledge levels, and the sticky error and late flags, each through one two-stage synchronizer"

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
reason = "status snapshot and kernel read word, held by the core while its acknowledge is high and captured by pclk only once it sees the synchronized acknowledge"

# ============================================================================
# Faults of the project's own checks
# ============================================================================

# Each damages a built file of the final layout or netlist in the copy. Its
# command runs the check through make with that file taken as it stands
# (make -o), so that nothing before it is rebuilt in the copy.
[[fault]]
name    = "scan_chain_cut_final"
build   = "python3 tests/cases/faults/netlist_fault.py cut-chain build/scan_sim/hobby_ilp_final.v"
command = "make -o build/scan_sim/hobby_ilp_final.v scan-sim-final"
says    = "in phase: FAIL"
needs   = ["build/scan_sim/hobby_ilp_final.v", "build/pnr/3_scan_chains.txt"]

[[fault]]
name    = "result_slot_reset_dropped_final"
build   = "python3 tests/cases/faults/netlist_fault.py drop-reset build/scan_sim/hobby_ilp_final.v 'u_result.open_q[0]'"
command = "make -o build/scan_sim/hobby_ilp_final.v xcheck-final"
says    = "xcheck: res_valid is x"
needs   = ["build/scan_sim/hobby_ilp_final.v"]

[[fault]]
name    = "slvt_swap_final"
build   = "python3 tests/cases/faults/def_fault.py slvt build/pnr/6_final.def"
command = "make -o build/pnr/6_final.def vt-mix VT_MIX_LAYOUT=build/pnr/6_final.def"
says    = "FAIL SLVT share"
needs   = ["build/pnr/6_final.def"]
release = true

[[fault]]
name    = "memory_dropped_final"
build   = "python3 tests/cases/faults/def_fault.py drop-memory build/pnr/6_final.def u_kernel_ram.g_128x64.u_macro"
command = "make -o build/pnr/6_final.def utilization UTILIZATION_FINAL=build/pnr/6_final.def"
says    = "9 memories expected"
needs   = ["build/pnr/1_floorplan.def", "build/pnr/6_final.def"]

[[fault]]
name    = "pin_moved_final"
build   = "python3 tests/cases/faults/def_fault.py move-pin build/pnr/6_final.def res_valid"
command = "make -o build/pnr/6_final.def layout-check-final"
says    = "FAIL pins: 1 wrong: res_valid"
needs   = ["build/pnr/1_floorplan.def", "build/pnr/6_final.def"]

[[fault]]
name    = "wire_lifted_final"
build   = "python3 tests/cases/faults/def_fault.py lift-wire build/pnr/6_final.def"
command = "make -o build/pnr/6_final.def layout-check-final"
says    = "FAIL routing_layers"
needs   = ["build/pnr/1_floorplan.def", "build/pnr/6_final.def"]

[[fault]]
name    = "scan_chain_cut_layout_final"
build   = "python3 tests/cases/faults/def_fault.py cut-chain build/pnr/6_final.def"
command = "make -o build/pnr/6_final.def layout-check-final"
says    = "does not reach scan_out"
needs   = ["build/pnr/1_floorplan.def", "build/pnr/6_final.def"]

[[fault]]
name    = "views_lef_pin_moved"
build   = "python3 tests/cases/faults/move_lef_pin.py build/views/hobby_ilp.lef"
command = "make check-views CHECK_VIEWS_ONLY=abstract"
says    = "check-views: FAIL"
needs   = ["build/pnr/6_final.def", "build/views/hobby_ilp.lef"]
