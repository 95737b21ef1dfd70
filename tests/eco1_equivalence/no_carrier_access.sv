// Front end with no CARRIER transfer

module no_carrier_access
  import pdcch_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  fabric_clk,
  input  logic                  fabric_rst_n,
  input  logic                  tone_valid,
  input  logic                  tone_first,
  input  logic [3:0]            tone_symbol,
  input  logic [3:0]            tone_subframe,
  input  logic [47:0]           tone_data,
  input  logic                  serving_valid,
  input  logic                  serving_first,
  input  logic                  serving_kind,
  input  logic [47:0]           serving_data,
  output logic                  soft_valid,
  input  logic                  soft_ready,
  output logic [23:0]           soft_data,
  output logic                  soft_first,
  output logic                  soft_last,
  output logic [9:0]            soft_tag,
  input  logic                  ahb_hsel,
  input  logic [11:0]           ahb_haddr,
  input  logic [1:0]            ahb_htrans,
  input  logic                  ahb_hwrite,
  input  logic [2:0]            ahb_hsize,
  input  logic [2:0]            ahb_hburst,
  input  logic [3:0]            ahb_hprot,
  input  logic [31:0]           ahb_hwdata,
  input  logic                  ahb_hready,
  output logic [31:0]           ahb_hrdata,
  output logic                  ahb_hreadyout,
  output logic                  ahb_hresp,
  input  logic                  scan_en,
  input  logic [ScanChains-1:0] scan_in,
  output logic [ScanChains-1:0] scan_out
);

  // Move a transfer to word 0x02C onto 0x038, which neither release maps.
  // Other addresses, and 0x02C outside a transfer, pass unchanged.
  logic carrier_transfer;
  logic [11:0] address;

  assign carrier_transfer = ahb_hsel & ahb_hready & ahb_htrans[1] & (ahb_haddr[11:2] == 10'h00b);
  assign address = carrier_transfer ? {10'h00e, ahb_haddr[1:0]} : ahb_haddr;

  pdcch_frontend u_frontend (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .tone_valid    (tone_valid),
    .tone_first    (tone_first),
    .tone_symbol   (tone_symbol),
    .tone_subframe (tone_subframe),
    .tone_data     (tone_data),
    .serving_valid (serving_valid),
    .serving_first (serving_first),
    .serving_kind  (serving_kind),
    .serving_data  (serving_data),
    .soft_valid    (soft_valid),
    .soft_ready    (soft_ready),
    .soft_data     (soft_data),
    .soft_first    (soft_first),
    .soft_last     (soft_last),
    .soft_tag      (soft_tag),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (address),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

endmodule
