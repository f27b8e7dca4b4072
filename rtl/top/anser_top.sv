// Anser-CMP top level

module anser_top
  import anser_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        core_rst_n,
  input  logic                        hclk,
  input  logic                        hresetn,

  // L2 write-back port A
  input  logic                        l2a_valid,
  output logic                        l2a_ready,
  input  logic                        l2a_last,
  input  logic [LINE_ADDR_BITS-1:0]   l2a_addr,
  input  logic [511:0]                l2a_data,

  // L2 write-back port B
  input  logic                        l2b_valid,
  output logic                        l2b_ready,
  input  logic                        l2b_last,
  input  logic [LINE_ADDR_BITS-1:0]   l2b_addr,
  input  logic [511:0]                l2b_data,

  // fabric port
  output logic                        fab_valid,
  input  logic                        fab_ready,
  output logic                        fab_last,
  output logic [LINE_ADDR_BITS-1:0]   fab_addr,
  output logic [1:0]                  fab_size,
  output logic [7:0]                  fab_bytes,
  output logic                        fab_raw,
  output logic [511:0]                fab_data,

  // metadata port
  output logic                        md_req_valid,
  input  logic                        md_req_ready,
  output logic                        md_req_write,
  output logic [MD_ADDR_BITS-1:0]     md_req_addr,
  output logic [63:0]                 md_req_data,
  input  logic                        md_rsp_valid,
  output logic                        md_rsp_ready,
  input  logic [63:0]                 md_rsp_data,

  // AHB-Lite register port
  input  logic                        ahb_hsel,
  input  logic [11:0]                 ahb_haddr,
  input  logic [1:0]                  ahb_htrans,
  input  logic                        ahb_hwrite,
  input  logic [2:0]                  ahb_hsize,
  input  logic [31:0]                 ahb_hwdata,
  input  logic                        ahb_hready,
  output logic                        ahb_hreadyout,
  output logic [31:0]                 ahb_hrdata,
  output logic                        ahb_hresp,

  // test
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [SCAN_CHAINS-1:0]      scan_in,
  output logic [SCAN_CHAINS-1:0]      scan_out
);

endmodule
