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

  localparam int SLOT_BITS = $clog2(SLICE_SLOTS);
  localparam int BEAT_BITS = $clog2(SLICE_BEATS);

  // Ingress
  logic                          beat_valid;
  logic [SLICE_BUS_BITS-1:0]     beat_data;
  logic [BEAT_BITS-1:0]          beat_index;
  logic                          beat_last;
  logic [SLOT_BITS-1:0]          beat_slot;
  logic                          beat_compress;

  anser_slice_ingress u_ingress (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .cfg_compress_en (cfg_compress_en),
    .ing_valid       (ing_valid),
    .ing_data        (ing_data),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_index      (beat_index),
    .beat_last       (beat_last),
    .beat_slot       (beat_slot),
    .beat_compress   (beat_compress)
  );

  // Predictor
  logic                          predict_valid;
  logic [BEAT_BITS-1:0]          predict_index;
  logic                          predict_last;
  logic [SLOT_BITS-1:0]          predict_slot;
  logic                          predict_compress;
  logic [SLICE_WORDS-1:0][31:0]  residual_last;
  logic [SLICE_WORDS-1:0][31:0]  residual_stride;
  logic [SLICE_WORDS-1:0][2:0]   kept_last;
  logic [SLICE_WORDS-1:0][2:0]   kept_stride;

  anser_slice_predictor u_predictor (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_index       (beat_index),
    .beat_last        (beat_last),
    .beat_slot        (beat_slot),
    .beat_compress    (beat_compress),
    .predict_valid    (predict_valid),
    .predict_index    (predict_index),
    .predict_last     (predict_last),
    .predict_slot     (predict_slot),
    .predict_compress (predict_compress),
    .residual_last    (residual_last),
    .residual_stride  (residual_stride),
    .kept_last        (kept_last),
    .kept_stride      (kept_stride)
  );

  // Chooser
  logic                          align_valid;
  logic                          align_last;
  logic [SLICE_WORDS-1:0]        use_stride;

  anser_slice_chooser u_chooser (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .predict_valid (predict_valid),
    .kept_last     (kept_last),
    .kept_stride   (kept_stride),
    .align_valid   (align_valid),
    .align_last    (align_last),
    .use_stride    (use_stride)
  );

  // Coder
  logic                          group_valid;
  logic [1:0]                    group_index;
  logic                          group_last;
  logic [SLOT_BITS-1:0]          group_slot;
  logic                          group_compress;
  logic [7:0][31:0]              group_residual;
  logic [7:0][2:0]               group_code;
  logic [7:1][4:0]               group_shift;
  logic [5:0]                    group_kept;

  anser_slice_coder u_coder (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .predict_valid    (predict_valid),
    .predict_index    (predict_index),
    .predict_last     (predict_last),
    .predict_slot     (predict_slot),
    .predict_compress (predict_compress),
    .residual_last    (residual_last),
    .residual_stride  (residual_stride),
    .kept_last        (kept_last),
    .kept_stride      (kept_stride),
    .align_valid      (align_valid),
    .align_last       (align_last),
    .use_stride       (use_stride),
    .group_valid      (group_valid),
    .group_index      (group_index),
    .group_last       (group_last),
    .group_slot       (group_slot),
    .group_compress   (group_compress),
    .group_residual   (group_residual),
    .group_code       (group_code),
    .group_shift      (group_shift),
    .group_kept       (group_kept)
  );

  // Packer
  logic                          line_valid;
  logic [SLOT_BITS-1:0]          line_slot;
  logic [7:0]                    line_bytes;
  logic                          line_raw;
  logic                          written_valid;
  logic [SLOT_BITS-1:0]          written_slot;
  logic                          comp_wen;
  logic [5:0]                    comp_waddr;
  logic [255:0]                  comp_wdata;

  anser_slice_packer u_packer (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .group_valid    (group_valid),
    .group_index    (group_index),
    .group_last     (group_last),
    .group_slot     (group_slot),
    .group_compress (group_compress),
    .group_residual (group_residual),
    .group_code     (group_code),
    .group_shift    (group_shift),
    .group_kept     (group_kept),
    .line_valid     (line_valid),
    .line_slot      (line_slot),
    .line_bytes     (line_bytes),
    .line_raw       (line_raw),
    .written_valid  (written_valid),
    .written_slot   (written_slot),
    .comp_wen       (comp_wen),
    .comp_waddr     (comp_waddr),
    .comp_wdata     (comp_wdata)
  );

  // Line buffers
  logic                          raw_ren;
  logic [6:0]                    raw_raddr;
  logic [255:0]                  raw_rdata;
  logic                          comp_ren;
  logic [5:0]                    comp_raddr;
  logic [255:0]                  comp_rdata;

  anser_slice_raw_buffer u_raw_buffer (
    .core_clk   (core_clk),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .beat_index (beat_index),
    .beat_slot  (beat_slot),
    .raw_ren    (raw_ren),
    .raw_raddr  (raw_raddr),
    .raw_rdata  (raw_rdata)
  );

  anser_slice_compressed_buffer u_compressed_buffer (
    .core_clk   (core_clk),
    .comp_wen   (comp_wen),
    .comp_waddr (comp_waddr),
    .comp_wdata (comp_wdata),
    .comp_ren   (comp_ren),
    .comp_raddr (comp_raddr),
    .comp_rdata (comp_rdata)
  );

  // Egress
  anser_slice_egress u_egress (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .line_valid    (line_valid),
    .line_slot     (line_slot),
    .line_bytes    (line_bytes),
    .line_raw      (line_raw),
    .written_valid (written_valid),
    .written_slot  (written_slot),
    .raw_ren       (raw_ren),
    .raw_raddr     (raw_raddr),
    .raw_rdata     (raw_rdata),
    .comp_ren      (comp_ren),
    .comp_raddr    (comp_raddr),
    .comp_rdata    (comp_rdata),
    .egr_valid     (egr_valid),
    .egr_last      (egr_last),
    .egr_raw       (egr_raw),
    .egr_bytes     (egr_bytes),
    .egr_data      (egr_data),
    .egr_credit    (egr_credit),
    .ing_credit    (ing_credit)
  );

  // Feed the outer slice's buses through
  anser_slice_feedthrough u_feedthrough (
    .ftc_ing_valid  (ftc_ing_valid),
    .ftc_ing_data   (ftc_ing_data),
    .ftc_ing_credit (ftc_ing_credit),
    .fto_ing_valid  (fto_ing_valid),
    .fto_ing_data   (fto_ing_data),
    .fto_ing_credit (fto_ing_credit),
    .fto_egr_valid  (fto_egr_valid),
    .fto_egr_last   (fto_egr_last),
    .fto_egr_raw    (fto_egr_raw),
    .fto_egr_bytes  (fto_egr_bytes),
    .fto_egr_data   (fto_egr_data),
    .fto_egr_credit (fto_egr_credit),
    .ftc_egr_valid  (ftc_egr_valid),
    .ftc_egr_last   (ftc_egr_last),
    .ftc_egr_raw    (ftc_egr_raw),
    .ftc_egr_bytes  (ftc_egr_bytes),
    .ftc_egr_data   (ftc_egr_data),
    .ftc_egr_credit (ftc_egr_credit)
  );

  // Tie off scan outputs
  // The chains are stitched by the flow.
  assign scan_out = '0;

endmodule
