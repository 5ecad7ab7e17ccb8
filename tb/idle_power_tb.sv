`timescale 1ns/1ps

module idle_power_tb #(
  parameter int LANES = 13
);

  localparam logic [11:0] REG_CTRL        = 12'h000;
  localparam logic [11:0] REG_COMMAND     = 12'h004;
  localparam logic [11:0] REG_COEF_LOAD   = 12'h008;
  localparam logic [11:0] REG_THR_LOAD    = 12'h00C;
  localparam logic [11:0] REG_HIST_CTRL   = 12'h01C;
  localparam logic [11:0] REG_LANE_STATUS = 12'h020;

  localparam int WARMUP_CYCLES = 64;
  localparam int SETTLE_CYCLES = 32;

  real period_ns = 1.2047;
  real pclk_period_ns = 5.0;

  logic                   clk = 1'b0;
  logic                   pclk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   presetn = 1'b0;
  logic [15:0]            apb_paddr = '0;
  logic                   apb_psel = 1'b0;
  logic                   apb_penable = 1'b0;
  logic                   apb_pwrite = 1'b0;
  logic [31:0]            apb_pwdata = '0;
  logic [3:0]             apb_pstrb = '0;
  logic [31:0]            apb_prdata;
  logic                   apb_pready;
  logic                   apb_pslverr;
  logic [512*LANES-1:0]   ffe_data = '0;
  logic [LANES-1:0]       ffe_valid = '0;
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
    .apb_pprot  (3'b000),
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

  string state = "load";
  string vcd_file = "activity.vcd";
  int window = 256;
  int awake_lane = -1;
  int errors = 0;
  bit traffic = 1'b0;

  task automatic fail(string text);
    $display("harness error: %s", text);
    errors++;
  endtask

  // samples of full-rate traffic, changed at the falling edge; stopped, they hold their last value
  always @(negedge clk) begin
    if (traffic) begin
      for (int word = 0; word < 16 * LANES; word++) begin
        ffe_data[32 * word +: 32] = $urandom;
      end
      ffe_valid = '1;
    end else begin
      ffe_valid = '0;
    end
  end

  // apb master: inputs change and outputs are sampled at the falling edge of pclk
  task automatic apb_access(input logic [15:0] address, input logic write, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int waits = 0;
    @(negedge pclk);
    apb_paddr = address;
    apb_pwrite = write;
    apb_pwdata = write ? data : '0;
    apb_pstrb = write ? 4'hF : 4'h0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    @(negedge pclk);
    apb_penable = 1'b1;
    while (apb_pready !== 1'b1) begin
      @(negedge pclk);
      waits++;
      if (waits == 2000) begin
        $display("harness error: access to 0x%04h never completed", address);
        $finish;
      end
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  function automatic logic [15:0] address_of(int lane, logic [11:0] offset);
    return {lane[3:0], offset};
  endfunction

  task automatic write_reg(int lane, logic [11:0] offset, logic [31:0] data);
    logic [31:0] read_data;
    logic error;
    apb_access(address_of(lane, offset), 1'b1, data, read_data, error);
    if (error !== 1'b0)
      fail($sformatf("write of 0x%08h to lane %0d offset 0x%03h answered with an error", data, lane, offset));
  endtask

  task automatic read_reg(int lane, logic [11:0] offset, output logic [31:0] data);
    logic error;
    apb_access(address_of(lane, offset), 1'b0, '0, data, error);
    if (error !== 1'b0)
      fail($sformatf("read of lane %0d offset 0x%03h answered with an error", lane, offset));
  endtask

  task automatic poll_reg(int lane, logic [11:0] offset, logic [31:0] mask, logic [31:0] expected);
    logic [31:0] data;
    int polls = 0;
    do begin
      read_reg(lane, offset, data);
      polls++;
    end while ((data & mask) !== expected && polls < 400);
    if ((data & mask) !== expected)
      fail($sformatf("lane %0d offset 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                     lane, offset, data, expected, mask));
  endtask

  // bins cleared, coefficients loaded, then every lane adapting and counting
  task automatic start_up();
    logic [31:0] data;
    logic error;
    int tries = 0;
    do begin
      apb_access(address_of(0, REG_LANE_STATUS), 1'b0, '0, data, error);
      tries++;
    end while (error !== 1'b0 && tries < 50);
    if (error !== 1'b0)
      fail("the bridge still refuses accesses after reset");
    for (int lane = 0; lane < LANES; lane++)
      write_reg(lane, REG_COMMAND, 32'h4);
    for (int lane = 0; lane < LANES; lane++)
      poll_reg(lane, REG_HIST_CTRL, 32'h0001_0000, 32'h0);
    for (int lane = 0; lane < LANES; lane++) begin
      write_reg(lane, REG_COEF_LOAD, 32'h0000_000C);
      write_reg(lane, REG_THR_LOAD, 32'h0030_00D0);
      write_reg(lane, REG_COMMAND, 32'h1);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      write_reg(lane, REG_CTRL, 32'h41);
      write_reg(lane, REG_HIST_CTRL, 32'h100 | lane);
    end
  endtask

  // counting off, then each lane stopped with adaptation frozen; a lane named by +awake_lane keeps
  // lane_en set, so that its tile clock goes on running
  task automatic enter_idle();
    traffic = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      write_reg(lane, REG_HIST_CTRL, lane);
      poll_reg(lane, REG_HIST_CTRL, 32'h0001_0000, 32'h0);
      write_reg(lane, REG_CTRL, lane == awake_lane ? 32'h43 : 32'h42);
    end
    for (int lane = 0; lane < LANES; lane++)
      poll_reg(lane, REG_LANE_STATUS, 32'hFFFF_FFFF, lane == awake_lane ? 32'h1 : 32'h0);
  endtask

  // the state must hold through the window
  int window_cycles = 0;
  int valid_beats = 0;
  int unknown_cycles = 0;
  bit in_window = 1'b0;

  always @(posedge clk) begin
    if (in_window) begin
      window_cycles++;
      if ($isunknown(fec_valid))
        unknown_cycles++;
      else
        valid_beats += $countones(fec_valid);
    end
  end

  initial begin
    void'($value$plusargs("state=%s", state));
    void'($value$plusargs("vcd=%s", vcd_file));
    void'($value$plusargs("window=%d", window));
    void'($value$plusargs("awake_lane=%d", awake_lane));
    if (state != "idle" && state != "load") begin
      $display("harness error: +state=%s, expected idle or load", state);
      $finish;
    end

    repeat (16) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
    start_up();
    traffic = 1'b1;
    repeat (WARMUP_CYCLES) @(posedge clk);
    if (state == "idle")
      enter_idle();
    repeat (SETTLE_CYCLES) @(posedge clk);

    @(negedge clk);
    $display("window: state %s, %0d cycles from %0.3f ns, awake lane %0d", state, window, $realtime, awake_lane);
    $dumpfile(vcd_file);
    $dumpvars(2, dut);
    in_window = 1'b1;
    repeat (window) @(negedge clk);
    in_window = 1'b0;
    $dumpflush;
    $display("window: ends at %0.3f ns, %0d cycles, %0d valid beats out, %0d cycles with unknown fec_valid",
             $realtime, window_cycles, valid_beats, unknown_cycles);

    if (window_cycles != window)
      fail($sformatf("counted %0d cycles in the window", window_cycles));
    if (unknown_cycles != 0)
      fail("fec_valid is unknown in the window");
    if (state == "load" && valid_beats != window * LANES)
      fail($sformatf("%0d valid beats out in the window, expected %0d", valid_beats, window * LANES));
    if (state == "idle" && valid_beats != 0)
      fail($sformatf("%0d valid beats out in the idle window", valid_beats));
    if (errors)
      $display("harness FAIL");
    else
      $display("harness PASS");
    $finish;
  end

  initial begin
    #200us;
    $display("harness error: watchdog");
    $display("harness FAIL");
    $finish;
  end

endmodule
