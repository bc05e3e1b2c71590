// Micro-buffer entry

module ftb_micro_entry
  import ftb_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         write,
  input  micro_entry_t write_data,
  input  logic [15:0]  key,
  input  logic [15:0]  write_key,
  input  logic [15:0]  return_ptag,
  output logic         valid,
  output logic         hit,
  output logic         write_match,
  output logic         is_call,
  output logic         is_return,
  output logic [15:0]  next_ptag,
  output micro_entry_t contents
);

  logic gated_clk;
  logic predict_taken;

  // Open the gate on a write and in reset
  clock_gate u_gate (
    .clk         (clk),
    .enable      (write | reset),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Store the entry
  always_ff @(posedge gated_clk) begin
    valid <= ~reset;
    contents <= write_data;
  end

  // Compare with the loop key and the write key
  assign hit = valid & (contents.ptag == key);
  assign write_match = valid & (contents.ptag == write_key);

  // Decode the exit
  assign is_call = contents.exit_type == EXIT_CALL;
  assign is_return = contents.exit_type == EXIT_RETURN;
  assign predict_taken = (contents.exit_type == EXIT_COND) ? contents.counter[1] : (contents.exit_type != EXIT_FALL);

  // Preselect the successor tag from the entry's own state and the stack top register
  assign next_ptag = is_return ? return_ptag : (predict_taken ? contents.taken_ptag : contents.fall_ptag);

endmodule
