// Clock and reset unit

module anser_clock_reset (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic hresetn,
  input  logic test_mode,
  output logic core_rst_sync_n,
  output logic hclk_rst_n
);

  anser_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_sync_n)
  );

  // HRESETn is released synchronously by the bus, so it is used without a synchronizer
  assign hclk_rst_n = hresetn | test_mode;

endmodule
