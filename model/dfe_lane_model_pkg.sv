package dfe_lane_model_pkg;

  localparam int SAMPLES = 64;
  localparam int LMS_POINTS = 4;
  localparam int LMS_SPACING = 16;

  // accumulator order
  localparam int COEF_H1 = 0;
  localparam int COEF_PRE = 1;
  localparam int COEF_THR_LO = 2;
  localparam int COEF_THR_MID = 3;
  localparam int COEF_THR_HI = 4;
  localparam int COEFS = 5;

  localparam int ACC_MIN = -32768;
  localparam int ACC_MAX = 32767;

  localparam int RESET_CODE = 1;
  localparam int RESET_PAIR = 1;

  typedef struct packed {
    logic         rst_n;
    logic         clk_en;
    logic [511:0] ffe_data;
    logic         ffe_valid;
    logic         cfg_lms_freeze;
    logic [2:0]   cfg_lms_step;
    logic         cfg_coef_load;
    logic [7:0]   cfg_h1;
    logic [7:0]   cfg_pre;
    logic [23:0]  cfg_thr;
    logic         cfg_event_clear;
  } lane_inputs_t;

  typedef struct packed {
    logic [127:0] fec_symbols;
    logic         fec_valid;
    logic [7:0]   sts_h1;
    logic [7:0]   sts_pre;
    logic [23:0]  sts_thr;
    logic [31:0]  sts_events;
  } lane_outputs_t;

  typedef struct {
    int h1;
    int pre;
    int thr_lo;
    int thr_mid;
    int thr_hi;
  } coef_set_t;

  // number helpers

  function automatic int sample_at(logic [511:0] data, int index);
    return int'($signed(data[8*index +: 8]));
  endfunction

  function automatic int level_of(int code);
    return 2 * code - 3;
  endfunction

  function automatic logic [1:0] gray_of(int code);
    logic [1:0] k;
    k = 2'(code);
    return k ^ (k >> 1);
  endfunction

  function automatic int code_of_gray(logic [1:0] gray);
    logic [1:0] k;
    k[1] = gray[1];
    k[0] = gray[1] ^ gray[0];
    return int'(k);
  endfunction

  function automatic int sign_of(int value);
    if (value > 0)
      return 1;
    if (value < 0)
      return -1;
    return 0;
  endfunction

  function automatic int slice(int y, int t0, int t1, int t2);
    return int'(y >= t0) + int'(y >= t1) + int'(y >= t2);
  endfunction

  function automatic int boundary_lo(coef_set_t c);
    return (c.thr_lo + c.thr_mid) >>> 1;
  endfunction

  function automatic int boundary_hi(coef_set_t c);
    return (c.thr_mid + c.thr_hi) >>> 1;
  endfunction

  function automatic int saturate_acc(int value);
    if (value > ACC_MAX)
      return ACC_MAX;
    if (value < ACC_MIN)
      return ACC_MIN;
    return value;
  endfunction

  function automatic coef_set_t coef_set_of(logic [7:0] h1, logic [7:0] pre, logic [23:0] thr);
    coef_set_t c;
    c.h1 = int'($signed(h1));
    c.pre = int'($signed(pre));
    c.thr_lo = int'($signed(thr[7:0]));
    c.thr_mid = int'($signed(thr[15:8]));
    c.thr_hi = int'($signed(thr[23:16]));
    return c;
  endfunction

  // sequential one-tap DFE

  function automatic int dfe_decide(int y, coef_set_t c, int previous_code);
    int offset;
    offset = c.h1 * level_of(previous_code);
    return slice(y, c.thr_lo + offset, c.thr_mid + offset, c.thr_hi + offset);
  endfunction

  function automatic logic [127:0] dfe_sequential_beat(logic [511:0] data, coef_set_t c, inout int last_code);
    logic [127:0] symbols;
    for (int i = 0; i < SAMPLES; i++) begin
      last_code = dfe_decide(sample_at(data, i), c, last_code);
      symbols[2*i +: 2] = gray_of(last_code);
    end
    return symbols;
  endfunction

  class dfe_lane_model;

    // input staging
    int in1[SAMPLES];
    bit v1;
    int in2[SAMPLES];
    bit v2;

    // tentative slicer
    int y3[SAMPLES];
    int pair3[SAMPLES];
    bit v3;

    // branch bank
    int branch4[SAMPLES][4];
    int pair4[SAMPLES];
    int lms_y4[LMS_POINTS];
    bit v4;

    // loop resolution
    int branch5[SAMPLES][4];
    int lms_y5[LMS_POINTS];
    int events5;
    bit v5;
    int loop_last;
    int pair_last;

    // correction and output
    int symbol6[SAMPLES];
    int lms_y6[LMS_POINTS];
    int previous6;
    bit v6;
    int correction_last;
    logic [127:0] fec_symbols;
    bit [31:0] events;

    // adaptation
    int vote7[COEFS];
    bit v7;
    int acc[COEFS];
    coef_set_t threshold_set;

    bit reset_seen;
    bit edge_taken;

    function new();
      reset_seen = 0;
      edge_taken = 0;
      v1 = 0;
      v2 = 0;
      v3 = 0;
      v4 = 0;
      v5 = 0;
      v6 = 0;
      v7 = 0;
      fec_symbols = '0;
      events = '0;
      loop_last = RESET_CODE;
      correction_last = RESET_CODE;
      pair_last = RESET_PAIR;
      previous6 = RESET_CODE;
      events5 = 0;
      reset_accumulators();
      threshold_set = coefficients();
      foreach (in1[i]) begin
        in1[i] = 0;
        in2[i] = 0;
        y3[i] = 0;
        pair3[i] = 0;
        pair4[i] = 0;
        symbol6[i] = 0;
        for (int k = 0; k < 4; k++) begin
          branch4[i][k] = 0;
          branch5[i][k] = 0;
        end
      end
      foreach (lms_y4[j]) begin
        lms_y4[j] = 0;
        lms_y5[j] = 0;
        lms_y6[j] = 0;
      end
      foreach (vote7[k])
        vote7[k] = 0;
    endfunction

    function void reset_accumulators();
      acc[COEF_H1] = 0;
      acc[COEF_PRE] = 0;
      acc[COEF_THR_LO] = -48 * 256;
      acc[COEF_THR_MID] = 0;
      acc[COEF_THR_HI] = 48 * 256;
    endfunction

    function coef_set_t coefficients();
      coef_set_t c;
      c.h1 = acc[COEF_H1] >>> 8;
      c.pre = acc[COEF_PRE] >>> 8;
      c.thr_lo = acc[COEF_THR_LO] >>> 8;
      c.thr_mid = acc[COEF_THR_MID] >>> 8;
      c.thr_hi = acc[COEF_THR_HI] >>> 8;
      return c;
    endfunction

    function lane_outputs_t outputs();
      lane_outputs_t o;
      coef_set_t c;
      c = coefficients();
      o.fec_symbols = fec_symbols;
      o.fec_valid = v6;
      o.sts_h1 = 8'(c.h1);
      o.sts_pre = 8'(c.pre);
      o.sts_thr = {8'(c.thr_hi), 8'(c.thr_mid), 8'(c.thr_lo)};
      o.sts_events = events;
      return o;
    endfunction

    // One rising edge of clk. The root gate passes it when clk_en, reset or a command asks for it.
    function lane_outputs_t step(lane_inputs_t in);
      edge_taken = in.clk_en || !in.rst_n || in.cfg_coef_load || in.cfg_event_clear;
      if (edge_taken)
        advance(in);
      return outputs();
    endfunction

    // Stages are evaluated from the output backwards, so each reads its predecessor's value from before the edge.
    protected function void advance(lane_inputs_t in);
      bit in_reset;
      coef_set_t c_now;
      coef_set_t t_now;

      in_reset = !in.rst_n;
      if (in_reset)
        reset_seen = 1;
      c_now = coefficients();
      t_now = threshold_set;

      threshold_set = c_now;

      update_accumulators(in, in_reset);
      lms_votes(c_now, in_reset);
      correction(in, in_reset);
      loop_resolution(in_reset);
      branch_bank(t_now, in_reset);
      tentative_slicer(t_now, in_reset);

      // input staging
      in2 = in1;
      v2 = v1 && !in_reset;
      if (in.ffe_valid && !in_reset)
        foreach (in1[i])
          in1[i] = sample_at(in.ffe_data, i);
      v1 = in.ffe_valid && !in_reset;
    endfunction

    protected function void update_accumulators(lane_inputs_t in, bit in_reset);
      coef_set_t load;
      if (in_reset) begin
        reset_accumulators();
      end else if (in.cfg_coef_load) begin
        load = coef_set_of(in.cfg_h1, in.cfg_pre, in.cfg_thr);
        acc[COEF_H1] = load.h1 * 256;
        acc[COEF_PRE] = load.pre * 256;
        acc[COEF_THR_LO] = load.thr_lo * 256;
        acc[COEF_THR_MID] = load.thr_mid * 256;
        acc[COEF_THR_HI] = load.thr_hi * 256;
      end else if (v7 && !in.cfg_lms_freeze) begin
        foreach (acc[k])
          acc[k] = saturate_acc(acc[k] + vote7[k] * (1 << in.cfg_lms_step));
      end
    endfunction

    protected function void lms_votes(coef_set_t c, bit in_reset);
      int i;
      int previous_level;
      int level;
      int next_level;
      int expected;
      int error;
      int s;
      if (v6) begin
        foreach (vote7[k])
          vote7[k] = 0;
        for (int j = 0; j < LMS_POINTS; j++) begin
          i = j * LMS_SPACING;
          previous_level = level_of(i == 0 ? previous6 : symbol6[i-1]);
          level = level_of(symbol6[i]);
          next_level = level_of(symbol6[i+1]);
          case (symbol6[i])
            0: expected = 2 * c.thr_lo - boundary_lo(c);
            1: expected = boundary_lo(c);
            2: expected = boundary_hi(c);
            default: expected = 2 * c.thr_hi - boundary_hi(c);
          endcase
          error = lms_y6[j] - c.h1 * previous_level - c.pre * next_level - expected;
          s = sign_of(error);
          vote7[COEF_H1] += s * sign_of(previous_level);
          vote7[COEF_PRE] += s * sign_of(next_level);
          if (level <= -1)
            vote7[COEF_THR_LO] += s;
          if (level == -1 || level == 1)
            vote7[COEF_THR_MID] += s;
          if (level >= 1)
            vote7[COEF_THR_HI] += s;
        end
      end
      v7 = v6 && !in_reset;
    endfunction

    protected function void correction(lane_inputs_t in, bit in_reset);
      int e;
      bit [32:0] total;
      if (v5) begin
        previous6 = correction_last;
        e = correction_last;
        for (int i = 0; i < SAMPLES; i++) begin
          e = branch5[i][e];
          symbol6[i] = e;
          fec_symbols[2*i +: 2] = gray_of(e);
        end
        correction_last = e;
        lms_y6 = lms_y5;
      end

      if (in_reset || in.cfg_event_clear) begin
        events = '0;
      end else if (v5) begin
        total = {1'b0, events} + 33'(events5);
        events = total[32] ? '1 : total[31:0];
      end

      v6 = v5 && !in_reset;
      if (in_reset) begin
        correction_last = RESET_CODE;
        fec_symbols = '0;
      end
    endfunction

    protected function void loop_resolution(bit in_reset);
      int d;
      int pair;
      int count;
      d = loop_last;
      pair = pair_last;
      count = 0;
      for (int i = 0; i < SAMPLES; i++) begin
        if (d != pair && d != pair + 1)
          count++;
        d = (d >= pair + 1) ? branch4[i][pair + 1] : branch4[i][pair];
        pair = pair4[i];
      end
      if (v4) begin
        loop_last = d;
        pair_last = pair4[SAMPLES-1];
      end
      events5 = count;
      branch5 = branch4;
      lms_y5 = lms_y4;
      v5 = v4 && !in_reset;
      if (in_reset) begin
        loop_last = RESET_CODE;
        pair_last = RESET_PAIR;
      end
    endfunction

    protected function void branch_bank(coef_set_t t, bit in_reset);
      int offset;
      for (int i = 0; i < SAMPLES; i++)
        for (int k = 0; k < 4; k++) begin
          offset = t.h1 * level_of(k);
          branch4[i][k] = slice(y3[i], t.thr_lo + offset, t.thr_mid + offset, t.thr_hi + offset);
        end
      pair4 = pair3;
      for (int j = 0; j < LMS_POINTS; j++)
        lms_y4[j] = y3[j * LMS_SPACING];
      v4 = v3 && !in_reset;
    endfunction

    protected function void tentative_slicer(coef_set_t t, bit in_reset);
      int following;
      int offset;
      for (int i = 0; i < SAMPLES; i++) begin
        following = (i < SAMPLES - 1) ? in2[i+1] : in1[0];
        offset = t.pre * level_of(slice(following, t.thr_lo, t.thr_mid, t.thr_hi));
        pair3[i] = int'(in2[i] >= boundary_lo(t) + offset) + int'(in2[i] >= boundary_hi(t) + offset);
      end
      y3 = in2;
      v3 = v2 && !in_reset;
    endfunction

  endclass

endpackage
