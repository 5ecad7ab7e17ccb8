module dfe_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clk_en,

  input  logic [511:0] ffe_data,
  input  logic         ffe_valid,
  output logic [127:0] fec_symbols,
  output logic         fec_valid,

  input  logic         cfg_lms_freeze,
  input  logic [2:0]   cfg_lms_step,
  input  logic         cfg_coef_load,
  input  logic [7:0]   cfg_h1,
  input  logic [7:0]   cfg_pre,
  input  logic [23:0]  cfg_thr,
  input  logic         cfg_event_clear,

  output logic [7:0]   sts_h1,
  output logic [7:0]   sts_pre,
  output logic [23:0]  sts_thr,
  output logic [31:0]  sts_events,

  input  logic         scan_en,
  input  logic         scan_in,
  output logic         scan_out
);

  // body: lane units

endmodule
