// Anser-CMP slice partition

module anser_slice
  import anser_pkg::*;
(
  input  logic                         core_clk,
  input  logic                         core_rst_n,
  input  logic                         scan_en,
  input  logic                         test_mode,
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out,
  input  logic                         cfg_compress_en,

  // own ingress bus
  input  logic                         ing_valid,
  input  logic [SLICE_BUS_BITS-1:0]    ing_data,
  output logic                         ing_credit,

  // own egress bus
  output logic                         egr_valid,
  output logic                         egr_last,
  output logic                         egr_raw,
  output logic [7:0]                   egr_bytes,
  output logic [SLICE_BUS_BITS-1:0]    egr_data,
  input  logic                         egr_credit,

  // ingress feedthrough, center side to outer side
  input  logic                         ftc_ing_valid,
  input  logic [SLICE_BUS_BITS-1:0]    ftc_ing_data,
  output logic                         ftc_ing_credit,
  output logic                         fto_ing_valid,
  output logic [SLICE_BUS_BITS-1:0]    fto_ing_data,
  input  logic                         fto_ing_credit,

  // egress feedthrough, outer side to center side
  input  logic                         fto_egr_valid,
  input  logic                         fto_egr_last,
  input  logic                         fto_egr_raw,
  input  logic [7:0]                   fto_egr_bytes,
  input  logic [SLICE_BUS_BITS-1:0]    fto_egr_data,
  output logic                         fto_egr_credit,
  output logic                         ftc_egr_valid,
  output logic                         ftc_egr_last,
  output logic                         ftc_egr_raw,
  output logic [7:0]                   ftc_egr_bytes,
  output logic [SLICE_BUS_BITS-1:0]    ftc_egr_data,
  input  logic                         ftc_egr_credit
);

endmodule
