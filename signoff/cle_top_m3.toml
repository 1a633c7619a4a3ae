include = "signoff/cle_top_m3.limits.toml"
design = "designs/cle_top_m3.json"
patience = 4

[vars]
build = "build"

# The three-MAC derivative of the top around cle_slice_m3, with
# CLE_MACS_PER_SLICE at 3.
[files]
synth = "$build/cle_top_m3/synth/synth.v"
def = "$build/cle_top_m3/final/final.def"
gds = "$build/cle_top_m3/final/final.gds"

# FAULTS
# Each undoes one rule that the bench holds at the ports: STATUS bit 5 on a
# refused word, the 18-bit descrambled value, the sum restart at CODE and at
# enabling, the FIR that leaves the queue behind its last group, the tap
# set that each group keeps, and the window error check against the releases
# still to come (three ways to get it wrong).

[[fault]]
patch = "tb/faults/discard_from_wr_open.patch"
fails = "bench"

[[fault]]
patch = "tb/faults/discard_never_set.patch"
fails = "bench"

[[fault]]
patch = "tb/faults/despread_wrap.patch"
fails = "bench"

[[fault]]
patch = "tb/faults/restart_ignored.patch"
fails = "bench"

[[fault]]
patch = "tb/faults/fir_exit_late.patch"
fails = "bench"

[[fault]]
patch = "tb/faults/tap_set_from_head.patch"
fails = "bench"

[[fault]]
patch = "tb/faults/window_check_stale.patch"
fails = "bench"

[[fault]]
patch = "tb/faults/window_check_no_pending.patch"
fails = "bench"

[[fault]]
patch = "tb/faults/window_check_any_read.patch"
fails = "bench"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# The slice module built as cle_slice_m3, with that sign-off's report.
[[macro]]
name = "cle_slice"
lef = "$build/cle_slice_m3/abstract/cle_slice_m3.lef"
gds = "$build/cle_slice_m3/final/final.gds"
lib = { slow = "$build/cle_slice_m3/abstract/cle_slice_m3_slow_1p08V_125C.lib", typical = "$build/cle_slice_m3/abstract/cle_slice_m3_typ_1p20V_25C.lib", fast = "$build/cle_slice_m3/abstract/cle_slice_m3_fast_1p32V_m40C.lib" }
report = "$build/signoff/cle_slice_m3/report.json"

[timing]
max_slew_ns = 1.263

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
hold = { scan_en = 0, "u_slice*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "every flop is swapped for its scan twin after the floorplan, and the chains are stitched after the first placement. That rewires the slices' scan inputs from the scan ports to top flops; with scan_en at 0 the slices never read them, so both netlists are compared with them held at 0"

# STRUCTURE

[[allow]]
what = "unread_input"
names = ["op_data[32]"]
reason = "no operation has a field at bit 32; the port keeps the control processor's 64-bit operation word"

# CROSSINGS
# In shift mode test_mode passes the raw resets around their synchronizers.
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_core_n", "rst_sym_n", "rst_ring_n"]
reason = "test mode bypasses the reset synchronizers so that scan controls every flop's reset; the tester holds the resets still while it shifts"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n"]
to = ["u_rst_core.stage"]
reason = "asynchronous core reset, released through its two-stage synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_sym_n"]
to = ["u_rst_sym.stage"]
reason = "asynchronous symbol-side reset, released through its two-stage synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_ring_n"]
to = ["u_rst_ring.stage"]
reason = "asynchronous ring reset, released through its two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.core_ack", "u_cfg.core_rst_ack", "u_cfg.core_rst_busy", "u_ring.ring_req", "u_ring.ring_rst_ack", "u_ring.ring_rst_busy", "u_fifo.rd_clear_ack", "u_fifo.rd_clear_req", "u_fifo.wr_clear_ack", "u_fifo.wr_clear_req"]
reason = "four-phase request and acknowledge levels of the ring handshake and the reset exchanges, each through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.rd_gray", "u_fifo.wr_gray"]
stages = 3
reason = "Gray-coded FIFO pointers through three stages, one more than the reset-exchange flags"

[[crossing]]
scheme = "qualified"
from = ["u_ring.ring_addr", "u_ring.ring_wdata", "u_ring.ring_write"]
reason = "request fields held stable by the ring node while its request is high; the core reads them only after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.core_rdata", "u_cfg.core_err"]
reason = "answer held stable by the core while its acknowledge is high; the ring node reads it only after the synchronized acknowledge rises"

# DECKS
# The kit's extra rules run on one core and took over half an hour alone at
# this die size; the release bar of the sign-off leaves them out above
# 10,000 cells as well. The main rules run in full.
[decks]
extra_rules = false
