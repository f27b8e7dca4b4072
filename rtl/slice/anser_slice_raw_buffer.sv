// Slice raw line buffer

module anser_slice_raw_buffer
  import anser_pkg::*;
(
  input  logic                               core_clk,

  input  logic                               beat_valid,
  input  logic [SLICE_BUS_BITS-1:0]          beat_data,
  input  logic [$clog2(SLICE_BEATS)-1:0]     beat_index,
  input  logic [$clog2(SLICE_SLOTS)-1:0]     beat_slot,

  input  logic                               raw_ren,
  input  logic [6:0]                         raw_raddr,
  output logic [255:0]                       raw_rdata
);

  localparam int BEAT_MACROS = SLICE_BUS_BITS / 64;
  localparam int ROW_BEATS = 4 / BEAT_MACROS;

  logic [6:0] write_address;

  assign write_address = {beat_slot, 2'b00} + 7'(int'(beat_index) / ROW_BEATS);

  // Split each row over four macros
  for (genvar m = 0; m < 4; m++) begin : g_macro
    logic write;

    assign write = beat_valid && (int'(beat_index) % ROW_BEATS) == m / BEAT_MACROS;

    anser_rf_128x64 u_rf (
      .clk   (core_clk),
      .ren   (raw_ren),
      .raddr (raw_raddr),
      .rdata (raw_rdata[64*m +: 64]),
      .wen   (write),
      .waddr (write_address),
      .wdata (beat_data[64*(m % BEAT_MACROS) +: 64]),
      .wmask ({64{1'b1}})
    );
  end

endmodule
