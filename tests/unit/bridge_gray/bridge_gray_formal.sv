// Speed bridge Gray conversion, formal check

module bridge_gray_formal (
  input logic        clock, rx_bridge_rst_n, core_rst_n,
  input logic        frame_start, word_valid, frame_done, frame_ok, frm_ready,
  input logic [31:0] word_data,
  input logic [10:0] payload_length
);

  // Both sides on one clock, because the check reads only the receive side
  rx_bridge bridge (
    .rx_clk          (clock),
    .rx_bridge_rst_n (rx_bridge_rst_n),
    .frame_start     (frame_start),
    .word_valid      (word_valid),
    .word_data       (word_data),
    .frame_done      (frame_done),
    .frame_ok        (frame_ok),
    .payload_length  (payload_length),
    .frame_good      (),
    .frame_dropped   (),
    .frame_overflow  (),
    .core_clk        (clock),
    .core_rst_n      (core_rst_n),
    .frm_valid       (),
    .frm_ready       (frm_ready),
    .frm_data        (),
    .frm_first       (),
    .frm_last        (),
    .frm_length      ()
  );

  // Both resets in the first cycle, each free after it
  logic started = 1'b0;

  always_ff @(posedge clock) started <= 1'b1;

  always_comb begin
    if (!started) assume (!rx_bridge_rst_n && !core_rst_n);
  end

  // Keep the synchronized Gray values of the last two cycles. They reset with
  // the bridge's pipeline, so a reset counts as a zero value in the history.
  logic [12:0] frame_gray_1, frame_gray_2;
  logic [9:0]  length_gray_1, length_gray_2;

  always_ff @(posedge clock or negedge rx_bridge_rst_n) begin
    if (!rx_bridge_rst_n) begin
      frame_gray_1  <= '0;
      frame_gray_2  <= '0;
      length_gray_1 <= '0;
      length_gray_2 <= '0;
    end else begin
      frame_gray_1  <= bridge.read_gray_at_write;
      frame_gray_2  <= frame_gray_1;
      length_gray_1 <= bridge.length_read_gray_at_write;
      length_gray_2 <= length_gray_1;
    end
  end

  // Compare each two-step pointer with the bridge's own one-step conversion
  // of the value two cycles earlier, and its Gray code with that value
  logic [12:0] frame_pointer;
  logic [9:0]  length_pointer;

  assign frame_pointer  = bridge.read_pointer_at_write;
  assign length_pointer = bridge.length_read_pointer_at_write;

  always_comb begin
    check_frame:       assert (frame_pointer == bridge.from_gray(frame_gray_2));
    check_length:      assert (length_pointer == 10'(bridge.from_gray(13'(length_gray_2))));
    check_frame_gray:  assert (bridge.to_gray(frame_pointer) == frame_gray_2);
    check_length_gray: assert (10'(bridge.to_gray(13'(length_pointer))) == length_gray_2);
  end

  // Each Gray code that a side sends is that of its own pointer at the
  // pointer's width, the wrap included
  logic [9:0] length_write_pointer, length_read_pointer;

  assign length_write_pointer = bridge.length_write_pointer;
  assign length_read_pointer  = bridge.length_read_pointer;

  always_comb begin
    sent_frame_gray:        assert (bridge.read_gray == bridge.to_gray(bridge.read_pointer));
    sent_length_write_gray: assert (bridge.length_write_gray == (length_write_pointer ^ (length_write_pointer >> 1)));
    sent_length_read_gray:  assert (bridge.length_read_gray == (length_read_pointer ^ (length_read_pointer >> 1)));
  end

endmodule
