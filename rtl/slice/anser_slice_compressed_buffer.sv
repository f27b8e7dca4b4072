// Slice compressed line buffer

module anser_slice_compressed_buffer (
  input  logic         core_clk,

  input  logic         comp_wen,
  input  logic [5:0]   comp_waddr,
  input  logic [255:0] comp_wdata,

  input  logic         comp_ren,
  input  logic [5:0]   comp_raddr,
  output logic [255:0] comp_rdata
);

  // Split each row over four macros
  for (genvar m = 0; m < 4; m++) begin : g_macro
    anser_rf_64x64 u_rf (
      .clk   (core_clk),
      .ren   (comp_ren),
      .raddr (comp_raddr),
      .rdata (comp_rdata[64*m +: 64]),
      .wen   (comp_wen),
      .waddr (comp_waddr),
      .wdata (comp_wdata[64*m +: 64]),
      .wmask ({64{1'b1}})
    );
  end

endmodule
