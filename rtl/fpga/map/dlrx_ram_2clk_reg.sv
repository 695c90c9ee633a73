// Dual-clock RAM with a registered read port, block RAM map

// Each slice of 36 bits is one DP16KD in its 512 x 36 mode, written through
// port A and read through port B, with the output register of the block
// taking the place of the chip model's read register.
module dlrx_ram_2clk_reg #(
  parameter int DEPTH = 512,
  parameter int WIDTH = 36,
  localparam int AW = $clog2(DEPTH)
) (
  input  logic             write_clk,
  input  logic             write_enable,
  input  logic [AW-1:0]    write_address,
  input  logic [WIDTH-1:0] write_data,
  input  logic             read_clk,
  input  logic             read_enable,
  input  logic [AW-1:0]    read_address,
  input  logic             output_enable,
  output logic [WIDTH-1:0] read_data
);

  localparam int SLICES = (WIDTH + 35) / 36;

  logic [SLICES*36-1:0] data_in;
  logic [SLICES*36-1:0] data_out;
  logic [8:0]           write_row;
  logic [8:0]           read_row;

  assign data_in   = (SLICES*36)'(write_data);
  assign read_data = data_out[WIDTH-1:0];
  assign write_row = 9'(write_address);
  assign read_row  = 9'(read_address);

  initial begin
    if (DEPTH > 512) $fatal(1, "dlrx_ram_2clk_reg: the block RAM map holds at most 512 words");
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic [35:0] slice_in;
    logic [35:0] slice_out;

    assign slice_in = data_in[36*s +: 36];
    assign data_out[36*s +: 36] = slice_out;

    DP16KD #(
      .DATA_WIDTH_A        (36),
      .DATA_WIDTH_B        (36),
      .REGMODE_A           ("OUTREG"),
      .REGMODE_B           ("OUTREG"),
      .RESETMODE           ("SYNC"),
      .ASYNC_RESET_RELEASE ("SYNC"),
      .CSDECODE_A          ("0b000"),
      .CSDECODE_B          ("0b000"),
      .WRITEMODE_A         ("NORMAL"),
      .WRITEMODE_B         ("NORMAL"),
      .GSR                 ("DISABLED")
    ) u_block (
      .CLKA  (write_clk),
      .CEA   (write_enable),
      .OCEA  (output_enable),
      .WEA   (1'b1),
      .RSTA  (1'b0),
      .CSA0  (1'b0),
      .CSA1  (1'b0),
      .CSA2  (1'b0),
      .ADA0  (1'b1),
      .ADA1  (1'b1),
      .ADA2  (1'b1),
      .ADA3  (1'b1),
      .ADA4  (1'b0),
      .ADA5  (write_row[0]),
      .ADA6  (write_row[1]),
      .ADA7  (write_row[2]),
      .ADA8  (write_row[3]),
      .ADA9  (write_row[4]),
      .ADA10 (write_row[5]),
      .ADA11 (write_row[6]),
      .ADA12 (write_row[7]),
      .ADA13 (write_row[8]),
      .DIA0  (slice_in[0]),
      .DIA1  (slice_in[1]),
      .DIA2  (slice_in[2]),
      .DIA3  (slice_in[3]),
      .DIA4  (slice_in[4]),
      .DIA5  (slice_in[5]),
      .DIA6  (slice_in[6]),
      .DIA7  (slice_in[7]),
      .DIA8  (slice_in[8]),
      .DIA9  (slice_in[9]),
      .DIA10 (slice_in[10]),
      .DIA11 (slice_in[11]),
      .DIA12 (slice_in[12]),
      .DIA13 (slice_in[13]),
      .DIA14 (slice_in[14]),
      .DIA15 (slice_in[15]),
      .DIA16 (slice_in[16]),
      .DIA17 (slice_in[17]),
      .DIB0  (slice_in[18]),
      .DIB1  (slice_in[19]),
      .DIB2  (slice_in[20]),
      .DIB3  (slice_in[21]),
      .DIB4  (slice_in[22]),
      .DIB5  (slice_in[23]),
      .DIB6  (slice_in[24]),
      .DIB7  (slice_in[25]),
      .DIB8  (slice_in[26]),
      .DIB9  (slice_in[27]),
      .DIB10 (slice_in[28]),
      .DIB11 (slice_in[29]),
      .DIB12 (slice_in[30]),
      .DIB13 (slice_in[31]),
      .DIB14 (slice_in[32]),
      .DIB15 (slice_in[33]),
      .DIB16 (slice_in[34]),
      .DIB17 (slice_in[35]),
      .CLKB  (read_clk),
      .CEB   (read_enable),
      .OCEB  (output_enable),
      .WEB   (1'b0),
      .RSTB  (1'b0),
      .CSB0  (1'b0),
      .CSB1  (1'b0),
      .CSB2  (1'b0),
      .ADB0  (1'b0),
      .ADB1  (1'b0),
      .ADB2  (1'b0),
      .ADB3  (1'b0),
      .ADB4  (1'b0),
      .ADB5  (read_row[0]),
      .ADB6  (read_row[1]),
      .ADB7  (read_row[2]),
      .ADB8  (read_row[3]),
      .ADB9  (read_row[4]),
      .ADB10 (read_row[5]),
      .ADB11 (read_row[6]),
      .ADB12 (read_row[7]),
      .ADB13 (read_row[8]),
      .DOA0  (slice_out[0]),
      .DOA1  (slice_out[1]),
      .DOA2  (slice_out[2]),
      .DOA3  (slice_out[3]),
      .DOA4  (slice_out[4]),
      .DOA5  (slice_out[5]),
      .DOA6  (slice_out[6]),
      .DOA7  (slice_out[7]),
      .DOA8  (slice_out[8]),
      .DOA9  (slice_out[9]),
      .DOA10 (slice_out[10]),
      .DOA11 (slice_out[11]),
      .DOA12 (slice_out[12]),
      .DOA13 (slice_out[13]),
      .DOA14 (slice_out[14]),
      .DOA15 (slice_out[15]),
      .DOA16 (slice_out[16]),
      .DOA17 (slice_out[17]),
      .DOB0  (slice_out[18]),
      .DOB1  (slice_out[19]),
      .DOB2  (slice_out[20]),
      .DOB3  (slice_out[21]),
      .DOB4  (slice_out[22]),
      .DOB5  (slice_out[23]),
      .DOB6  (slice_out[24]),
      .DOB7  (slice_out[25]),
      .DOB8  (slice_out[26]),
      .DOB9  (slice_out[27]),
      .DOB10 (slice_out[28]),
      .DOB11 (slice_out[29]),
      .DOB12 (slice_out[30]),
      .DOB13 (slice_out[31]),
      .DOB14 (slice_out[32]),
      .DOB15 (slice_out[33]),
      .DOB16 (slice_out[34]),
      .DOB17 (slice_out[35])
    );
  end

endmodule
