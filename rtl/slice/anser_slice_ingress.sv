// Slice ingress

module anser_slice_ingress
  import anser_pkg::*;
(
  input  logic                               core_clk,
  input  logic                               core_rst_n,
  input  logic                               cfg_compress_en,

  input  logic                               ing_valid,
  input  logic [SLICE_BUS_BITS-1:0]          ing_data,

  output logic                               beat_valid,
  output logic [SLICE_BUS_BITS-1:0]          beat_data,
  output logic [$clog2(SLICE_BEATS)-1:0]     beat_index,
  output logic                               beat_last,
  output logic [$clog2(SLICE_SLOTS)-1:0]     beat_slot,
  output logic                               beat_compress
);

  localparam int BEAT_BITS = $clog2(SLICE_BEATS);
  localparam int SLOT_BITS = $clog2(SLICE_SLOTS);

  logic                      valid_q;
  logic [SLICE_BUS_BITS-1:0] data_q;
  logic                      compress_q;
  logic [BEAT_BITS-1:0]      count_q;
  logic [SLOT_BITS-1:0]      slot_q;
  logic                      line_compress_q;

  // Capture the bus
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= ing_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    data_q <= ing_data;
    compress_q <= cfg_compress_en;
  end

  // Count beats and slots
  assign beat_last = count_q == BEAT_BITS'(SLICE_BEATS - 1);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      count_q <= '0;
      slot_q <= '0;
    end else if (valid_q) begin
      count_q <= count_q + 1'b1;
      if (beat_last) begin
        slot_q <= (slot_q == SLOT_BITS'(SLICE_SLOTS - 1)) ? '0 : slot_q + 1'b1;
      end
    end
  end

  // Sample the enable with the first beat
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      line_compress_q <= 1'b0;
    end else if (valid_q && count_q == '0) begin
      line_compress_q <= compress_q;
    end
  end

  assign beat_valid = valid_q;
  assign beat_data = data_q;
  assign beat_index = count_q;
  assign beat_slot = slot_q;
  assign beat_compress = (count_q == '0) ? compress_q : line_compress_q;

endmodule
