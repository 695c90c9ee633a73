// ECP5 cells for netlist runs

`timescale 1ps / 1fs

// Only the combinational mode that synth_ecp5 uses here is modelled: every
// REG_* parameter must be NONE. The C inputs and the shift chains are unused.
module MULT18X18D #(
  parameter REG_INPUTA_CLK   = "NONE",
  parameter REG_INPUTA_CE    = "CE0",
  parameter REG_INPUTA_RST   = "RST0",
  parameter REG_INPUTB_CLK   = "NONE",
  parameter REG_INPUTB_CE    = "CE0",
  parameter REG_INPUTB_RST   = "RST0",
  parameter REG_INPUTC_CLK   = "NONE",
  parameter REG_INPUTC_CE    = "CE0",
  parameter REG_INPUTC_RST   = "RST0",
  parameter REG_PIPELINE_CLK = "NONE",
  parameter REG_PIPELINE_CE  = "CE0",
  parameter REG_PIPELINE_RST = "RST0",
  parameter REG_OUTPUT_CLK   = "NONE",
  parameter REG_OUTPUT_CE    = "CE0",
  parameter REG_OUTPUT_RST   = "RST0",
  parameter CLK0_DIV         = "ENABLED",
  parameter CLK1_DIV         = "ENABLED",
  parameter CLK2_DIV         = "ENABLED",
  parameter CLK3_DIV         = "ENABLED",
  parameter HIGHSPEED_CLK    = "NONE",
  parameter GSR              = "ENABLED",
  parameter CAS_MATCH_REG    = "FALSE",
  parameter SOURCEB_MODE     = "B_SHIFT",
  parameter MULT_BYPASS      = "DISABLED",
  parameter RESETMODE        = "SYNC"
) (
  input  wire A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0,
  input  wire B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0,
  input  wire C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0,
  input  wire SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,
  input  wire CLK3, CLK2, CLK1, CLK0, CE3, CE2, CE1, CE0, RST3, RST2, RST1, RST0,
  output wire P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18,
  output wire P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0,
  output wire SIGNEDP
);

  wire [17:0] a = {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
  wire [17:0] b = {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};
  wire [35:0] product;

  initial begin
    if (REG_INPUTA_CLK != "NONE" || REG_INPUTB_CLK != "NONE" || REG_PIPELINE_CLK != "NONE"
        || REG_OUTPUT_CLK != "NONE" || MULT_BYPASS != "DISABLED")
      $fatal(1, "MULT18X18D %m: only the combinational mode is modelled");
  end

  // extend each operand by its own sign flag
  assign product = $signed({SIGNEDA & a[17], a}) * $signed({SIGNEDB & b[17], b});

  assign {P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0} = product;
  assign SIGNEDP = SIGNEDA | SIGNEDB;

endmodule

// Both ports must have the same width. Widths 1 to 18 are true dual port, and
// width 36 writes through port A ({DIB, DIA}, byte enables on ADA[3:0]) and
// reads through port B ({DOB, DOA}), as Yosys maps a 36-bit memory. The
// memory starts at zero, and the words are kept in logical order, which no
// port of another width could see. The only output register modelled is
// port B's at widths up to 18, loaded on CLKB while OCEB is high.
module DP16KD #(
  parameter DATA_WIDTH_A        = 18,
  parameter DATA_WIDTH_B        = 18,
  parameter REGMODE_A           = "NOREG",
  parameter REGMODE_B           = "NOREG",
  parameter RESETMODE           = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A          = "0b000",
  parameter CSDECODE_B          = "0b000",
  parameter WRITEMODE_A         = "NORMAL",
  parameter WRITEMODE_B         = "NORMAL",
  parameter CLKAMUX             = "CLKA",
  parameter CLKBMUX             = "CLKB",
  parameter GSR                 = "ENABLED",
  parameter INIT_DATA           = "STATIC",
  parameter INITVAL_00 = 320'h0,
  parameter INITVAL_01 = 320'h0,
  parameter INITVAL_02 = 320'h0,
  parameter INITVAL_03 = 320'h0,
  parameter INITVAL_04 = 320'h0,
  parameter INITVAL_05 = 320'h0,
  parameter INITVAL_06 = 320'h0,
  parameter INITVAL_07 = 320'h0,
  parameter INITVAL_08 = 320'h0,
  parameter INITVAL_09 = 320'h0,
  parameter INITVAL_0A = 320'h0,
  parameter INITVAL_0B = 320'h0,
  parameter INITVAL_0C = 320'h0,
  parameter INITVAL_0D = 320'h0,
  parameter INITVAL_0E = 320'h0,
  parameter INITVAL_0F = 320'h0,
  parameter INITVAL_10 = 320'h0,
  parameter INITVAL_11 = 320'h0,
  parameter INITVAL_12 = 320'h0,
  parameter INITVAL_13 = 320'h0,
  parameter INITVAL_14 = 320'h0,
  parameter INITVAL_15 = 320'h0,
  parameter INITVAL_16 = 320'h0,
  parameter INITVAL_17 = 320'h0,
  parameter INITVAL_18 = 320'h0,
  parameter INITVAL_19 = 320'h0,
  parameter INITVAL_1A = 320'h0,
  parameter INITVAL_1B = 320'h0,
  parameter INITVAL_1C = 320'h0,
  parameter INITVAL_1D = 320'h0,
  parameter INITVAL_1E = 320'h0,
  parameter INITVAL_1F = 320'h0,
  parameter INITVAL_20 = 320'h0,
  parameter INITVAL_21 = 320'h0,
  parameter INITVAL_22 = 320'h0,
  parameter INITVAL_23 = 320'h0,
  parameter INITVAL_24 = 320'h0,
  parameter INITVAL_25 = 320'h0,
  parameter INITVAL_26 = 320'h0,
  parameter INITVAL_27 = 320'h0,
  parameter INITVAL_28 = 320'h0,
  parameter INITVAL_29 = 320'h0,
  parameter INITVAL_2A = 320'h0,
  parameter INITVAL_2B = 320'h0,
  parameter INITVAL_2C = 320'h0,
  parameter INITVAL_2D = 320'h0,
  parameter INITVAL_2E = 320'h0,
  parameter INITVAL_2F = 320'h0,
  parameter INITVAL_30 = 320'h0,
  parameter INITVAL_31 = 320'h0,
  parameter INITVAL_32 = 320'h0,
  parameter INITVAL_33 = 320'h0,
  parameter INITVAL_34 = 320'h0,
  parameter INITVAL_35 = 320'h0,
  parameter INITVAL_36 = 320'h0,
  parameter INITVAL_37 = 320'h0,
  parameter INITVAL_38 = 320'h0,
  parameter INITVAL_39 = 320'h0,
  parameter INITVAL_3A = 320'h0,
  parameter INITVAL_3B = 320'h0,
  parameter INITVAL_3C = 320'h0,
  parameter INITVAL_3D = 320'h0,
  parameter INITVAL_3E = 320'h0,
  parameter INITVAL_3F = 320'h0,
  parameter WID                 = 0
) (
  input  wire ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  wire ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  wire DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  wire DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  wire CEA, OCEA, CLKA, WEA, CSA2, CSA1, CSA0, RSTA,
  input  wire CEB, OCEB, CLKB, WEB, CSB2, CSB1, CSB0, RSTB,
  output wire DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  output wire DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  localparam integer WIDTH = DATA_WIDTH_A;
  localparam integer DEPTH = WIDTH == 36 ? 512 : WIDTH == 18 ? 1024 : WIDTH == 9 ? 2048 : 16384 / WIDTH;
  localparam integer LOW   = WIDTH == 36 ? 5 : WIDTH == 18 ? 4 : WIDTH == 9 ? 3 : WIDTH == 4 ? 2 : WIDTH == 2 ? 1 : 0;

  reg  [35:0] memory [0:DEPTH-1];
  reg  [17:0] out_a;
  reg  [17:0] out_b;
  reg  [17:0] out_b_register;

  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  wire [17:0] data_a    = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] data_b    = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire        clock_a   = CLKAMUX == "INV" ? !CLKA : CLKA;
  wire        clock_b   = CLKBMUX == "INV" ? !CLKB : CLKB;
  wire        select_a  = {CSA2, CSA1, CSA0} == decode(CSDECODE_A);
  wire        select_b  = {CSB2, CSB1, CSB0} == decode(CSDECODE_B);

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = out_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} =
    REGMODE_B == "OUTREG" ? out_b_register : out_b;

  // chip select pattern "0bXYZ"
  function automatic [2:0] decode(input [39:0] text);
    decode = {text[23:16] == "1", text[15:8] == "1", text[7:0] == "1"};
  endfunction

  // byte enables: two on ADx[1:0] at width 18, four on ADA[3:0] at width 36
  function automatic [35:0] byte_mask(input [13:0] address);
    byte_mask = {36{1'b1}};
    if (WIDTH == 18) byte_mask = {18'd0, {9{address[1]}}, {9{address[0]}}};
    if (WIDTH == 36) byte_mask = {{9{address[3]}}, {9{address[2]}}, {9{address[1]}}, {9{address[0]}}};
  endfunction

  integer i;
  initial begin
    if (DATA_WIDTH_A != DATA_WIDTH_B || REGMODE_A != "NOREG"
        || (REGMODE_B != "NOREG" && !(REGMODE_B == "OUTREG" && DATA_WIDTH_B <= 18)))
      $fatal(1, "DP16KD %m: only equal port widths and port B's output register at 18 bits or less are modelled");
    for (i = 0; i < DEPTH; i = i + 1) memory[i] = 36'd0;
    out_a = 18'd0;
    out_b = 18'd0;
    out_b_register = 18'd0;
  end

  // port B's output register
  always @(posedge clock_b) begin
    if (OCEB) out_b_register <= out_b;
  end

  // port A, the write port at width 36
  always @(posedge clock_a or posedge RSTA) begin
    if (RSTA && RESETMODE == "ASYNC") begin
      if (WIDTH != 36) out_a <= 18'd0;
    end else if (CEA && select_a) begin
      if (WIDTH != 36) begin
        if (RSTA) out_a <= 18'd0;
        else if (WEA && WRITEMODE_A != "READBEFOREWRITE") out_a <= data_a;
        else out_a <= memory[address_a[13:LOW]][17:0];
      end
      if (WEA) begin
        if (WIDTH == 36)
          memory[address_a[13:LOW]] <= (memory[address_a[13:LOW]] & ~byte_mask(address_a))
                                       | ({data_b, data_a} & byte_mask(address_a));
        else
          memory[address_a[13:LOW]] <= (memory[address_a[13:LOW]] & ~byte_mask(address_a))
                                       | ({18'd0, data_a} & byte_mask(address_a));
      end
    end
  end

  // port B, the read port at width 36
  always @(posedge clock_b or posedge RSTB) begin
    if (RSTB && RESETMODE == "ASYNC") begin
      out_b <= 18'd0;
      if (WIDTH == 36) out_a <= 18'd0;
    end else if (CEB && select_b) begin
      if (RSTB) begin
        out_b <= 18'd0;
        if (WIDTH == 36) out_a <= 18'd0;
      end else if (WIDTH == 36) begin
        {out_b, out_a} <= memory[address_b[13:LOW]];
      end else begin
        if (WEB && WRITEMODE_B != "READBEFOREWRITE") out_b <= data_b;
        else out_b <= memory[address_b[13:LOW]][17:0];
        if (WEB)
          memory[address_b[13:LOW]] <= (memory[address_b[13:LOW]] & ~byte_mask(address_b))
                                       | ({18'd0, data_b} & byte_mask(address_b));
      end
    end
  end

endmodule
