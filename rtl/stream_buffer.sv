// Two-entry output buffer

module stream_buffer #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             flush,
  input  logic             drop_waiting,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             ready,
  output logic             valid,
  output logic [WIDTH-1:0] data,
  output logic [1:0]       count
);

  logic             skid_valid_q;
  logic [WIDTH-1:0] skid_q;
  logic             waiting;
  logic             head_free;
  logic             head_load;
  logic             skid_load;

  // Drop the entry behind the head on request; the head stays offered
  assign waiting = skid_valid_q & ~drop_waiting;

  // Free the head when it hands over
  assign head_free = ~valid | ready;
  assign head_load = head_free & (waiting | push);
  assign skid_load = push & ~(head_free & ~waiting);
  assign count = {1'b0, valid} + {1'b0, skid_valid_q};

  // Track occupancy
  always_ff @(posedge clk) begin
    if (reset | flush) begin
      valid <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      valid <= ~head_free | waiting | push;
      skid_valid_q <= skid_load | (waiting & ~head_free);
    end
  end

  // Move data toward the head
  always_ff @(posedge clk) begin
    if (head_load) begin
      data <= waiting ? skid_q : push_data;
    end
    if (skid_load) begin
      skid_q <= push_data;
    end
  end

endmodule
