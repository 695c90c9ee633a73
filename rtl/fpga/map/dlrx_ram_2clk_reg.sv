// Dual-clock RAM with a registered read port, block RAM map

// Each slice of 18 bits is one DP16KD with independent ports of 1,024 x 18:
// port A writes, port B reads, and port B's output register, on the read
// clock, takes the place of the chip model's read register. Only the lower
// 512 words are used.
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

  localparam int SLICES = (WIDTH + 17) / 18;

  logic [SLICES*18-1:0] data_in;
  logic [SLICES*18-1:0] data_out;
  logic [9:0]           write_row;
  logic [9:0]           read_row;

  assign data_in   = (SLICES*18)'(write_data);
  assign read_data = data_out[WIDTH-1:0];
  assign write_row = 10'(write_address);
  assign read_row  = 10'(read_address);

  initial begin
    if (DEPTH > 1024) $fatal(1, "dlrx_ram_2clk_reg: the block RAM map holds at most 1,024 words");
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic [17:0] slice_in;
    logic [17:0] slice_out;

    assign slice_in = data_in[18*s +: 18];
    assign data_out[18*s +: 18] = slice_out;

    DP16KD #(
      .DATA_WIDTH_A        (18),
      .DATA_WIDTH_B        (18),
      .REGMODE_A           ("NOREG"),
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
      .OCEA  (1'b0),
      .WEA   (1'b1),
      .RSTA  (1'b0),
      .CSA0  (1'b0),
      .CSA1  (1'b0),
      .CSA2  (1'b0),
      .ADA0  (1'b1),
      .ADA1  (1'b1),
      .ADA2  (1'b0),
      .ADA3  (1'b0),
      .ADA4  (write_row[0]),
      .ADA5  (write_row[1]),
      .ADA6  (write_row[2]),
      .ADA7  (write_row[3]),
      .ADA8  (write_row[4]),
      .ADA9  (write_row[5]),
      .ADA10 (write_row[6]),
      .ADA11 (write_row[7]),
      .ADA12 (write_row[8]),
      .ADA13 (write_row[9]),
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
      .DIB0  (1'b0),
      .DIB1  (1'b0),
      .DIB2  (1'b0),
      .DIB3  (1'b0),
      .DIB4  (1'b0),
      .DIB5  (1'b0),
      .DIB6  (1'b0),
      .DIB7  (1'b0),
      .DIB8  (1'b0),
      .DIB9  (1'b0),
      .DIB10 (1'b0),
      .DIB11 (1'b0),
      .DIB12 (1'b0),
      .DIB13 (1'b0),
      .DIB14 (1'b0),
      .DIB15 (1'b0),
      .DIB16 (1'b0),
      .DIB17 (1'b0),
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
      .ADB4  (read_row[0]),
      .ADB5  (read_row[1]),
      .ADB6  (read_row[2]),
      .ADB7  (read_row[3]),
      .ADB8  (read_row[4]),
      .ADB9  (read_row[5]),
      .ADB10 (read_row[6]),
      .ADB11 (read_row[7]),
      .ADB12 (read_row[8]),
      .ADB13 (read_row[9]),
      .DOA0  (),
      .DOA1  (),
      .DOA2  (),
      .DOA3  (),
      .DOA4  (),
      .DOA5  (),
      .DOA6  (),
      .DOA7  (),
      .DOA8  (),
      .DOA9  (),
      .DOA10 (),
      .DOA11 (),
      .DOA12 (),
      .DOA13 (),
      .DOA14 (),
      .DOA15 (),
      .DOA16 (),
      .DOA17 (),
      .DOB0  (slice_out[0]),
      .DOB1  (slice_out[1]),
      .DOB2  (slice_out[2]),
      .DOB3  (slice_out[3]),
      .DOB4  (slice_out[4]),
      .DOB5  (slice_out[5]),
      .DOB6  (slice_out[6]),
      .DOB7  (slice_out[7]),
      .DOB8  (slice_out[8]),
      .DOB9  (slice_out[9]),
      .DOB10 (slice_out[10]),
      .DOB11 (slice_out[11]),
      .DOB12 (slice_out[12]),
      .DOB13 (slice_out[13]),
      .DOB14 (slice_out[14]),
      .DOB15 (slice_out[15]),
      .DOB16 (slice_out[16]),
      .DOB17 (slice_out[17])
    );
  end

endmodule
