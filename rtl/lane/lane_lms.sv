module lane_lms (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [3:0][7:0] samples,
  input  logic [3:1][1:0] previous_symbols,
  input  logic [3:0][1:0] current_symbols,
  input  logic [3:0][1:0] next_symbols,
  input  logic            symbols_valid,
  input  logic [1:0]      last_symbol,
  input  logic            last_symbol_valid,
  input  logic            freeze,
  input  logic [2:0]      step,
  input  logic            load,
  input  logic [7:0]      load_h1,
  input  logic [7:0]      load_pre,
  input  logic [23:0]     load_thr,
  output logic [7:0]      h1,
  output logic [7:0]      pre,
  output logic [23:0]     thr
);

  localparam int H1 = 0;
  localparam int PRE = 1;
  localparam int LOW = 2;
  localparam int MIDDLE = 3;
  localparam int HIGH = 4;

  logic [4:0][15:0] accumulators;

  assign h1 = accumulators[H1][15:8];
  assign pre = accumulators[PRE][15:8];
  assign thr = {accumulators[HIGH][15:8], accumulators[MIDDLE][15:8], accumulators[LOW][15:8]};

  // samples follow their beat to the correction output
  logic [3:0][7:0] samples_late;
  logic [3:0][7:0] samples_last;
  logic [1:0]      symbol_before;

  always_ff @(posedge clk) begin
    samples_late <= samples;
    samples_last <= samples_late;
    if (last_symbol_valid) begin
      symbol_before <= last_symbol;
    end
  end

  // expected values from the coefficients in effect
  logic signed [12:0] h1_wide;
  logic signed [12:0] pre_wide;
  logic signed [12:0] tap_offset;

  assign h1_wide = {{5{h1[7]}}, h1};
  assign pre_wide = {{5{pre[7]}}, pre};
  assign tap_offset = h1_wide + (h1_wide <<< 1) + pre_wide + (pre_wide <<< 1);

  logic signed [12:0] thr_low;
  logic signed [12:0] thr_middle;
  logic signed [12:0] thr_high;
  logic signed [12:0] low_sum;
  logic signed [12:0] high_sum;
  logic signed [12:0] boundary_low;
  logic signed [12:0] boundary_high;
  logic [3:0][12:0]   levels;

  assign thr_low = {{5{thr[7]}}, thr[7:0]};
  assign thr_middle = {{5{thr[15]}}, thr[15:8]};
  assign thr_high = {{5{thr[23]}}, thr[23:16]};
  assign low_sum = thr_low + thr_middle;
  assign high_sum = thr_middle + thr_high;
  assign boundary_low = low_sum >>> 1;
  assign boundary_high = high_sum >>> 1;

  assign levels[0] = (thr_low <<< 1) - boundary_low;
  assign levels[1] = boundary_low;
  assign levels[2] = boundary_high;
  assign levels[3] = (thr_high <<< 1) - boundary_high;

  function automatic logic [1:0] code_of(input logic [1:0] gray);
    return {gray[1], gray[1] ^ gray[0]};
  endfunction

  // Tap terms are written as h1*(2k-3) = 2k*h1 - 3*h1, so each sample sums masked copies
  // of h1 and pre instead of waiting for a lane-wide 3*h1.
  logic [3:0]      positive_next;
  logic [3:0]      negative_next;
  logic [3:0][3:0] symbols_next;

  for (genvar group = 0; group < 4; group++) begin : g_error
    logic [1:0]         previous;
    logic [1:0]         current;
    logic [1:0]         next;
    logic signed [12:0] error;

    if (group == 0) begin : g_first
      assign previous = code_of(symbol_before);
    end else begin : g_inner
      assign previous = code_of(previous_symbols[group]);
    end
    assign current = code_of(current_symbols[group]);
    assign next = code_of(next_symbols[group]);

    assign error = {{5{samples_last[group][7]}}, samples_last[group]} + tap_offset
                 - (previous[0] ? h1_wide <<< 1 : 13'sd0) - (previous[1] ? h1_wide <<< 2 : 13'sd0)
                 - (next[0] ? pre_wide <<< 1 : 13'sd0) - (next[1] ? pre_wide <<< 2 : 13'sd0)
                 - levels[current];

    assign negative_next[group] = error[12];
    assign positive_next[group] = !error[12] && (error != 13'sd0);
    assign symbols_next[group] = {previous[1], next[1], current};
  end

  // Each sample's error sign and symbols are registered at edge 7 and the vote totals are
  // formed in the next cycle, ahead of the update, which leaves the error sum a full cycle.
  logic [3:0]      positive;
  logic [3:0]      negative;
  logic [3:0][3:0] vote_symbols;
  logic            votes_valid;

  always_ff @(posedge clk) begin
    positive <= positive_next;
    negative <= negative_next;
    vote_symbols <= symbols_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      votes_valid <= 1'b0;
    end else begin
      votes_valid <= symbols_valid;
    end
  end

  // sign-sign votes of the four samples
  logic [4:0][3:0][3:0] terms;
  logic [4:0][3:0]      votes;

  for (genvar group = 0; group < 4; group++) begin : g_term
    logic [3:0] direction;
    logic       previous_upper;
    logic       next_upper;
    logic [1:0] current;

    assign direction = negative[group] ? 4'hf : {3'd0, positive[group]};
    assign {previous_upper, next_upper, current} = vote_symbols[group];

    assign terms[H1][group] = previous_upper ? direction : -direction;
    assign terms[PRE][group] = next_upper ? direction : -direction;
    assign terms[LOW][group] = current[1] ? 4'h0 : direction;
    assign terms[MIDDLE][group] = (current[1] ^ current[0]) ? direction : 4'h0;
    assign terms[HIGH][group] = current[1] ? direction : 4'h0;
  end

  for (genvar index = 0; index < 5; index++) begin : g_vote
    assign votes[index] = terms[index][0] + terms[index][1] + terms[index][2] + terms[index][3];
  end

  // saturating accumulators
  logic [4:0][15:0] updated;
  logic [4:0][15:0] loaded;

  assign loaded[H1] = {load_h1, 8'h00};
  assign loaded[PRE] = {load_pre, 8'h00};
  assign loaded[LOW] = {load_thr[7:0], 8'h00};
  assign loaded[MIDDLE] = {load_thr[15:8], 8'h00};
  assign loaded[HIGH] = {load_thr[23:16], 8'h00};

  for (genvar index = 0; index < 5; index++) begin : g_update
    logic [16:0] sum;

    assign sum = {accumulators[index][15], accumulators[index]} + ({{13{votes[index][3]}}, votes[index]} << step);
    assign updated[index] = (sum[16] != sum[15]) ? {sum[16], {15{~sum[16]}}} : sum[15:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accumulators[H1] <= 16'h0000;
      accumulators[PRE] <= 16'h0000;
      accumulators[LOW] <= 16'hd000;
      accumulators[MIDDLE] <= 16'h0000;
      accumulators[HIGH] <= 16'h3000;
    end else if (load) begin
      accumulators <= loaded;
    end else if (votes_valid && !freeze) begin
      accumulators <= updated;
    end
  end

endmodule
