// Event counter group

module ftb_apb_counters #(
  parameter int COUNT = 4
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic [COUNT-1:0]       events,
  input  logic [COUNT-1:0]       write_enable,
  input  logic [31:0]            write_data,
  output logic [COUNT-1:0][31:0] counts
);

  logic [COUNT-1:0] event_q;
  logic             group_enable;
  logic             gated_clk;

  // Register events
  always_ff @(posedge clk) begin
    if (reset) begin
      event_q <= '0;
    end else begin
      event_q <= events;
    end
  end

  // Gate the group clock
  assign group_enable = reset | (|event_q) | (|write_enable);

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (group_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Count, or load on a write
  // A write in the same cycle as an event wins, and that event is not counted.
  always_ff @(posedge gated_clk) begin
    for (int index = 0; index < COUNT; index++) begin
      if (reset) begin
        counts[index] <= '0;
      end else if (write_enable[index]) begin
        counts[index] <= write_data;
      end else if (event_q[index]) begin
        counts[index] <= counts[index] + 32'd1;
      end
    end
  end

endmodule
