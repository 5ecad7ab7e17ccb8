module dfe_cluster_tb;

  import cluster_model_pkg::*;

  localparam int LANES = cluster_config_pkg::LANES;
  localparam int FAR_LANE = LANES - 1;

  typedef enum int {
    RULE_PASS,
    RULE_DISABLING,
    RULE_STOPPED,
    RULE_ENABLING,
    RULE_RESET
  } beat_rule_t;

  typedef enum int {
    TRAFFIC_OFF,
    TRAFFIC_FULL,
    TRAFFIC_BURSTY,
    TRAFFIC_PAIRS,
    TRAFFIC_PATTERN
  } traffic_t;

  typedef enum int {
    DATA_UNIFORM,
    DATA_PAM4
  } data_kind_t;

  typedef enum int {
    BUS_IDLE,
    BUS_SETUP,
    BUS_ACCESS
  } bus_phase_t;

  string test_name = "workload";
  int seed = 1;
  real period_ns = 1.2047;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic pclk = 1'b0;
  logic presetn = 1'b0;
  logic [15:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  logic [2:0] apb_pprot = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [512*LANES-1:0] ffe_data = '0;
  logic [LANES-1:0] ffe_valid = '0;
  logic [128*LANES-1:0] fec_symbols;
  logic [LANES-1:0] fec_valid;
  logic scan_en = 1'b0;
  logic [LANES:0] scan_in = '0;
  logic [LANES:0] scan_out;

  dfe_cluster dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .apb_paddr  (apb_paddr),
    .apb_psel   (apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_pwdata (apb_pwdata),
    .apb_pstrb  (apb_pstrb),
    .apb_pprot  (apb_pprot),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr),
    .ffe_data   (ffe_data),
    .ffe_valid  (ffe_valid),
    .fec_symbols(fec_symbols),
    .fec_valid  (fec_valid),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // clocks

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // pclk starts off the main clock's grid, so that no edge of the two clocks coincides
  initial begin
    #1.313;
    forever #2.5 pclk = ~pclk;
  end

  // reporting

  int errors = 0;
  int cycle = 0;
  longint checked_beats = 0;
  longint counted_events = 0;
  int apb_accesses = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR at %0.3f ns, clk cycle %0d: %s", $realtime, cycle, message);
  endfunction

  function automatic void finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  initial begin
    #60000.0;
    fail("watchdog expired");
    finish_run();
  end

  // random numbers, the same in every simulator

  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % 32'(limit));
  endfunction

  // lane models and register shadows

  lane_model models[LANES];
  logic [31:0] shadow_ctrl[LANES];
  logic [31:0] shadow_coef_load[LANES];
  logic [31:0] shadow_thr_load[LANES];
  logic [31:0] shadow_hist_ctrl[LANES];

  function automatic void reset_shadows();
    for (int lane = 0; lane < LANES; lane++) begin
      shadow_ctrl[lane] = CTRL_RESET;
      shadow_coef_load[lane] = COEF_LOAD_RESET;
      shadow_thr_load[lane] = THR_LOAD_RESET;
      shadow_hist_ctrl[lane] = HIST_CTRL_RESET;
      models[lane].set_ctrl(CTRL_RESET);
    end
  endfunction

  function automatic string register_name(logic [11:0] offset);
    case (offset)
      REG_CTRL: return "CTRL";
      REG_COMMAND: return "COMMAND";
      REG_COEF_LOAD: return "COEF_LOAD";
      REG_THR_LOAD: return "THR_LOAD";
      REG_COEF_STATUS: return "COEF_STATUS";
      REG_THR_STATUS: return "THR_STATUS";
      REG_EVENTS: return "EVENTS";
      REG_HIST_CTRL: return "HIST_CTRL";
      REG_LANE_STATUS: return "LANE_STATUS";
      default: begin
        if (offset >= REG_HIST_BIN && offset < 12'h800)
          return $sformatf("HIST_BIN[%0d]", (offset - REG_HIST_BIN) / 4);
        return $sformatf("offset 0x%03h", offset);
      end
    endcase
  endfunction

  function automatic logic [31:0] expected_read(int lane, logic [11:0] offset);
    case (offset)
      REG_CTRL: return shadow_ctrl[lane];
      REG_COMMAND: return '0;
      REG_COEF_LOAD: return shadow_coef_load[lane];
      REG_THR_LOAD: return shadow_thr_load[lane];
      REG_COEF_STATUS: return coef_status_of(models[lane].coef);
      REG_THR_STATUS: return thr_status_of(models[lane].coef);
      REG_EVENTS: return models[lane].events;
      REG_HIST_CTRL: return shadow_hist_ctrl[lane];
      REG_LANE_STATUS: return {31'h0, shadow_ctrl[lane][0]};
      default: return 'x;
    endcase
  endfunction

  // traffic and checker state

  traffic_t traffic[LANES];
  data_kind_t data_kind[LANES];
  beat_rule_t lane_rule[LANES];
  int lane_window[LANES];
  int last_beat_cycle[LANES];
  int pam4_isi[LANES];
  int pam4_precursor[LANES];
  int pam4_previous[LANES];
  int pam4_next[LANES];

  logic [511:0] beat_data[LANES][8];
  bit beat_valid[LANES][8];
  beat_rule_t beat_rule[LANES][8];
  int beat_window[LANES][8];

  int checked_window[LANES];
  bit seen_drop[LANES];
  bit seen_pass[LANES];
  bit passed_previous[LANES];
  bit reset_pending[LANES];
  bit reset_seen[LANES];
  bit stopped_before_reset[LANES];

  bit checking = 0;
  int main_reset_request = 0;
  int main_reset_left = 0;
  int reset_window_end = -1;

  // histogram pairs: both beats of a pair carry the same selected sample
  bit pair_second[LANES];
  logic [7:0] pair_value[LANES];
  int pair_index[LANES];
  bit pair_gaps[LANES];
  bit pair_counting[LANES];
  int pairs_sent[LANES];
  logic [7:0] pair_choices[LANES][8];
  int pair_choice_count[LANES];
  bit pair_in_order[LANES];
  int pair_next_choice[LANES];
  int hist_expect[LANES][256];

  // fixed beats, the same on every lane
  logic [511:0] pattern[$];
  int pattern_next[LANES];

  // workload histogram: which cycles are counted depends on the phase, so both parities are kept
  bit hist_tally = 0;
  int hist_parity[LANES][2][256];

  // figures
  bit measuring = 0;
  int measured_cycles = 0;
  longint measured_beats = 0;
  int latency_applied = -1;
  int latency_cycles = -1;

  function automatic void set_rule(int lane, beat_rule_t rule);
    lane_rule[lane] = rule;
    lane_window[lane]++;
  endfunction

  function automatic int code_of_gray(logic [1:0] gray);
    return int'({gray[1], gray[1] ^ gray[0]});
  endfunction

  function automatic logic [511:0] uniform_beat();
    logic [511:0] data;
    for (int word = 0; word < 16; word++)
      data[32*word +: 32] = random32();
    return data;
  endfunction

  // PAM4 levels at +-24 and +-72 with one postcursor and one precursor of ISI and a little noise
  function automatic logic [511:0] pam4_beat(int lane);
    logic [511:0] data;
    logic [31:0] levels;
    logic [31:0] noise;
    int level;
    int next_level;
    int y;
    for (int i = 0; i < SAMPLES; i++) begin
      if (i % 16 == 0)
        levels = random32();
      if (i % 4 == 0)
        noise = random32();
      level = pam4_next[lane];
      next_level = 2 * int'(levels[2*(i%16) +: 2]) - 3;
      y = 24 * level + pam4_isi[lane] * pam4_previous[lane] + pam4_precursor[lane] * next_level
          + (int'($signed(noise[8*(i%4) +: 8])) >>> 4);
      y = (y > 127) ? 127 : ((y < -128) ? -128 : y);
      data[8*i +: 8] = 8'(y);
      pam4_previous[lane] = level;
      pam4_next[lane] = next_level;
    end
    return data;
  endfunction

  function automatic logic [7:0] next_pair_value(int lane);
    int choice;
    if (pair_choice_count[lane] == 0)
      return 8'(random32());
    if (pair_in_order[lane]) begin
      choice = pair_next_choice[lane] % pair_choice_count[lane];
      pair_next_choice[lane]++;
    end else begin
      choice = random_below(pair_choice_count[lane]);
    end
    return pair_choices[lane][choice];
  endfunction

  function automatic void drive_lane(int lane);
    logic [511:0] data;
    logic valid;
    int slot;

    data = (data_kind[lane] == DATA_PAM4) ? pam4_beat(lane) : uniform_beat();
    if (pair_second[lane]) begin
      valid = 1'b1;
      data[8*pair_index[lane] +: 8] = pair_value[lane];
      pair_second[lane] = 0;
    end else begin
      case (traffic[lane])
        TRAFFIC_FULL: valid = 1'b1;
        TRAFFIC_BURSTY: valid = (random32() & 32'h3) != 0;
        TRAFFIC_PAIRS: begin
          if (pair_gaps[lane] && random_below(3) == 0) begin
            valid = 1'b0;
          end else begin
            valid = 1'b1;
            pair_value[lane] = next_pair_value(lane);
            data[8*pair_index[lane] +: 8] = pair_value[lane];
            pair_second[lane] = 1;
            pairs_sent[lane]++;
            if (pair_counting[lane])
              hist_expect[lane][bin_of(pair_value[lane])]++;
          end
        end
        TRAFFIC_PATTERN: begin
          valid = pattern_next[lane] < pattern.size();
          if (valid) begin
            data = pattern[pattern_next[lane]];
            pattern_next[lane]++;
          end
        end
        default: valid = 1'b0;
      endcase
    end

    slot = (cycle + 1) & 7;
    beat_data[lane][slot] = data;
    beat_valid[lane][slot] = valid;
    beat_rule[lane][slot] = lane_rule[lane];
    beat_window[lane][slot] = lane_window[lane];
    if (valid && lane_rule[lane] != RULE_STOPPED)
      last_beat_cycle[lane] = cycle;
    if (valid && lane == 0 && latency_applied < 0 && latency_cycles < 0)
      latency_applied = cycle;
    if (hist_tally && valid)
      hist_parity[lane][cycle & 1][bin_of(data[8*shadow_hist_ctrl[lane][5:0] +: 8])]++;
    ffe_data[512*lane +: 512] = data;
    ffe_valid[lane] = valid;
  endfunction

  function automatic void report_symbols(int lane, logic [127:0] got, logic [127:0] expected);
    int first;
    first = -1;
    for (int i = SAMPLES - 1; i >= 0; i--)
      if (got[2*i +: 2] !== expected[2*i +: 2])
        first = i;
    fail($sformatf("lane %0d: symbols of the beat captured at cycle %0d differ from sample %0d on (got %b, expected %b)",
                   lane, cycle - 5, first, got[2*first +: 2], expected[2*first +: 2]));
  endfunction

  // Compares lane outputs after edge `cycle` with the beat captured at edge cycle-5.
  function automatic void check_lane(int lane);
    int slot;
    int previous_slot;
    logic got_valid;
    logic [127:0] got_symbols;
    logic [127:0] expected;
    beat_rule_t rule;
    int following;

    slot = (cycle - 5) & 7;
    previous_slot = (cycle - 6) & 7;
    got_valid = fec_valid[lane];
    got_symbols = fec_symbols[128*lane +: 128];

    models[lane].advance(cycle);

    if (got_valid !== 1'b0 && got_valid !== 1'b1) begin
      fail($sformatf("lane %0d: fec_valid is unknown", lane));
      return;
    end

    // speculation misses of the beat before, now that it is known whether the next beat entered
    if (passed_previous[lane]) begin
      following = got_valid ? sample_of(beat_data[lane][slot], 0) : sample_of(beat_data[lane][previous_slot], 0);
      counted_events -= models[lane].events;
      models[lane].count_events(cycle - 6, beat_data[lane][previous_slot], following);
      counted_events += models[lane].events;
    end
    passed_previous[lane] = got_valid;

    if (beat_window[lane][slot] != checked_window[lane]) begin
      checked_window[lane] = beat_window[lane][slot];
      seen_drop[lane] = 0;
      seen_pass[lane] = 0;
    end
    rule = beat_rule[lane][slot];

    if (got_valid) begin
      if (!beat_valid[lane][slot])
        fail($sformatf("lane %0d: fec_valid is high but no beat was presented 6 cycles before", lane));
      else if (rule == RULE_STOPPED)
        fail($sformatf("lane %0d: a beat passed while the lane was disabled", lane));
      else if (rule == RULE_DISABLING && seen_drop[lane])
        fail($sformatf("lane %0d: a beat passed after the lane had started to drop beats", lane));
      else if (rule == RULE_RESET && stopped_before_reset[lane] && !reset_seen[lane])
        fail($sformatf("lane %0d: a beat passed a disabled lane before its reset", lane));
      if (rule == RULE_ENABLING)
        seen_pass[lane] = 1;
      expected = models[lane].decide(cycle, beat_data[lane][slot]);
      checked_beats++;
      if (got_symbols !== expected) begin
        report_symbols(lane, got_symbols, expected);
        models[lane].symbols = got_symbols;
        models[lane].last_symbol = code_of_gray(got_symbols[127:126]);
      end
      if (measuring)
        measured_beats++;
      if (lane == 0 && latency_cycles < 0 && latency_applied >= 0)
        latency_cycles = cycle - latency_applied;
    end else begin
      if (beat_valid[lane][slot]) begin
        case (rule)
          RULE_PASS: fail($sformatf("lane %0d: the beat captured at cycle %0d was lost", lane, cycle - 5));
          RULE_DISABLING: seen_drop[lane] = 1;
          RULE_ENABLING: begin
            if (seen_pass[lane])
              fail($sformatf("lane %0d: a beat was dropped after the lane had started to pass beats", lane));
          end
          default: ;
        endcase
      end
      if (got_symbols !== models[lane].symbols) begin
        if (reset_pending[lane] && got_symbols === '0) begin
          models[lane].reset();
          reset_seen[lane] = 1;
          passed_previous[lane] = 0;
        end else begin
          fail($sformatf("lane %0d: fec_symbols changed while fec_valid was low", lane));
          models[lane].symbols = got_symbols;
        end
      end
    end
  endfunction

  // main reset: asserted for main_reset_left cycles, then a window in which beats may be lost
  function automatic void main_reset_step();
    if (main_reset_request > 0) begin
      rst_n = 1'b0;
      main_reset_left = main_reset_request;
      main_reset_request = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        stopped_before_reset[lane] = (lane_rule[lane] == RULE_STOPPED);
        reset_pending[lane] = 1;
        reset_seen[lane] = 0;
        set_rule(lane, RULE_RESET);
      end
    end else if (main_reset_left > 0) begin
      main_reset_left--;
      if (main_reset_left == 0) begin
        rst_n = 1'b1;
        for (int lane = 0; lane < LANES; lane++) begin
          if (!reset_seen[lane]) begin
            if (checking && models[lane].symbols != '0)
              fail($sformatf("lane %0d: fec_symbols did not return to 0 while rst_n was low", lane));
            models[lane].reset();
            reset_seen[lane] = 1;
            passed_previous[lane] = 0;
          end
        end
        reset_shadows();
        reset_window_end = cycle + 12;
      end
    end else if (cycle == reset_window_end) begin
      for (int lane = 0; lane < LANES; lane++) begin
        reset_pending[lane] = 0;
        stopped_before_reset[lane] = 0;
        set_rule(lane, RULE_PASS);
      end
      reset_window_end = -1;
    end
  endfunction

  always @(negedge clk) begin
    cycle++;
    main_reset_step();
    if (checking) begin
      for (int lane = 0; lane < LANES; lane++)
        check_lane(lane);
    end
    if (measuring)
      measured_cycles++;
    for (int lane = 0; lane < LANES; lane++)
      drive_lane(lane);
    if (errors > 200) begin
      $display("too many errors, run stopped");
      finish_run();
    end
  end

  // APB master: inputs change on the falling edge, outputs are sampled on the rising edge

  bus_phase_t bus_phase = BUS_IDLE;
  bit request_pending = 0;
  logic [15:0] request_address = '0;
  logic request_write = 1'b0;
  logic [31:0] request_data = '0;
  logic [3:0] request_strobe = '0;
  bit response_ready = 0;
  logic [31:0] response_data = '0;
  logic response_error = 1'b0;
  int response_waits = 0;
  bit response_aborted = 0;
  int access_waits = 0;
  int apb_reset_left = 4;
  int apb_quiet = 0;

  always @(negedge pclk) begin
    if (apb_reset_left > 0) begin
      presetn = 1'b0;
      apb_reset_left--;
      apb_quiet = 0;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      if (bus_phase != BUS_IDLE) begin
        bus_phase = BUS_IDLE;
        response_aborted = 1;
        response_error = 1'b0;
        response_data = '0;
        response_waits = access_waits;
        request_pending = 0;
        response_ready = 1;
      end
    end else begin
      presetn = 1'b1;
      case (bus_phase)
        BUS_IDLE: begin
          if (request_pending) begin
            apb_paddr = request_address;
            apb_pwrite = request_write;
            apb_pwdata = request_write ? request_data : random32();
            apb_pstrb = request_write ? request_strobe : 4'h0;
            apb_pprot = 3'(random32());
            apb_psel = 1'b1;
            apb_penable = 1'b0;
            bus_phase = BUS_SETUP;
          end else begin
            apb_psel = 1'b0;
            apb_penable = 1'b0;
            apb_paddr = 16'(random32());
            apb_pwrite = 1'(random32());
            apb_pwdata = random32();
          end
        end
        BUS_SETUP: begin
          apb_penable = 1'b1;
          access_waits = 0;
          bus_phase = BUS_ACCESS;
        end
        default: ;
      endcase
    end
  end

  always @(posedge pclk) begin
    if (presetn)
      apb_quiet++;
    if (bus_phase == BUS_ACCESS) begin
      if (apb_pready === 1'b1) begin
        if (apb_pslverr !== 1'b0 && apb_pslverr !== 1'b1)
          fail("apb_pslverr is unknown when apb_pready is high");
        if ((request_write || apb_pslverr) && apb_prdata !== 32'h0)
          fail($sformatf("apb_prdata is 0x%08h on a write or error answer, expected 0", apb_prdata));
        response_data = apb_prdata;
        response_error = apb_pslverr;
        response_waits = access_waits;
        response_aborted = 0;
        bus_phase = BUS_IDLE;
        request_pending = 0;
        response_ready = 1;
      end else begin
        if (apb_pready !== 1'b0)
          fail("apb_pready is unknown in an access phase");
        access_waits++;
        if (access_waits == 3000) begin
          fail($sformatf("access to 0x%04h never completed", request_address));
          finish_run();
        end
      end
    end else if (apb_quiet > 3 && apb_pready !== 1'b0) begin
      fail("apb_pready is not low outside an access phase");
    end
  end

  task automatic apb_transfer(input logic [15:0] address, input logic write, input logic [31:0] data,
                              input logic [3:0] strobe, output logic [31:0] read_data, output logic error,
                              output int waits, output bit aborted);
    request_address = address;
    request_write = write;
    request_data = data;
    request_strobe = strobe;
    response_ready = 0;
    request_pending = 1;
    apb_accesses++;
    wait (response_ready);
    response_ready = 0;
    read_data = response_data;
    error = response_error;
    waits = response_waits;
    aborted = response_aborted;
  endtask

  function automatic void shadow_write(int lane, logic [11:0] offset, logic [31:0] data, logic [3:0] strobe);
    case (offset)
      REG_CTRL: begin
        shadow_ctrl[lane] = strobe_merge(shadow_ctrl[lane], data, strobe) & CTRL_MASK;
        models[lane].set_ctrl(shadow_ctrl[lane]);
      end
      REG_COEF_LOAD: shadow_coef_load[lane] = strobe_merge(shadow_coef_load[lane], data, strobe) & COEF_LOAD_MASK;
      REG_THR_LOAD: shadow_thr_load[lane] = strobe_merge(shadow_thr_load[lane], data, strobe) & THR_LOAD_MASK;
      REG_HIST_CTRL: shadow_hist_ctrl[lane] = strobe_merge(shadow_hist_ctrl[lane], data, strobe) & HIST_CTRL_MASK;
      REG_COMMAND: begin
        if (data[0]) begin
          if (cycle - last_beat_cycle[lane] < 10)
            fail($sformatf("bench: coefficient load on lane %0d while beats are in flight", lane));
          models[lane].load(shadow_coef_load[lane], shadow_thr_load[lane]);
        end
        if (data[1])
          models[lane].events = '0;
      end
      default: ;
    endcase
  endfunction

  task automatic write_reg(int lane, logic [11:0] offset, logic [31:0] data, logic [3:0] strobe = 4'hF);
    logic [31:0] read_data;
    logic error;
    int waits;
    bit aborted;
    apb_transfer(lane_address(lane, offset), 1'b1, data, strobe, read_data, error, waits, aborted);
    if (aborted || error)
      fail($sformatf("lane %0d %s: write of 0x%08h answered %s", lane, register_name(offset), data,
                     aborted ? "nothing" : "SLVERR"));
    else
      shadow_write(lane, offset, data, strobe);
  endtask

  task automatic read_reg(int lane, logic [11:0] offset, output logic [31:0] data);
    logic error;
    int waits;
    bit aborted;
    apb_transfer(lane_address(lane, offset), 1'b0, '0, '0, data, error, waits, aborted);
    if (aborted || error)
      fail($sformatf("lane %0d %s: read answered %s", lane, register_name(offset), aborted ? "nothing" : "SLVERR"));
  endtask

  task automatic expect_value(int lane, logic [11:0] offset, logic [31:0] expected);
    logic [31:0] data;
    read_reg(lane, offset, data);
    if (data !== expected)
      fail($sformatf("lane %0d %s reads 0x%08h, expected 0x%08h", lane, register_name(offset), data, expected));
  endtask

  task automatic expect_reg(int lane, logic [11:0] offset);
    expect_value(lane, offset, expected_read(lane, offset));
  endtask

  // an access that the bridge must refuse by itself, with one wait state
  task automatic expect_bridge_error(logic [15:0] address, logic write, logic [31:0] write_data = 32'hFFFF_FFFF);
    logic [31:0] data;
    logic error;
    int waits;
    bit aborted;
    apb_transfer(address, write, write_data, 4'hF, data, error, waits, aborted);
    if (aborted || !error)
      fail($sformatf("%s of 0x%04h answered %s, expected SLVERR", write ? "write" : "read", address,
                     aborted ? "nothing" : "OKAY"));
    else if (waits != 1)
      fail($sformatf("%s of 0x%04h: SLVERR after %0d wait states, expected 1", write ? "write" : "read", address,
                     waits));
  endtask

  // sequence helpers

  task automatic clk_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic pulse_main_reset(int cycles);
    main_reset_request = cycles;
    while (main_reset_request != 0 || main_reset_left != 0)
      @(posedge clk or negedge clk);
  endtask

  task automatic wait_reset_window();
    while (reset_window_end >= 0 || main_reset_left != 0)
      @(posedge clk);
  endtask

  // the bridge refuses accesses until its delayed copy of the main reset has cleared
  task automatic wait_bridge_ready();
    logic [31:0] data;
    logic error;
    int waits;
    bit aborted;
    int tries;
    wait_reset_window();
    tries = 0;
    do begin
      apb_transfer(lane_address(0, REG_LANE_STATUS), 1'b0, '0, '0, data, error, waits, aborted);
      tries++;
      if (error && waits != 1)
        fail($sformatf("SLVERR after a main reset came after %0d wait states, expected 1", waits));
    end while (error && tries < 20);
    if (error)
      fail("accesses are still refused long after a main reset");
    else if (data !== expected_read(0, REG_LANE_STATUS))
      fail($sformatf("lane 0 LANE_STATUS reads 0x%08h after a main reset", data));
  endtask

  function automatic bit lane_quiet(int lane);
    return !pair_second[lane] && (cycle - last_beat_cycle[lane] >= 12);
  endfunction

  task automatic quiesce(int lane);
    traffic[lane] = TRAFFIC_OFF;
    while (!lane_quiet(lane))
      @(posedge clk);
  endtask

  task automatic quiesce_all();
    for (int lane = 0; lane < LANES; lane++)
      traffic[lane] = TRAFFIC_OFF;
    for (int lane = 0; lane < LANES; lane++)
      quiesce(lane);
  endtask

  task automatic set_lane_enable(int lane, bit enable);
    logic [31:0] value;
    value = enable ? (shadow_ctrl[lane] | CTRL_LANE_EN) : (shadow_ctrl[lane] & ~CTRL_LANE_EN);
    set_rule(lane, enable ? RULE_ENABLING : RULE_DISABLING);
    write_reg(lane, REG_CTRL, value);
    set_rule(lane, enable ? RULE_PASS : RULE_STOPPED);
  endtask

  task automatic load_coefficients(int lane, logic [31:0] coef_load, logic [31:0] thr_load);
    quiesce(lane);
    write_reg(lane, REG_COEF_LOAD, coef_load);
    write_reg(lane, REG_THR_LOAD, thr_load);
    write_reg(lane, REG_COMMAND, COMMAND_COEF_LOAD);
    expect_reg(lane, REG_COEF_STATUS);
    expect_reg(lane, REG_THR_STATUS);
  endtask

  task automatic check_status(int lane);
    expect_reg(lane, REG_COEF_STATUS);
    expect_reg(lane, REG_THR_STATUS);
    expect_reg(lane, REG_EVENTS);
  endtask

  task automatic wait_hist_clear(int lane);
    logic [31:0] data;
    int polls;
    polls = 0;
    do begin
      read_reg(lane, REG_HIST_CTRL, data);
      polls++;
    end while (data[16] === 1'b1 && polls < 40);
    if (data[16] !== 1'b0)
      fail($sformatf("lane %0d: HIST_CTRL still shows a clear after %0d reads", lane, polls));
    for (int bin = 0; bin < 256; bin++)
      hist_expect[lane][bin] = 0;
  endtask

  task automatic start_pairs(int lane, int index, bit gaps, bit counting);
    pair_index[lane] = index;
    pair_gaps[lane] = gaps;
    pair_counting[lane] = counting;
    pair_next_choice[lane] = 0;
    traffic[lane] = TRAFFIC_PAIRS;
  endtask

  task automatic wait_pairs(int lane, int count);
    while (pairs_sent[lane] < count)
      @(posedge clk);
  endtask

  // runs

  task automatic run_workload();
    int window;
    int first;
    int second;
    logic [31:0] counts[2];
    bit match[2];

    // postcursor ISI strong enough that every lane misses some speculations
    for (int lane = 0; lane < LANES; lane++) begin
      data_kind[lane] = DATA_PAM4;
      pam4_isi[lane] = 14 + lane % 2;
      pam4_precursor[lane] = 2 + lane % 3;
      write_reg(lane, REG_CTRL, CTRL_LANE_EN | (32'(4 + lane % 3) << 4));
    end

    // every engine counts its own sample of the sustained traffic, from cleared bins
    for (int lane = 0; lane < LANES; lane++)
      write_reg(lane, REG_HIST_CTRL, HIST_CTRL_ENABLE | 32'((7 * lane + 3) % SAMPLES));
    for (int lane = 0; lane < LANES; lane++)
      write_reg(lane, REG_COMMAND, COMMAND_HIST_CLEAR);
    wait_hist_clear(FAR_LANE);
    for (int lane = 0; lane < LANES; lane++)
      for (int bin = 0; bin < 256; bin++) begin
        hist_parity[lane][0][bin] = 0;
        hist_parity[lane][1][bin] = 0;
      end
    hist_tally = 1;

    for (int lane = 0; lane < LANES; lane++)
      traffic[lane] = TRAFFIC_FULL;
    clk_cycles(20);
    measuring = 1;
    clk_cycles(1000);
    measuring = 0;
    window = measured_cycles;

    quiesce_all();

    // an event clear on every lane, a second burst counted from zero, then adaptation frozen
    for (int lane = 0; lane < LANES; lane++) begin
      if (models[lane].events == 0)
        fail($sformatf("bench: lane %0d had no speculation misses to clear", lane));
      write_reg(lane, REG_COMMAND, COMMAND_EVENT_CLEAR);
    end
    for (int lane = 0; lane < LANES; lane++)
      traffic[lane] = TRAFFIC_FULL;
    clk_cycles(200);
    quiesce_all();
    for (int lane = 0; lane < LANES; lane++)
      if (models[lane].events == 0)
        fail($sformatf("bench: lane %0d had no speculation misses after the clear", lane));
    hist_tally = 0;
    for (int lane = 0; lane < LANES; lane++)
      write_reg(lane, REG_CTRL, shadow_ctrl[lane] | CTRL_LMS_FREEZE);
    for (int lane = 0; lane < LANES; lane++)
      check_status(lane);

    // the two fullest bins of each lane must both match the beats of one parity
    for (int lane = 0; lane < LANES; lane++) begin
      first = 0;
      second = 1;
      for (int bin = 1; bin < 256; bin++) begin
        if (hist_parity[lane][0][bin] + hist_parity[lane][1][bin]
            > hist_parity[lane][0][first] + hist_parity[lane][1][first]) begin
          second = first;
          first = bin;
        end else if (bin != first && hist_parity[lane][0][bin] + hist_parity[lane][1][bin]
                     > hist_parity[lane][0][second] + hist_parity[lane][1][second]) begin
          second = bin;
        end
      end
      read_reg(lane, bin_offset(first), counts[0]);
      read_reg(lane, bin_offset(second), counts[1]);
      for (int parity = 0; parity < 2; parity++)
        match[parity] = counts[0] == 32'(hist_parity[lane][parity][first])
                        && counts[1] == 32'(hist_parity[lane][parity][second]);
      if (!match[0] && !match[1])
        fail($sformatf("lane %0d: bins %0d and %0d counted %0d and %0d, expected %0d and %0d or %0d and %0d", lane,
                       first, second, counts[0], counts[1], hist_parity[lane][0][first],
                       hist_parity[lane][0][second], hist_parity[lane][1][first], hist_parity[lane][1][second]));
    end

    $display("FIGURE symbols_per_lane_cycle %0d", 64 * measured_beats / (window * LANES));
    $display("FIGURE symbols_per_cycle %0d", 64 * measured_beats / window);
    $display("FIGURE latency_cycles %0d", latency_cycles);
    if (latency_cycles != 6)
      fail($sformatf("latency is %0d cycles, expected 6", latency_cycles));
    if (64 * measured_beats != longint'(64 * LANES) * window)
      fail($sformatf("%0d beats in %0d cycles, expected every lane valid every cycle", measured_beats, window));
  endtask

  task automatic rw_register_test(int lane, logic [11:0] offset);
    write_reg(lane, offset, 32'hFFFF_FFFF);
    expect_reg(lane, offset);
    write_reg(lane, offset, 32'h0000_0000, 4'b0101);
    expect_reg(lane, offset);
    write_reg(lane, offset, random32(), 4'b1010 | 4'(random32()));
    expect_reg(lane, offset);
  endtask

  // Lane fields from LANES to 15 name no lane. Writes carry values that would stop, load or clear a lane
  // that took them by mistake, so the traffic checker and the read-back that follows would see it.
  task automatic missing_lane_test(int field);
    logic [11:0] offsets[12];
    logic [31:0] data;
    offsets = '{REG_CTRL, REG_COMMAND, REG_COEF_LOAD, REG_THR_LOAD, REG_COEF_STATUS, REG_THR_STATUS, REG_EVENTS,
                REG_HIST_CTRL, REG_LANE_STATUS, bin_offset(0), bin_offset(255), bin_offset(1 + random_below(254))};
    foreach (offsets[r]) begin
      case (offsets[r])
        REG_CTRL: data = 32'h0000_0070;
        REG_COMMAND: data = COMMAND_COEF_LOAD | COMMAND_EVENT_CLEAR | COMMAND_HIST_CLEAR;
        default: data = 32'hFFFF_FFFF;
      endcase
      expect_bridge_error(lane_address(field, offsets[r]), 1'b0);
      expect_bridge_error(lane_address(field, offsets[r]), 1'b1, data);
    end
  endtask

  task automatic run_registers();
    int detail[3];
    logic [31:0] data;
    logic [11:0] offset;
    logic [11:0] all_registers[9];
    logic [11:0] unmapped[10];
    logic [11:0] read_only[4];

    detail = '{0, 2, FAR_LANE};
    all_registers = '{REG_CTRL, REG_COMMAND, REG_COEF_LOAD, REG_THR_LOAD, REG_COEF_STATUS, REG_THR_STATUS,
                      REG_EVENTS, REG_HIST_CTRL, REG_LANE_STATUS};
    unmapped = '{12'h024, 12'h028, 12'h0FC, 12'h100, 12'h3FC, 12'h800, 12'h804, 12'hBFC, 12'hC00, 12'hFFC};
    read_only = '{REG_COEF_STATUS, REG_THR_STATUS, REG_EVENTS, REG_LANE_STATUS};

    for (int lane = 0; lane < LANES; lane++) begin
      data_kind[lane] = DATA_UNIFORM;
      traffic[lane] = TRAFFIC_FULL;
    end
    foreach (detail[k])
      traffic[detail[k]] = TRAFFIC_OFF;

    // reset values, all of lane 0 and the loaded or status ones of the far lane
    foreach (all_registers[r])
      expect_reg(0, all_registers[r]);
    expect_reg(FAR_LANE, REG_CTRL);
    expect_reg(FAR_LANE, REG_THR_LOAD);
    expect_reg(FAR_LANE, REG_THR_STATUS);
    expect_reg(FAR_LANE, REG_LANE_STATUS);

    // every lane decodes its own window
    for (int lane = 0; lane < LANES; lane++)
      write_reg(lane, REG_COEF_LOAD, {16'hA5A5, 8'(lane * 16 + 3), 8'(~lane)});
    for (int lane = 0; lane < LANES; lane++)
      expect_reg(lane, REG_COEF_LOAD);

    // read-write registers with byte strobes
    rw_register_test(0, REG_CTRL);
    expect_reg(0, REG_LANE_STATUS);
    write_reg(0, REG_CTRL, CTRL_RESET);
    set_rule(0, RULE_PASS);
    rw_register_test(2, REG_COEF_LOAD);
    rw_register_test(FAR_LANE, REG_THR_LOAD);
    rw_register_test(2, REG_HIST_CTRL);
    write_reg(2, REG_HIST_CTRL, HIST_CTRL_RESET);

    // COMMAND reads 0, a zero write does nothing, a load takes the load registers
    write_reg(FAR_LANE, REG_COMMAND, 32'h0);
    expect_reg(FAR_LANE, REG_COEF_STATUS);
    write_reg(FAR_LANE, REG_COMMAND, COMMAND_COEF_LOAD | COMMAND_EVENT_CLEAR);
    expect_reg(FAR_LANE, REG_COMMAND);
    expect_reg(FAR_LANE, REG_COEF_STATUS);
    expect_reg(FAR_LANE, REG_THR_STATUS);

    // bins take byte strobes too
    write_reg(2, REG_HIST_BIN + 12'd28, 32'h1234_5678);
    expect_value(2, REG_HIST_BIN + 12'd28, 32'h1234_5678);
    write_reg(2, REG_HIST_BIN + 12'd28, 32'hFFFF_FFFF, 4'b0100);
    expect_value(2, REG_HIST_BIN + 12'd28, 32'h12FF_5678);

    // writes to read-only registers are refused and change nothing
    foreach (read_only[r]) begin
      logic error;
      int waits;
      bit aborted;
      apb_transfer(lane_address(FAR_LANE, read_only[r]), 1'b1, 32'hFFFF_FFFF, 4'hF, data, error, waits, aborted);
      if (aborted || !error)
        fail($sformatf("lane %0d %s: write answered OKAY, expected SLVERR", FAR_LANE, register_name(read_only[r])));
      expect_reg(FAR_LANE, read_only[r]);
    end

    // unmapped offsets, and every register and bin of the lane fields past the last lane
    write_reg(2, REG_HIST_BIN, 32'h0000_0011);
    write_reg(2, REG_HIST_BIN + 12'h3FC, 32'h0000_0022);
    foreach (unmapped[r])
      expect_bridge_error(lane_address(2, unmapped[r]), 1'b1);
    if (LANES >= 16)
      $display("registers: missing_lane_test not run, since at %0d lanes every value of the 4-bit lane field names a lane",
               LANES);
    for (int field = LANES; field < 16; field++)
      missing_lane_test(field);
    for (int k = 0; k < 4; k++) begin
      offset = (k % 2 == 0) ? 12'h024 + 12'(4 * random_below(247)) : 12'h800 + 12'(4 * random_below(512));
      expect_bridge_error(lane_address(random_below(LANES), offset), k >= 2);
    end
    foreach (all_registers[r])
      if (all_registers[r] != REG_EVENTS && all_registers[r] != REG_LANE_STATUS)
        expect_reg(2, all_registers[r]);
    for (int field = LANES; field < 16; field++) begin
      expect_reg(field - 8, REG_COEF_LOAD);
      expect_reg(field - 8, REG_THR_LOAD);
      expect_reg(field - 8, REG_HIST_CTRL);
    end
    expect_value(2, REG_HIST_BIN, 32'h0000_0011);
    expect_value(2, REG_HIST_BIN + 12'h3FC, 32'h0000_0022);

    // the two low address bits are ignored
    expect_value(2, REG_CTRL + 12'd3, shadow_ctrl[2]);
    begin
      logic error;
      int waits;
      bit aborted;
      apb_transfer(lane_address(2, REG_COEF_LOAD + 12'd2), 1'b1, 32'h0000_5A3C, 4'hF, data, error, waits, aborted);
      if (aborted || error)
        fail("write to COEF_LOAD with paddr[1:0] = 2 was refused");
      else
        shadow_write(2, REG_COEF_LOAD, 32'h0000_5A3C, 4'hF);
      expect_reg(2, REG_COEF_LOAD);
    end
  endtask

  task automatic run_coefficients();
    int chosen[6];
    logic [31:0] coef_sets[6];
    logic [31:0] thr_sets[6];
    int adapt[3];

    for (int lane = 0; lane < LANES; lane++) begin
      data_kind[lane] = (lane % 2 == 0) ? DATA_UNIFORM : DATA_PAM4;
      traffic[lane] = (lane % 3 == 0) ? TRAFFIC_BURSTY : TRAFFIC_FULL;
    end

    // extremes, unsorted thresholds, a realistic set and random ones
    coef_sets = '{32'h0000_807F, 32'h0000_7F80, 32'h0000_0810, 32'h0000_0CEC, random32() & 32'hFFFF,
                  random32() & 32'hFFFF};
    thr_sets = '{32'h007F_0080, 32'h0000_807F, 32'h002C_02D8, 32'h000A_CE32, random32() & 32'hFF_FFFF,
                 random32() & 32'hFF_FFFF};
    for (int k = 0; k < 6; k++)
      chosen[k] = (seed * 5 + k * 3 + k / 2) % LANES;
    for (int k = 0; k < 6; k++) begin
      load_coefficients(chosen[k], coef_sets[k], thr_sets[k]);
      traffic[chosen[k]] = (k % 2 == 0) ? TRAFFIC_FULL : TRAFFIC_BURSTY;
    end
    clk_cycles(400);

    // speculation misses counted against the model, then cleared
    for (int k = 0; k < 6; k++)
      quiesce(chosen[k]);
    for (int k = 0; k < 6; k++)
      expect_reg(chosen[k], REG_EVENTS);
    write_reg(chosen[2], REG_COMMAND, COMMAND_EVENT_CLEAR);
    expect_reg(chosen[2], REG_EVENTS);

    // adaptation with the smallest, the largest and a middle step
    adapt = '{chosen[2], chosen[3], chosen[5]};
    write_reg(adapt[0], REG_CTRL, CTRL_LANE_EN | (32'd0 << 4));
    write_reg(adapt[1], REG_CTRL, CTRL_LANE_EN | (32'd7 << 4));
    write_reg(adapt[2], REG_CTRL, CTRL_LANE_EN | (32'd3 << 4));
    foreach (adapt[k])
      traffic[adapt[k]] = TRAFFIC_FULL;
    clk_cycles(300);
    foreach (adapt[k])
      quiesce(adapt[k]);
    foreach (adapt[k])
      check_status(adapt[k]);

    // every lane at one of the small steps, which leave the low bits of each update in the sum;
    // the workload adapts at steps 4 to 6 only
    quiesce_all();
    for (int lane = 0; lane < LANES; lane++) begin
      write_reg(lane, REG_CTRL, CTRL_LANE_EN | (32'(lane % 4) << 4));
      traffic[lane] = TRAFFIC_FULL;
    end
    clk_cycles(300);
    quiesce_all();
    for (int lane = 0; lane < LANES; lane++)
      check_status(lane);
  endtask

  // Speculation corners for h1 = 20, pre = 10 and thresholds -52, 0, 48. Samples at 0 make the loop
  // alternate between -1 and +1, so the last symbol of the previous beat decides every later branch.
  task automatic run_speculation();
    logic [511:0] beat;

    // the last symbol carried through the prefix span of each sample, up to a pair that it leaves
    for (int hinge = 1; hinge < SAMPLES; hinge++) begin
      pattern.push_back({SAMPLES{8'd120}});
      beat = '0;
      beat[7:0] = 8'd30;
      if (hinge < SAMPLES - 1)
        beat[8*(hinge+1) +: 8] = 8'd60;
      pattern.push_back(beat);
    end
    pattern.push_back({SAMPLES{8'd120}});

    // a sample on the lower pair boundary at +1 (-16) and just below it, in every place of the beat
    for (int place = 1; place < SAMPLES - 1; place++)
      for (int below = 0; below < 2; below++) begin
        beat = '0;
        beat[8*(place-1) +: 8] = 8'h80;
        beat[8*place +: 8] = below ? 8'hEF : 8'hF0;
        pattern.push_back(beat);
      end

    for (int lane = 0; lane < LANES; lane++) begin
      write_reg(lane, REG_COEF_LOAD, 32'h0000_0A14);
      write_reg(lane, REG_THR_LOAD, 32'h0030_00CC);
      write_reg(lane, REG_COMMAND, COMMAND_COEF_LOAD);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      pattern_next[lane] = 0;
      traffic[lane] = TRAFFIC_PATTERN;
    end
    while (pattern_next[FAR_LANE] < pattern.size())
      @(posedge clk);
    quiesce_all();
    for (int lane = 0; lane < LANES; lane++)
      expect_reg(lane, REG_EVENTS);
    expect_reg(FAR_LANE, REG_COEF_STATUS);
    expect_reg(FAR_LANE, REG_THR_STATUS);
  endtask

  task automatic run_histogram();
    int lane_a;
    int lane_b;
    logic [7:0] value;
    logic [7:0] other;
    logic [7:0] saturating;
    logic [7:0] below;
    logic [31:0] data;
    logic [31:0] previous;
    logic error;
    int waits;
    int normal_waits;
    bit aborted;
    int start;
    int sent;

    lane_a = 2 + seed % 3;
    lane_b = FAR_LANE - seed % 3;
    for (int lane = 0; lane < LANES; lane++) begin
      data_kind[lane] = DATA_UNIFORM;
      traffic[lane] = TRAFFIC_FULL;
    end
    traffic[lane_a] = TRAFFIC_OFF;
    traffic[lane_b] = TRAFFIC_OFF;

    // bins are not reset, so clear them first
    write_reg(lane_a, REG_COMMAND, COMMAND_HIST_CLEAR);
    write_reg(lane_b, REG_COMMAND, COMMAND_HIST_CLEAR);
    wait_hist_clear(lane_a);
    wait_hist_clear(lane_b);

    // pairs of equal samples are counted once whatever the phase
    pair_choices[lane_a] = '{8'h80, 8'h7F, 8'h00, 8'hFF, 8'(random32()), 8'(random32()), 8'h80, 8'h01};
    pair_choice_count[lane_a] = 8;
    pair_in_order[lane_a] = 0;
    write_reg(lane_a, REG_HIST_CTRL, HIST_CTRL_ENABLE | 32'd37);
    start_pairs(lane_a, 37, 1, 1);
    wait_pairs(lane_a, 100);
    quiesce(lane_a);
    for (int k = 0; k < 4; k++)
      expect_value(lane_a, bin_offset(bin_of(pair_choices[lane_a][k])),
                   hist_expect[lane_a][bin_of(pair_choices[lane_a][k])]);
    write_reg(lane_a, REG_HIST_CTRL, 32'd37);
    for (int k = 4; k < 8; k++)
      expect_value(lane_a, bin_offset(bin_of(pair_choices[lane_a][k])),
                   hist_expect[lane_a][bin_of(pair_choices[lane_a][k])]);
    expect_value(lane_a, bin_offset(1), hist_expect[lane_a][1]);
    expect_value(lane_a, bin_offset(200), hist_expect[lane_a][200]);

    // bin reads that meet a stream of updates each take one pair's slot
    value = pair_choices[lane_a][2];
    other = pair_choices[lane_a][1];
    pair_choices[lane_a][0] = value;
    pair_choice_count[lane_a] = 1;
    write_reg(lane_a, REG_HIST_CTRL, HIST_CTRL_ENABLE | 32'd5);
    start = hist_expect[lane_a][bin_of(value)];
    sent = pairs_sent[lane_a];
    start_pairs(lane_a, 5, 0, 0);
    clk_cycles(30);
    previous = start;
    for (int k = 0; k < 3; k++) begin
      read_reg(lane_a, bin_offset(bin_of(value)), data);
      if (data < previous || data > start + pairs_sent[lane_a] - sent)
        fail($sformatf("lane %0d: bin read during counting gave %0d, expected %0d to %0d", lane_a, data, previous,
                       start + pairs_sent[lane_a] - sent));
      previous = data;
    end
    expect_value(lane_a, bin_offset(bin_of(other)), hist_expect[lane_a][bin_of(other)]);
    clk_cycles(30);
    quiesce(lane_a);
    hist_expect[lane_a][bin_of(value)] = start + pairs_sent[lane_a] - sent - 4;
    expect_value(lane_a, bin_offset(bin_of(value)), hist_expect[lane_a][bin_of(value)]);

    // saturation, counted while the lane's own clock is stopped
    saturating = 8'(random32());
    below = saturating ^ 8'h40;
    set_lane_enable(lane_b, 0);
    write_reg(lane_b, bin_offset(bin_of(saturating)), 32'hFFFF_FFFE);
    write_reg(lane_b, bin_offset(bin_of(below)), 32'hFFFF_FFFD);
    expect_value(lane_b, bin_offset(bin_of(saturating)), 32'hFFFF_FFFE);
    write_reg(lane_b, REG_HIST_CTRL, HIST_CTRL_ENABLE | 32'd63);
    pair_choices[lane_b] = '{saturating, below, saturating, saturating, 8'h0, 8'h0, 8'h0, 8'h0};
    pair_choice_count[lane_b] = 4;
    pair_in_order[lane_b] = 1;
    start_pairs(lane_b, 63, 1, 0);
    wait_pairs(lane_b, pairs_sent[lane_b] + 4);
    quiesce(lane_b);
    expect_value(lane_b, bin_offset(bin_of(saturating)), 32'hFFFF_FFFF);
    expect_value(lane_b, bin_offset(bin_of(below)), 32'hFFFF_FFFE);
    write_reg(lane_b, bin_offset(bin_of(below)), 32'h0000_0000, 4'b0011);
    expect_value(lane_b, bin_offset(bin_of(below)), 32'hFFFF_0000);
    write_reg(lane_b, REG_HIST_CTRL, 32'h0);
    set_lane_enable(lane_b, 1);
    traffic[lane_b] = TRAFFIC_FULL;

    // a bin access during a clear waits for it and returns the cleared value
    apb_transfer(bin_address(lane_a, bin_of(value)), 1'b0, '0, '0, data, error, waits, aborted);
    normal_waits = waits;
    write_reg(lane_a, REG_COMMAND, COMMAND_HIST_CLEAR);
    expect_value(lane_a, REG_HIST_CTRL, shadow_hist_ctrl[lane_a] | HIST_CTRL_BUSY);
    apb_transfer(bin_address(lane_a, bin_of(value)), 1'b0, '0, '0, data, error, waits, aborted);
    if (aborted || error || data !== 32'h0)
      fail($sformatf("lane %0d: bin read during a clear returned 0x%08h%s, expected 0", lane_a, data,
                     error ? " with SLVERR" : ""));
    if (waits < normal_waits + 20)
      fail($sformatf("lane %0d: bin read during a clear took %0d wait states, a plain read %0d", lane_a, waits,
                     normal_waits));
    expect_reg(lane_a, REG_HIST_CTRL);
    expect_value(lane_a, bin_offset(bin_of(other)), 32'h0);

    // a clear during counting: the first read after it sees zero, counting then resumes
    start_pairs(lane_a, 5, 0, 0);
    clk_cycles(20);
    sent = pairs_sent[lane_a];
    write_reg(lane_a, REG_COMMAND, COMMAND_HIST_CLEAR);
    expect_value(lane_a, bin_offset(bin_of(value)), 32'h0);
    clk_cycles(80);
    quiesce(lane_a);
    read_reg(lane_a, bin_offset(bin_of(value)), data);
    if (data == 0 || data > pairs_sent[lane_a] - sent)
      fail($sformatf("lane %0d: %0d counts after a clear, expected 1 to %0d", lane_a, data, pairs_sent[lane_a] - sent));
    write_reg(lane_a, REG_HIST_CTRL, 32'h0);
  endtask

  task automatic run_resets();
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic error;
    int waits;
    bit aborted;
    int tries;
    int offsets[3];

    for (int lane = 0; lane < LANES; lane++) begin
      data_kind[lane] = (lane % 2 == 0) ? DATA_PAM4 : DATA_UNIFORM;
      traffic[lane] = TRAFFIC_FULL;
    end

    // known contents around lane 5
    load_coefficients(4, 32'h0000_0C14, 32'h0034_FCD2);
    traffic[4] = TRAFFIC_FULL;
    write_reg(5, REG_COEF_LOAD, 32'h0000_1111);
    write_reg(5, REG_THR_LOAD, 32'h0022_2222);
    write_reg(5, REG_CTRL, CTRL_LANE_EN | CTRL_LMS_FREEZE | (32'd2 << 4));
    write_reg(6, REG_COEF_LOAD, 32'h0000_3333);
    write_reg(6, REG_THR_LOAD, 32'h0044_4444);
    write_reg(7, bin_offset(3), 32'hCAFE_0001);

    // APB reset while a write to lane 5 is in flight, at three points of the transfer
    offsets = '{0, 2, 5};
    foreach (offsets[k]) begin
      old_value = shadow_coef_load[5];
      new_value = {16'h0, 8'(8'h51 + k), 8'(8'hA0 + k)};
      fork
        apb_transfer(lane_address(5, REG_COEF_LOAD), 1'b1, new_value, 4'hF, data, error, waits, aborted);
        begin
          wait (bus_phase == BUS_SETUP);
          repeat (offsets[k]) @(posedge pclk);
          apb_reset_left = 3;
        end
      join
      if (!aborted)
        fail($sformatf("bench: write completed before the APB reset (offset %0d)", offsets[k]));

      // first access after the reset: the same register of the next lane
      write_reg(6, REG_COEF_LOAD, {16'h0, 8'(8'h61 + k), 8'(8'hB0 + k)});
      read_reg(5, REG_COEF_LOAD, data);
      if (data !== old_value && data !== new_value)
        fail($sformatf("lane 5 COEF_LOAD reads 0x%08h after an APB reset, expected 0x%08h or 0x%08h", data,
                       old_value, new_value));
      shadow_coef_load[5] = data;
      expect_reg(6, REG_COEF_LOAD);
      $display("APB reset %0d cycles into the write: lane 5 COEF_LOAD %s", offsets[k],
               (data === new_value) ? "took the write" : "kept its value");
    end
    expect_reg(4, REG_COEF_LOAD);
    expect_reg(4, REG_THR_LOAD);
    expect_reg(5, REG_THR_LOAD);
    expect_reg(5, REG_CTRL);
    expect_reg(6, REG_THR_LOAD);
    expect_reg(4, REG_COEF_STATUS);

    // APB reset while a bin read waits for a histogram clear: the next access waits for that transfer
    write_reg(1, REG_COMMAND, COMMAND_HIST_CLEAR);
    fork
      apb_transfer(bin_address(1, 77), 1'b0, '0, '0, data, error, waits, aborted);
      begin
        wait (bus_phase == BUS_ACCESS);
        repeat (4) @(posedge pclk);
        apb_reset_left = 2;
      end
    join
    if (!aborted)
      fail("bench: the bin read finished before the APB reset");
    read_reg(5, REG_CTRL, data);
    if (data !== shadow_ctrl[5])
      fail($sformatf("lane 5 CTRL reads 0x%08h after an APB reset that met a waiting bin read, expected 0x%08h", data,
                     shadow_ctrl[5]));
    write_reg(6, REG_THR_LOAD, 32'h0046_0AC4);
    expect_reg(6, REG_THR_LOAD);
    expect_value(1, bin_offset(77), 32'h0);

    // APB reset while idle, with a read in the first cycle after it
    apb_reset_left = 2;
    read_reg(5, REG_CTRL, data);
    if (data !== shadow_ctrl[5])
      fail($sformatf("lane 5 CTRL reads 0x%08h right after an APB reset, expected 0x%08h", data, shadow_ctrl[5]));

    // main reset during a write: SLVERR, and the write does not land afterwards
    fork
      apb_transfer(lane_address(9, REG_THR_LOAD), 1'b1, 32'h0011_2233, 4'hF, data, error, waits, aborted);
      begin
        wait (bus_phase == BUS_SETUP);
        pulse_main_reset(8);
      end
    join
    if (aborted || !error)
      fail("write during a main reset (asserted in the setup phase) was not answered with SLVERR");
    wait_bridge_ready();
    fork
      apb_transfer(lane_address(FAR_LANE, REG_COEF_LOAD), 1'b1, 32'h0000_4455, 4'hF, data, error, waits, aborted);
      begin
        wait (bus_phase == BUS_ACCESS);
        repeat (2) @(posedge clk);
        pulse_main_reset(8);
      end
    join
    if (aborted || !error)
      fail("write during a main reset (asserted in the access phase) was not answered with SLVERR");
    wait_bridge_ready();

    // main registers are back at reset, the tile coefficients too, the bins are kept
    expect_reg(9, REG_THR_LOAD);
    expect_reg(FAR_LANE, REG_COEF_LOAD);
    expect_reg(4, REG_COEF_LOAD);
    expect_reg(4, REG_COEF_STATUS);
    expect_reg(4, REG_THR_STATUS);
    expect_reg(5, REG_CTRL);
    expect_reg(6, REG_THR_LOAD);
    expect_value(7, bin_offset(3), 32'hCAFE_0001);

    // Main reset, then a write in the first APB cycles after it ends. The write may be refused while the
    // bridge still sees the reset, but a refused write never lands later. The delay moves the write across
    // the end of the bridge's view.
    for (int delay = 10; delay < 18; delay += 2) begin
      new_value = {16'h0, 8'(8'h70 + delay), 8'h88};
      pulse_main_reset(8);
      clk_cycles(delay);
      apb_transfer(lane_address(3, REG_COEF_LOAD), 1'b1, new_value, 4'hF, data, error, waits, aborted);
      if (!error)
        shadow_write(3, REG_COEF_LOAD, new_value, 4'hF);
      $display("write %0d clk cycles after a main reset: %0s after %0d wait states", delay,
               error ? "SLVERR" : "OKAY", waits);
      tries = 0;
      do begin
        apb_transfer(lane_address(3, REG_COEF_LOAD), 1'b0, '0, '0, data, error, waits, aborted);
        tries++;
        if (error && waits != 1)
          fail($sformatf("SLVERR after a main reset came after %0d wait states, expected 1", waits));
      end while (error && tries < 20);
      if (error)
        fail("reads after a main reset are still refused");
      else if (data !== shadow_coef_load[3])
        fail($sformatf("lane 3 COEF_LOAD reads 0x%08h after the first write following a main reset, expected 0x%08h",
                       data, shadow_coef_load[3]));
      wait_reset_window();
      clk_cycles(20);
      expect_reg(3, REG_COEF_LOAD);
    end
    expect_reg(3, REG_CTRL);
  endtask

  task automatic run_lanes_off();
    int toggled[3];
    int stopped_lane;
    int reset_lanes[2];

    for (int lane = 0; lane < LANES; lane++) begin
      data_kind[lane] = (lane % 3 == 0) ? DATA_UNIFORM : DATA_PAM4;
      traffic[lane] = (lane % 4 == 1) ? TRAFFIC_BURSTY : TRAFFIC_FULL;
    end

    // lane enable off and on during traffic
    toggled = '{0, LANES / 2 + seed % 4, FAR_LANE};
    foreach (toggled[k]) begin
      set_lane_enable(toggled[k], 0);
      expect_reg(toggled[k], REG_LANE_STATUS);
      clk_cycles(random_below(40));
      set_lane_enable(toggled[k], 1);
      expect_reg(toggled[k], REG_LANE_STATUS);
    end

    // a disabled lane takes a coefficient load and an event clear, and uses them once enabled
    stopped_lane = 3;
    load_coefficients(stopped_lane, 32'h0000_0A18, 32'h0030_04D4);
    traffic[stopped_lane] = TRAFFIC_FULL;
    clk_cycles(100);
    set_lane_enable(stopped_lane, 0);
    expect_reg(stopped_lane, REG_EVENTS);
    write_reg(stopped_lane, REG_COEF_LOAD, 32'h0000_F60C);
    write_reg(stopped_lane, REG_THR_LOAD, 32'h0026_FCCE);
    write_reg(stopped_lane, REG_COMMAND, COMMAND_COEF_LOAD | COMMAND_EVENT_CLEAR);
    expect_reg(stopped_lane, REG_COEF_STATUS);
    expect_reg(stopped_lane, REG_THR_STATUS);
    expect_reg(stopped_lane, REG_EVENTS);
    expect_reg(stopped_lane, REG_LANE_STATUS);
    set_lane_enable(stopped_lane, 1);
    clk_cycles(100);
    quiesce(stopped_lane);
    check_status(stopped_lane);
    traffic[stopped_lane] = TRAFFIC_FULL;

    // idle with every lane stopped, then a main reset after which every lane must take beats again
    reset_lanes = '{FAR_LANE - 2, FAR_LANE};
    foreach (reset_lanes[k]) begin
      load_coefficients(reset_lanes[k], 32'h0000_0616, 32'h0036_00C6);
      traffic[reset_lanes[k]] = TRAFFIC_FULL;
    end
    clk_cycles(100);
    for (int lane = 0; lane < LANES; lane++)
      set_lane_enable(lane, 0);
    for (int lane = 0; lane < LANES; lane++)
      traffic[lane] = TRAFFIC_OFF;
    for (int lane = 0; lane < LANES; lane++)
      expect_reg(lane, REG_LANE_STATUS);
    pulse_main_reset(8);
    wait_bridge_ready();
    foreach (reset_lanes[k]) begin
      expect_reg(reset_lanes[k], REG_LANE_STATUS);
      expect_reg(reset_lanes[k], REG_CTRL);
      expect_reg(reset_lanes[k], REG_COEF_STATUS);
      expect_reg(reset_lanes[k], REG_THR_STATUS);
    end
    for (int lane = 0; lane < LANES; lane++)
      traffic[lane] = TRAFFIC_FULL;
    clk_cycles(100);
    foreach (reset_lanes[k])
      quiesce(reset_lanes[k]);
    foreach (reset_lanes[k])
      expect_reg(reset_lanes[k], REG_EVENTS);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = random_state ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);

    for (int lane = 0; lane < LANES; lane++) begin
      models[lane] = new();
      traffic[lane] = TRAFFIC_OFF;
      data_kind[lane] = DATA_UNIFORM;
      lane_rule[lane] = RULE_PASS;
      lane_window[lane] = 0;
      last_beat_cycle[lane] = -100;
      pam4_isi[lane] = random_below(21) - 6;
      pam4_precursor[lane] = random_below(17) - 8;
      pam4_previous[lane] = 1;
      pam4_next[lane] = -1;
      checked_window[lane] = 0;
      seen_drop[lane] = 0;
      seen_pass[lane] = 0;
      passed_previous[lane] = 0;
      reset_pending[lane] = 0;
      reset_seen[lane] = 0;
      stopped_before_reset[lane] = 0;
      pair_second[lane] = 0;
      pair_value[lane] = '0;
      pair_index[lane] = 0;
      pair_gaps[lane] = 0;
      pair_counting[lane] = 0;
      pairs_sent[lane] = 0;
      pair_choice_count[lane] = 0;
      pair_in_order[lane] = 0;
      pair_next_choice[lane] = 0;
      pattern_next[lane] = 0;
      for (int k = 0; k < 8; k++) begin
        beat_data[lane][k] = '0;
        beat_valid[lane][k] = 0;
        beat_rule[lane][k] = RULE_PASS;
        beat_window[lane][k] = 0;
        pair_choices[lane][k] = '0;
      end
      for (int bin = 0; bin < 256; bin++)
        hist_expect[lane][bin] = 0;
    end
    reset_shadows();

    // both domains start in reset
    pulse_main_reset(16);
    checking = 1;
    wait_bridge_ready();

    case (test_name)
      "workload": run_workload();
      "registers": run_registers();
      "coefficients": run_coefficients();
      "speculation": run_speculation();
      "histogram": run_histogram();
      "resets": run_resets();
      "lanes_off": run_lanes_off();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase

    quiesce_all();
    clk_cycles(4);
    $display("test %s, seed %0d: %0d clk cycles, %0d beats checked, %0d speculation misses, %0d APB accesses",
             test_name, seed, cycle, checked_beats, counted_events, apb_accesses);
    finish_run();
  end

endmodule
