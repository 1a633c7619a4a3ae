include = "signoff/cle_top.limits.toml"
design = "design.json"
patience = 4

[vars]
build = "build"

[files]
synth = "$build/cle_top/synth/synth.v"
def = "$build/cle_top/final/final.def"
gds = "$build/cle_top/final/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "cle_slice"
lef = "$build/cle_slice/abstract/cle_slice.lef"
gds = "$build/cle_slice/final/final.gds"
lib = { slow = "$build/cle_slice/abstract/cle_slice_slow_1p08V_125C.lib", typical = "$build/cle_slice/abstract/cle_slice_typ_1p20V_25C.lib", fast = "$build/cle_slice/abstract/cle_slice_fast_1p32V_m40C.lib" }

[[mode]]
name = "func"
sdc = ["constraints/cle_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cle_top.shift.sdc"]

# PORT BUDGETS OUTSIDE THE SPECIFICATION'S MODES
# The tester drives the scan ports in shift alone; in the functional mode
# they keep half of their clock's period.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# In shift mode the functional ports keep their functional budgets.
[[timing.port]]
name = "op_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 4.25]
output_ns = [0.0, 4.25]

[[timing.port]]
name = "sym_*"
modes = ["shift"]
input_ns = [0.0, 6.5]
output_ns = [0.0, 6.5]

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 13.0]
output_ns = [0.0, 13.0]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "every flop is swapped for its scan twin after the floorplan, and the chains, with a lockup latch before each slice chain, are stitched after the first placement"
