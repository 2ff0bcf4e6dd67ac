# Stripe-buffer slice with the drain age rule (ECO revision), from the patched
# sources that make eco-src writes under build/eco/src
include = "signoff/rbe_slice.limits.toml"
design = "build/eco/src/designs/rbe_slice_eco.json"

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
