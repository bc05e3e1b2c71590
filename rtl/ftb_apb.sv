// APB configuration and counters

module ftb_apb (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_reset,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        clk_core,
  input  logic        core_reset,
  input  logic        scan_en,
  input  logic        status_sweep_done,
  input  logic [5:0]  status_occupancy,
  input  logic        event_lookup,
  input  logic        event_micro_hit,
  input  logic        event_ftb_hit,
  input  logic        event_override,
  input  logic        event_redirect,
  input  logic        event_enqueue,
  input  logic        event_fetch,
  input  logic        event_prefetch,
  input  logic        event_l2_line,
  input  logic        event_commit,
  input  logic        event_ftb_write,
  input  logic        event_wb_forced,
  input  logic        event_micro_alloc,
  output logic        cfg_prefetch_enable,
  output logic        cfg_filter_enable,
  output logic [3:0]  cfg_wb_timeout,
  output logic [5:0]  cfg_pf_distance
);

  logic        request;
  logic [9:0]  hold_address;
  logic        hold_write;
  logic [31:0] hold_data;
  logic        hold_clear;
  logic        acknowledge;
  logic [31:0] response_data;
  logic        response_error;
  logic        reset_flag;

  // APB side in pclk
  ftb_apb_slave u_slave (
    .pclk           (pclk),
    .presetn        (presetn),
    .apb_reset      (apb_reset),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .request        (request),
    .hold_address   (hold_address),
    .hold_write     (hold_write),
    .hold_data      (hold_data),
    .hold_clear     (hold_clear),
    .acknowledge    (acknowledge),
    .response_data  (response_data),
    .response_error (response_error),
    .reset_flag     (reset_flag)
  );

  // Registers and counters in clk_core
  ftb_apb_core u_core (
    .clk_core            (clk_core),
    .core_reset          (core_reset),
    .scan_en             (scan_en),
    .request             (request),
    .hold_address        (hold_address),
    .hold_write          (hold_write),
    .hold_data           (hold_data),
    .hold_clear          (hold_clear),
    .acknowledge         (acknowledge),
    .response_data       (response_data),
    .response_error      (response_error),
    .reset_flag          (reset_flag),
    .status_sweep_done   (status_sweep_done),
    .status_occupancy    (status_occupancy),
    .event_lookup        (event_lookup),
    .event_micro_hit     (event_micro_hit),
    .event_ftb_hit       (event_ftb_hit),
    .event_override      (event_override),
    .event_redirect      (event_redirect),
    .event_enqueue       (event_enqueue),
    .event_fetch         (event_fetch),
    .event_prefetch      (event_prefetch),
    .event_l2_line       (event_l2_line),
    .event_commit        (event_commit),
    .event_ftb_write     (event_ftb_write),
    .event_wb_forced     (event_wb_forced),
    .event_micro_alloc   (event_micro_alloc),
    .cfg_prefetch_enable (cfg_prefetch_enable),
    .cfg_filter_enable   (cfg_filter_enable),
    .cfg_wb_timeout      (cfg_wb_timeout),
    .cfg_pf_distance     (cfg_pf_distance)
  );

endmodule
