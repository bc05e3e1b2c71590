// Main FTB banks, lookup and initialization sweep

module ftb_main
  import ftb_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  // L1 lookup
  input  logic        l1_valid,
  input  address_t    l1_start,

  // Write from the update unit
  input  logic        write_valid,
  input  logic [1:0]  write_bank,
  input  logic [7:0]  write_row,
  input  logic [1:0]  write_way,
  input  descriptor_t write_data,
  input  logic        write_allocate,

  output logic [3:0]  bank_busy,
  output logic        sweep_done,

  // Result after the bank mux
  output logic        ftb_hit,
  output logic [1:0]  ftb_way,
  output descriptor_t ftb_descriptor,
  output logic [1:0]  ftb_victim,
  output logic        ftb_displaced,

  output logic        event_ftb_hit
);

  logic [9:0]  set;
  logic [11:0] tag;
  logic        lookup;
  logic [3:0]  bank_write;
  logic        l2_displaced_q;
  logic        l3_displaced_q;
  logic [7:0]  sweep_row_q;
  logic [1:0]  l2_bank_q;
  logic [1:0]  l3_bank_q;
  logic        l2_lookup_q;
  logic        l3_lookup_q;
  logic        l4_lookup_q;

  logic        bank_hit_q [4];
  logic [1:0]  bank_way_q [4];
  descriptor_t bank_descriptor_q [4];
  logic [1:0]  bank_victim_q [4];

  // Hash the L1 start address
  assign set = set_index(l1_start);
  assign tag = start_tag(l1_start);
  assign lookup = l1_valid & sweep_done;

  // Banks
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic         write_here;
    logic         read_q;
    logic [11:0]  tag_q;
    logic [1:0]   round_robin_q;
    descriptor_t  read_data [4];
    logic [3:0]   way_hit;
    logic [3:0]   way_invalid;
    logic [1:0]   hit_way;
    logic [1:0]   lowest_invalid;

    assign bank_busy[b] = lookup & (set[1:0] == 2'(b));
    assign write_here = write_valid & (write_bank == 2'(b));
    assign bank_write[b] = write_here;

    // Ways; a write takes the bank and the lookup there reports a miss
    for (genvar w = 0; w < 4; w++) begin : g_way
      logic [63:0] word;

      sram_ftb u_sram (
        .clk        (clk),
        .enable     (~sweep_done | (bank_busy[b] & ~write_here) | (write_here & (write_way == 2'(w)))),
        .write      (~sweep_done | write_here),
        .address    (~sweep_done ? sweep_row_q : (write_here ? write_row : set[9:2])),
        .write_data (sweep_done ? write_data : 64'd0),
        .read_data  (word)
      );

      assign read_data[w] = word;
      assign way_hit[w] = read_data[w].valid & (read_data[w].tag == tag_q);
      assign way_invalid[w] = ~read_data[w].valid;
    end

    // Register the lookup's tag beside the bank
    always_ff @(posedge clk) begin
      if (reset) begin
        read_q <= 1'b0;
      end else begin
        read_q <= bank_busy[b] & ~write_here;
      end
    end

    always_ff @(posedge clk) begin
      if (bank_busy[b]) begin
        tag_q <= tag;
      end
    end

    // Take the lowest hit way and the lowest invalid way
    assign hit_way = way_hit[0] ? 2'd0 : (way_hit[1] ? 2'd1 : (way_hit[2] ? 2'd2 : 2'd3));
    assign lowest_invalid = way_invalid[0] ? 2'd0 : (way_invalid[1] ? 2'd1 : (way_invalid[2] ? 2'd2 : 2'd3));

    // Register the bank's result as the read data arrives
    always_ff @(posedge clk) begin
      bank_hit_q[b] <= read_q & (|way_hit);
      bank_way_q[b] <= hit_way;
      bank_descriptor_q[b] <= read_data[hit_way];
      bank_victim_q[b] <= (read_q & (|way_invalid)) ? lowest_invalid : round_robin_q;
    end

    // Advance the victim counter on every allocation into the bank
    always_ff @(posedge clk) begin
      if (reset) begin
        round_robin_q <= 2'd0;
      end else if (write_here & write_allocate) begin
        round_robin_q <= round_robin_q + 2'd1;
      end
    end
  end

  // Sweep every row with invalid words after reset
  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_row_q <= 8'd0;
      sweep_done <= 1'b0;
    end else if (~sweep_done) begin
      sweep_row_q <= sweep_row_q + 8'd1;
      sweep_done <= sweep_row_q == 8'hff;
    end
  end

  // Follow the lookup's bank to the mux
  always_ff @(posedge clk) begin
    if (reset) begin
      l2_lookup_q <= 1'b0;
      l3_lookup_q <= 1'b0;
      l4_lookup_q <= 1'b0;
    end else begin
      l2_lookup_q <= l1_valid;
      l3_lookup_q <= l2_lookup_q;
      l4_lookup_q <= l3_lookup_q;
    end
  end

  // Follow a lookup that a write displaced, for its update copy
  always_ff @(posedge clk) begin
    l2_bank_q <= set[1:0];
    l3_bank_q <= l2_bank_q;
    l2_displaced_q <= |(bank_busy & bank_write);
    l3_displaced_q <= l2_displaced_q;
  end

  // Bank mux
  always_ff @(posedge clk) begin
    ftb_hit <= bank_hit_q[l3_bank_q];
    ftb_way <= bank_way_q[l3_bank_q];
    ftb_descriptor <= bank_descriptor_q[l3_bank_q];
    ftb_victim <= bank_victim_q[l3_bank_q];
    ftb_displaced <= l3_displaced_q;
  end

  assign event_ftb_hit = l4_lookup_q & ftb_hit;

endmodule
