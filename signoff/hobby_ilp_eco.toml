# ============================================================================
# hobby_ilp_eco.toml : sign-off configuration of the release 1.1 ECO
# ============================================================================

include = "signoff/hobby_ilp.limits.toml"
name    = "hobby_ilp_eco"
design  = "build/eco/design.json"

# The patched RTL, model and testbench are the copy under build/eco/src,
# and the layout is the ECO on the routed database of release 1.0
[files]
synth = "build/eco/synth/hobby_ilp.v"
def   = "build/eco/pnr/6_final.def"
gds   = "build/eco/pnr/6_final.gds"

# ============================================================================
# Frozen from release 1.0
# ============================================================================

# The ECO adds cells in free rows and moves none. Fill cells give way where
# the new cells stand and are put back around them; the check leaves fill
# cells out of its comparison, so they need no exception.
[frozen]
start  = "build/pnr/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_apb_regs.late_crossing*"]
reason = "the new interrupt register is a sink of the existing clock leaf"

# ECO goals from its plan: about 40 logic cells and one register, with up to
# two fill cells displaced and put back for each, about 60 new or changed
# nets, and room for the router to move neighbours
[[goal]]
figure = "cells_added"
max    = 150

[[goal]]
figure = "cells_removed"
max    = 120

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 300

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
# Faults of the release 1.1 checks
# ============================================================================

# The bench's clear-cycle test must catch the 1.0 rule in the patched RTL
[[fault]]
name  = "clear_wins_again"
patch = "tests/cases/faults/eco_clear_wins.patch"
fails = "bench"

# The chain through the ECO's new register is traced by the shift run
[[fault]]
name    = "scan_chain_cut_eco"
build   = "python3 tests/cases/faults/netlist_fault.py cut-chain build/eco/scan_sim/hobby_ilp_final.v"
command = "make -o build/eco/scan_sim/hobby_ilp_final.v scan-sim-final BUILD_DIR=build/eco DESIGN=build/eco/design.json ECO_START=build/pnr/6_final.odb"
says    = "in phase: FAIL"
needs   = ["build/eco/scan_sim/hobby_ilp_final.v", "build/eco/pnr/3_scan_chains.txt", "build/eco/design.json"]
