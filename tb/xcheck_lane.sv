`timescale 1ns/1ps

module xcheck_lane;

  localparam int RESET_CYCLES = 4;
  localparam int STOPPED_CYCLES = 64;
  localparam int IDLE_CYCLES = 128;
  localparam int TRAFFIC_CYCLES = 256;

  real period_ns = 1.2047;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         clk_en;
  logic [511:0] ffe_data;
  logic         ffe_valid;
  logic [127:0] fec_symbols;
  logic         fec_valid;
  logic         cfg_lms_freeze;
  logic [2:0]   cfg_lms_step;
  logic         cfg_coef_load;
  logic [7:0]   cfg_h1;
  logic [7:0]   cfg_pre;
  logic [23:0]  cfg_thr;
  logic         cfg_event_clear;
  logic [7:0]   sts_h1;
  logic [7:0]   sts_pre;
  logic [23:0]  sts_thr;
  logic [31:0]  sts_events;
  logic         scan_out;

  dfe_lane dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .clk_en         (clk_en),
    .ffe_data       (ffe_data),
    .ffe_valid      (ffe_valid),
    .fec_symbols    (fec_symbols),
    .fec_valid      (fec_valid),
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
    .scan_en        (1'b0),
    .scan_in        (1'b0),
    .scan_out       (scan_out)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // outputs sampled on the falling edge, inputs changed after it
  int unknown_control = 0;
  int unknown_status = 0;
  int valid_beats = 0;
  int checked = 0;
  bit checking = 1'b0;

  always @(negedge clk) begin
    if (checking) begin
      checked++;
      if ($isunknown(fec_valid)) begin
        if (unknown_control < 8) begin
          $display("X on fec_valid at cycle %0d after reset", checked);
        end
        unknown_control++;
      end else begin
        valid_beats += fec_valid;
      end
      if ($isunknown({fec_symbols, sts_h1, sts_pre, sts_thr, sts_events})) begin
        if (unknown_status < 8) begin
          $display("X on fec_symbols or sts_ at cycle %0d after reset", checked);
        end
        unknown_status++;
      end
    end
  end

  task automatic next_cycle();
    @(negedge clk);
    #(period_ns / 4.0);
  endtask

  function automatic logic [511:0] random_beat();
    logic [511:0] beat;
    for (int word = 0; word < 16; word++) begin
      beat[32 * word +: 32] = $urandom;
    end
    return beat;
  endfunction

  // reset with the lane clock stopped, as the top does after a drain
  initial begin
    rst_n = 1'b0;
    clk_en = 1'b0;
    ffe_data = '0;
    ffe_valid = 1'b0;
    cfg_lms_freeze = 1'b0;
    cfg_lms_step = 3'd4;
    cfg_coef_load = 1'b0;
    cfg_h1 = '0;
    cfg_pre = '0;
    cfg_thr = '0;
    cfg_event_clear = 1'b0;
    void'($urandom(1));

    repeat (RESET_CYCLES) @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    checking = 1'b1;

    repeat (STOPPED_CYCLES) next_cycle();
    clk_en = 1'b1;
    repeat (IDLE_CYCLES) next_cycle();

    for (int cycle = 0; cycle < TRAFFIC_CYCLES; cycle++) begin
      ffe_valid = $urandom_range(3) != 0;
      ffe_data = random_beat();
      next_cycle();
    end
    ffe_valid = 1'b0;
    repeat (8) next_cycle();

    $display("xcheck: %0d cycles after a %0d-cycle reset, %0d with X on fec_valid, %0d with X on fec_symbols or sts_, %0d valid beats out",
      checked, RESET_CYCLES, unknown_control, unknown_status, valid_beats);
    if (unknown_control != 0 || unknown_status != 0) begin
      $error("xcheck FAIL: outputs unknown after reset");
    end else begin
      $display("xcheck PASS");
    end
    $finish;
  end

endmodule
