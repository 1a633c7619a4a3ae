// Checks inside cle_top that its ports cannot show, run around the unchanged top-level bench.
`timescale 1ns/1ps
`include "cle_defs.vh"

module cle_probe_tb;

  localparam int MACS = `CLE_MACS_PER_SLICE;

  cle_tb bench ();

  // The bench judges a run by its log, so every miss is printed as a bench
  // failure. Each check prints its first four misses.
  int misses [string];

  function automatic void miss(string check, string message);
    if (!misses.exists(check)) misses[check] = 0;
    misses[check]++;
    if (misses[check] <= 4) $display("BENCH FAIL [%0t] probe %s: %s", $realtime, check, message);
  endfunction

  final begin
    foreach (misses[check]) $display("probe %s: %0d misses", check, misses[check]);
  end

  // GATED OUTPUT REGISTERS
  // The permute and reduction output registers load only with a result that
  // they pass on, so they hold through reset and between results. A reset
  // can clear out_valid a moment after the edge that loaded the data, so
  // the valid is read 1 ps after each edge.
  logic [127:0] permute_data;
  logic [31:0] reduce_data;
  bit permute_passed = 0;
  bit reduce_passed = 0;
  bit outputs_sampled = 0;

  always @(posedge bench.clk_core) begin
    #0.001;
    if (bench.dut.u_permute.out_valid != 4'b0000) permute_passed = 1;
    if (bench.dut.u_reduce.out_valid) reduce_passed = 1;
  end

  task automatic sample_outputs();
    permute_data = bench.dut.u_permute.out_data;
    reduce_data = bench.dut.u_reduce.out_data;
    permute_passed = 0;
    reduce_passed = 0;
    outputs_sampled = 1;
  endtask

  // The first sample falls between the reset's fall and the first clock edge.
  initial begin
    #2;
    sample_outputs();
  end

  always @(posedge bench.clk_core) begin
    #(bench.core_period / 4.0);
    if (outputs_sampled) begin
      if (bench.dut.u_permute.out_data !== permute_data && !permute_passed)
        miss("permute_output", "out_data changed with no permute result passed on");
      if (bench.dut.u_reduce.out_data !== reduce_data && !reduce_passed)
        miss("reduce_output", "out_data changed with no reduction result passed on");
    end
    sample_outputs();
  end

  // ANSWER REGISTER
  // core_rdata and core_err load only with an answer, at the edge that raises
  // core_ack. As with the permute output, the acknowledge is read 1 ps after
  // each edge, before a reset can clear it.
  logic [16:0] answer;
  logic answer_ack = 1'b0;
  bit answer_given = 0;
  bit answer_sampled = 0;

  always @(posedge bench.clk_core) begin
    #0.001;
    if (bench.dut.u_cfg.core_ack === 1'b1 && answer_ack !== 1'b1) answer_given = 1;
    answer_ack = bench.dut.u_cfg.core_ack;
  end

  always @(posedge bench.clk_core) begin
    #(bench.core_period / 4.0);
    if (answer_sampled && {bench.dut.u_cfg.core_err, bench.dut.u_cfg.core_rdata} !== answer && !answer_given) begin
      miss("answer_hold", $sformatf("core_rdata changed from %04h to %04h with no answer given",
                                    answer[15:0], bench.dut.u_cfg.core_rdata));
    end
    answer = {bench.dut.u_cfg.core_err, bench.dut.u_cfg.core_rdata};
    answer_given = 0;
    answer_sampled = 1;
  end

  // MAC PIPELINE GATES
  // The products and sums of a MAC load only at an edge that ends a cycle
  // with a step of its slice in the product or sum stage. The stage flags
  // are read in place of the gate's own enable.
  typedef logic [145:0] macs_t [4][MACS];

  macs_t mac_state;
  macs_t mac_sample;
  logic [3:0] mac_steps;
  logic [3:0] mac_sample_steps;
  bit mac_sampled = 0;

  `define PROBE_MAC(s, k) \
    {bench.dut.u_slice``s.g_mac[k].u_mac.product_ii, bench.dut.u_slice``s.g_mac[k].u_mac.product_qq, \
     bench.dut.u_slice``s.g_mac[k].u_mac.product_iq, bench.dut.u_slice``s.g_mac[k].u_mac.product_qi, \
     bench.dut.u_slice``s.g_mac[k].u_mac.sum_i, bench.dut.u_slice``s.g_mac[k].u_mac.sum_q}

  `define PROBE_MAC_STEP(s) \
    (bench.dut.u_slice``s.u_ctrl.product_step | bench.dut.u_slice``s.u_ctrl.sum_step)

  for (genvar k = 0; k < MACS; k++) begin : g_mac_state
    assign mac_state[0][k] = `PROBE_MAC(0, k);
    assign mac_state[1][k] = `PROBE_MAC(1, k);
    assign mac_state[2][k] = `PROBE_MAC(2, k);
    assign mac_state[3][k] = `PROBE_MAC(3, k);
  end

  assign mac_steps = {`PROBE_MAC_STEP(3), `PROBE_MAC_STEP(2), `PROBE_MAC_STEP(1), `PROBE_MAC_STEP(0)};

  always @(posedge bench.clk_core) begin
    #(bench.core_period / 4.0);
    if (mac_sampled) begin
      for (int s = 0; s < 4; s++) begin
        for (int k = 0; k < MACS; k++) begin
          if (!mac_sample_steps[s] && mac_state[s][k] !== mac_sample[s][k]) begin
            miss("mac_hold", $sformatf("slice %0d MAC %0d loaded with no step in its product or sum stage", s, k));
          end
        end
      end
    end
    mac_sample = mac_state;
    mac_sample_steps = mac_steps;
    mac_sampled = 1;
  end

  // CORE RESET VALUES
  // Vector registers and accumulators read zero while the core is in reset.
  typedef logic [31:0] vectors_t [4][8];
  typedef logic [79:0] accumulators_t [4][MACS];

  `define PROBE_VECTORS(s) \
    '{bench.dut.u_slice``s.u_vrf.g_reg[0].value, bench.dut.u_slice``s.u_vrf.g_reg[1].value, \
      bench.dut.u_slice``s.u_vrf.g_reg[2].value, bench.dut.u_slice``s.u_vrf.g_reg[3].value, \
      bench.dut.u_slice``s.u_vrf.g_reg[4].value, bench.dut.u_slice``s.u_vrf.g_reg[5].value, \
      bench.dut.u_slice``s.u_vrf.g_reg[6].value, bench.dut.u_slice``s.u_vrf.g_reg[7].value}

  function automatic vectors_t vector_values();
    vectors_t values;
    values[0] = `PROBE_VECTORS(0);
    values[1] = `PROBE_VECTORS(1);
    values[2] = `PROBE_VECTORS(2);
    values[3] = `PROBE_VECTORS(3);
    return values;
  endfunction

  // One accumulator for each MAC of each slice
  accumulators_t accumulator_state;

  for (genvar k = 0; k < MACS; k++) begin : g_accumulator
    assign accumulator_state[0][k] = {bench.dut.u_slice0.u_acc.g_acc[k].acc_q, bench.dut.u_slice0.u_acc.g_acc[k].acc_i};
    assign accumulator_state[1][k] = {bench.dut.u_slice1.u_acc.g_acc[k].acc_q, bench.dut.u_slice1.u_acc.g_acc[k].acc_i};
    assign accumulator_state[2][k] = {bench.dut.u_slice2.u_acc.g_acc[k].acc_q, bench.dut.u_slice2.u_acc.g_acc[k].acc_i};
    assign accumulator_state[3][k] = {bench.dut.u_slice3.u_acc.g_acc[k].acc_q, bench.dut.u_slice3.u_acc.g_acc[k].acc_i};
  end

  always @(posedge bench.clk_core) begin
    vectors_t vectors;
    #(bench.core_period / 4.0);
    if (!bench.rst_core_n) begin
      vectors = vector_values();
      for (int s = 0; s < 4; s++) begin
        for (int r = 0; r < 8; r++) begin
          if (vectors[s][r] !== 32'd0) miss("reset_vector", $sformatf("slice %0d v%0d reads %08h in reset", s, r, vectors[s][r]));
        end
        for (int k = 0; k < MACS; k++) begin
          if (accumulator_state[s][k] !== 80'd0) begin
            miss("reset_accumulator", $sformatf("slice %0d accumulator %0d reads %020h in reset", s, k, accumulator_state[s][k]));
          end
        end
      end
    end
  end

  // STEP FLAGS IN RESET
  // The core reset clears the filter step flags at once, together with the
  // accumulators. A flag that waits for a clock edge is seen 1 ps after the
  // reset falls.
  typedef logic [11:0] step_flags_t [4];

  `define PROBE_STEP_FLAGS(s) \
    {bench.dut.u_slice``s.u_ctrl.window_read, bench.dut.u_slice``s.u_ctrl.capture_first, \
     bench.dut.u_slice``s.u_ctrl.capture_last, bench.dut.u_slice``s.u_ctrl.product_step, \
     bench.dut.u_slice``s.u_ctrl.product_first, bench.dut.u_slice``s.u_ctrl.product_last, \
     bench.dut.u_slice``s.u_ctrl.sum_step, bench.dut.u_slice``s.u_ctrl.sum_first, \
     bench.dut.u_slice``s.u_ctrl.sum_last, bench.dut.u_slice``s.u_ctrl.acc_step, \
     bench.dut.u_slice``s.u_ctrl.acc_first, bench.dut.u_slice``s.u_ctrl.acc_last}

  function automatic step_flags_t step_flags();
    step_flags_t flags;
    flags[0] = `PROBE_STEP_FLAGS(0);
    flags[1] = `PROBE_STEP_FLAGS(1);
    flags[2] = `PROBE_STEP_FLAGS(2);
    flags[3] = `PROBE_STEP_FLAGS(3);
    return flags;
  endfunction

  function automatic void check_step_flags(string moment);
    step_flags_t flags;
    flags = step_flags();
    for (int s = 0; s < 4; s++) begin
      if (flags[s] !== 12'd0) miss("reset_step", $sformatf("slice %0d step flags read %03h %s", s, flags[s], moment));
    end
  endfunction

  always @(negedge bench.dut.core_rst_n) begin
    #0.001;
    check_step_flags("as the reset falls");
  end

  always @(posedge bench.clk_core) begin
    #(bench.core_period / 4.0);
    if (!bench.dut.core_rst_n) check_step_flags("in reset");
  end

  // FIFO SYNCHRONIZERS IN RESET
  // Each side of the symbol FIFO clears its own synchronizers in its reset.
  function automatic bit write_side_clear();
    logic [29:0] pointer;
    for (int b = 0; b < 10; b++) pointer[3*b +: 3] = read_gray_stages(b);
    return bench.dut.u_fifo.u_rd_req_sync.stage == 2'b00 && bench.dut.u_fifo.u_rd_ack_sync.stage == 2'b00
           && pointer == 30'd0;
  endfunction

  function automatic bit read_side_clear();
    logic [29:0] pointer;
    for (int b = 0; b < 10; b++) pointer[3*b +: 3] = write_gray_stages(b);
    return bench.dut.u_fifo.u_wr_req_sync.stage == 2'b00 && bench.dut.u_fifo.u_wr_ack_sync.stage == 2'b00
           && pointer == 30'd0;
  endfunction

  function automatic logic [2:0] read_gray_stages(int b);
    logic [2:0] stages [10] = '{
      bench.dut.u_fifo.g_pointer_sync[0].u_rd_gray_sync.stage, bench.dut.u_fifo.g_pointer_sync[1].u_rd_gray_sync.stage,
      bench.dut.u_fifo.g_pointer_sync[2].u_rd_gray_sync.stage, bench.dut.u_fifo.g_pointer_sync[3].u_rd_gray_sync.stage,
      bench.dut.u_fifo.g_pointer_sync[4].u_rd_gray_sync.stage, bench.dut.u_fifo.g_pointer_sync[5].u_rd_gray_sync.stage,
      bench.dut.u_fifo.g_pointer_sync[6].u_rd_gray_sync.stage, bench.dut.u_fifo.g_pointer_sync[7].u_rd_gray_sync.stage,
      bench.dut.u_fifo.g_pointer_sync[8].u_rd_gray_sync.stage, bench.dut.u_fifo.g_pointer_sync[9].u_rd_gray_sync.stage};
    return stages[b];
  endfunction

  function automatic logic [2:0] write_gray_stages(int b);
    logic [2:0] stages [10] = '{
      bench.dut.u_fifo.g_pointer_sync[0].u_wr_gray_sync.stage, bench.dut.u_fifo.g_pointer_sync[1].u_wr_gray_sync.stage,
      bench.dut.u_fifo.g_pointer_sync[2].u_wr_gray_sync.stage, bench.dut.u_fifo.g_pointer_sync[3].u_wr_gray_sync.stage,
      bench.dut.u_fifo.g_pointer_sync[4].u_wr_gray_sync.stage, bench.dut.u_fifo.g_pointer_sync[5].u_wr_gray_sync.stage,
      bench.dut.u_fifo.g_pointer_sync[6].u_wr_gray_sync.stage, bench.dut.u_fifo.g_pointer_sync[7].u_wr_gray_sync.stage,
      bench.dut.u_fifo.g_pointer_sync[8].u_wr_gray_sync.stage, bench.dut.u_fifo.g_pointer_sync[9].u_wr_gray_sync.stage};
    return stages[b];
  endfunction

  always @(posedge bench.clk_core) begin
    #(bench.core_period / 4.0);
    if (!bench.rst_core_n && !write_side_clear()) miss("reset_fifo_write", "a write-side synchronizer is set in core reset");
  end

  always @(posedge bench.clk_sym) begin
    #(16.276 / 4.0);
    if (!bench.rst_sym_n && !read_side_clear()) miss("reset_fifo_read", "a read-side synchronizer is set in symbol reset");
  end

  // FIFO CLEAR ACKNOWLEDGE
  // Each side of the symbol FIFO raises its clear acknowledge a cycle after
  // it has closed and cleared its pointer, so never at an edge that it
  // starts from the open state.
  localparam logic [1:0] FIFO_OPEN = 2'd3;

  logic [1:0] write_state_before = 2'd0;
  logic [1:0] read_state_before = 2'd0;

  always @(posedge bench.clk_core) begin
    #(bench.core_period / 4.0);
    if (bench.dut.u_fifo.wr_clear_ack === 1'b1 && write_state_before === FIFO_OPEN) begin
      miss("ack_fifo_write", "the write side acknowledged a clear at the edge that closed it");
    end
    write_state_before = bench.dut.u_fifo.wr_state;
  end

  always @(posedge bench.clk_sym) begin
    #(16.276 / 4.0);
    if (bench.dut.u_fifo.rd_clear_ack === 1'b1 && read_state_before === FIFO_OPEN) begin
      miss("ack_fifo_read", "the read side acknowledged a clear at the edge that closed it");
    end
    read_state_before = bench.dut.u_fifo.rd_state;
  end

  // RISING-EDGE WRITES
  // Every core register and every SRAM word written from clk_core changes on
  // its rising edge alone: a value sampled a quarter period after the edge
  // must still stand three quarters after it. The SRAMs are judged at the
  // word that their port addresses in that cycle.
  vectors_t vector_sample;
  logic [8:0] bank_address [8];
  logic [31:0] bank_word [8];
  logic [7:0] fifo_address [2];
  logic [31:0] fifo_word [2];

  `define PROBE_BANK(n) \
    if (sample) begin \
      bank_address[n] = bench.dut.u_bank``n.request_addr; \
      bank_word[n] = bench.dut.u_bank``n.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[bank_address[n]]; \
    end else if (bench.dut.u_bank``n.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[bank_address[n]] !== bank_word[n]) begin \
      miss("edge_bank", $sformatf("bank %0d word %0d changed between clock edges", n, bank_address[n])); \
    end

  `define PROBE_FIFO_RAM(n) \
    if (sample) begin \
      fifo_address[n] = bench.dut.u_fifo.g_ram[n].u_ram.wr_addr; \
      fifo_word[n] = bench.dut.u_fifo.g_ram[n].u_ram.u_sram.i_SRAM_2P_behavioral_bm_bist.mem_arr[fifo_address[n]]; \
    end else if (bench.dut.u_fifo.g_ram[n].u_ram.u_sram.i_SRAM_2P_behavioral_bm_bist.mem_arr[fifo_address[n]] !== fifo_word[n]) begin \
      miss("edge_fifo_ram", $sformatf("FIFO SRAM %0d word %0d changed between clock edges", n, fifo_address[n])); \
    end

  task automatic edge_check(bit sample);
    vectors_t vectors;
    vectors = vector_values();
    if (sample) vector_sample = vectors;
    for (int s = 0; s < 4; s++) begin
      for (int r = 0; r < 8; r++) begin
        if (!sample && vectors[s][r] !== vector_sample[s][r]) miss("edge_vector", $sformatf("slice %0d v%0d changed between clock edges", s, r));
      end
    end
    `PROBE_BANK(0)
    `PROBE_BANK(1)
    `PROBE_BANK(2)
    `PROBE_BANK(3)
    `PROBE_BANK(4)
    `PROBE_BANK(5)
    `PROBE_BANK(6)
    `PROBE_BANK(7)
    `PROBE_FIFO_RAM(0)
    `PROBE_FIFO_RAM(1)
  endtask

  // In core reset the vector registers clear at once, which is no edge.
  always @(posedge bench.clk_core) begin
    #(bench.core_period / 4.0);
    edge_check(1'b1);
    #(bench.core_period / 2.0);
    if (bench.rst_core_n) edge_check(1'b0);
  end

endmodule
