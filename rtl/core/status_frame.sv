// Status frame builder of one port

module status_frame #(
  parameter int PORT = 0
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             sending,
  input  logic [6:0]       position,
  input  logic [47:0]      unit_address,
  input  logic [7:0]       status_sequence,
  input  logic [8:0]       symbol,
  input  logic [7:0]       strobe_count,
  input  logic [4:0][15:0] counts,

  output logic [3:0]       tx_data_rise,
  output logic [3:0]       tx_data_fall,
  output logic             tx_enable
);

  // wire positions, from the first preamble byte
  localparam logic [6:0] DATA_AT   = 7'd8;
  localparam logic [6:0] FCS_AT    = 7'd68;
  localparam logic [7:0] PORT_BYTE = 8'(PORT);

  logic [3:0][7:0] group;
  logic [3:0][7:0] group_stage;
  logic [1:0]  lane_stage;
  logic        active_stage;
  logic        data_select;
  logic        fcs_select;
  logic [7:0]  byte_stage;
  logic        enable_stage;
  logic        start_stage;
  logic        data_stage;
  logic        fcs_stage;
  logic [1:0]  fcs_index;
  logic [31:0] crc;
  logic [7:0]  fcs_byte;
  logic [7:0]  wire_byte;

  // select four bytes at a time, the first in the lowest lane
  always_comb begin
    case (position[6:2])
      5'd0:    group = {8'h55, 8'h55, 8'h55, 8'h55};
      5'd1:    group = {8'hD5, 8'h55, 8'h55, 8'h55};
      5'd2:    group = {8'hFF, 8'hFF, 8'hFF, 8'hFF};
      5'd3:    group = {unit_address[39:32], unit_address[47:40], 8'hFF, 8'hFF};
      5'd4:    group = {unit_address[7:0], unit_address[15:8], unit_address[23:16], unit_address[31:24]};
      5'd5:    group = {status_sequence, 8'h21, 8'hB5, 8'h88};
      5'd6:    group = {symbol[7:0], {7'h00, symbol[8]}, PORT_BYTE, 8'h00};
      5'd7:    group = {counts[0][7:0], counts[0][15:8], 8'h00, strobe_count};
      5'd8:    group = {counts[2][7:0], counts[2][15:8], counts[1][7:0], counts[1][15:8]};
      5'd9:    group = {counts[4][7:0], counts[4][15:8], counts[3][7:0], counts[3][15:8]};
      default: group = '0;
    endcase
  end

  // group stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_stage  <= '0;
      lane_stage   <= '0;
      active_stage <= 1'b0;
      data_select  <= 1'b0;
      fcs_select   <= 1'b0;
    end else begin
      group_stage  <= group;
      lane_stage   <= position[1:0];
      active_stage <= sending;
      data_select  <= sending && position >= DATA_AT && position < FCS_AT;
      fcs_select   <= sending && position >= FCS_AT;
    end
  end

  // byte stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_stage   <= '0;
      enable_stage <= 1'b0;
      start_stage  <= 1'b1;
      data_stage   <= 1'b0;
      fcs_stage    <= 1'b0;
      fcs_index    <= '0;
    end else begin
      byte_stage   <= active_stage ? group_stage[lane_stage] : 8'h00;
      enable_stage <= active_stage;
      start_stage  <= !data_select && !fcs_select;
      data_stage   <= data_select;
      fcs_stage    <= fcs_select;
      fcs_index    <= lane_stage;
    end
  end

  // frame check sequence over destination to padding
  rx_crc32 u_crc (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (start_stage),
    .byte_valid (data_stage),
    .byte_data  (byte_stage),
    .crc        (crc)
  );

  assign fcs_byte  = ~crc[8*fcs_index +: 8];
  assign wire_byte = fcs_stage ? fcs_byte : byte_stage;

  // output stage, low nibble on the rising edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_data_rise <= '0;
      tx_data_fall <= '0;
      tx_enable    <= 1'b0;
    end else begin
      tx_data_rise <= wire_byte[3:0];
      tx_data_fall <= wire_byte[7:4];
      tx_enable    <= enable_stage;
    end
  end

endmodule
