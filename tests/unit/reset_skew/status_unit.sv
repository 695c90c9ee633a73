// Status transmitter with its core sources

module status_unit
  import dlrx_pkg::*;
(
  input  logic            core_clk,
  input  logic            core_rst_n,

  input  logic            access_valid,
  input  logic            access_write,
  input  logic [11:0]     access_address,
  input  logic [31:0]     access_data,

  input  logic            strobe_toggle,
  input  logic [7:0]      strobe_sequence,
  output logic            strobe_taken,

  input  logic [3:0]      ev_section,
  input  logic [3:0][2:0] ev_outcome,

  input  logic            tx_clk,
  input  logic            tx_rst_n,
  output logic [3:0][3:0] tx_data_rise,
  output logic [3:0][3:0] tx_data_fall,
  output logic [3:0]      tx_enable
);

  logic [47:0] cfg_unit_address;
  logic        cfg_symbol_next_write;
  logic [8:0]  cfg_symbol_next;
  logic [7:0]  taken_count;
  logic [8:0]  ctx_symbol;
  logic        toggle_sync;
  logic        toggle_seen;
  logic        take;
  logic        ctx_started;
  logic [8:0]  symbol_next;

  // unit address and next symbol, as the register block holds them
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_unit_address      <= UNIT_ADDRESS_RST;
      cfg_symbol_next_write <= 1'b0;
      cfg_symbol_next       <= '0;
    end else begin
      cfg_symbol_next_write <= 1'b0;
      if (access_valid && access_write) begin
        case (access_address)
          12'h014: begin
            if (access_data < 32'(SYMBOL_RANGE)) begin
              cfg_symbol_next_write <= 1'b1;
              cfg_symbol_next       <= access_data[8:0];
            end
          end
          12'h018: cfg_unit_address[47:32] <= access_data[15:0];
          12'h01C: cfg_unit_address[31:0]  <= access_data;
          default: ;
        endcase
      end
    end
  end

  // take each strobe from its toggle
  // The synchronizer and the last seen value have no reset, as in the
  // symbol sequencer. The minimum interval is left out, so that a second
  // strobe can follow the first frame closely.
  dlrx_sync u_toggle_sync (
    .clk(core_clk), .rst_n(1'b1), .d(strobe_toggle), .q(toggle_sync)
  );

  always_ff @(posedge core_clk) toggle_seen <= toggle_sync;

  assign take = toggle_sync != toggle_seen;

  // taken strobe and symbol context, as the symbol sequencer holds them
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      strobe_taken <= 1'b0;
      taken_count  <= '0;
      ctx_started  <= 1'b0;
      ctx_symbol   <= '0;
      symbol_next  <= '0;
    end else begin
      strobe_taken <= take;
      if (take) begin
        taken_count <= strobe_sequence;
        ctx_started <= 1'b1;
        ctx_symbol  <= symbol_next;
      end
      if (cfg_symbol_next_write && !ctx_started && !take) symbol_next <= cfg_symbol_next;
      else if (take) symbol_next <= symbol_next >= 9'(SYMBOL_RANGE - 1) ? '0 : symbol_next + 1'b1;
    end
  end

  status_transmit u_status_transmit (.*);

endmodule
