module dfe_lane_tb;

  import dfe_lane_model_pkg::*;

  logic         clk;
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
  logic         scan_en;
  logic         scan_in;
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
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // stimulus

  class prng;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed;
    endfunction

    function bit [63:0] next();
      bit [63:0] z;
      state = state + 64'h9e3779b97f4a7c15;
      z = state;
      z = (z ^ (z >> 30)) * 64'hbf58476d1ce4e5b9;
      z = (z ^ (z >> 27)) * 64'h94d049bb133111eb;
      return z ^ (z >> 31);
    endfunction

    function int below(int limit);
      return int'(next() % 64'(limit));
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function logic [511:0] data();
      logic [511:0] value;
      for (int w = 0; w < 8; w++)
        value[64*w +: 64] = next();
      return value;
    endfunction
  endclass

  // Symbols are drawn one beat ahead, so sample 63 sees the precursor of the next beat's first symbol.
  class channel;
    prng random;
    int main_tap;
    int post_tap;
    int pre_tap;
    int noise;
    int previous;
    int upcoming;
    logic [127:0] sent;

    function new(prng source, int main_value, int post_value, int pre_value, int noise_value);
      random = source;
      main_tap = main_value;
      post_tap = post_value;
      pre_tap = pre_value;
      noise = noise_value;
      previous = -1;
      upcoming = random_level();
    endfunction

    function int random_level();
      return 2 * random.below(4) - 3;
    endfunction

    function logic [511:0] next_beat();
      logic [511:0] data;
      int a[66];
      int y;
      a[0] = previous;
      a[1] = upcoming;
      for (int k = 2; k < 66; k++)
        a[k] = random_level();
      for (int i = 0; i < SAMPLES; i++) begin
        y = main_tap * a[i+1] + post_tap * a[i] + pre_tap * a[i+2];
        if (noise > 0)
          y += random.between(-noise, noise) + random.between(-noise, noise);
        if (y > 127)
          y = 127;
        if (y < -128)
          y = -128;
        data[8*i +: 8] = 8'(y);
        sent[2*i +: 2] = gray_of((a[i+1] + 3) / 2);
      end
      previous = a[64];
      upcoming = a[65];
      return data;
    endfunction
  endclass

  typedef struct {
    logic [511:0] data;
    logic [127:0] sent;
    bit           known;
    int           edge_index;
    int           cycle;
  } beat_record_t;

  // Compares every output with the model in every cycle. Each output beat is also decoded by the sequential
  // one-tap DFE, with the coefficients that the status outputs showed after the edge that followed its capture
  // (the set its branch bank used).
  class scoreboard;
    string         test_name;
    dfe_lane_model model;
    lane_outputs_t expected;
    lane_outputs_t actual;
    int            cycle;
    int            edge_count;
    int            errors;
    int            beats_checked;
    int            symbol_errors;
    beat_record_t  in_flight[$];
    coef_set_t     coef_history[$];
    int            sequential_last;
    bit            check_sent;
    int            latency;
    int            first_output_cycle;
    int            last_output_cycle;
    int            output_beats;

    function new(string name);
      test_name = name;
      model = new();
      cycle = 0;
      edge_count = 0;
      errors = 0;
      beats_checked = 0;
      symbol_errors = 0;
      sequential_last = RESET_CODE;
      check_sent = 0;
      latency = -1;
      first_output_cycle = -1;
      last_output_cycle = -1;
      output_beats = 0;
    endfunction

    function void fail(string what);
      errors++;
      if (errors <= 12)
        $display("MISMATCH test=%s cycle=%0d %s", test_name, cycle, what);
    endfunction

    function string symbol_difference(logic [127:0] want, logic [127:0] got);
      for (int i = 0; i < SAMPLES; i++)
        if (got[2*i +: 2] !== want[2*i +: 2])
          return $sformatf("sample %0d expected level %0d got gray %b", i, level_of(code_of_gray(want[2*i +: 2])),
                           got[2*i +: 2]);
      return "";
    endfunction

    // One clock: the inputs held before the rising edge, and the outputs after it.
    function void observe(lane_inputs_t in, logic [127:0] sent, bit known, lane_outputs_t outputs);
      cycle++;
      actual = outputs;
      expected = model.step(in);
      if (!model.reset_seen)
        return;
      compare_outputs();
      if (model.edge_taken)
        follow_edge(in, sent, known);
    endfunction

    function void compare_outputs();
      if (actual.fec_valid !== expected.fec_valid)
        fail($sformatf("fec_valid expected %0d got %b", expected.fec_valid, actual.fec_valid));
      if (actual.fec_symbols !== expected.fec_symbols)
        fail($sformatf("fec_symbols (valid %b) %s", expected.fec_valid,
                       symbol_difference(expected.fec_symbols, actual.fec_symbols)));
      if (actual.sts_h1 !== expected.sts_h1)
        fail($sformatf("sts_h1 expected %0d got %0d", $signed(expected.sts_h1), $signed(actual.sts_h1)));
      if (actual.sts_pre !== expected.sts_pre)
        fail($sformatf("sts_pre expected %0d got %0d", $signed(expected.sts_pre), $signed(actual.sts_pre)));
      if (actual.sts_thr !== expected.sts_thr)
        fail($sformatf("sts_thr expected %h got %h", expected.sts_thr, actual.sts_thr));
      if (actual.sts_events !== expected.sts_events)
        fail($sformatf("sts_events expected %0d got %0d", expected.sts_events, actual.sts_events));
    endfunction

    function void follow_edge(lane_inputs_t in, logic [127:0] sent, bit known);
      beat_record_t beat;
      logic [127:0] decoded;

      edge_count++;
      coef_history.push_back(coef_set_of(actual.sts_h1, actual.sts_pre, actual.sts_thr));

      if (!in.rst_n) begin
        in_flight.delete();
        sequential_last = RESET_CODE;
        return;
      end

      if (in.ffe_valid) begin
        beat.data = in.ffe_data;
        beat.sent = sent;
        beat.known = known;
        beat.edge_index = edge_count;
        beat.cycle = cycle - 1;
        in_flight.push_back(beat);
      end

      if (actual.fec_valid !== 1'b1)
        return;
      if (in_flight.size() == 0) begin
        fail("fec_valid without a beat in flight");
        return;
      end
      beat = in_flight.pop_front();
      if (edge_count - beat.edge_index != 5)
        fail($sformatf("beat captured at edge %0d left at edge %0d", beat.edge_index, edge_count));
      // a beat held by a stopped clock has a longer latency in cycles
      if (cycle - beat.cycle == edge_count - beat.edge_index + 1) begin
        if (latency < 0)
          latency = cycle - beat.cycle;
        else if (cycle - beat.cycle != latency)
          fail($sformatf("latency %0d, earlier %0d", cycle - beat.cycle, latency));
      end
      if (first_output_cycle < 0)
        first_output_cycle = cycle;
      last_output_cycle = cycle;
      output_beats++;

      decoded = dfe_sequential_beat(beat.data, coef_history[edge_count - 5], sequential_last);
      if (actual.fec_symbols !== decoded)
        fail($sformatf("sequential DFE: %s", symbol_difference(decoded, actual.fec_symbols)));
      if (check_sent && beat.known && actual.fec_symbols !== beat.sent)
        fail($sformatf("transmitted symbols: %s", symbol_difference(beat.sent, actual.fec_symbols)));
      for (int i = 0; i < SAMPLES; i++)
        if (actual.fec_symbols[2*i +: 2] !== beat.sent[2*i +: 2])
          symbol_errors++;
      beats_checked++;
    endfunction
  endclass

  // bench state

  string     test_name;
  int        seed;
  real       period_ns;
  prng       random;
  scoreboard board;
  logic [127:0] next_sent;
  bit        next_known;

  function void fail(string what);
    board.fail(what);
  endfunction

  function lane_inputs_t current_inputs();
    lane_inputs_t in;
    in.rst_n = rst_n;
    in.clk_en = clk_en;
    in.ffe_data = ffe_data;
    in.ffe_valid = ffe_valid;
    in.cfg_lms_freeze = cfg_lms_freeze;
    in.cfg_lms_step = cfg_lms_step;
    in.cfg_coef_load = cfg_coef_load;
    in.cfg_h1 = cfg_h1;
    in.cfg_pre = cfg_pre;
    in.cfg_thr = cfg_thr;
    in.cfg_event_clear = cfg_event_clear;
    return in;
  endfunction

  // one clock

  task automatic tick();
    lane_inputs_t in;
    in = current_inputs();
    @(posedge clk);
    @(negedge clk);
    board.observe(in, next_sent, next_known, {fec_symbols, fec_valid, sts_h1, sts_pre, sts_thr, sts_events});
    cfg_coef_load = 0;
    cfg_event_clear = 0;
  endtask

  // drive helpers

  task automatic beat(channel source, bit known);
    ffe_data = source.next_beat();
    ffe_valid = 1;
    next_sent = source.sent;
    next_known = known;
    tick();
  endtask

  task automatic idle();
    ffe_data = random.data();
    ffe_valid = 0;
    next_known = 0;
    tick();
  endtask

  task automatic traffic(channel source, bit known, int percent);
    if (random.chance(percent))
      beat(source, known);
    else
      idle();
  endtask

  task automatic request_load(int h1, int pre, int thr_lo, int thr_mid, int thr_hi);
    cfg_h1 = 8'(h1);
    cfg_pre = 8'(pre);
    cfg_thr = {8'(thr_hi), 8'(thr_mid), 8'(thr_lo)};
    cfg_coef_load = 1;
  endtask

  function int extreme_value();
    return random.chance(50) ? random.between(-128, -120) : random.between(119, 127);
  endfunction

  // Values are drawn one per statement, because the order in which arguments are evaluated is not defined.
  task automatic request_random_load(bit extreme);
    int h1;
    int pre;
    int thr_lo;
    int thr_mid;
    int thr_hi;
    h1 = extreme ? extreme_value() : random.between(-4, 20);
    pre = extreme ? extreme_value() : random.between(-4, 6);
    thr_lo = extreme ? random.between(-128, 127) : random.between(-60, -10);
    thr_mid = extreme ? random.between(-128, 127) : random.between(-12, 12);
    thr_hi = extreme ? random.between(-128, 127) : random.between(10, 60);
    request_load(h1, pre, thr_lo, thr_mid, thr_hi);
  endtask

  task automatic apply_reset(int cycles);
    rst_n = 0;
    repeat (cycles)
      idle();
    rst_n = 1;
  endtask

  task automatic drain();
    repeat (8)
      idle();
  endtask

  function bit near(int value, int target, int tolerance);
    return value >= target - tolerance && value <= target + tolerance;
  endfunction

  // runs

  task automatic run_workload();
    channel source;
    source = new(random, 16, 12, 2, 3);
    apply_reset(6);
    cfg_lms_freeze = 0;
    cfg_lms_step = 3;
    request_load(10, 1, -36, 2, 34);
    idle();
    repeat (2000)
      beat(source, 0);
    drain();
    $display("workload: %0d beats, %0d symbol errors against the transmitted stream, %0d events",
             board.beats_checked, board.symbol_errors, sts_events);
    $display("workload: adapted h1 %0d pre %0d thr %0d %0d %0d", $signed(sts_h1), $signed(sts_pre),
             $signed(sts_thr[7:0]), $signed(sts_thr[15:8]), $signed(sts_thr[23:16]));
    if (board.output_beats != 2000)
      fail($sformatf("workload returned %0d beats of 2000", board.output_beats));
    else begin
      $display("FIGURE symbols_per_lane_cycle %0d",
               64 * board.output_beats / (board.last_output_cycle - board.first_output_cycle + 1));
      $display("FIGURE latency_cycles %0d", board.latency);
    end
  endtask

  task automatic run_dr1();
    channel source;
    source = new(random, 16, 12, 2, 0);
    board.check_sent = 1;
    apply_reset(5);
    cfg_lms_freeze = 1;
    request_load(12, 2, -32, 0, 32);
    idle();
    repeat (600)
      beat(source, 1);
    repeat (300)
      traffic(source, 1, 60);
    drain();
    $display("dr1: %0d beats equal to the transmitted symbols, %0d events", board.beats_checked, sts_events);
    if (board.symbol_errors != 0)
      fail($sformatf("%0d symbols differ from the transmitted stream", board.symbol_errors));
  endtask

  task automatic run_noisy();
    channel source;
    source = new(random, 16, 12, 2, 5);
    apply_reset(4);
    cfg_lms_freeze = 1;
    request_load(12, random.between(0, 3), -32, 0, 32);
    idle();
    repeat (1200)
      beat(source, 0);
    repeat (400)
      traffic(source, 0, 70);
    drain();
    $display("noisy: %0d beats, %0d symbol errors against the transmitted stream, %0d events",
             board.beats_checked, board.symbol_errors, sts_events);
  endtask

  task automatic run_gaps();
    channel clean;
    channel noisy;
    int burst;
    clean = new(random, 16, 12, 2, 0);
    noisy = new(random, 16, 12, 2, 5);
    board.check_sent = 1;
    apply_reset(5);
    cfg_lms_freeze = 1;
    request_load(12, 2, -32, 0, 32);
    idle();

    // isolated beats, short bursts and long gaps
    repeat (120) begin
      burst = random.between(1, 4);
      repeat (burst)
        beat(clean, 1);
      repeat (random.chance(30) ? random.between(5, 12) : random.between(1, 2))
        idle();
    end
    repeat (400)
      traffic(clean, 1, 50);
    if (board.symbol_errors != 0)
      fail($sformatf("%0d symbols differ from the transmitted stream", board.symbol_errors));

    // adaptation across gaps
    cfg_lms_freeze = 0;
    cfg_lms_step = 6;
    repeat (800) begin
      if (random.chance(2))
        cfg_lms_step = 3'(random.between(0, 7));
      traffic(noisy, 0, random.chance(50) ? 85 : 30);
    end
    drain();
    $display("gaps: %0d beats checked, %0d events", board.beats_checked, sts_events);
  endtask

  task automatic run_lms();
    channel source;
    int h1;
    int pre;
    int thr_lo;
    int thr_mid;
    int thr_hi;
    logic [39:0] frozen;

    source = new(random, 20, 9, 3, 4);
    apply_reset(5);
    cfg_lms_freeze = 0;
    cfg_lms_step = 6;
    request_load(2, 0, -28, 6, 30);
    idle();

    // convergence
    repeat (1500)
      beat(source, 0);
    cfg_lms_step = 2;
    repeat (400)
      beat(source, 0);
    h1 = int'($signed(sts_h1));
    pre = int'($signed(sts_pre));
    thr_lo = int'($signed(sts_thr[7:0]));
    thr_mid = int'($signed(sts_thr[15:8]));
    thr_hi = int'($signed(sts_thr[23:16]));
    $display("lms: converged to h1 %0d pre %0d thr %0d %0d %0d (channel 9, 3, -40 0 40)",
             h1, pre, thr_lo, thr_mid, thr_hi);
    // Truncation and sign-sign dither leave each byte within one step of the tap, two for thresholds.
    if (!near(h1, 9, 1) || !near(pre, 3, 1) || !near(thr_lo, -40, 2) || !near(thr_mid, 0, 2) || !near(thr_hi, 40, 2))
      fail("coefficients outside the convergence tolerance");

    // freeze holds
    cfg_lms_step = 7;
    cfg_lms_freeze = 1;
    request_load(-6, 6, -20, 10, 24);
    beat(source, 0);
    frozen = {sts_h1, sts_pre, sts_thr};
    if (frozen !== {8'(-6), 8'(6), 8'(24), 8'(10), 8'(-20)})
      fail("load not taken while frozen");
    repeat (200)
      traffic(source, 0, 90);
    if ({sts_h1, sts_pre, sts_thr} !== frozen)
      fail("coefficients moved while frozen");

    // load against an update at the same edge
    cfg_lms_freeze = 0;
    repeat (40)
      beat(source, 0);
    repeat (20) begin
      h1 = random.between(-20, 20);
      pre = random.between(-8, 8);
      thr_lo = random.between(-70, -20);
      thr_mid = random.between(-10, 10);
      thr_hi = random.between(20, 70);
      request_load(h1, pre, thr_lo, thr_mid, thr_hi);
      beat(source, 0);
      if ({sts_h1, sts_pre, sts_thr} !== {8'(h1), 8'(pre), 8'(thr_hi), 8'(thr_mid), 8'(thr_lo)})
        fail("load lost against an update at the same edge");
      repeat (random.between(0, 6))
        beat(source, 0);
    end
    drain();
  endtask

  task automatic run_commands();
    channel source;
    bit extreme;
    source = new(random, 16, 12, 2, 6);
    apply_reset(4);
    cfg_lms_freeze = 0;
    cfg_lms_step = 4;
    request_load(12, 2, -32, 0, 32);
    idle();

    for (int n = 0; n < 1800; n++) begin
      extreme = n >= 1200;
      if (random.chance(4))
        cfg_event_clear = 1;
      if (random.chance(extreme ? 6 : 2))
        request_random_load(extreme);
      if (random.chance(3))
        cfg_lms_freeze = ~cfg_lms_freeze;
      if (random.chance(extreme ? 50 : 10))
        cfg_lms_step = 3'(random.between(0, 7));
      if (random.chance(1)) begin
        cfg_event_clear = 1;
        request_random_load(extreme);
      end
      traffic(source, 0, 85);
      if (random.chance(2)) begin
        repeat (random.between(2, 4)) begin
          cfg_event_clear = 1;
          traffic(source, 0, 100);
        end
      end
    end
    drain();
    $display("commands: %0d beats checked, %0d events at the end", board.beats_checked, sts_events);
  endtask

  task automatic run_reset();
    channel source;
    int choice;
    source = new(random, 16, 12, 2, 6);
    apply_reset(5);
    cfg_lms_freeze = 0;
    cfg_lms_step = 5;
    request_load(12, 2, -32, 0, 32);
    idle();

    for (int round = 0; round < 8; round++) begin
      repeat (random.between(30, 150))
        traffic(source, 0, 90);

      // reset in mid-traffic, with beats and commands that must be ignored
      rst_n = 0;
      repeat (random.between(4, 8)) begin
        if (random.chance(30))
          cfg_event_clear = 1;
        if (random.chance(30))
          request_random_load(0);
        traffic(source, 0, 80);
      end
      rst_n = 1;

      // a beat and a command in the first cycle after reset
      choice = round % 4;
      if (choice == 0 || choice == 2)
        request_random_load(0);
      if (choice == 1 || choice == 2)
        cfg_event_clear = 1;
      if (choice == 3)
        cfg_lms_freeze = ~cfg_lms_freeze;
      beat(source, 0);
    end
    repeat (50)
      traffic(source, 0, 90);
    drain();
    $display("reset: %0d beats checked", board.beats_checked);
  endtask

  task automatic run_clock_enable();
    channel source;
    source = new(random, 16, 12, 2, 6);
    apply_reset(5);
    cfg_lms_freeze = 0;
    cfg_lms_step = 5;
    request_load(12, 2, -32, 0, 32);
    idle();

    for (int round = 0; round < 8; round++) begin
      repeat (random.between(40, 120))
        traffic(source, 0, 90);

      // stop after the drain
      drain();
      clk_en = 0;
      repeat (random.between(2, 6))
        idle();
      case (round % 4)
        0: request_random_load(0);
        1: cfg_event_clear = 1;
        2: begin
          request_random_load(0);
          cfg_event_clear = 1;
        end
        default: begin
          apply_reset(random.between(4, 6));
          repeat (random.between(1, 3))
            idle();
          request_random_load(0);
        end
      endcase
      idle();
      repeat (random.between(3, 12)) begin
        if (random.chance(10))
          cfg_lms_freeze = ~cfg_lms_freeze;
        idle();
      end

      // restart with a beat in the same cycle
      clk_en = 1;
      beat(source, 0);
    end

    // A stop without the drain freezes beats in flight, and beats offered meanwhile are not taken.
    for (int round = 0; round < 3; round++) begin
      repeat (random.between(20, 60))
        traffic(source, 0, 90);
      clk_en = 0;
      repeat (random.between(3, 10))
        traffic(source, 0, 50);
      if (round == 1)
        cfg_event_clear = 1;
      if (round == 2)
        request_random_load(0);
      repeat (random.between(1, 5))
        traffic(source, 0, 50);
      clk_en = 1;
    end
    repeat (60)
      traffic(source, 0, 90);
    drain();
    $display("clock_enable: %0d beats checked, %0d events", board.beats_checked, sts_events);
  endtask

  // main

  initial begin
    clk = 0;
    rst_n = 0;
    clk_en = 1;
    ffe_data = '0;
    ffe_valid = 0;
    cfg_lms_freeze = 1;
    cfg_lms_step = 4;
    cfg_coef_load = 0;
    cfg_h1 = 0;
    cfg_pre = 0;
    cfg_thr = 0;
    cfg_event_clear = 0;
    scan_en = 0;
    scan_in = 0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.2047;

    random = new(64'(seed) * 64'h2545f4914f6cdd1d + 64'(test_name.len()));
    board = new(test_name);
    next_known = 0;
    next_sent = '0;

    fork
      forever #(period_ns / 2.0) clk = ~clk;
    join_none
    fork
      begin
        #(period_ns * 20000.0);
        $display("watchdog expired at cycle %0d", board.cycle);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    $display("test %s seed %0d period %0.4f ns", test_name, seed, period_ns);
    @(negedge clk);
    case (test_name)
      "workload": run_workload();
      "dr1": run_dr1();
      "noisy": run_noisy();
      "gaps": run_gaps();
      "lms": run_lms();
      "commands": run_commands();
      "reset": run_reset();
      "clock_enable": run_clock_enable();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (!board.model.reset_seen)
      fail("no reset reached the model");
    if (board.beats_checked == 0)
      fail("no output beat was checked");
    $display("%0d cycles, %0d beats checked, %0d mismatches", board.cycle, board.beats_checked, board.errors);
    if (board.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
