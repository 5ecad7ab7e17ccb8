module dfe_cluster #(
  parameter int LANES = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   pclk,
  input  logic                   presetn,

  input  logic [15:0]            apb_paddr,
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [31:0]            apb_pwdata,
  input  logic [3:0]             apb_pstrb,
  input  logic [2:0]             apb_pprot,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,

  input  logic [512*LANES-1:0]   ffe_data,
  input  logic [LANES-1:0]       ffe_valid,
  output logic [128*LANES-1:0]   fec_symbols,
  output logic [LANES-1:0]       fec_valid,

  input  logic                   scan_en,
  input  logic [LANES:0]         scan_in,
  output logic [LANES:0]         scan_out
);

  // body: west block, register bus, lane strips and tiles

endmodule
