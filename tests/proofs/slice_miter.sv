// Miter of the lane slice against its copy with one change; every output is compared in every
// cycle.
module slice_miter (
  input  logic        clk,
  input  logic        reset,
  input  logic        bus_valid,
  input  logic [3:0]  bus_lane,
  input  logic [9:0]  bus_offset,
  input  logic        bus_write,
  input  logic [31:0] bus_wdata,
  input  logic [3:0]  bus_strb,
  input  logic        clearing,
  input  logic        bin_done,
  input  logic [31:0] bin_rdata,
  input  logic        ffe_valid,
  input  logic [7:0]  sts_h1,
  input  logic [7:0]  sts_pre,
  input  logic [23:0] sts_thr,
  input  logic [31:0] sts_events,
  output logic        differ
);

  // response (34 bits), histogram controls (9), tile controls (2), configuration (46)
  logic [90:0] outputs_a, outputs_b;

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    logic        response_valid, response_error;
    logic [31:0] response_rdata;
    logic        hist_en, clear_start, bin_request;
    logic [5:0]  hist_index;
    logic        tile_ffe_valid, tile_clk_en;
    logic        cfg_lms_freeze, cfg_coef_load, cfg_event_clear;
    logic [2:0]  cfg_lms_step;
    logic [7:0]  cfg_h1, cfg_pre;
    logic [23:0] cfg_thr;
    logic [90:0] outputs;
    logic [76:0] state_o;

    if (copy == 0) begin : g_a
      cluster_lane_slice_a u_slice (.*);
    end else begin : g_b
      cluster_lane_slice_b u_slice (.*);
    end

    assign outputs = {response_valid, response_error, response_rdata,
                      hist_en, hist_index, clear_start, bin_request,
                      tile_ffe_valid, tile_clk_en,
                      cfg_lms_freeze, cfg_lms_step, cfg_coef_load, cfg_h1, cfg_pre, cfg_thr,
                      cfg_event_clear};
  end

  assign outputs_a = g_copy[0].outputs;
  assign outputs_b = g_copy[1].outputs;
  // the copies' registers are compared as well, which makes the property inductive
  assign differ = outputs_a != outputs_b || g_copy[0].state_o != g_copy[1].state_o;

endmodule
