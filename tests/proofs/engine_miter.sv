// Miter of the histogram engine against its copy with one change. In both copies the registers
// behind the clock gate take the gate's enable instead (ram_gate_o), and the SRAM's ports are
// brought out. The miter stands in for the two SRAMs:
//  - a clock edge with the gate open and a read loads a value: the same value 'oracle' into both
//    copies when both read one address at one edge, and values of their own otherwise;
//  - any other edge with the gate open (a write, or no access) loads a value of the copy's own.
// Every value is a free input. This allows every value that the real SRAMs can give as long as
// both copies have written the same words, and the property below includes that they have.
// The slice reads bin_rdata only in a cycle with bin_done, so read data counts only there. The
// copies' registers (state_o) are compared as well, which makes the property inductive.
module engine_miter (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [511:0] ffe_data,
  input  logic         ffe_valid,
  input  logic         hist_en,
  input  logic [5:0]   hist_index,
  input  logic         clear_start,
  input  logic         bin_request,
  input  logic         bin_write,
  input  logic [7:0]   bin_index,
  input  logic [31:0]  bin_wdata,
  input  logic [3:0]   bin_strb,
  input  logic [31:0]  oracle,
  input  logic [31:0]  own_read_b,
  input  logic [31:0]  own_other_a,
  input  logic [31:0]  own_other_b,
  output logic         differ
);

  logic        clearing_a, clearing_b;
  logic        bin_done_a, bin_done_b;
  logic [31:0] bin_rdata_a, bin_rdata_b;
  logic        ram_gate_a, ram_gate_b;
  logic        ce_a, ce_b, we_a, we_b;
  logic [7:0]  addr_a, addr_b;
  logic [31:0] wd_a, wd_b;
  logic [31:0] rd_a, rd_b;
  logic [28:0] state_a, state_b;

  cluster_hist_engine_a u_a (
    .clk(clk), .reset(reset), .scan_en(scan_en), .ffe_data(ffe_data), .ffe_valid(ffe_valid),
    .hist_en(hist_en), .hist_index(hist_index), .clear_start(clear_start), .clearing(clearing_a),
    .bin_request(bin_request), .bin_write(bin_write), .bin_index(bin_index), .bin_wdata(bin_wdata),
    .bin_strb(bin_strb), .bin_done(bin_done_a), .bin_rdata(bin_rdata_a),
    .ram_gate_o(ram_gate_a), .ram_ce_o(ce_a), .ram_we_o(we_a), .ram_addr_o(addr_a),
    .ram_wd_o(wd_a), .ram_rd_i(rd_a), .state_o(state_a));

  cluster_hist_engine_b u_b (
    .clk(clk), .reset(reset), .scan_en(scan_en), .ffe_data(ffe_data), .ffe_valid(ffe_valid),
    .hist_en(hist_en), .hist_index(hist_index), .clear_start(clear_start), .clearing(clearing_b),
    .bin_request(bin_request), .bin_write(bin_write), .bin_index(bin_index), .bin_wdata(bin_wdata),
    .bin_strb(bin_strb), .bin_done(bin_done_b), .bin_rdata(bin_rdata_b),
    .ram_gate_o(ram_gate_b), .ram_ce_o(ce_b), .ram_we_o(we_b), .ram_addr_o(addr_b),
    .ram_wd_o(wd_b), .ram_rd_i(rd_b), .state_o(state_b));

  logic read_a, read_b;
  assign read_a = ce_a && !we_a;
  assign read_b = ce_b && !we_b;

  always_ff @(posedge clk) begin
    if (ram_gate_a) rd_a <= read_a ? oracle : own_other_a;
  end

  always_ff @(posedge clk) begin
    if (ram_gate_b) begin
      if (read_b) rd_b <= (ram_gate_a && read_a && addr_a == addr_b) ? oracle : own_read_b;
      else        rd_b <= own_other_b;
    end
  end

  assign differ = clearing_a != clearing_b
               || state_a != state_b
               || bin_done_a != bin_done_b
               || (bin_done_a && bin_rdata_a != bin_rdata_b)
               || ram_gate_a != ram_gate_b
               || (ce_a && we_a) != (ce_b && we_b)
               || (ce_a && we_a && (addr_a != addr_b || wd_a != wd_b));

endmodule
