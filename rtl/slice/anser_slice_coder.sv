// Slice coder

module anser_slice_coder
  import anser_pkg::*;
(
  input  logic                               core_clk,
  input  logic                               core_rst_n,
  input  logic                               scan_en,

  input  logic                               predict_valid,
  input  logic [$clog2(SLICE_BEATS)-1:0]     predict_index,
  input  logic                               predict_last,
  input  logic [$clog2(SLICE_SLOTS)-1:0]     predict_slot,
  input  logic                               predict_compress,
  input  logic [SLICE_WORDS-1:0][31:0]       residual_last,
  input  logic [SLICE_WORDS-1:0][31:0]       residual_stride,
  input  logic [SLICE_WORDS-1:0][2:0]        kept_last,
  input  logic [SLICE_WORDS-1:0][2:0]        kept_stride,

  // chooser
  output logic                               align_valid,
  output logic                               align_last,
  input  logic [SLICE_WORDS-1:0]             use_stride,

  // one group of eight words
  output logic                               group_valid,
  output logic [1:0]                         group_index,
  output logic                               group_last,
  output logic [$clog2(SLICE_SLOTS)-1:0]     group_slot,
  output logic                               group_compress,
  output logic [7:0][31:0]                   group_residual,
  output logic [7:0][2:0]                    group_code,
  output logic [7:1][4:0]                    group_shift,
  output logic [5:0]                         group_kept
);

  localparam int BEAT_BITS = $clog2(SLICE_BEATS);
  localparam int SLOT_BITS = $clog2(SLICE_SLOTS);
  localparam int GROUP_BEATS = 8 / SLICE_WORDS;
  localparam int HALF_BITS = (GROUP_BEATS > 1) ? $clog2(GROUP_BEATS) : 1;
  localparam int LEVELS = $clog2(SLICE_WORDS);

  // Wait for the chooser maps
  logic                         align_clk;
  logic [BEAT_BITS-1:0]         align_index;
  logic [SLOT_BITS-1:0]         align_slot;
  logic                         align_compress;
  logic [SLICE_WORDS-1:0][31:0] align_last_residual;
  logic [SLICE_WORDS-1:0][31:0] align_stride_residual;
  logic [SLICE_WORDS-1:0][2:0]  align_last_kept;
  logic [SLICE_WORDS-1:0][2:0]  align_stride_kept;

  anser_clock_gate u_align_gate (
    .clk     (core_clk),
    .en      (predict_valid),
    .test_en (scan_en),
    .gclk    (align_clk)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      align_valid <= 1'b0;
    end else begin
      align_valid <= predict_valid;
    end
  end

  always_ff @(posedge align_clk) begin
    align_index <= predict_index;
    align_last <= predict_last;
    align_slot <= predict_slot;
    align_compress <= predict_compress;
    align_last_residual <= residual_last;
    align_stride_residual <= residual_stride;
    align_last_kept <= kept_last;
    align_stride_kept <= kept_stride;
  end

  // Select residuals and kept bytes
  logic [SLICE_WORDS-1:0][31:0] residual;
  logic [SLICE_WORDS-1:0][2:0]  code;
  logic [SLICE_WORDS-1:0][5:0]  kept;

  for (genvar i = 0; i < SLICE_WORDS; i++) begin : g_word
    assign residual[i] = use_stride[i] ? align_stride_residual[i] : align_last_residual[i];
    assign kept[i] = 6'(use_stride[i] ? align_stride_kept[i] : align_last_kept[i]);
    assign code[i] = 3'd4 - kept[i][2:0];
  end

  // Sum kept bytes by prefix tree
  logic [LEVELS:0][SLICE_WORDS-1:0][5:0] prefix;

  assign prefix[0] = kept;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar i = 0; i < SLICE_WORDS; i++) begin : g_node
      if (((i >> level) & 1) == 1) begin : g_join
        assign prefix[level+1][i] = prefix[level][i] + prefix[level][((i >> level) << level) - 1];
      end else begin : g_pass
        assign prefix[level+1][i] = prefix[level][i];
      end
    end
  end

  // Offset words within the group
  logic [5:0]                  kept_q;
  logic [5:0]                  start;
  logic [SLICE_WORDS-1:0][4:0] shift;
  logic                        group_end;
  logic [HALF_BITS-1:0]        half;

  assign half = HALF_BITS'(int'(align_index) % GROUP_BEATS);
  assign start = (half == '0) ? 6'd0 : kept_q;
  assign group_end = half == HALF_BITS'(GROUP_BEATS - 1);

  for (genvar i = 0; i < SLICE_WORDS; i++) begin : g_shift
    if (i == 0) begin : g_first
      assign shift[i] = start[4:0];
    end else begin : g_other
      assign shift[i] = start[4:0] + prefix[LEVELS][i-1][4:0];
    end
  end

  // Register one lane per beat
  for (genvar h = 0; h < GROUP_BEATS; h++) begin : g_lane
    logic                         lane_clk;
    logic [SLICE_WORDS-1:0][31:0] residual_q;
    logic [SLICE_WORDS-1:0][2:0]  code_q;

    anser_clock_gate u_lane_gate (
      .clk     (core_clk),
      .en      (align_valid && half == HALF_BITS'(h)),
      .test_en (scan_en),
      .gclk    (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      residual_q <= residual;
      code_q <= code;
    end

    assign group_residual[h*SLICE_WORDS +: SLICE_WORDS] = residual_q;
    assign group_code[h*SLICE_WORDS +: SLICE_WORDS] = code_q;

    // The first word of a group always starts right behind the header.
    for (genvar i = 0; i < SLICE_WORDS; i++) begin : g_shift
      if (h * SLICE_WORDS + i > 0) begin : g_used
        logic [4:0] shift_q;

        always_ff @(posedge lane_clk) begin
          shift_q <= shift[i];
        end

        assign group_shift[h*SLICE_WORDS+i] = shift_q;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= align_valid && group_end;
    end
  end

  always_ff @(posedge core_clk) begin
    if (align_valid) begin
      kept_q <= start + prefix[LEVELS][SLICE_WORDS-1];
      group_kept <= start + prefix[LEVELS][SLICE_WORDS-1];
      group_index <= 2'(int'(align_index) / GROUP_BEATS);
      group_last <= align_last;
      group_slot <= align_slot;
      group_compress <= align_compress;
    end
  end

endmodule
