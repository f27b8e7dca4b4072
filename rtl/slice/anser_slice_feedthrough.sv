// Slice bus feedthrough

module anser_slice_feedthrough
  import anser_pkg::*;
(
  input  logic                      ftc_ing_valid,
  input  logic [SLICE_BUS_BITS-1:0] ftc_ing_data,
  output logic                      ftc_ing_credit,
  output logic                      fto_ing_valid,
  output logic [SLICE_BUS_BITS-1:0] fto_ing_data,
  input  logic                      fto_ing_credit,

  input  logic                      fto_egr_valid,
  input  logic                      fto_egr_last,
  input  logic                      fto_egr_raw,
  input  logic [7:0]                fto_egr_bytes,
  input  logic [SLICE_BUS_BITS-1:0] fto_egr_data,
  output logic                      fto_egr_credit,
  output logic                      ftc_egr_valid,
  output logic                      ftc_egr_last,
  output logic                      ftc_egr_raw,
  output logic [7:0]                ftc_egr_bytes,
  output logic [SLICE_BUS_BITS-1:0] ftc_egr_data,
  input  logic                      ftc_egr_credit
);

  // Ingress, center to outer side
  assign fto_ing_valid = ftc_ing_valid;
  assign fto_ing_data = ftc_ing_data;
  assign ftc_ing_credit = fto_ing_credit;

  // Egress, outer to center side
  assign ftc_egr_valid = fto_egr_valid;
  assign ftc_egr_last = fto_egr_last;
  assign ftc_egr_raw = fto_egr_raw;
  assign ftc_egr_bytes = fto_egr_bytes;
  assign ftc_egr_data = fto_egr_data;
  assign fto_egr_credit = ftc_egr_credit;

endmodule
