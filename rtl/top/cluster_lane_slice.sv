module cluster_lane_slice #(
  parameter int LANE_INDEX = 0
) (
  input  logic        clk,
  input  logic        reset,

  input  logic        bus_valid,
  input  logic [3:0]  bus_lane,
  input  logic [9:0]  bus_offset,
  input  logic        bus_write,
  input  logic [31:0] bus_wdata,
  input  logic [3:0]  bus_strb,
  output logic        response_valid,
  output logic        response_error,
  output logic [31:0] response_rdata,

  output logic        hist_en,
  output logic [5:0]  hist_index,
  output logic        clear_start,
  input  logic        clearing,
  output logic        bin_request,
  input  logic        bin_done,
  input  logic [31:0] bin_rdata,

  input  logic        ffe_valid,
  output logic        tile_ffe_valid,
  output logic        tile_clk_en,
  output logic        cfg_lms_freeze,
  output logic [2:0]  cfg_lms_step,
  output logic        cfg_coef_load,
  output logic [7:0]  cfg_h1,
  output logic [7:0]  cfg_pre,
  output logic [23:0] cfg_thr,
  output logic        cfg_event_clear,
  input  logic [7:0]  sts_h1,
  input  logic [7:0]  sts_pre,
  input  logic [23:0] sts_thr,
  input  logic [31:0] sts_events
);

  localparam logic [9:0] CTRL        = 10'h000;
  localparam logic [9:0] COMMAND     = 10'h001;
  localparam logic [9:0] COEF_LOAD   = 10'h002;
  localparam logic [9:0] THR_LOAD    = 10'h003;
  localparam logic [9:0] COEF_STATUS = 10'h004;
  localparam logic [9:0] THR_STATUS  = 10'h005;
  localparam logic [9:0] EVENTS      = 10'h006;
  localparam logic [9:0] HIST_CTRL   = 10'h007;
  localparam logic [9:0] LANE_STATUS = 10'h008;

  // status capture
  logic [7:0]  status_h1;
  logic [7:0]  status_pre;
  logic [23:0] status_thr;
  logic [31:0] status_events;

  always_ff @(posedge clk) begin
    status_h1     <= sts_h1;
    status_pre    <= sts_pre;
    status_thr    <= sts_thr;
    status_events <= sts_events;
  end

  // decode
  logic lane_en;
  logic draining;
  logic selected;
  logic bin_access;
  logic register_access;

  assign selected        = bus_valid && bus_lane == 4'(LANE_INDEX);
  assign bin_access      = selected && bus_offset[9:8] == 2'b01;
  assign register_access = selected && !bin_access;

  logic        mapped;
  logic        read_only;
  logic [31:0] read_data;

  always_comb begin
    mapped    = 1'b1;
    read_only = 1'b0;
    read_data = '0;
    case (bus_offset)
      CTRL:        read_data = {25'd0, cfg_lms_step, 2'd0, cfg_lms_freeze, lane_en};
      COMMAND:     read_data = '0;
      COEF_LOAD:   read_data = {16'd0, cfg_pre, cfg_h1};
      THR_LOAD:    read_data = {8'd0, cfg_thr};
      COEF_STATUS: begin
        read_only = 1'b1;
        read_data = {16'd0, status_pre, status_h1};
      end
      THR_STATUS: begin
        read_only = 1'b1;
        read_data = {8'd0, status_thr};
      end
      EVENTS: begin
        read_only = 1'b1;
        read_data = status_events;
      end
      HIST_CTRL:   read_data = {15'd0, clear_start || clearing, 7'd0, hist_en, 2'd0, hist_index};
      LANE_STATUS: begin
        read_only = 1'b1;
        read_data = {30'd0, draining, tile_clk_en};
      end
      default:     mapped = 1'b0;
    endcase
  end

  logic register_error;
  logic register_write;

  assign register_error = !mapped || (bus_write && read_only);
  assign register_write = register_access && bus_write && !register_error;

  logic [3:0] byte_write;

  assign byte_write = register_write ? bus_strb : 4'b0000;

  logic unused_wdata;

  assign unused_wdata = ^bus_wdata[31:24];

  // configuration registers
  logic next_lane_en;

  assign next_lane_en = (bus_offset == CTRL && byte_write[0]) ? bus_wdata[0] : lane_en;

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_en        <= 1'b1;
      cfg_lms_freeze <= 1'b1;
      cfg_lms_step   <= 3'd4;
      cfg_h1         <= 8'h00;
      cfg_pre        <= 8'h00;
      cfg_thr        <= 24'h3000D0;
      hist_index     <= '0;
      hist_en        <= 1'b0;
    end else begin
      lane_en <= next_lane_en;
      if (bus_offset == CTRL && byte_write[0]) begin
        cfg_lms_freeze <= bus_wdata[1];
        cfg_lms_step   <= bus_wdata[6:4];
      end
      if (bus_offset == COEF_LOAD && byte_write[0]) cfg_h1 <= bus_wdata[7:0];
      if (bus_offset == COEF_LOAD && byte_write[1]) cfg_pre <= bus_wdata[15:8];
      if (bus_offset == THR_LOAD && byte_write[0]) cfg_thr[7:0] <= bus_wdata[7:0];
      if (bus_offset == THR_LOAD && byte_write[1]) cfg_thr[15:8] <= bus_wdata[15:8];
      if (bus_offset == THR_LOAD && byte_write[2]) cfg_thr[23:16] <= bus_wdata[23:16];
      if (bus_offset == HIST_CTRL && byte_write[0]) hist_index <= bus_wdata[5:0];
      if (bus_offset == HIST_CTRL && byte_write[1]) hist_en <= bus_wdata[8];
    end
  end

  // command pulses
  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_coef_load   <= 1'b0;
      cfg_event_clear <= 1'b0;
      clear_start     <= 1'b0;
    end else begin
      cfg_coef_load   <= (bus_offset == COMMAND && byte_write[0]) && bus_wdata[0];
      cfg_event_clear <= (bus_offset == COMMAND && byte_write[0]) && bus_wdata[1];
      clear_start     <= (bus_offset == COMMAND && byte_write[0]) && bus_wdata[2];
    end
  end

  // The valid path closes as soon as lane_en is cleared. The clock runs 8 more cycles so the
  // last beat reaches the output and its LMS update lands before the gate closes.
  logic [2:0] drain_count;

  assign tile_ffe_valid = ffe_valid && lane_en;

  always_ff @(posedge clk) begin
    if (reset) begin
      tile_clk_en <= 1'b1;
      draining    <= 1'b0;
      drain_count <= '0;
    end else if (next_lane_en) begin
      tile_clk_en <= 1'b1;
      draining    <= 1'b0;
    end else if (lane_en) begin
      draining    <= 1'b1;
      drain_count <= '0;
    end else if (draining) begin
      drain_count <= drain_count + 3'd1;
      if (drain_count == 3'd7) begin
        draining    <= 1'b0;
        tile_clk_en <= 1'b0;
      end
    end
  end

  // histogram bin access, answered when the engine has served it
  always_ff @(posedge clk) begin
    if (reset) begin
      bin_request <= 1'b0;
    end else if (bin_access) begin
      bin_request <= 1'b1;
    end else if (bin_done) begin
      bin_request <= 1'b0;
    end
  end

  // response, all zero when idle so the chain can OR it
  always_comb begin
    response_valid = register_access || bin_done;
    response_error = register_access && register_error;
    response_rdata = '0;
    if (register_access && !bus_write && !register_error) begin
      response_rdata = read_data;
    end else if (bin_done && !bus_write) begin
      response_rdata = bin_rdata;
    end
  end

endmodule
