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

  // root clock gate, also opened for reset and commands
  logic gated_clk;
  logic gate_enable;

  assign gate_enable = clk_en | ~rst_n | cfg_coef_load | cfg_event_clear;

  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (gate_enable),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // chain is stitched in layout
  assign scan_out = 1'b0;

  // threshold sets
  logic [3:0][2:0][7:0]      raw_set;
  logic [3:0][3:0][1:0][8:0] boundary_set;
  logic [3:0][3:0][2:0][8:0] branch_set;

  lane_thresholds u_thresholds (
    .clk         (gated_clk),
    .h1          (sts_h1),
    .pre         (sts_pre),
    .thr         (sts_thr),
    .raw_set     (raw_set),
    .boundary_set(boundary_set),
    .branch_set  (branch_set)
  );

  // input staging
  logic [7:0]   following_sample;
  logic [511:0] stage2_data;
  logic         stage2_valid;

  lane_input_stage u_input_stage (
    .clk             (gated_clk),
    .rst_n           (rst_n),
    .ffe_data        (ffe_data),
    .ffe_valid       (ffe_valid),
    .following_sample(following_sample),
    .stage2_data     (stage2_data),
    .stage2_valid    (stage2_valid)
  );

  // tentative slicer
  logic [63:0][7:0] stage3_samples;
  logic [63:0][1:0] stage3_pairs;
  logic             stage3_valid;

  lane_tentative_slicer u_tentative_slicer (
    .clk             (gated_clk),
    .rst_n           (rst_n),
    .samples         (stage2_data),
    .following_sample(following_sample),
    .valid_in        (stage2_valid),
    .raw_set         (raw_set),
    .boundary_set    (boundary_set),
    .samples_out     (stage3_samples),
    .pair_codes      (stage3_pairs),
    .valid_out       (stage3_valid)
  );

  // branch bank
  logic [63:0][3:0][1:0] stage4_decisions;
  logic [63:0][1:0]      stage4_pairs;
  logic [3:0][7:0]       lms_samples;
  logic                  stage4_valid;

  lane_branch_bank u_branch_bank (
    .clk           (gated_clk),
    .rst_n         (rst_n),
    .samples       (stage3_samples),
    .pair_codes    (stage3_pairs),
    .valid_in      (stage3_valid),
    .branch_set    (branch_set),
    .decisions     (stage4_decisions),
    .pair_codes_out(stage4_pairs),
    .lms_samples   (lms_samples),
    .valid_out     (stage4_valid)
  );

  // loop resolution
  logic [63:0] event_flags;
  logic        stage5_valid;

  lane_loop_resolution u_loop_resolution (
    .clk        (gated_clk),
    .rst_n      (rst_n),
    .decisions  (stage4_decisions),
    .pair_codes (stage4_pairs),
    .valid_in   (stage4_valid),
    .event_flags(event_flags),
    .valid_out  (stage5_valid)
  );

  // correction and output register
  logic [1:0] corrected_last;

  lane_correction u_correction (
    .clk        (gated_clk),
    .rst_n      (rst_n),
    .decisions  (stage4_decisions),
    .valid      (stage5_valid),
    .fec_symbols(fec_symbols),
    .fec_valid  (fec_valid),
    .last_symbol(corrected_last)
  );

  lane_event_counter u_event_counter (
    .clk        (gated_clk),
    .rst_n      (rst_n),
    .event_flags(event_flags),
    .valid      (stage5_valid),
    .clear      (cfg_event_clear),
    .count      (sts_events)
  );

  // adaptation on symbols 0, 16, 32 and 48 and their neighbours
  logic [3:1][1:0] lms_previous;
  logic [3:0][1:0] lms_current;
  logic [3:0][1:0] lms_next;

  for (genvar group = 0; group < 4; group++) begin : g_lms_symbols
    if (group > 0) begin : g_previous
      assign lms_previous[group] = fec_symbols[32*group-2 +: 2];
    end
    assign lms_current[group] = fec_symbols[32*group +: 2];
    assign lms_next[group] = fec_symbols[32*group+2 +: 2];
  end

  lane_lms u_lms (
    .clk              (gated_clk),
    .rst_n            (rst_n),
    .samples          (lms_samples),
    .previous_symbols (lms_previous),
    .current_symbols  (lms_current),
    .next_symbols     (lms_next),
    .symbols_valid    (fec_valid),
    .last_symbol      (corrected_last),
    .last_symbol_valid(stage5_valid),
    .freeze           (cfg_lms_freeze),
    .step             (cfg_lms_step),
    .load             (cfg_coef_load),
    .load_h1          (cfg_h1),
    .load_pre         (cfg_pre),
    .load_thr         (cfg_thr),
    .h1               (sts_h1),
    .pre              (sts_pre),
    .thr              (sts_thr)
  );

endmodule
