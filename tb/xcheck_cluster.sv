`timescale 1ns/1ps

module xcheck_cluster #(
  parameter int LANES = 16
);

  localparam int RESET_CYCLES = 9;
  localparam int APB_RESET_CYCLES = 2;
  localparam int SETTLE_PCLK_CYCLES = 3;
  localparam int TRAFFIC_CYCLES = 384;

  real period_ns = 1.2047;
  real pclk_period_ns = 5.0;

  logic                   clk = 1'b0;
  logic                   pclk = 1'b0;
  logic                   rst_n;
  logic                   presetn;
  logic [15:0]            apb_paddr;
  logic                   apb_psel;
  logic                   apb_penable;
  logic                   apb_pwrite;
  logic [31:0]            apb_pwdata;
  logic [3:0]             apb_pstrb;
  logic [2:0]             apb_pprot;
  logic [31:0]            apb_prdata;
  logic                   apb_pready;
  logic                   apb_pslverr;
  logic [512*LANES-1:0]   ffe_data;
  logic [LANES-1:0]       ffe_valid;
  logic [128*LANES-1:0]   fec_symbols;
  logic [LANES-1:0]       fec_valid;
  logic [LANES:0]         scan_out;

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
    .scan_en    (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // pclk is offset so that no edge meets one of clk
  initial begin
    #1.313;
    forever #(pclk_period_ns / 2.0) pclk = ~pclk;
  end

  int unknown_fec = 0;
  int unknown_apb = 0;
  int unknown_data = 0;
  int valid_beats = 0;
  int checked = 0;
  bit checking = 1'b0;

  always @(negedge clk) begin
    if (checking) begin
      checked++;
      if ($isunknown(fec_valid)) begin
        if (unknown_fec < 8) begin
          $display("X on fec_valid (%b) at clk cycle %0d after the check starts", fec_valid, checked);
        end
        unknown_fec++;
      end else begin
        valid_beats += $countones(fec_valid);
      end
      if ($isunknown(fec_symbols)) begin
        unknown_data++;
      end
    end
  end

  always @(negedge pclk) begin
    if (checking && $isunknown({apb_pready, apb_pslverr})) begin
      if (unknown_apb < 8) begin
        $display("X on apb_pready or apb_pslverr at %0.3f ns", $realtime);
      end
      unknown_apb++;
    end
  end

  function automatic logic [511:0] random_beat();
    logic [511:0] beat;
    for (int word = 0; word < 16; word++) begin
      beat[32 * word +: 32] = $urandom;
    end
    return beat;
  endfunction

  // both resets at the shortest the integration notes allow, bus idle
  initial begin
    rst_n = 1'b0;
    presetn = 1'b0;
    apb_paddr = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_pwdata = '0;
    apb_pstrb = '0;
    apb_pprot = '0;
    ffe_data = '0;
    ffe_valid = '0;
    void'($urandom(1));

    fork
      begin
        repeat (APB_RESET_CYCLES) @(posedge pclk);
        #(pclk_period_ns / 4.0);
        presetn = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        #(period_ns / 4.0);
        rst_n = 1'b1;
      end
    join

    // the main reset passes a synchronizer and the reset tree, and the bridge sees its end in pclk
    repeat (SETTLE_PCLK_CYCLES) @(posedge pclk);
    checking = 1'b1;

    for (int cycle = 0; cycle < TRAFFIC_CYCLES; cycle++) begin
      @(negedge clk);
      #(period_ns / 4.0);
      for (int lane = 0; lane < LANES; lane++) begin
        ffe_valid[lane] = cycle >= 64 && $urandom_range(3) != 0;
        ffe_data[512 * lane +: 512] = random_beat();
      end
    end
    ffe_valid = '0;
    repeat (8) @(negedge clk);

    $display("xcheck: %0d lanes", LANES);
    $display("xcheck: %0d clk cycles after reset, %0d with X on fec_valid, %0d pclk cycles with X on apb_pready or apb_pslverr, %0d valid beats out",
      checked, unknown_fec, unknown_apb, valid_beats);
    $display("xcheck: %0d clk cycles with X on fec_symbols (not a control output)", unknown_data);
    if (unknown_fec != 0 || unknown_apb != 0) begin
      $error("xcheck FAIL: control outputs unknown after reset");
    end else begin
      $display("xcheck PASS");
    end
    $finish;
  end

endmodule
