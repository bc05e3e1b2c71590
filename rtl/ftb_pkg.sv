// Fetch target buffer types and hashes

package ftb_pkg;

  // Exit types
  localparam logic [2:0] EXIT_FALL = 3'd0;
  localparam logic [2:0] EXIT_COND = 3'd1;
  localparam logic [2:0] EXIT_JUMP = 3'd2;
  localparam logic [2:0] EXIT_CALL = 3'd3;
  localparam logic [2:0] EXIT_RETURN = 3'd4;
  localparam logic [2:0] EXIT_INDIRECT = 3'd5;

  // Addresses travel as bits [47:1], so index 0 holds address bit 1
  typedef logic [46:0] address_t;

  // FTB descriptor, one SRAM word
  typedef struct packed {
    logic        valid;
    logic [11:0] tag;
    logic [3:0]  length;
    logic [2:0]  exit_type;
    logic [40:0] target;
    logic [1:0]  way_hint;
    logic        page_cross;
  } descriptor_t;

  // Micro-buffer entry contents
  typedef struct packed {
    logic [15:0] ptag;
    logic [3:0]  length;
    logic [2:0]  exit_type;
    logic [1:0]  counter;
    address_t    target;
    logic [15:0] taken_ptag;
    logic [15:0] fall_ptag;
  } micro_entry_t;

  // Block state carried from L1 to the check
  typedef struct packed {
    address_t    start;
    logic [5:0]  tag;
    logic        micro_hit;
    logic [3:0]  micro_length;
    logic [2:0]  micro_exit;
    logic [1:0]  micro_counter;
    address_t    micro_target;
    logic [3:0]  chain_length;
    address_t    chain_next;
    logic [4:0]  stack_ptr;
    address_t    stack_top;
  } block_t;

  // Partial tag of the micro-buffer
  function automatic logic [15:0] partial_tag(input address_t address);
    partial_tag = address[15:0] ^ address[31:16] ^ {1'b0, address[46:32]};
  endfunction

  // FTB set index
  function automatic logic [9:0] set_index(input address_t address);
    set_index = address[9:0] ^ address[19:10];
  endfunction

  // FTB start tag
  function automatic logic [11:0] start_tag(input address_t address);
    start_tag = address[21:10] ^ address[33:22] ^ address[45:34] ^ {11'b0, address[46]};
  endfunction

  // Length of a block that ends at the line end or after 32 bytes
  function automatic logic [3:0] default_length(input logic [4:0] offset);
    default_length = offset[4] ? ~offset[3:0] : 4'hf;
  endfunction

  // Check for a block that runs past its line
  function automatic logic crosses_line(input logic [4:0] offset, input logic [3:0] length);
    crosses_line = ({1'b0, offset} + {2'b0, length}) > 6'd31;
  endfunction

  // Address after the block; the line part only takes a carry
  function automatic address_t fall_through(input address_t start, input logic [3:0] length);
    logic [5:0] low;
    low = {1'b0, start[4:0]} + {2'b0, length} + 6'd1;
    fall_through = {start[46:5] + {41'b0, low[5]}, low[4:0]};
  endfunction

endpackage
