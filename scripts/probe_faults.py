"""Copies of the RTL with one fault each, for showing that the probe fails.

Usage: python3 scripts/probe_faults.py FAULT OUTPUT_DIR [RTL_DIR]

Each fault is one edit of one file. The copy holds every RTL folder of
RTL_DIR (rtl/ by default), so the bench build can take it in place of that
folder.
"""

import shutil
import sys
from pathlib import Path

SYNC_FREE = """
module cle_sync_free (
    input  wire clk,
    input  wire rst_n,
    input  wire d,
    output wire q
);

    reg [1:0] stage;

    always @(posedge clk) begin
        stage <= {stage[0], d};
    end

    assign q = stage[1];

endmodule
"""

FAULTS = {
    # the permute unit's cap_perm without its reset
    "cap_perm": ("top/cle_permute.v", [
        ("            cap_perm <= 1'b0;\n", ""),
        ("            cap_perm <= in_perm & (|in_valid);\n", ""),
        ("    genvar lane;\n",
         "    always @(posedge clk) begin\n"
         "        cap_perm <= in_perm & (|in_valid);\n"
         "    end\n\n"
         "    genvar lane;\n"),
    ]),
    # the Q accumulators of every slice without their reset
    "acc_q": ("slice/slice_acc.v", [
        ("                    acc_q <= 40'd0;\n", ""),
        ("                    acc_q <= next_q;\n", ""),
        ("            always @(posedge hold_clk) begin\n",
         "            always @(posedge acc_clk) begin\n"
         "                acc_q <= next_q;\n"
         "            end\n\n"
         "            always @(posedge hold_clk) begin\n"),
    ]),
    # the third accumulator of every slice keeps its value through reset; with
    # two MACs the edit changes nothing, so it is planted at three MACs only
    "acc_third": ("slice/slice_acc.v", [
        ("                    acc_i <= 40'd0;\n", "                    acc_i <= k == 2 ? acc_i : 40'd0;\n"),
        ("                    acc_q <= 40'd0;\n", "                    acc_q <= k == 2 ? acc_q : 40'd0;\n"),
    ]),
    # v5 of every slice clocked through a gate on the inverted clock
    "v5_clock": ("slice/slice_vrf.v", [
        ("                .clk       (clk),\n", "                .clk       (r == 5 ? ~clk : clk),\n"),
    ]),
    # the write side's synchronizer of the read side's clear request without its reset
    "rd_req_sync": ("top/cle_sym_fifo.v", [
        ("    cle_sync #(.STAGES(2)) u_rd_req_sync (\n", "    cle_sync_free u_rd_req_sync (\n"),
        ("endmodule\n", "endmodule\n" + SYNC_FREE),
    ]),
    # the read side's synchronizer of the write side's clear request without its reset
    "wr_req_sync": ("top/cle_sym_fifo.v", [
        ("    cle_sync #(.STAGES(2)) u_wr_req_sync (\n", "    cle_sync_free u_wr_req_sync (\n"),
        ("endmodule\n", "endmodule\n" + SYNC_FREE),
    ]),
    # the first FIFO SRAM written on the falling clock edge
    "fifo_clock": ("top/cle_sym_fifo.v", [
        ("                .wr_clk    (clk_core),\n", "                .wr_clk    (ram == 0 ? ~clk_core : clk_core),\n"),
    ]),
    # every bank SRAM clocked on the falling edge
    "bank_clock": ("top/cle_bank.v", [
        ("        .A_CLK       (clk),\n", "        .A_CLK       (~clk),\n"),
    ]),
    # the reduction unit's output gate always open
    "reduce_gate": ("top/cle_reduce.v", [
        ("        .enable    (sum_valid),\n", "        .enable    (1'b1),\n"),
    ]),
    # vector registers that keep their value through reset
    "vector_reset": ("slice/slice_vrf.v", [
        ("                    value <= 32'd0;\n", "                    value <= value;\n"),
    ]),
    # the MAC clock gates of every slice always open
    "mac_gate": ("slice/slice_ctrl.v", [
        ("    assign mac_enable = product_step | sum_step;\n", "    assign mac_enable = 1'b1;\n"),
    ]),
    # the step flag of the accumulate stage of every slice without its reset,
    # so that it clears only at a clock edge in reset
    "acc_step_reset": ("slice/slice_ctrl.v", [
        ("            acc_step <= 1'b0;\n", ""),
        ("            acc_step <= sum_step;\n", ""),
        ("    assign mac_enable = product_step | sum_step;\n",
         "    always @(posedge clk) begin\n"
         "        acc_step <= sum_step;\n"
         "    end\n\n"
         "    assign mac_enable = product_step | sum_step;\n"),
    ]),
    # the answer register loading with every word that returns from the slices
    "answer_gate": ("top/cle_cfg_regs.v", [
        ("(access_state == ACC_SLICE_VALUE && cfg_in_valid);\n", "cfg_in_valid;\n"),
    ]),
    # the FIFO's read side acknowledging a clear at the edge that closes it
    "rd_ack_open": ("top/cle_sym_fifo.v", [
        ("rd_clear_ack <= wr_clear_req_seen && rd_state != XCH_OPEN;\n", "rd_clear_ack <= wr_clear_req_seen;\n"),
    ]),
    # the FIFO's write side acknowledging a clear at the edge that closes it
    "wr_ack_open": ("top/cle_sym_fifo.v", [
        ("wr_clear_ack <= rd_clear_req_seen && wr_state != XCH_OPEN;\n", "wr_clear_ack <= rd_clear_req_seen;\n"),
    ]),
}


def main():
    if len(sys.argv) not in (3, 4) or sys.argv[1] not in FAULTS:
        sys.exit(f"usage: probe_faults.py {{{','.join(FAULTS)}}} OUTPUT_DIR [RTL_DIR]")
    fault, output = sys.argv[1], Path(sys.argv[2])
    source = Path(sys.argv[3]) if len(sys.argv) == 4 else Path("rtl")
    if output.exists():
        shutil.rmtree(output)
    shutil.copytree(source, output)
    name, edits = FAULTS[fault]
    path = output / name
    text = path.read_text()
    for old, new in edits:
        if text.count(old) != 1:
            sys.exit(f"probe_faults.py: {name} holds {text.count(old)} copies of {old.strip()!r}, expected one")
        text = text.replace(old, new)
    path.write_text(text)
    print(f"{fault}: {name} changed in {output}")


if __name__ == "__main__":
    main()
