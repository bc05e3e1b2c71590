// Prefetch walker and recent-line filter

module ftq_prefetch
  import ftb_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // Configuration
  input  logic        prefetch_enable,
  input  logic        filter_enable,
  input  logic [5:0]  distance,

  // Queue pointers
  input  logic [5:0]  head,
  input  logic [5:0]  fetch_pointer,
  input  logic [5:0]  enqueue_pointer,
  input  logic        redirect_apply,
  input  logic [5:0]  redirect_apply_index,

  // Prefetch copy
  output logic        read_enable,
  output logic [5:0]  read_index,
  input  logic [41:0] read_line,

  // L2 output
  output logic        l2_valid,
  output logic [41:0] l2_line_addr,
  input  logic        l2_ready,

  // Events
  output logic        event_prefetch,
  output logic        event_l2_line
);

  logic [5:0]  walk_q;
  logic [5:0]  distance_walk;
  logic [5:0]  distance_fetch;
  logic [5:0]  distance_index;
  logic        pull_back;
  logic [5:0]  walk;
  logic [5:0]  ahead;
  logic        inflight_q;
  logic [1:0]  buffered;
  logic [1:0]  pending;
  logic        handover;
  logic        room;
  logic        arrival;
  logic [7:0]  line_hit;
  logic        filter_hit;
  logic        send;
  logic [7:0]  filter_valid_q;
  logic [41:0] filter_line [8];
  logic [2:0]  filter_next_q;

  // Never walk behind fetch; both pointers lie between the head and the enqueue slot
  assign distance_walk = walk_q - head;
  assign distance_fetch = fetch_pointer - head;
  assign walk = (distance_walk < distance_fetch) ? fetch_pointer : walk_q;
  assign ahead = walk - fetch_pointer;

  // Take one slot a cycle within the run-ahead limit while the output has room
  assign handover = l2_valid & l2_ready;
  assign pending = buffered + {1'b0, inflight_q};
  assign room = (pending < 2'd2) | ((pending == 2'd2) & handover);
  assign read_enable = prefetch_enable & room & (walk != enqueue_pointer) & (ahead < distance) & ~redirect_apply;
  assign read_index = walk;

  // Pull the walker back to the slot after a redirect's slot, also when it stands at the fetch pointer
  assign distance_index = redirect_apply_index - head + 6'd1;
  assign pull_back = redirect_apply & ((distance_walk > distance_index) | (distance_fetch > distance_index));

  always_ff @(posedge clk) begin
    if (reset) begin
      walk_q <= 6'd0;
    end else if (pull_back) begin
      walk_q <= redirect_apply_index + 6'd1;
    end else begin
      walk_q <= walk + {5'd0, read_enable};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      inflight_q <= 1'b0;
    end else begin
      inflight_q <= read_enable;
    end
  end

  // Drop the read in flight on a redirect, and lines that the filter has seen
  assign arrival = inflight_q & ~redirect_apply;

  for (genvar f = 0; f < 8; f++) begin : g_filter
    logic fill;

    assign fill = send & (filter_next_q == 3'(f));
    assign line_hit[f] = filter_valid_q[f] & (filter_line[f] == read_line);

    gated_register #(
      .WIDTH (42)
    ) u_line (
      .clk     (clk),
      .enable  (fill),
      .scan_en (scan_en),
      .d       (read_line),
      .q       (filter_line[f])
    );
  end

  assign filter_hit = filter_enable & (|line_hit);
  assign send = arrival & ~filter_hit;

  // Replace the oldest filter line; a redirect empties the filter
  always_ff @(posedge clk) begin
    if (reset | redirect_apply) begin
      filter_valid_q <= 8'd0;
      filter_next_q <= 3'd0;
    end else if (send) begin
      filter_valid_q[filter_next_q] <= 1'b1;
      filter_next_q <= filter_next_q + 3'd1;
    end
  end

  // Keep the offered line across a redirect, but drop the one behind it, which can be of a discarded slot
  stream_buffer #(
    .WIDTH (42)
  ) u_output (
    .clk          (clk),
    .reset        (reset),
    .flush        (1'b0),
    .drop_waiting (redirect_apply),
    .push         (send),
    .push_data    (read_line),
    .ready        (l2_ready),
    .valid        (l2_valid),
    .data         (l2_line_addr),
    .count        (buffered)
  );

  // Events
  assign event_prefetch = read_enable;
  assign event_l2_line = handover;

endmodule
