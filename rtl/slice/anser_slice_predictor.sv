// Slice predictor

module anser_slice_predictor
  import anser_pkg::*;
(
  input  logic                               core_clk,
  input  logic                               core_rst_n,
  input  logic                               scan_en,

  input  logic                               beat_valid,
  input  logic [SLICE_BUS_BITS-1:0]          beat_data,
  input  logic [$clog2(SLICE_BEATS)-1:0]     beat_index,
  input  logic                               beat_last,
  input  logic [$clog2(SLICE_SLOTS)-1:0]     beat_slot,
  input  logic                               beat_compress,

  output logic                               predict_valid,
  output logic [$clog2(SLICE_BEATS)-1:0]     predict_index,
  output logic                               predict_last,
  output logic [$clog2(SLICE_SLOTS)-1:0]     predict_slot,
  output logic                               predict_compress,
  output logic [SLICE_WORDS-1:0][31:0]       residual_last,
  output logic [SLICE_WORDS-1:0][31:0]       residual_stride,
  output logic [SLICE_WORDS-1:0][2:0]        kept_last,
  output logic [SLICE_WORDS-1:0][2:0]        kept_stride
);

  // Count bytes up to the highest nonzero one
  function automatic logic [2:0] kept_bytes(input logic [31:0] value);
    if (value[31:24] != 8'd0) begin
      kept_bytes = 3'd4;
    end else if (value[23:16] != 8'd0) begin
      kept_bytes = 3'd3;
    end else if (value[15:8] != 8'd0) begin
      kept_bytes = 3'd2;
    end else if (value[7:0] != 8'd0) begin
      kept_bytes = 3'd1;
    end else begin
      kept_bytes = 3'd0;
    end
  endfunction

  logic [SLICE_WORDS-1:0][31:0] word;
  logic [SLICE_WORDS-1:0][31:0] previous;
  logic [SLICE_WORDS-1:0][31:0] before_previous;
  logic [SLICE_WORDS-1:0][31:0] stride;
  logic [SLICE_WORDS-1:0][31:0] last_residual;
  logic [SLICE_WORDS-1:0][31:0] stride_residual;
  logic [1:0][31:0]             history_q;

  assign word = beat_data;

  // Keep the last two words
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      history_q <= '0;
    end else if (beat_valid) begin
      if (beat_last) begin
        history_q <= '0;
      end else begin
        history_q[1] <= word[SLICE_WORDS-1];
        history_q[0] <= word[SLICE_WORDS-2];
      end
    end
  end

  // Predict each word
  for (genvar i = 0; i < SLICE_WORDS; i++) begin : g_word
    if (i == 0) begin : g_first
      assign previous[i] = history_q[1];
      assign before_previous[i] = history_q[0];
    end else if (i == 1) begin : g_second
      assign previous[i] = word[0];
      assign before_previous[i] = history_q[1];
    end else begin : g_other
      assign previous[i] = word[i-1];
      assign before_previous[i] = word[i-2];
    end

    assign stride[i] = {previous[i][30:0], 1'b0} - before_previous[i];
    assign last_residual[i] = word[i] ^ previous[i];
    assign stride_residual[i] = word[i] ^ stride[i];
  end

  // Register the stage
  logic stage_clk;

  anser_clock_gate u_stage_gate (
    .clk     (core_clk),
    .en      (beat_valid),
    .test_en (scan_en),
    .gclk    (stage_clk)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      predict_valid <= 1'b0;
    end else begin
      predict_valid <= beat_valid;
    end
  end

  always_ff @(posedge stage_clk) begin
    predict_index <= beat_index;
    predict_last <= beat_last;
    predict_slot <= beat_slot;
    predict_compress <= beat_compress;
    residual_last <= last_residual;
    residual_stride <= stride_residual;
    for (int i = 0; i < SLICE_WORDS; i++) begin
      kept_last[i] <= kept_bytes(last_residual[i]);
      kept_stride[i] <= kept_bytes(stride_residual[i]);
    end
  end

endmodule
