// Decompressor with complex layer gain

module decompressor
  import dlrx_pkg::*;
#(
  /* verilator lint_off UNUSEDPARAM */
  parameter int PORT = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic            clk,
  input  logic            rst_n,

  input  logic [1:0]      xp_valid,
  output logic            xp_ready,
  input  re_code_t [1:0]  xp_code,
  input  logic [31:0]     xp_gain,        // {gi, gq} of the section, taken at its header check

  output logic [1:0]      re_valid,       // a valid lane is written into its queue in this cycle
  output re_write_t [1:0] re_write,
  input  logic [15:0]     q_ready,        // per bank: this port's queue can take one entry in this cycle

  output logic [1:0]      ev_re_written   // per lane, as re_valid
);

  // grid position carried alongside the arithmetic
  typedef struct packed {
    logic [3:0] bank;
    logic [1:0] buffer;
    logic [8:0] address;
    logic [3:0] rank;
  } place_t;

  // Limit to 16 bits by looking at the sign copies above bit 15, which is
  // cheaper than two full-width compares.
  function automatic logic [15:0] sat16(input logic [33:0] value);
    if (&value[33:15] || ~|value[33:15]) return value[15:0];
    else                                 return {value[33], {15{~value[33]}}};
  endfunction

  // pipeline control
  logic       advance;
  logic       writable;
  logic [1:0] out_valid;
  re_write_t [1:0] out_write;

  assign writable = (!out_valid[0] || q_ready[out_write[0].bank])
                 && (!out_valid[1] || q_ready[out_write[1].bank]);
  assign advance  = !out_valid[0] || writable;

  assign re_valid      = out_valid & {2{writable}};
  assign re_write      = out_write;
  assign ev_re_written = re_valid;

  // Hold one input beat while the pipeline is stalled, so that xp_ready
  // comes from flops and never from q_ready.
  logic [1:0]     spare_valid;
  re_code_t [1:0] spare_code;
  logic [31:0]    spare_gain;
  logic           take;
  logic           live;

  // refuse input during reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) live <= 1'b0;
    else live <= 1'b1;
  end

  assign xp_ready = live && !spare_valid[0];
  assign take     = xp_valid[0] && xp_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) spare_valid <= '0;
    else if (advance) spare_valid <= '0;
    else if (take) spare_valid <= xp_valid;
  end

  always_ff @(posedge clk) begin
    if (!advance && take) begin
      spare_code <= xp_code;
      spare_gain <= xp_gain;
    end
  end

  // input beat, from the spare register after a stall
  logic [1:0]     in_valid;
  re_code_t [1:0] in_code;
  logic [31:0]    in_gain;

  assign in_valid = spare_valid[0] ? spare_valid : take ? xp_valid : 2'b00;
  assign in_code  = spare_valid[0] ? spare_code : xp_code;
  assign in_gain  = spare_valid[0] ? spare_gain : xp_gain;

  // carry the section gain to the gain stage, one copy for both lanes
  logic [31:0] b_gain, c_gain, d_gain;

  always_ff @(posedge clk) begin
    if (advance) begin
      b_gain <= in_gain;
      c_gain <= b_gain;
      d_gain <= c_gain;
    end
  end

  // stage valid bits
  logic [1:0] b_valid, c_valid, d_valid, e_valid, f_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid   <= '0;
      c_valid   <= '0;
      d_valid   <= '0;
      e_valid   <= '0;
      f_valid   <= '0;
      out_valid <= '0;
    end else if (advance) begin
      b_valid   <= in_valid;
      c_valid   <= b_valid;
      d_valid   <= c_valid;
      e_valid   <= d_valid;
      f_valid   <= e_valid;
      out_valid <= f_valid;
    end
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    place_t     b_place, c_place, d_place, e_place, f_place;
    logic [1:0] b_method, c_method, d_method;
    logic [3:0] b_shift, c_shift, d_shift;
    logic [1:0][15:0] e_value;
    logic signed [15:0] e_gi, e_gq;
    logic signed [31:0] f_ii, f_qq, f_iq, f_qi;
    logic signed [33:0] sum_i, sum_q;

    // carry the grid position and method
    always_ff @(posedge clk) begin
      if (advance) begin
        b_place  <= '{in_code[lane].bank, in_code[lane].buffer, in_code[lane].address,
                      in_code[lane].rank};
        c_place  <= b_place;
        d_place  <= c_place;
        e_place  <= d_place;
        f_place  <= e_place;
        b_method <= in_code[lane].method;
        c_method <= b_method;
        d_method <= c_method;
        b_shift  <= in_code[lane].param[3:0];
        c_shift  <= b_shift;
        d_shift  <= c_shift;
      end
    end

    // expand I and Q alike
    for (genvar part = 0; part < 2; part++) begin : g_part
      logic [15:0]        code;
      logic signed [17:0] b_operand, b_factor;
      logic               b_sign, c_sign, d_sign;
      logic signed [33:0] c_product;
      logic [15:0]        d_scaled;
      logic               d_overflow, d_negative;
      logic signed [33:0] offset, sum;
      logic [14:0]        magnitude;
      logic signed [15:0] aligned;
      logic [17:0]        segment_power, exponent_power;

      // Codes arrive in the top bits of code_i and code_q with zeros below,
      // which is already the 16-bit alignment that block scaling needs.
      assign code = part == 0 ? in_code[lane].code_i : in_code[lane].code_q;

      // Block floating point multiplies by 2^e and mu-law by 2^g, so all three
      // methods share one multiplier.
      always_ff @(posedge clk) begin
        if (advance) begin
          // choose the multiplier operands
          case (in_code[lane].method)
            METHOD_BS: begin
              b_operand <= 18'($signed(code));
              b_factor  <= 18'(in_code[lane].param);
            end
            METHOD_MULAW: begin
              b_operand <= 18'({1'b1, code[11:0]});
              b_factor  <= segment_power;
            end
            default: begin
              b_operand <= 18'(aligned);
              b_factor  <= exponent_power;
            end
          endcase
          b_sign <= code[15];
          c_sign <= b_sign;
          d_sign <= c_sign;

          // multiply
          c_product <= b_operand * b_factor;

          // round, align and note an overflow of 16 bits
          case (c_method)
            METHOD_BS: begin
              d_scaled   <= sum[22:7];
              d_overflow <= !(&sum[33:22] || ~|sum[33:22]);
            end
            METHOD_MULAW: begin
              d_scaled   <= sum[20:5];
              d_overflow <= 1'b0;
            end
            default: begin
              d_scaled   <= sum[15:0];
              d_overflow <= !(&sum[33:15] || ~|sum[33:15]);
            end
          endcase
          d_negative <= sum[33];

          // limit or sign the expanded value
          if (d_method == METHOD_MULAW)
            e_value[part] <= d_sign ? 16'(-$signed({1'b0, magnitude})) : {1'b0, magnitude};
          else if (d_overflow)
            e_value[part] <= {d_negative, {15{~d_negative}}};
          else
            e_value[part] <= d_scaled;
        end
      end

      // Right-align the block floating point code and decode both powers of two.
      assign aligned = $signed(code) >>> (5'd16 - in_code[lane].width);

      for (genvar i = 0; i < 18; i++) begin : g_power
        assign segment_power[i]  = 5'(code[14:12]) == 5'(i);
        assign exponent_power[i] = 5'(in_code[lane].param[3:0]) == 5'(i);
      end

      assign offset    = c_method == METHOD_BS ? 34'sd64 : c_method == METHOD_MULAW ? -34'sd4096 : 34'sd0;
      assign sum       = c_product + offset;
      assign magnitude = d_scaled[14:0] >> d_shift;
    end

    // apply the layer gain
    always_ff @(posedge clk) begin
      if (advance) begin
        e_gi <= $signed(d_gain[31:16]);
        e_gq <= $signed(d_gain[15:0]);

        f_ii <= $signed(e_value[0]) * e_gi;
        f_qq <= $signed(e_value[1]) * e_gq;
        f_iq <= $signed(e_value[0]) * e_gq;
        f_qi <= $signed(e_value[1]) * e_gi;

        out_write[lane].bank    <= f_place.bank;
        out_write[lane].buffer  <= f_place.buffer;
        out_write[lane].address <= f_place.address;
        out_write[lane].word    <= '{f_place.rank, sat16(34'(sum_i >>> 14)), sat16(34'(sum_q >>> 14))};
      end
    end

    assign sum_i = 34'(f_ii) - 34'(f_qq) + 34'sd8192;
    assign sum_q = 34'(f_iq) + 34'(f_qi) + 34'sd8192;
  end

endmodule
