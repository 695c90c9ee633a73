// SDRAM ready flags, formal check

module sdram_flags_formal (
  input logic        sdram_clk, sdram_rst_n, wr_request, rd_request,
  input logic [3:0]  wr_count,
  input logic [7:0]  rd_mask,
  input logic [19:0] wr_burst, rd_burst,
  input logic [31:0] wr_data, sdram_dq_in_rise, sdram_dq_in_fall
);

  sdram_controller controller (
    .sdram_clk        (sdram_clk),
    .sdram_rst_n      (sdram_rst_n),
    .mem_ready        (),
    .wr_request       (wr_request),
    .wr_burst         (wr_burst),
    .wr_count         (wr_count),
    .wr_accept        (),
    .wr_pull          (),
    .wr_data          (wr_data),
    .rd_request       (rd_request),
    .rd_burst         (rd_burst),
    .rd_mask          (rd_mask),
    .rd_accept        (),
    .rd_valid         (),
    .rd_data          (),
    .sdram_cke        (),
    .sdram_ras_n      (),
    .sdram_cas_n      (),
    .sdram_we_n       (),
    .sdram_ba         (),
    .sdram_a          (),
    .sdram_dqm        (),
    .sdram_dq_out     (),
    .sdram_dq_oe      (),
    .sdram_dq_in_rise (sdram_dq_in_rise),
    .sdram_dq_in_fall (sdram_dq_in_fall)
  );

  // Reset in the first cycle only. Later resets are left free, so a reset in
  // the middle of a burst is covered too.
  logic started = 1'b0;

  always_ff @(posedge sdram_clk) started <= 1'b1;

  always_comb begin
    if (!started) assume (!sdram_rst_n);
  end

  // Bank of the burst in work
  logic [1:0]  bank;
  logic        open;
  logic [11:0] row;

  assign bank = controller.burst_bank;
  assign open = controller.bank_open[bank];
  assign row  = controller.bank_row[bank];

  // Compare each flag with its expression in every cycle, reset cycles included
  always_comb begin
    check_hit:       assert (controller.hit_ready == (open && row == controller.burst_row));
    check_open:      assert (controller.open_ready == open);
    check_precharge: assert (controller.precharge_ready == (controller.precharge_wait[bank] == 4'd0));
    check_activate:  assert (controller.activate_ready == (controller.activate_wait[bank] == 4'd0));
    check_all:       assert (controller.all_ready == (controller.precharge_wait == 16'd0));
    check_read:      assert (controller.read_ready == (controller.read_wait == 4'd0));
    check_write:     assert (controller.write_ready == (controller.write_wait == 4'd0));
    check_sequence:  assert (controller.sequence_ready == (controller.sequence_wait == 4'd0));
  end

endmodule
