include = "signoff/cle_slice_m3.limits.toml"
design = "designs/cle_slice_m3.json"

[vars]
build = "build"

# The three-MAC derivative of the slice, with CLE_MACS_PER_SLICE at 3.
[files]
synth = "$build/cle_slice_m3/synth/synth.v"
def = "$build/cle_slice_m3/final/final.def"
gds = "$build/cle_slice_m3/final/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# The top's memories, for the bench that tests the slice where it stands.
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# MUTANTS
[[mutants.keep]]
module = "slice_alu"
reason = "the ALU is the released slice's, which the MAC count leaves as it is, and the released slice's own check draws its mutants; at three MACs it took ten of the thirty and crowded the third MAC out of the draw"

[timing]
max_slew_ns = 1.263

[[mode]]
name = "func"
sdc = ["constraints/cle_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cle_slice.shift.sdc"]

# PORT BUDGETS
# One set for all four placements: the top uses up to 60% of the period
# from its register to a slice pin, and the slice the rest.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.1]
output_ns = [0.0, 5.1]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 5.1]
output_ns = [0.0, 5.1]

# The weakest buffer through 0.17 pF brings the data inputs' edges near the
# top's transition limit, and each output carries the most load that the top
# may put on it.
[[timing.port]]
name = "*"
driver = "sg13g2_buf_1"
load_ff = 300

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "every flop is swapped for its scan twin after the floorplan and the chains are stitched after the first placement"
