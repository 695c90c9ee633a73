// Trace read engine and stream FIFO

module trace_reader #(
  parameter int STREAM_DEPTH = 512,
  parameter int BATCH_BURSTS = 8,
  localparam int AW = $clog2(STREAM_DEPTH)
) (
  input  logic        sdram_clk,
  input  logic        sdram_rst_n,
  input  logic        mem_ready,

  // command from usb_clk, held while the request is high
  input  logic        stream_request,
  input  logic [23:0] stream_first,
  input  logic [23:0] stream_count,
  output logic        stream_busy,

  // controller read port
  output logic        rd_request,
  output logic [19:0] rd_burst,
  output logic [7:0]  rd_mask,
  input  logic        rd_accept,
  input  logic        rd_valid,
  input  logic [31:0] rd_data,

  // usb side of the stream FIFO
  input  logic        usb_clk,
  input  logic        usb_rst_n,
  input  logic        stream_pop,
  output logic [31:0] stream_data,
  output logic        stream_valid
);

  localparam int RESERVE_BITS = AW + 1;
  localparam int STAGE_CYCLES = 4;
  localparam logic [RESERVE_BITS-1:0] BATCH_WORDS = RESERVE_BITS'(8 * BATCH_BURSTS);

  logic                    request_seen;
  logic                    request_live;
  logic                    usb_cleared;
  logic [2:0]              stage_count;
  logic                    take;
  logic [20:0]             bursts_left;
  logic [3:0]              batch_left;
  logic [2:0]              skip_words;
  logic [23:0]             keep_words;
  logic [19:0]             first_burst, last_burst;
  logic [2:0]              first_low, last_low;
  logic [RESERVE_BITS-1:0] reserved;
  logic [RESERVE_BITS-1:0] room;
  logic [AW:0]             stream_level;
  logic                    landing_valid;
  logic                    landing_keep;
  logic [31:0]             landing_data;
  logic                    stream_write;
  logic                    stream_full;
  logic                    fifo_valid;
  logic                    fifo_read_cleared;

  dlrx_sync u_request_sync (
    .clk(sdram_clk), .rst_n(sdram_rst_n), .d(stream_request), .q(request_seen)
  );

  // Words of the FIFO not yet taken or promised to a burst in flight
  assign room = RESERVE_BITS'(STREAM_DEPTH) - RESERVE_BITS'(stream_level) - reserved;

  // A usb reset counts as the request gone. The write side's clear is the
  // synchronized usb reset state.
  assign request_live = request_seen && !usb_cleared;
  assign take         = request_live && !stream_busy && mem_ready;

  // Fetch bursts in batches, each only when the FIFO has room for all of it
  always_ff @(posedge sdram_clk or negedge sdram_rst_n) begin
    if (!sdram_rst_n) begin
      stream_busy <= 1'b0;
      stage_count <= '0;
      bursts_left <= '0;
      batch_left  <= '0;
      skip_words  <= '0;
      keep_words  <= '0;
      reserved    <= '0;
      rd_request  <= 1'b0;
      rd_burst    <= '0;
      first_burst <= '0;
      last_burst  <= '0;
      first_low   <= '0;
      last_low    <= '0;
    end else begin
      reserved <= reserved + (rd_accept ? RESERVE_BITS'(8) : '0) - RESERVE_BITS'(landing_valid);

      // Take a command, and start no burst until the synchronized usb reset
      // state has caught up with the range. A usb reset can split the range
      // while the engine loads it, and the range is then dropped below.
      if (take) begin
        stream_busy <= 1'b1;
        stage_count <= 3'(STAGE_CYCLES);
        rd_burst    <= stream_first[22:3];
        batch_left  <= '0;
        skip_words  <= stream_first[2:0];
        keep_words  <= stream_count;
        {first_burst, first_low} <= stream_first[22:0];
        {last_burst, last_low}   <= 23'(stream_first + stream_count - 24'd1);
        bursts_left <= stream_count == '0 ? '0 : 21'((25'(stream_first[2:0]) + 25'(stream_count) + 25'd7) >> 3);
      end else if (stage_count != '0) begin
        stage_count <= stage_count - 1'b1;
      end

      // Stop fetching when the request drops early, and drop what lands
      if (stream_busy && !request_live) begin
        bursts_left <= '0;
        batch_left  <= '0;
        keep_words  <= '0;
      end else if (stream_busy) begin
        if (rd_request && rd_accept) begin
          rd_burst    <= rd_burst + 1'b1;
          bursts_left <= bursts_left - 1'b1;
          batch_left  <= batch_left - 1'b1;
        end else if (stage_count == '0 && batch_left == '0 && bursts_left != '0 && room >= BATCH_WORDS) begin
          batch_left <= 4'(BATCH_BURSTS);
        end
      end

      // Hold each request until it is accepted, then show the next burst
      if (rd_request && rd_accept) begin
        rd_request <= request_live && batch_left > 4'd1 && bursts_left > 21'd1;
      end else if (!rd_request) begin
        rd_request <= stream_busy && request_live && batch_left != '0 && bursts_left != '0;
      end

      // land the words, skipping those before the first word
      if (rd_valid) begin
        if (skip_words != '0)      skip_words <= skip_words - 1'b1;
        else if (keep_words != '0) keep_words <= keep_words - 1'b1;
      end

      // Free the engine once the request is gone and nothing is in flight
      if (stream_busy && !request_live && !rd_request && reserved == '0 && !landing_valid)
        stream_busy <= 1'b0;
    end
  end

  // One register stage between the controller and the FIFO
  assign landing_keep = skip_words == '0 && keep_words != '0;

  always_ff @(posedge sdram_clk or negedge sdram_rst_n) begin
    if (!sdram_rst_n) begin
      landing_valid <= 1'b0;
      stream_write  <= 1'b0;
      landing_data  <= '0;
    end else begin
      landing_valid <= rd_valid;
      stream_write  <= rd_valid && landing_keep;
      landing_data  <= rd_data;
    end
  end

  // Show no word once the read side has seen an sdram reset.
  dlrx_async_fifo #(.DEPTH(STREAM_DEPTH), .WIDTH(32)) u_stream_fifo (
    .write_clk        (sdram_clk),
    .write_rst_n      (sdram_rst_n),
    .write_peer_rst_n (usb_rst_n),
    .write_cleared    (usb_cleared),
    .write_enable     (stream_write),
    .write_data       (landing_data),
    .write_full       (stream_full),
    .write_level      (stream_level),
    .read_clk         (usb_clk),
    .read_rst_n       (usb_rst_n),
    .read_peer_rst_n  (sdram_rst_n),
    .read_cleared     (fifo_read_cleared),
    .read_enable      (stream_pop),
    .read_data        (stream_data),
    .read_valid       (fifo_valid)
  );

  assign stream_valid = fifo_valid && !fifo_read_cleared;

  // words of the burst inside the range, so that no read reaches a word
  // outside it
  assign rd_mask = (rd_burst == first_burst ? 8'hFF << first_low : 8'hFF)
                 & (rd_burst == last_burst ? 8'hFF >> (3'd7 - last_low) : 8'hFF);

  // The reservation keeps every write inside the FIFO. A first word at or
  // past the end comes only with a count of zero.
  logic unused;
  assign unused = ^{stream_full, stream_first[23]};

endmodule
