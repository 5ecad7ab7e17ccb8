`timescale 1ns/1ps

// Long run of the lane's event counter alone: the sum must carry through every bit that a tile
// reaches in service. A beat brings at most 64 events, so the count passes 2^26 only after
// 2^20 beats, which the tile's testbench runs cannot reach within their time. The counter is
// compared with a reference count in every cycle:
//   1. reset, then 4,096 cycles of random flags, valid and clear;
//   2. a clear, then 2^20 + 4,096 beats of 64 events each, which ends at 2^26 + 262,144.
module event_counter_tb;

  localparam int RANDOM_CYCLES = 4096;
  localparam int LONG_BEATS = (1 << 20) + 4096;

  logic        clk = 1'b0;
  logic        rst_n;
  logic [63:0] event_flags;
  logic        valid;
  logic        clear;
  logic [31:0] count;

  lane_event_counter dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .event_flags(event_flags),
    .valid      (valid),
    .clear      (clear),
    .count      (count)
  );

  always #0.6 clk = ~clk;

  longint unsigned expected;
  int errors = 0;

  // reference: a saturating sum of the flags of each valid beat
  always @(posedge clk) begin
    if (!rst_n || clear) begin
      expected <= 0;
    end else if (valid) begin
      expected <= (expected + $countones(event_flags) > 64'hFFFF_FFFF) ? 64'hFFFF_FFFF
                  : expected + $countones(event_flags);
    end
  end

  always @(negedge clk) begin
    if (rst_n !== 1'b0 && count !== expected[31:0]) begin
      errors++;
      if (errors <= 5)
        $display("event-counter: count 0x%08h, expected 0x%08h at %0t", count, expected[31:0], $time);
    end
  end

  initial begin
    rst_n = 1'b0;
    event_flags = '0;
    valid = 1'b0;
    clear = 1'b0;
    repeat (4) @(posedge clk);
    #0.1 rst_n = 1'b1;

    for (int cycle = 0; cycle < RANDOM_CYCLES; cycle++) begin
      event_flags = {$urandom, $urandom};
      valid = ($urandom % 4) != 0;
      clear = ($urandom % 512) == 0;
      @(posedge clk);
      #0.1;
    end

    clear = 1'b1;
    valid = 1'b0;
    @(posedge clk);
    #0.1 clear = 1'b0;
    event_flags = '1;
    valid = 1'b1;
    for (int beat = 0; beat < LONG_BEATS; beat++) begin
      @(posedge clk);
      #0.1;
    end
    valid = 1'b0;
    @(posedge clk);
    @(negedge clk);

    $display("event-counter: %0d beats of 64 events, count 0x%08h", LONG_BEATS, count);
    if (count !== 32'(64 * LONG_BEATS)) begin
      errors++;
      $display("event-counter: final count 0x%08h, expected 0x%08h", count, 32'(64 * LONG_BEATS));
    end
    if (errors == 0) $display("event-counter PASS");
    else begin
      $display("event-counter FAIL: %0d mismatches", errors);
      $error("event counter mismatches");
    end
    $finish;
  end

endmodule
