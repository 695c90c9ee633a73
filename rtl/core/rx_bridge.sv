// Store-and-forward speed bridge

module rx_bridge (
  // receive side
  input  logic        rx_clk,
  input  logic        rx_bridge_rst_n,
  input  logic        frame_start,
  input  logic        word_valid,
  input  logic [31:0] word_data,
  input  logic        frame_done,
  input  logic        frame_ok,
  input  logic [10:0] payload_length,
  output logic        frame_good,
  output logic        frame_dropped,
  output logic        frame_overflow,

  // core side
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        frm_valid,
  input  logic        frm_ready,
  output logic [31:0] frm_data,
  output logic        frm_first,
  output logic        frm_last,
  output logic [10:0] frm_length
);

  localparam int DEPTH        = 4096;
  localparam int AW           = $clog2(DEPTH);
  localparam int LENGTH_DEPTH = 512;
  localparam int STAGE_DEPTH  = 4;
  localparam int STAGE_WIDTH  = 32 + 2 + 11;

  function automatic logic [AW:0] to_gray(input logic [AW:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [AW:0] from_gray(input logic [AW:0] gray);
    logic [AW:0] value;
    for (int i = 0; i <= AW; i++) value[i] = ^(gray >> i);
    return value;
  endfunction

  // Synthesis shares the parities of neighbouring bits of from_gray, which
  // made a chain of nine LUTs between two rx_clk flops (run 17). On this side
  // the conversion is split into two registered steps of one LUT each: the
  // parity of each bit up to the top of its group of four, then the parities
  // of the groups above. The extra cycle only makes the full flags earlier.
  localparam int GROUP = 4;

  function automatic logic [AW:0] group_parity(input logic [AW:0] gray);
    logic [AW:0] partial;
    for (int i = 0; i <= AW; i++) begin
      partial[i] = 1'b0;
      for (int j = i; j <= AW && j < (i / GROUP + 1) * GROUP; j++) partial[i] ^= gray[j];
    end
    return partial;
  endfunction

  function automatic logic [AW:0] add_groups(input logic [AW:0] partial);
    logic [AW:0] value;
    for (int i = 0; i <= AW; i++) begin
      value[i] = partial[i];
      for (int g = i / GROUP + 1; g * GROUP <= AW; g++) value[i] ^= partial[g * GROUP];
    end
    return value;
  endfunction

  logic [AW:0] write_pointer, commit_pointer;
  logic [AW:0] read_pointer, read_gray;
  logic [AW:0] read_gray_at_write, read_partial_at_write, read_pointer_at_write;
  logic [AW:0] fifo_level;
  logic        overflow, fifo_full, fifo_write;
  logic        length_full, commit;
  logic [10:0] commit_length;
  logic [31:0] read_data;
  logic        issue, active;

  // follow the reader
  dlrx_sync #(.WIDTH(AW+1)) u_read_sync (
    .clk(rx_clk), .rst_n(rx_bridge_rst_n), .d(read_gray), .q(read_gray_at_write)
  );

  // Take the full flag one word early, so that its flop may lag one write.
  assign fifo_level = write_pointer - read_pointer_at_write;
  assign fifo_write = word_valid && !frame_start && !fifo_full;

  // Frames are written at the working pointer and become visible only through
  // the length queue. A dropped frame is forgotten by reloading the working
  // pointer from the committed one at the next start of frame. The commit is
  // one flop of this domain, which no receive reset reaches, so the data
  // pointer and the length queue always move together.
  always_ff @(posedge rx_clk or negedge rx_bridge_rst_n) begin
    if (!rx_bridge_rst_n) begin
      read_partial_at_write <= '0;
      read_pointer_at_write <= '0;
      fifo_full             <= 1'b0;
      write_pointer         <= '0;
      commit_pointer        <= '0;
      overflow              <= 1'b0;
      commit                <= 1'b0;
      commit_length         <= '0;
      frame_dropped         <= 1'b0;
      frame_overflow        <= 1'b0;
    end else begin
      read_partial_at_write <= group_parity(read_gray_at_write);
      read_pointer_at_write <= add_groups(read_partial_at_write);
      fifo_full             <= fifo_level >= (AW+1)'(DEPTH - 1);

      if (frame_start) begin
        if (!commit) write_pointer <= commit_pointer;
        overflow <= 1'b0;
      end else if (word_valid) begin
        if (fifo_full) overflow <= 1'b1;
        else write_pointer <= write_pointer + 1'b1;
      end

      commit         <= frame_done && frame_ok && !overflow && !length_full;
      commit_length  <= payload_length;
      frame_dropped  <= frame_done && !frame_ok;
      frame_overflow <= frame_done && frame_ok && (overflow || length_full);
      if (commit) commit_pointer <= write_pointer;
    end
  end

  assign frame_good = commit;

  // frame memory
  dlrx_ram_2clk #(.DEPTH(DEPTH), .WIDTH(32)) u_frame_ram (
    .write_clk(rx_clk),
    .write_enable(fifo_write),
    .write_address(write_pointer[AW-1:0]),
    .write_data(word_data),
    .read_clk(core_clk),
    .read_enable(issue),
    .read_address(read_pointer[AW-1:0]),
    .read_data(read_data)
  );

  // Committed payload lengths. The queue is built here from the RAM cell
  // rather than from the asynchronous FIFO cell, because the full flag of the
  // cell is decoded in the same cycle as its write and misses 167 MHz. Here
  // every pointer is decoded into a flop first, and the full flag is taken one
  // entry early to cover that cycle.
  localparam int LW = $clog2(LENGTH_DEPTH);

  logic [LW:0]  length_write_pointer, length_write_next, length_write_gray;
  logic [LW:0]  length_read_gray_at_write, length_read_partial_at_write, length_read_pointer_at_write;
  logic [LW:0]  length_read_pointer, length_read_next, length_read_gray;
  logic [LW:0]  length_write_gray_at_read, length_write_pointer_at_read;
  logic [LW:0]  length_level;
  logic         length_fetch, length_valid;
  logic [10:0]  length_head;

  dlrx_sync #(.WIDTH(LW+1)) u_length_read_sync (
    .clk(rx_clk), .rst_n(rx_bridge_rst_n), .d(length_read_gray), .q(length_read_gray_at_write)
  );

  assign length_level = length_write_pointer - length_read_pointer_at_write;

  // The next pointers wrap at the queue's own width before the Gray code is
  // taken, because a code taken at the data pointers' width and cut to this
  // one gave 512 instead of 0 at the wrap and hid the 1,024th frame.
  assign length_write_next = length_write_pointer + 1'b1;
  assign length_read_next  = length_read_pointer + 1'b1;

  always_ff @(posedge rx_clk or negedge rx_bridge_rst_n) begin
    if (!rx_bridge_rst_n) begin
      length_write_pointer         <= '0;
      length_write_gray            <= '0;
      length_read_partial_at_write <= '0;
      length_read_pointer_at_write <= '0;
      length_full                  <= 1'b0;
    end else begin
      if (commit) begin
        length_write_pointer <= length_write_next;
        length_write_gray    <= (LW+1)'(to_gray((AW+1)'(length_write_next)));
      end
      length_read_partial_at_write <= (LW+1)'(group_parity((AW+1)'(length_read_gray_at_write)));
      length_read_pointer_at_write <= (LW+1)'(add_groups((AW+1)'(length_read_partial_at_write)));
      length_full <= length_level >= (LW+1)'(LENGTH_DEPTH - 1);
    end
  end

  dlrx_ram_2clk #(.DEPTH(LENGTH_DEPTH), .WIDTH(11)) u_length_ram (
    .write_clk(rx_clk),
    .write_enable(commit),
    .write_address(length_write_pointer[LW-1:0]),
    .write_data(commit_length),
    .read_clk(core_clk),
    .read_enable(length_fetch),
    .read_address(length_read_pointer[LW-1:0]),
    .read_data(length_head)
  );

  dlrx_sync #(.WIDTH(LW+1)) u_length_write_sync (
    .clk(core_clk), .rst_n(core_rst_n), .d(length_write_gray), .q(length_write_gray_at_read)
  );

  // A frame is fetched only after its length has arrived, and its data was written before that.
  assign length_fetch = !active && !length_valid && length_write_pointer_at_read != length_read_pointer;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      length_write_pointer_at_read <= '0;
      length_read_pointer          <= '0;
      length_read_gray             <= '0;
      length_valid                 <= 1'b0;
    end else begin
      length_write_pointer_at_read <= (LW+1)'(from_gray((AW+1)'(length_write_gray_at_read)));
      length_valid <= length_fetch;
      if (length_fetch) begin
        length_read_pointer <= length_read_next;
        length_read_gray    <= (LW+1)'(to_gray((AW+1)'(length_read_next)));
      end
    end
  end

  // read side
  logic                   first_pending;
  logic [8:0]             words_left;
  logic [10:0]            frame_length;
  logic                   fetched, fetched_first, fetched_last;
  logic [10:0]            fetched_length;
  logic [2:0]             stage_count;
  logic [1:0]             stage_write, stage_read;
  logic                   stage_pop;
  logic [STAGE_WIDTH-1:0] stage_head;

  assign issue      = active && (stage_count + {2'b0, fetched}) < 3'(STAGE_DEPTH);
  assign stage_pop  = frm_valid && frm_ready;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      active         <= 1'b0;
      first_pending  <= 1'b0;
      words_left     <= '0;
      frame_length   <= '0;
      read_pointer   <= '0;
      read_gray      <= '0;
      fetched        <= 1'b0;
      fetched_first  <= 1'b0;
      fetched_last   <= 1'b0;
      fetched_length <= '0;
    end else begin
      if (length_valid) begin
        active        <= 1'b1;
        first_pending <= 1'b1;
        words_left    <= 9'(({1'b0, length_head} + 12'd3) >> 2);
        frame_length  <= length_head;
      end

      if (issue) begin
        read_pointer  <= read_pointer + 1'b1;
        read_gray     <= to_gray(read_pointer + 1'b1);
        words_left    <= words_left - 1'b1;
        first_pending <= 1'b0;
        if (words_left == 9'd1) active <= 1'b0;
      end

      fetched        <= issue;
      fetched_first  <= first_pending;
      fetched_last   <= words_left == 9'd1;
      fetched_length <= frame_length;
    end
  end

  // Words wait in a four-entry stage, which keeps the read issue free of frm_ready.
  dlrx_ram_lut #(.DEPTH(STAGE_DEPTH), .WIDTH(STAGE_WIDTH)) u_stage (
    .clk(core_clk),
    .write_enable(fetched),
    .write_address(stage_write),
    .write_data({read_data, fetched_first, fetched_last, fetched_length}),
    .read_address(stage_read),
    .read_data(stage_head)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stage_count <= '0;
      stage_write <= '0;
      stage_read  <= '0;
    end else begin
      if (fetched) stage_write <= stage_write + 1'b1;
      if (stage_pop) stage_read <= stage_read + 1'b1;
      stage_count <= stage_count + {2'b0, fetched} - {2'b0, stage_pop};
    end
  end

  // Gate the flags, so that an idle port shows no unknown flag before its stage is first written.
  assign frm_valid  = stage_count != 3'd0;
  assign frm_data   = stage_head[STAGE_WIDTH-1 -: 32];
  assign frm_first  = frm_valid && stage_head[12];
  assign frm_last   = frm_valid && stage_head[11];
  assign frm_length = stage_head[10:0];

endmodule
