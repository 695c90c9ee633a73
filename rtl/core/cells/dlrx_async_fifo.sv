// Asynchronous FIFO with Gray-coded pointers

// The read side shows the head word without a pop (first word fall through).
// Each pointer crosses as Gray code through three flops, so full and empty are
// pessimistic by the crossing delay and never wrong. Each side has an
// asynchronous reset of its own domain, and the reset of the other side's
// domain clears it on its own edges through two flops. The logic that uses one
// side then never sees a value that the other domain's reset has split, and a
// pointer that such a reset splits reaches the pointer logic one edge after
// the side that it enters is cleared. The read side keeps three
// fetched words in registers and fetches from registered state only, so the
// consumer's pop never reaches the RAM enable in the same cycle. With
// OUTPUT_REGISTER the RAM read takes two cycles, and the second stage maps to
// the output register of the block RAM.
module dlrx_async_fifo #(
  parameter int DEPTH = 512,
  parameter int WIDTH = 36,
  parameter bit OUTPUT_REGISTER = 1'b0,
  localparam int AW = $clog2(DEPTH),
  localparam int LATENCY = OUTPUT_REGISTER ? 2 : 1
) (
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_peer_rst_n,
  output logic             write_cleared,
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_full,
  output logic [AW:0]      write_level,

  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             read_peer_rst_n,
  output logic             read_cleared,
  input  logic             read_enable,
  output logic [WIDTH-1:0] read_data,
  output logic             read_valid
);

  function automatic logic [AW:0] to_gray(input logic [AW:0] b);
    return b ^ (b >> 1);
  endfunction

  function automatic logic [AW:0] from_gray(input logic [AW:0] g);
    logic [AW:0] b;
    // each bit is the parity of those above it, as a tree rather than a chain
    for (int i = 0; i <= AW; i++) b[i] = ^(g >> i);
    return b;
  endfunction

  logic [AW:0] write_pointer, write_gray, write_gray_crossed, write_gray_at_read;
  logic [AW:0] read_pointer, read_gray, read_gray_crossed, read_gray_at_write;
  logic [AW:0] read_pointer_at_write;
  logic [AW:0] write_pointer_next, write_level_next;
  logic        write_accepted;
  logic        staged_write;
  logic [AW-1:0]    staged_address;
  logic [WIDTH-1:0] staged_data;
  logic [AW:0] read_gray_ahead;
  logic        one_ahead, two_ahead;
  logic        fetch;
  logic [LATENCY-1:0] fetched;
  logic        in_flight;
  logic [1:0]  outstanding;
  logic        pop;
  logic [1:0]  head, tail, count;
  logic [WIDTH-1:0] ram_data;
  logic [WIDTH-1:0] held0, held1, held2;

  // clear each side on its own edges while the other domain is in reset
  dlrx_sync #(.RESET_VALUE(1'b1)) u_write_clear_sync (
    .clk(write_clk), .rst_n(write_rst_n), .d(!write_peer_rst_n), .q(write_cleared)
  );

  dlrx_sync #(.RESET_VALUE(1'b1)) u_read_clear_sync (
    .clk(read_clk), .rst_n(read_rst_n), .d(!read_peer_rst_n), .q(read_cleared)
  );

  // write side; level and full are registered and may lag a freed entry
  assign write_accepted     = write_enable && !write_full;
  assign write_pointer_next = write_pointer + (AW+1)'(write_accepted);
  assign write_level_next   = write_pointer_next - read_pointer_at_write;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      {write_pointer, write_gray, read_pointer_at_write, write_level, write_full} <= '0;
    end else if (write_cleared) begin
      {write_pointer, write_gray, read_pointer_at_write, write_level, write_full} <= '0;
    end else begin
      write_pointer         <= write_pointer_next;
      write_gray            <= to_gray(write_pointer);
      read_pointer_at_write <= from_gray(read_gray_at_write);
      write_level           <= write_level_next;
      write_full            <= write_level_next == (AW+1)'(DEPTH);
    end
  end

  // Write the RAM a cycle after the word is taken, from a stage whose enable
  // the write reset clears. A reset between two edges can split the pointer
  // that the next edge samples, but the enable that goes with that address is
  // cleared before it reaches the RAM, so no unread word is overwritten. The
  // Gray pointer follows the RAM write.
  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) staged_write <= 1'b0;
    else              staged_write <= write_accepted && !write_cleared;
  end

  always_ff @(posedge write_clk) begin
    if (write_accepted) begin
      staged_address <= write_pointer[AW-1:0];
      staged_data    <= write_data;
    end
  end

  // Give each pointer a third flop, one more than the clear takes.
  dlrx_sync #(.WIDTH(AW+1)) u_read_gray_sync (
    .clk(write_clk), .rst_n(write_rst_n), .d(read_gray), .q(read_gray_crossed)
  );

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) read_gray_at_write <= '0;
    else              read_gray_at_write <= read_gray_crossed;
  end

  // read side
  dlrx_sync #(.WIDTH(AW+1)) u_write_gray_sync (
    .clk(read_clk), .rst_n(read_rst_n), .d(write_gray), .q(write_gray_crossed)
  );

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) write_gray_at_read <= '0;
    else             write_gray_at_read <= write_gray_crossed;
  end

  // fetches on their way through the RAM
  assign in_flight   = fetched[LATENCY-1];
  assign outstanding = LATENCY == 2 ? 2'(fetched[0]) + 2'(fetched[LATENCY-1]) : 2'(fetched[0]);

  // Compare the pointers a cycle ahead, against the read pointer and the one
  // after it, so that the fetch decision starts from flops only. A fetch in
  // the last cycle moved the pointer on by one. Equal pointers have equal
  // Gray codes, so emptiness needs no conversion.
  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      {one_ahead, two_ahead} <= '0;
    end else if (read_cleared) begin
      {one_ahead, two_ahead} <= '0;
    end else begin
      one_ahead <= write_gray_at_read != read_gray;
      two_ahead <= write_gray_at_read != read_gray && write_gray_at_read != read_gray_ahead;
    end
  end

  assign fetch = (fetched[0] ? two_ahead : one_ahead) && 3'(count) + 3'(outstanding) < 3'd3;
  assign pop   = read_enable && read_valid;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      {read_pointer, read_gray, fetched, head, tail, count} <= '0;
      read_gray_ahead <= (AW+1)'(1);
    end else if (read_cleared) begin
      {read_pointer, read_gray, fetched, head, tail, count} <= '0;
      read_gray_ahead <= (AW+1)'(1);
    end else begin
      fetched   <= LATENCY == 2 ? LATENCY'({fetched[0], fetch}) : LATENCY'(fetch);
      if (fetch) begin
        read_pointer    <= read_pointer + 1'b1;
        read_gray       <= read_gray_ahead;
        read_gray_ahead <= to_gray(read_pointer + (AW+1)'(2));
      end
      if (in_flight) tail <= tail == 2'd2 ? 2'd0 : tail + 1'b1;
      if (pop)       head <= head == 2'd2 ? 2'd0 : head + 1'b1;
      count <= count + 2'(in_flight) - 2'(pop);
    end
  end

  // fetched words
  always_ff @(posedge read_clk) begin
    if (in_flight && tail == 2'd0) held0 <= ram_data;
    if (in_flight && tail == 2'd1) held1 <= ram_data;
    if (in_flight && tail == 2'd2) held2 <= ram_data;
  end

  assign read_valid = count != 2'd0;
  assign read_data  = head == 2'd0 ? held0 : head == 2'd1 ? held1 : held2;

  // Read the head address on every cycle and take only fetched words into the
  // output register. The fetch decision, five LUT levels from the pointers,
  // missed lvds_sclk where it reached the enables of eight block RAMs (run 15
  // and the out-of-context runs at 136 blocks), and a streaming FIFO fetches
  // on most cycles anyway.
  if (OUTPUT_REGISTER) begin : g_registered
    dlrx_ram_2clk_reg #(.DEPTH(DEPTH), .WIDTH(WIDTH)) u_ram (
      .write_clk(write_clk),
      .write_enable(staged_write),
      .write_address(staged_address),
      .write_data(staged_data),
      .read_clk(read_clk),
      .read_enable(1'b1),
      .read_address(read_pointer[AW-1:0]),
      .output_enable(fetched[0]),
      .read_data(ram_data)
    );
  end else begin : g_plain
    dlrx_ram_2clk #(.DEPTH(DEPTH), .WIDTH(WIDTH)) u_ram (
      .write_clk(write_clk),
      .write_enable(staged_write),
      .write_address(staged_address),
      .write_data(staged_data),
      .read_clk(read_clk),
      .read_enable(fetch),
      .read_address(read_pointer[AW-1:0]),
      .read_data(ram_data)
    );
  end

endmodule
