# Rebuild engine top with the drain age rule (ECO revision): the top's own
# netlist and layout as they are, the ECO'd slice's views and GDS, and the
# patched sources that make eco-src writes under build/eco/src
include = ["signoff/rbe_top.limits.toml", "signoff/rbe_top.bumps.toml"]
design = "build/rbe_top_eco/design.json"

# the bench run whose activity gives power; the idle-power check runs test=idle
[vars]
power_run = "test=workload,seed=1"

[files]
synth = "build/rbe_top/1_synth.v"
def = "build/rbe_top/5_route.def"
gds = "build/rbe_top_eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rbe_top_func.sdc"]
vars = { hold_test_ports = "1" }

[[mode]]
name = "shift"
sdc = ["constraints/rbe_top_shift.sdc"]

[power]
workload = "$power_run"

# The bump pads' feed points follow the die outline, and the floorplan
# writes them again on every run.
[[rebuilt]]
committed = "signoff/rbe_top.bumps.toml"
built = "build/rbe_top/bumps.toml"

[[macro]]
name = "fakeram_256x64"
model = ["build/eco/src/tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/eco/src/tb/models/fakeram7_256x32.sv"]

# inside the slice
[[macro]]
name = "fakeram_256x128"
model = ["build/eco/src/tb/models/fakeram_256x128.sv"]

# the slice's own whole run is the ECO revision's
[[macro]]
name = "rbe_slice"
lef = "build/rbe_slice_eco/views/rbe_slice.lef"
gds = "build/rbe_slice_eco/views/rbe_slice.gds"
lib = { SS = "build/rbe_slice_eco/views/rbe_slice_SS.lib", TT = "build/rbe_slice_eco/views/rbe_slice_TT.lib", FF = "build/rbe_slice_eco/views/rbe_slice_FF.lib" }
model = ["build/eco/src/rtl/rbe_slice.sv"]
report = "build/signoff/rbe_slice_eco/report.json"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops and stitched into chains after the floorplan"

# resets
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_slice*.core_rst_n"]
modes = ["func"]
reason = "each slice takes the raw reset at its own pin and synchronizes it itself, which the slice's own sign-off checks"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each is asserted asynchronously and released through a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test_mode holds the synchronized resets released, so in shift the raw resets clear only the synchronizers' own flops"

# register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["*.req_level", "*.ack_level"]
reason = "the four-phase request and acknowledge levels, each into a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "qualified"
from = ["*.held_write", "*.held_addr", "*.held_wdata", "*.core_rdata"]
reason = "held words, loaded while the handshake is idle and read only once the synchronized level is high"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.stage3"]
reason = "the core's reset state, which keeps reg_ack low while the core is in reset, into a two-flop synchronizer on reg_clk"

# Test ports carry no data in functional use. A nominal outside delay keeps their paths timed,
# and shift mode holds them to the tester's share.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.100]
output_ns = [0.0, 0.100]
