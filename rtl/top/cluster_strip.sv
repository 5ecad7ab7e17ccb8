module cluster_strip #(
  parameter int LANE_INDEX = 0
) (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         group_reset,

  input  logic         bus_valid_in,
  input  logic [3:0]   bus_lane_in,
  input  logic [9:0]   bus_offset_in,
  input  logic         bus_write_in,
  input  logic [31:0]  bus_wdata_in,
  input  logic [3:0]   bus_strb_in,
  output logic         bus_valid_out,
  output logic [3:0]   bus_lane_out,
  output logic [9:0]   bus_offset_out,
  output logic         bus_write_out,
  output logic [31:0]  bus_wdata_out,
  output logic [3:0]   bus_strb_out,

  input  logic         response_valid_in,
  input  logic         response_error_in,
  input  logic [31:0]  response_rdata_in,
  output logic         response_valid_out,
  output logic         response_error_out,
  output logic [31:0]  response_rdata_out,

  input  logic [511:0] ffe_data,
  input  logic         ffe_valid,

  output logic         tile_rst_n,
  output logic         tile_clk_en,
  output logic         tile_ffe_valid,
  output logic         cfg_lms_freeze,
  output logic [2:0]   cfg_lms_step,
  output logic         cfg_coef_load,
  output logic [7:0]   cfg_h1,
  output logic [7:0]   cfg_pre,
  output logic [23:0]  cfg_thr,
  output logic         cfg_event_clear,
  input  logic [7:0]   sts_h1,
  input  logic [7:0]   sts_pre,
  input  logic [23:0]  sts_thr,
  input  logic [31:0]  sts_events
);

  // last reset tree stage, one copy for the strip and one for the tile
  logic lane_reset;

  always_ff @(posedge clk) begin
    lane_reset <= group_reset;
    tile_rst_n <= !group_reset;
  end

  // register bus stage, eastwards
  always_ff @(posedge clk) begin
    if (lane_reset) begin
      bus_valid_out <= 1'b0;
    end else begin
      bus_valid_out <= bus_valid_in;
    end
  end

  always_ff @(posedge clk) begin
    bus_lane_out   <= bus_lane_in;
    bus_offset_out <= bus_offset_in;
    bus_write_out  <= bus_write_in;
    bus_wdata_out  <= bus_wdata_in;
    bus_strb_out   <= bus_strb_in;
  end

  // register slice
  logic        slice_valid;
  logic        slice_error;
  logic [31:0] slice_rdata;
  logic        hist_en;
  logic [5:0]  hist_index;
  logic        clear_start;
  logic        clearing;
  logic        bin_request;
  logic        bin_done;
  logic [31:0] bin_rdata;

  cluster_lane_slice #(.LANE_INDEX(LANE_INDEX)) u_slice (
    .clk            (clk),
    .reset          (lane_reset),
    .bus_valid      (bus_valid_out),
    .bus_lane       (bus_lane_out),
    .bus_offset     (bus_offset_out),
    .bus_write      (bus_write_out),
    .bus_wdata      (bus_wdata_out),
    .bus_strb       (bus_strb_out),
    .response_valid (slice_valid),
    .response_error (slice_error),
    .response_rdata (slice_rdata),
    .hist_en        (hist_en),
    .hist_index     (hist_index),
    .clear_start    (clear_start),
    .clearing       (clearing),
    .bin_request    (bin_request),
    .bin_done       (bin_done),
    .bin_rdata      (bin_rdata),
    .ffe_valid      (ffe_valid),
    .tile_ffe_valid (tile_ffe_valid),
    .tile_clk_en    (tile_clk_en),
    .cfg_lms_freeze (cfg_lms_freeze),
    .cfg_lms_step   (cfg_lms_step),
    .cfg_coef_load  (cfg_coef_load),
    .cfg_h1         (cfg_h1),
    .cfg_pre        (cfg_pre),
    .cfg_thr        (cfg_thr),
    .cfg_event_clear(cfg_event_clear),
    .sts_h1         (sts_h1),
    .sts_pre        (sts_pre),
    .sts_thr        (sts_thr),
    .sts_events     (sts_events)
  );

  // histogram engine
  // With one access outstanding, the bus stage holds the bin access payload until it is answered.
  cluster_hist_engine u_hist (
    .clk        (clk),
    .reset      (lane_reset),
    .scan_en    (scan_en),
    .ffe_data   (ffe_data),
    .ffe_valid  (ffe_valid),
    .hist_en    (hist_en),
    .hist_index (hist_index),
    .clear_start(clear_start),
    .clearing   (clearing),
    .bin_request(bin_request),
    .bin_write  (bus_write_out),
    .bin_index  (bus_offset_out[7:0]),
    .bin_wdata  (bus_wdata_out),
    .bin_strb   (bus_strb_out),
    .bin_done   (bin_done),
    .bin_rdata  (bin_rdata)
  );

  // response stage, westwards
  always_ff @(posedge clk) begin
    if (lane_reset) begin
      response_valid_out <= 1'b0;
      response_error_out <= 1'b0;
      response_rdata_out <= '0;
    end else begin
      response_valid_out <= response_valid_in || slice_valid;
      response_error_out <= response_error_in || slice_error;
      response_rdata_out <= response_rdata_in | slice_rdata;
    end
  end

endmodule
