// MDIO management master and PHY reset

module mdio_master (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        command_write,
  // bits 31:29 and 27:26 of the command are not used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] command_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        command_accepted,
  output logic        busy,
  output logic        read_valid,
  output logic [15:0] read_data,

  input  logic        phy_hold,
  output logic        phy_reset_n,

  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_oe,
  input  logic        mdio_in
);

  // one MDC period is 24 clk cycles, high in the second half
  localparam logic [4:0] RISE_AT   = 5'd11;
  localparam logic [4:0] SAMPLE_AT = 5'd13;
  localparam logic [4:0] FALL_AT   = 5'd23;
  localparam logic [5:0] LAST_BIT  = 6'd63;
  localparam logic [5:0] TURNAROUND_BIT = 6'd46;

  logic [4:0]  phase;
  logic [5:0]  bit_index;
  logic        read_frame;
  logic [63:0] frame;
  logic [15:0] shift_in;
  logic        mdio_sync;
  logic        next_drive;

  assign command_accepted = command_write && !busy;

  // clause 22 frame: preamble, start, op, PHY, register, turnaround, data
  function automatic logic [63:0] frame_bits(input logic read, input logic [4:0] phy,
                                             input logic [4:0] register, input logic [15:0] data);
    return {32'hFFFF_FFFF, 2'b01, read ? 2'b10 : 2'b01, phy, register, 2'b10, data};
  endfunction

  // The PHY drives the turnaround and data of a read.
  assign next_drive = !read_frame || bit_index + 1'b1 < TURNAROUND_BIT;

  // read data from the pad
  dlrx_sync u_mdio_sync (
    .clk(clk), .rst_n(rst_n), .d(mdio_in), .q(mdio_sync)
  );

  // send one frame
  // MDIO changes with the falling edge of MDC, and the input is taken through
  // the synchronizer as it was at the rising edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy       <= 1'b0;
      read_frame <= 1'b0;
      phase      <= '0;
      bit_index  <= '0;
      frame      <= '0;
      shift_in   <= '0;
      read_valid <= 1'b0;
      read_data  <= '0;
      mdc        <= 1'b0;
      mdio_out   <= 1'b0;
      mdio_oe    <= 1'b0;
    end else if (!busy) begin
      if (command_write) begin
        busy       <= 1'b1;
        read_frame <= command_data[28];
        read_valid <= 1'b0;
        phase      <= '0;
        bit_index  <= '0;
        frame      <= frame_bits(command_data[28], command_data[25:21], command_data[20:16],
                                 command_data[15:0]) << 1;
        mdio_out   <= 1'b1;
        mdio_oe    <= 1'b1;
      end
    end else begin
      phase <= phase == FALL_AT ? '0 : phase + 1'b1;

      if (phase == RISE_AT) mdc <= 1'b1;

      if (phase == SAMPLE_AT) shift_in <= {shift_in[14:0], mdio_sync};

      if (phase == FALL_AT) begin
        mdc <= 1'b0;
        if (bit_index == LAST_BIT) begin
          busy     <= 1'b0;
          mdio_out <= 1'b0;
          mdio_oe  <= 1'b0;
          if (read_frame) begin
            read_valid <= 1'b1;
            read_data  <= shift_in;
          end
        end else begin
          bit_index <= bit_index + 1'b1;
          frame     <= frame << 1;
          mdio_out  <= frame[63] && next_drive;
          mdio_oe   <= next_drive;
        end
      end
    end
  end

  // hold the PHYs in reset on request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) phy_reset_n <= 1'b1;
    else        phy_reset_n <= !phy_hold;
  end

endmodule
