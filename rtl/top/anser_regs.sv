// Register block

module anser_regs (
  input  logic         hclk,
  input  logic         hrst_n,
  input  logic         core_clk,
  input  logic         core_rst_n,

  // AHB-Lite slave
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  // core-domain control, status and events
  output logic         compress_en,
  output logic [3:0]   slice_en,
  output logic         cmd_valid,
  output logic         cmd_flush,
  output logic         cmd_invalidate,
  input  logic         init_busy,
  input  logic         cmd_busy,
  input  logic         l2a_error,
  input  logic         l2b_error,
  input  logic         line_sent,
  input  logic         raw_sent,
  input  logic         hit_event,
  input  logic         miss_event,
  input  logic         wback_event
);

  logic          req;
  logic [2:0]    hold_index;
  logic          hold_write;
  logic [9:0]    hold_wdata;
  logic          ack;
  logic [31:0]   core_rdata;

  anser_reg_ahb u_ahb (
    .hclk          (hclk),
    .hrst_n        (hrst_n),
    .core_rst_n    (core_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .req           (req),
    .hold_index    (hold_index),
    .hold_write    (hold_write),
    .hold_wdata    (hold_wdata),
    .ack           (ack),
    .core_rdata    (core_rdata)
  );

  anser_reg_core u_core (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .req            (req),
    .hold_index     (hold_index),
    .hold_write     (hold_write),
    .hold_wdata     (hold_wdata),
    .ack            (ack),
    .rdata          (core_rdata),
    .compress_en    (compress_en),
    .slice_en       (slice_en),
    .cmd_valid      (cmd_valid),
    .cmd_flush      (cmd_flush),
    .cmd_invalidate (cmd_invalidate),
    .init_busy      (init_busy),
    .cmd_busy       (cmd_busy),
    .l2a_error      (l2a_error),
    .l2b_error      (l2b_error),
    .line_sent      (line_sent),
    .raw_sent       (raw_sent),
    .hit_event      (hit_event),
    .miss_event     (miss_event),
    .wback_event    (wback_event)
  );

endmodule
