module dfe_cluster #(
  parameter int LANES = cluster_config_pkg::LANES
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   pclk,
  input  logic                   presetn,

  input  logic [15:0]            apb_paddr,
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [31:0]            apb_pwdata,
  input  logic [3:0]             apb_pstrb,
  input  logic [2:0]             apb_pprot,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,

  input  logic [512*LANES-1:0]   ffe_data,
  input  logic [LANES-1:0]       ffe_valid,
  output logic [128*LANES-1:0]   fec_symbols,
  output logic [LANES-1:0]       fec_valid,

  input  logic                   scan_en,
  input  logic [LANES:0]         scan_in,
  output logic [LANES:0]         scan_out
);

  localparam int GROUPS = (LANES + 3) / 4;

  // west block
  logic        tree_reset;
  logic        bus_valid    [LANES+1];
  logic [3:0]  bus_lane     [LANES+1];
  logic [9:0]  bus_offset   [LANES+1];
  logic        bus_write    [LANES+1];
  logic [31:0] bus_wdata    [LANES+1];
  logic [3:0]  bus_strb     [LANES+1];
  logic        response_valid [LANES+1];
  logic        response_error [LANES+1];
  logic [31:0] response_rdata [LANES+1];

  cluster_west #(.LANES(LANES)) u_west (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_pstrb     (apb_pstrb),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .tree_reset    (tree_reset),
    .bus_valid     (bus_valid[0]),
    .bus_lane      (bus_lane[0]),
    .bus_offset    (bus_offset[0]),
    .bus_write     (bus_write[0]),
    .bus_wdata     (bus_wdata[0]),
    .bus_strb      (bus_strb[0]),
    .response_valid(response_valid[0]),
    .response_error(response_error[0]),
    .response_rdata(response_rdata[0])
  );

  // second reset tree stage, one register per group of four lanes
  logic [GROUPS-1:0] group_reset;

  for (genvar g = 0; g < GROUPS; g++) begin : g_reset_group
    always_ff @(posedge clk) begin
      group_reset[g] <= tree_reset;
    end
  end

  // the east end of the response chain
  assign response_valid[LANES] = 1'b0;
  assign response_error[LANES] = 1'b0;
  assign response_rdata[LANES] = '0;

  // lane strips and tiles
  logic [LANES-1:0] tile_scan_out;

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    logic        tile_rst_n;
    logic        tile_clk_en;
    logic        tile_ffe_valid;
    logic        cfg_lms_freeze;
    logic [2:0]  cfg_lms_step;
    logic        cfg_coef_load;
    logic [7:0]  cfg_h1;
    logic [7:0]  cfg_pre;
    logic [23:0] cfg_thr;
    logic        cfg_event_clear;
    logic [7:0]  sts_h1;
    logic [7:0]  sts_pre;
    logic [23:0] sts_thr;
    logic [31:0] sts_events;

    cluster_strip #(.LANE_INDEX(j)) u_strip (
      .clk               (clk),
      .scan_en           (scan_en),
      .group_reset       (group_reset[j/4]),
      .bus_valid_in      (bus_valid[j]),
      .bus_lane_in       (bus_lane[j]),
      .bus_offset_in     (bus_offset[j]),
      .bus_write_in      (bus_write[j]),
      .bus_wdata_in      (bus_wdata[j]),
      .bus_strb_in       (bus_strb[j]),
      .bus_valid_out     (bus_valid[j+1]),
      .bus_lane_out      (bus_lane[j+1]),
      .bus_offset_out    (bus_offset[j+1]),
      .bus_write_out     (bus_write[j+1]),
      .bus_wdata_out     (bus_wdata[j+1]),
      .bus_strb_out      (bus_strb[j+1]),
      .response_valid_in (response_valid[j+1]),
      .response_error_in (response_error[j+1]),
      .response_rdata_in (response_rdata[j+1]),
      .response_valid_out(response_valid[j]),
      .response_error_out(response_error[j]),
      .response_rdata_out(response_rdata[j]),
      .ffe_data          (ffe_data[512*j +: 512]),
      .ffe_valid         (ffe_valid[j]),
      .tile_rst_n        (tile_rst_n),
      .tile_clk_en       (tile_clk_en),
      .tile_ffe_valid    (tile_ffe_valid),
      .cfg_lms_freeze    (cfg_lms_freeze),
      .cfg_lms_step      (cfg_lms_step),
      .cfg_coef_load     (cfg_coef_load),
      .cfg_h1            (cfg_h1),
      .cfg_pre           (cfg_pre),
      .cfg_thr           (cfg_thr),
      .cfg_event_clear   (cfg_event_clear),
      .sts_h1            (sts_h1),
      .sts_pre           (sts_pre),
      .sts_thr           (sts_thr),
      .sts_events        (sts_events)
    );

    dfe_lane u_lane (
      .clk            (clk),
      .rst_n          (tile_rst_n),
      .clk_en         (tile_clk_en),
      .ffe_data       (ffe_data[512*j +: 512]),
      .ffe_valid      (tile_ffe_valid),
      .fec_symbols    (fec_symbols[128*j +: 128]),
      .fec_valid      (fec_valid[j]),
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
      .sts_events     (sts_events),
      .scan_en        (scan_en),
      .scan_in        (scan_in[j]),
      .scan_out       (tile_scan_out[j])
    );
  end

  // scan chains are stitched in layout
  assign scan_out = '0;

  logic unused_signals;

  assign unused_signals = ^{apb_pprot, scan_in[LANES], tile_scan_out, bus_valid[LANES], bus_lane[LANES],
                           bus_offset[LANES], bus_write[LANES], bus_wdata[LANES], bus_strb[LANES]};

endmodule
