// Receive MAC and frame check

module rx_mac
  import dlrx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic [7:0]  rxd,
  input  logic        rx_dv,
  input  logic        rx_er,
  input  logic        cfg_enable,
  input  logic [47:0] cfg_unit_address,

  output logic        frame_start,
  output logic        word_valid,
  output logic [31:0] word_data,
  output logic        frame_done,
  output logic        frame_ok,
  output logic [10:0] payload_length
);

  localparam logic [31:0] CRC32_RESIDUE = 32'hDEBB_20E3;
  localparam logic [7:0]  PREAMBLE_BYTE = 8'h55;
  localparam logic [7:0]  SFD_BYTE      = 8'hD5;
  localparam int          HEADER_BYTES  = 14;
  localparam int          FCS_BYTES     = 4;

  typedef enum logic [2:0] {
    IDLE, PREAMBLE, DATA, CHECK, DISCARD
  } state_t;

  state_t      state;
  logic [7:0]  rxd_q;
  logic        dv_q, er_q;
  logic        error_seen;
  logic [10:0] count;
  logic [47:0] destination;
  logic        type_high_ok, type_ok;
  logic [31:0] delay;
  logic [23:0] pack;
  logic [1:0]  lane;
  logic        crc_start, crc_valid;
  logic [31:0] crc;
  logic        crc_ok, short_frame, long_frame, address_ok;
  logic        in_data, emit;

  // register the byte stream
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rxd_q <= '0;
      dv_q  <= 1'b0;
      er_q  <= 1'b0;
    end else if (clear) begin
      rxd_q <= '0;
      dv_q  <= 1'b0;
      er_q  <= 1'b0;
    end else begin
      rxd_q <= rxd;
      dv_q  <= rx_dv;
      er_q  <= rx_er;
    end
  end

  assign in_data = state == DATA && dv_q;

  // Payload bytes leave through a four-byte delay so that the FCS never reaches the bridge.
  assign emit = in_data && count >= 11'(HEADER_BYTES + FCS_BYTES) && count < 11'(FRAME_MAX_BYTES);

  // frame state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= IDLE;
      error_seen     <= 1'b0;
      count          <= '0;
      frame_start    <= 1'b0;
      frame_done     <= 1'b0;
      frame_ok       <= 1'b0;
      payload_length <= '0;
    end else if (clear) begin
      state          <= IDLE;
      error_seen     <= 1'b0;
      count          <= '0;
      frame_start    <= 1'b0;
      frame_done     <= 1'b0;
      frame_ok       <= 1'b0;
      payload_length <= '0;
    end else begin
      frame_start <= 1'b0;
      frame_done  <= 1'b0;
      case (state)
        IDLE: begin
          error_seen <= er_q;
          if (dv_q) begin
            if (rxd_q == SFD_BYTE) state <= DATA;
            else if (rxd_q == PREAMBLE_BYTE) state <= PREAMBLE;
            else state <= DISCARD;
            frame_start <= rxd_q == SFD_BYTE;
          end
          count <= '0;
        end
        PREAMBLE: begin
          error_seen <= error_seen || er_q;
          if (!dv_q) state <= IDLE;
          else if (rxd_q == SFD_BYTE) state <= DATA;
          else if (rxd_q != PREAMBLE_BYTE) state <= DISCARD;
          frame_start <= dv_q && rxd_q == SFD_BYTE;
        end
        DATA: begin
          if (dv_q) begin
            error_seen <= error_seen || er_q;
            if (count != '1) count <= count + 1'b1;
          end else begin
            state <= CHECK;
          end
        end
        CHECK: begin
          frame_done     <= 1'b1;
          frame_ok       <= !error_seen && !short_frame && !long_frame && address_ok && type_ok &&
                            crc_ok && cfg_enable;
          payload_length <= count - 11'(HEADER_BYTES + FCS_BYTES);
          state          <= IDLE;
        end
        default: begin
          if (!dv_q) state <= IDLE;
        end
      endcase
    end
  end

  // header fields
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      destination  <= '0;
      type_high_ok <= 1'b0;
      type_ok      <= 1'b0;
    end else if (clear) begin
      destination  <= '0;
      type_high_ok <= 1'b0;
      type_ok      <= 1'b0;
    end else if (state == IDLE) begin
      type_ok <= 1'b0;
    end else if (in_data) begin
      if (count < 11'd6) destination <= {destination[39:0], rxd_q};
      if (count == 11'd12) type_high_ok <= rxd_q == ETHERTYPE[15:8];
      if (count == 11'd13) type_ok <= type_high_ok && rxd_q == ETHERTYPE[7:0];
    end
  end

  // check CRC
  assign crc_start = state != DATA;
  assign crc_valid = in_data;

  rx_crc32 u_crc (
    .clk(clk), .rst_n(rst_n), .start(crc_start), .byte_valid(crc_valid), .byte_data(rxd_q), .crc(crc)
  );

  // Register every check one cycle ahead of CHECK, which reads them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_ok      <= 1'b0;
      short_frame <= 1'b1;
      long_frame  <= 1'b0;
      address_ok  <= 1'b0;
    end else if (clear) begin
      crc_ok      <= 1'b0;
      short_frame <= 1'b1;
      long_frame  <= 1'b0;
      address_ok  <= 1'b0;
    end else begin
      crc_ok      <= crc == CRC32_RESIDUE;
      short_frame <= count < 11'(FRAME_MIN_BYTES);
      long_frame  <= count > 11'(FRAME_MAX_BYTES);
      address_ok  <= destination == cfg_unit_address;
    end
  end

  // pack payload words, first byte in bits 31:24
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay      <= '0;
      pack       <= '0;
      lane       <= '0;
      word_valid <= 1'b0;
      word_data  <= '0;
    end else if (clear) begin
      delay      <= '0;
      pack       <= '0;
      lane       <= '0;
      word_valid <= 1'b0;
      word_data  <= '0;
    end else begin
      word_valid <= 1'b0;
      if (frame_start) lane <= '0;
      if (in_data) delay <= {delay[23:0], rxd_q};
      if (emit) begin
        pack <= {pack[15:0], delay[31:24]};
        lane <= lane + 1'b1;
        if (lane == 2'd3) begin
          word_valid <= 1'b1;
          word_data  <= {pack, delay[31:24]};
        end
      end

      // flush a partial last word
      if (state == DATA && !dv_q && lane != 2'd0) begin
        word_valid <= 1'b1;
        case (lane)
          2'd1:    word_data <= {pack[7:0], 24'h0};
          2'd2:    word_data <= {pack[15:0], 16'h0};
          default: word_data <= {pack[23:0], 8'h0};
        endcase
      end
    end
  end

endmodule
