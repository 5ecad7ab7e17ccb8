package cluster_model_pkg;

  localparam int SAMPLES = 64;
  localparam int LMS_SPACING = 16;

  // lane register window
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_COMMAND = 12'h004;
  localparam logic [11:0] REG_COEF_LOAD = 12'h008;
  localparam logic [11:0] REG_THR_LOAD = 12'h00C;
  localparam logic [11:0] REG_COEF_STATUS = 12'h010;
  localparam logic [11:0] REG_THR_STATUS = 12'h014;
  localparam logic [11:0] REG_EVENTS = 12'h018;
  localparam logic [11:0] REG_HIST_CTRL = 12'h01C;
  localparam logic [11:0] REG_LANE_STATUS = 12'h020;
  localparam logic [11:0] REG_HIST_BIN = 12'h400;

  // writable bits and reset values
  localparam logic [31:0] CTRL_MASK = 32'h0000_0073;
  localparam logic [31:0] CTRL_RESET = 32'h0000_0043;
  localparam logic [31:0] COEF_LOAD_MASK = 32'h0000_FFFF;
  localparam logic [31:0] COEF_LOAD_RESET = 32'h0000_0000;
  localparam logic [31:0] THR_LOAD_MASK = 32'h00FF_FFFF;
  localparam logic [31:0] THR_LOAD_RESET = 32'h0030_00D0;
  localparam logic [31:0] HIST_CTRL_MASK = 32'h0000_013F;
  localparam logic [31:0] HIST_CTRL_RESET = 32'h0000_0000;

  localparam logic [31:0] CTRL_LANE_EN = 32'h0000_0001;
  localparam logic [31:0] CTRL_LMS_FREEZE = 32'h0000_0002;
  localparam logic [31:0] COMMAND_COEF_LOAD = 32'h0000_0001;
  localparam logic [31:0] COMMAND_EVENT_CLEAR = 32'h0000_0002;
  localparam logic [31:0] COMMAND_HIST_CLEAR = 32'h0000_0004;
  localparam logic [31:0] HIST_CTRL_ENABLE = 32'h0000_0100;
  localparam logic [31:0] HIST_CTRL_BUSY = 32'h0001_0000;

  function automatic logic [31:0] strobe_merge(logic [31:0] old_value, logic [31:0] new_value, logic [3:0] strobe);
    logic [31:0] merged;
    merged = old_value;
    for (int b = 0; b < 4; b++)
      if (strobe[b])
        merged[8*b +: 8] = new_value[8*b +: 8];
    return merged;
  endfunction

  function automatic logic [15:0] lane_address(int lane, logic [11:0] offset);
    return {4'(lane), offset};
  endfunction

  function automatic logic [11:0] bin_offset(int bin);
    return REG_HIST_BIN + 12'(4 * bin);
  endfunction

  function automatic logic [15:0] bin_address(int lane, int bin);
    return {4'(lane), bin_offset(bin)};
  endfunction

  // bin of a sample is its value plus 128
  function automatic int bin_of(logic [7:0] sample);
    return int'({~sample[7], sample[6:0]});
  endfunction

  // number helpers

  function automatic int sample_of(logic [511:0] data, int index);
    return int'($signed(data[8*index +: 8]));
  endfunction

  function automatic int level_of(int code);
    return 2 * code - 3;
  endfunction

  function automatic logic [1:0] gray_of(int code);
    logic [1:0] k;
    k = 2'(code);
    return k ^ {1'b0, k[1]};
  endfunction

  function automatic int sign_of(int value);
    return (value > 0) ? 1 : ((value < 0) ? -1 : 0);
  endfunction

  function automatic int slice3(int y, int t0, int t1, int t2);
    return int'(y >= t0) + int'(y >= t1) + int'(y >= t2);
  endfunction

  function automatic int saturate16(int value);
    return (value > 32767) ? 32767 : ((value < -32768) ? -32768 : value);
  endfunction

  // five accumulators, each coefficient is its upper byte
  typedef struct {
    int h1;
    int pre;
    int lo;
    int mid;
    int hi;
  } coef_t;

  function automatic coef_t coef_reset();
    coef_t c;
    c.h1 = 0;
    c.pre = 0;
    c.lo = -48 * 256;
    c.mid = 0;
    c.hi = 48 * 256;
    return c;
  endfunction

  function automatic coef_t coef_from_load(logic [31:0] coef_load, logic [31:0] thr_load);
    coef_t c;
    c.h1 = 256 * int'($signed(coef_load[7:0]));
    c.pre = 256 * int'($signed(coef_load[15:8]));
    c.lo = 256 * int'($signed(thr_load[7:0]));
    c.mid = 256 * int'($signed(thr_load[15:8]));
    c.hi = 256 * int'($signed(thr_load[23:16]));
    return c;
  endfunction

  function automatic logic [31:0] coef_status_of(coef_t c);
    return {16'h0, 8'(c.pre >>> 8), 8'(c.h1 >>> 8)};
  endfunction

  function automatic logic [31:0] thr_status_of(coef_t c);
    return {8'h0, 8'(c.hi >>> 8), 8'(c.mid >>> 8), 8'(c.lo >>> 8)};
  endfunction

  // threshold set of one cycle, derived from the coefficient bytes
  typedef struct {
    int h1;
    int pre;
    int raw[3];
    int bnd[2];
    int offset_thr[4][3];
  } thr_set_t;

  function automatic thr_set_t thr_set_of(coef_t c);
    thr_set_t t;
    t.h1 = c.h1 >>> 8;
    t.pre = c.pre >>> 8;
    t.raw[0] = c.lo >>> 8;
    t.raw[1] = c.mid >>> 8;
    t.raw[2] = c.hi >>> 8;
    t.bnd[0] = (t.raw[0] + t.raw[1]) >>> 1;
    t.bnd[1] = (t.raw[1] + t.raw[2]) >>> 1;
    for (int k = 0; k < 4; k++)
      for (int n = 0; n < 3; n++)
        t.offset_thr[k][n] = t.raw[n] + t.h1 * level_of(k);
    return t;
  endfunction

  class lane_model;

    // coefficient history by cycle, indexed modulo 16
    coef_t coef;
    coef_t coef_at[16];
    int freeze;
    int step;

    // votes wait two cycles before they reach the accumulators
    int vote_due[4];
    int votes[4][5];

    int last_symbol;
    int loop_symbol;
    int loop_pair;
    logic [31:0] events;
    logic [127:0] symbols;

    function new();
      freeze = 1;
      step = 4;
      reset();
    endfunction

    function void reset();
      coef = coef_reset();
      foreach (coef_at[k])
        coef_at[k] = coef;
      foreach (vote_due[k])
        vote_due[k] = -1;
      last_symbol = 1;
      loop_symbol = 1;
      loop_pair = 1;
      events = '0;
      symbols = '0;
    endfunction

    // only used while no beat is in flight
    function void load(logic [31:0] coef_load, logic [31:0] thr_load);
      coef = coef_from_load(coef_load, thr_load);
      foreach (coef_at[k])
        coef_at[k] = coef;
    endfunction

    function void set_ctrl(logic [31:0] ctrl);
      freeze = int'(ctrl[1]);
      step = int'(ctrl[6:4]);
    endfunction

    // accumulators after the edge of this cycle
    function void advance(int cycle);
      int slot;
      slot = cycle & 3;
      if (vote_due[slot] == cycle && freeze == 0) begin
        coef.h1 = saturate16(coef.h1 + (votes[slot][0] <<< step));
        coef.pre = saturate16(coef.pre + (votes[slot][1] <<< step));
        coef.lo = saturate16(coef.lo + (votes[slot][2] <<< step));
        coef.mid = saturate16(coef.mid + (votes[slot][3] <<< step));
        coef.hi = saturate16(coef.hi + (votes[slot][4] <<< step));
      end
      vote_due[slot] = -1;
      coef_at[cycle & 15] = coef;
    endfunction

    // Symbols of the beat captured at edge cycle-5. The branch decisions used the threshold set
    // of cycle-3, which was loaded from the accumulators of cycle-4.
    function logic [127:0] decide(int cycle, logic [511:0] data);
      thr_set_t t;
      thr_set_t now;
      int code[SAMPLES+1];
      int y;
      int previous;
      int current;
      int following;
      int expected;
      int error;
      int s;
      int slot;

      t = thr_set_of(coef_at[(cycle - 4) & 15]);
      // code[i+1] is the symbol of sample i, code[0] the last symbol of the previous beat
      code[0] = last_symbol;
      for (int i = 0; i < SAMPLES; i++) begin
        y = sample_of(data, i);
        code[i+1] = slice3(y, t.offset_thr[code[i]][0], t.offset_thr[code[i]][1], t.offset_thr[code[i]][2]);
        symbols[2*i +: 2] = gray_of(code[i+1]);
      end
      last_symbol = code[SAMPLES];

      // sign-sign votes with the accumulators of this cycle
      now = thr_set_of(coef);
      slot = (cycle + 2) & 3;
      for (int k = 0; k < 5; k++)
        votes[slot][k] = 0;
      for (int i = 0; i < SAMPLES; i += LMS_SPACING) begin
        previous = level_of(code[i]);
        current = level_of(code[i+1]);
        following = level_of(code[i+2]);
        case (code[i+1])
          0: expected = 2 * now.raw[0] - now.bnd[0];
          1: expected = now.bnd[0];
          2: expected = now.bnd[1];
          default: expected = 2 * now.raw[2] - now.bnd[1];
        endcase
        error = sample_of(data, i) - now.h1 * previous - now.pre * following - expected;
        s = sign_of(error);
        votes[slot][0] += s * sign_of(previous);
        votes[slot][1] += s * sign_of(following);
        if (current <= -1)
          votes[slot][2] += s;
        if (current == -1 || current == 1)
          votes[slot][3] += s;
        if (current >= 1)
          votes[slot][4] += s;
      end
      vote_due[slot] = cycle + 2;
      return symbols;
    endfunction

    // Speculation misses of the beat captured at edge `captured`. The tentative slicer used the
    // threshold set of captured+1, the branch bank that of captured+2.
    function void count_events(int captured, logic [511:0] data, int following_sample);
      thr_set_t tentative;
      thr_set_t branch;
      int pair[SAMPLES];
      int y;
      int y_next;
      int raw_level;
      int offset;
      int d;
      int p;
      int lower;
      int upper;
      int count;
      logic [32:0] total;

      tentative = thr_set_of(coef_at[captured & 15]);
      branch = thr_set_of(coef_at[(captured + 1) & 15]);
      for (int i = 0; i < SAMPLES; i++) begin
        y = sample_of(data, i);
        y_next = (i < SAMPLES - 1) ? sample_of(data, i + 1) : following_sample;
        raw_level = level_of(slice3(y_next, tentative.raw[0], tentative.raw[1], tentative.raw[2]));
        offset = tentative.pre * raw_level;
        pair[i] = int'(y >= tentative.bnd[0] + offset) + int'(y >= tentative.bnd[1] + offset);
      end

      d = loop_symbol;
      p = loop_pair;
      count = 0;
      for (int i = 0; i < SAMPLES; i++) begin
        lower = p;
        upper = p + 1;
        if (d != lower && d != upper)
          count++;
        y = sample_of(data, i);
        if (d >= upper)
          d = slice3(y, branch.offset_thr[upper][0], branch.offset_thr[upper][1], branch.offset_thr[upper][2]);
        else
          d = slice3(y, branch.offset_thr[lower][0], branch.offset_thr[lower][1], branch.offset_thr[lower][2]);
        p = pair[i];
      end
      loop_symbol = d;
      loop_pair = p;

      total = {1'b0, events} + 33'(count);
      events = total[32] ? '1 : total[31:0];
    endfunction

  endclass

endpackage
