`timescale 1ns/1ps

module scan_shift #(
  parameter int CHAINS = 1,
  parameter int LANES = 16
);

  localparam real SHIFT_PERIOD_NS = 10.0;
  localparam int FLUSH_EXTRA = 8;

  logic              clk = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

`ifdef CLUSTER
  // both clocks come from the tester in shift
  dfe_cluster dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .pclk       (clk),
    .presetn    (1'b1),
    .apb_paddr  (16'h0),
    .apb_psel   (1'b0),
    .apb_penable(1'b0),
    .apb_pwrite (1'b0),
    .apb_pwdata (32'h0),
    .apb_pstrb  (4'h0),
    .apb_pprot  (3'h0),
    .apb_prdata (),
    .apb_pready (),
    .apb_pslverr(),
    .ffe_data   ('0),
    .ffe_valid  ('0),
    .fec_symbols(),
    .fec_valid  (),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  // lane clock enable off, so only the test enable opens the root gate
  dfe_lane dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .clk_en         (1'b0),
    .ffe_data       ('0),
    .ffe_valid      (1'b0),
    .fec_symbols    (),
    .fec_valid      (),
    .cfg_lms_freeze (1'b1),
    .cfg_lms_step   (3'd0),
    .cfg_coef_load  (1'b0),
    .cfg_h1         (8'h0),
    .cfg_pre        (8'h0),
    .cfg_thr        (24'h0),
    .cfg_event_clear(1'b0),
    .sts_h1         (),
    .sts_pre        (),
    .sts_thr        (),
    .sts_events     (),
    .scan_en        (scan_en),
    .scan_in        (scan_in[0]),
    .scan_out       (scan_out[0])
  );
`endif

  always #(SHIFT_PERIOD_NS / 2.0) clk = ~clk;

  int length [CHAINS];
  bit invert [CHAINS];
  int longest = 0;

  // stimulus: a 0011 flush until every chain is full, then random bits
  bit pattern [CHAINS][$];
  int mismatches [CHAINS];
  int compared [CHAINS];

  initial begin
    int cycles;
    int seed;
    int value;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain])) begin
        $fatal(1, "no length given for chain %0d", chain);
      end
      if (!$value$plusargs($sformatf("chain_invert_%0d=%%d", chain), value)) begin
        $fatal(1, "no inversion given for chain %0d", chain);
      end
      invert[chain] = value[0];
      longest = length[chain] > longest ? length[chain] : longest;
      mismatches[chain] = 0;
      compared[chain] = 0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    cycles = 2 * longest + 2 * FLUSH_EXTRA;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < cycles; cycle++) begin
        pattern[chain].push_back(cycle < longest + FLUSH_EXTRA ? bit'(cycle % 4 >= 2) : bit'($urandom_range(1)));
      end
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      // after `cycle` rising edges the last flop of a chain of length L holds the bit shifted in at cycle - L
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          logic expected;
          expected = pattern[chain][cycle - length[chain]] ^ invert[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < 5) begin
              $display("chain %0d: scan_out %b after %0d shifts, expected %b", chain, scan_out[chain], cycle, expected);
            end
            mismatches[chain]++;
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
      @(posedge clk);
      #(SHIFT_PERIOD_NS / 4.0);
    end

    begin
      int failed;
      failed = 0;
`ifdef CLUSTER
      $display("scan-sim: %0d chains, one through each of %0d lanes and one in the top", CHAINS, CHAINS - 1);
`endif
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("scan-sim: chain %0d, %0d flops, %s, %0d of %0d bits wrong", chain, length[chain],
          invert[chain] ? "inverting" : "not inverting", mismatches[chain], compared[chain]);
        failed += mismatches[chain] != 0;
      end
      if (failed != 0) begin
        $error("scan-sim FAIL: %0d chains do not shift", failed);
      end else begin
        $display("scan-sim PASS");
      end
    end
    $finish;
  end

endmodule
