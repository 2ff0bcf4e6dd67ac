# Stripe-buffer slice with the drain age rule (ECO revision), from the patched
# sources that make eco-src writes under build/eco/src
include = "signoff/rbe_slice.limits.toml"
design = "build/eco/src/designs/rbe_slice_eco.json"

# The layout part: the ECO on the routed frozen slice, which the start folder
# names (make's ECO_START, build/rbe_slice by default)
[vars]
eco_start = "build/rbe_slice"

[files]
synth = "build/rbe_slice_eco/1_synth.v"
def = "build/rbe_slice_eco/6_eco.def"
gds = "build/rbe_slice_eco/6_final.gds"

# The frozen slice's modes, crossings and port budgets, unchanged
[[mode]]
name = "func"
sdc = ["constraints/rbe_slice_func.sdc"]
vars = { hold_test_ports = "1" }

[[mode]]
name = "shift"
sdc = ["constraints/rbe_slice_shift.sdc"]

# The macros and the power grid are held to the start by checks/frozen_layout.tcl,
# which [frozen] has no item for.
[frozen]
start = "$eco_start/5_route.def"
keep = ["clock_tree", "ports", "pins", "pin_order", "outline"]
except = [
  "g_bank[0].u_arbiter.loss_count[0]$_DFFE_PP_",
  "g_bank[0].u_arbiter.loss_count[1]$_DFFE_PP_",
  "g_bank[0].u_arbiter.loss_count[2]$_DFFE_PP_",
  "g_bank[0].u_arbiter.loss_flag$_DFF_P_",
  "g_bank[1].u_arbiter.loss_count[0]$_DFFE_PP_",
  "g_bank[1].u_arbiter.loss_count[1]$_DFFE_PP_",
  "g_bank[1].u_arbiter.loss_count[2]$_DFFE_PP_",
  "g_bank[1].u_arbiter.loss_flag$_DFF_P_",
  "g_bank[2].u_arbiter.loss_count[0]$_DFFE_PP_",
  "g_bank[2].u_arbiter.loss_count[1]$_DFFE_PP_",
  "g_bank[2].u_arbiter.loss_count[2]$_DFFE_PP_",
  "g_bank[2].u_arbiter.loss_flag$_DFF_P_",
  "g_bank[3].u_arbiter.loss_count[0]$_DFFE_PP_",
  "g_bank[3].u_arbiter.loss_count[1]$_DFFE_PP_",
  "g_bank[3].u_arbiter.loss_count[2]$_DFFE_PP_",
  "g_bank[3].u_arbiter.loss_flag$_DFF_P_",
]
reason = "the new flops of the age rule join existing leaves of the clock tree"

[[goal]]
figure = "eco_cells_added_or_moved"
value = "cells_added + cells_moved"
max = 300

[[macro]]
name = "fakeram_256x128"
model = ["build/eco/src/tb/models/fakeram_256x128.sv"]

# the top's memories, which the bench around the slice needs
[[macro]]
name = "fakeram_256x64"
model = ["build/eco/src/tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/eco/src/tb/models/fakeram7_256x32.sv"]

# directed runs of the age rule at the slice's own ports
[[extra_bench]]
top = "rbe_slice_age_tb"
files = ["build/eco/src/tb/models/fakeram_256x128.sv", "build/eco/src/tb/rbe_tb_pkg.sv",
         "build/eco/src/tb/rbe_slice_age_tb.sv"]
defines = ["RBE_AGE_RULE"]
plusargs = ["+test=age_sweep", "+test=age_heavy", "+test=age_reset"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops and stitched into chains after the floorplan"

# reset
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through the slice's own two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "test_mode holds the synchronized reset released, so in shift the raw reset clears only the synchronizer's own flops"

# Port budgets from the top floorplan. Every slice port is registered at both ends, and the
# top's end register sits at the spine end of the channel.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.350]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
