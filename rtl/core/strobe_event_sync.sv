// Event count crossing

// The source keeps a Gray-coded event count that only the power-on reset
// clears. The destination follows the count while it is in reset and counts
// from the value at release, so a reset on either side never makes a false
// event, and events closer than a destination cycle are still counted.
// Events that fall while the destination is in reset are not counted.
module strobe_event_sync #(
  parameter int WIDTH = 4
) (
  input  logic src_clk,
  input  logic src_por_n,
  input  logic src_event,

  input  logic dst_clk,
  input  logic dst_rst_n,
  input  logic dst_hold,
  output logic dst_event
);

  function automatic logic [WIDTH-1:0] to_gray(input logic [WIDTH-1:0] b);
    return b ^ (b >> 1);
  endfunction

  function automatic logic [WIDTH-1:0] from_gray(input logic [WIDTH-1:0] g);
    logic [WIDTH-1:0] b;
    // each bit is the parity of those above it, as a tree rather than a chain
    for (int i = 0; i < WIDTH; i++) b[i] = ^(g >> i);
    return b;
  endfunction

  logic [WIDTH-1:0] src_count;
  logic [WIDTH-1:0] src_gray;
  logic [WIDTH-1:0] dst_gray;
  logic [WIDTH-1:0] dst_seen;
  logic             dst_armed;
  logic             dst_pending;

  // count events at the source
  // An lvds reset clears the event flag between two edges. The count takes it
  // through one flop of its own, so that reset can drop an event but never
  // step some bits of the count and not others.
  logic src_event_held;

  always_ff @(posedge src_clk or negedge src_por_n) begin
    if (!src_por_n) begin
      src_event_held <= 1'b0;
      src_count      <= '0;
      src_gray       <= '0;
    end else begin
      src_event_held <= src_event;
      if (src_event_held) begin
        src_count <= src_count + 1'b1;
        src_gray  <= to_gray(src_count + 1'b1);
      end
    end
  end

  // follow the count through reset
  dlrx_sync #(.WIDTH(WIDTH)) u_gray_sync (
    .clk(dst_clk), .rst_n(1'b1), .d(src_gray), .q(dst_gray)
  );

  assign dst_pending = from_gray(dst_gray) != dst_seen;

  always_ff @(posedge dst_clk) begin
    if (!dst_armed)                    dst_seen <= from_gray(dst_gray);
    else if (dst_pending && !dst_hold) dst_seen <= dst_seen + 1'b1;
  end

  // emit one event a cycle
  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      dst_armed <= 1'b0;
      dst_event <= 1'b0;
    end else begin
      dst_armed <= 1'b1;
      dst_event <= dst_armed && dst_pending && !dst_hold;
    end
  end

endmodule
