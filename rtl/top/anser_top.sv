// Anser-CMP top level

module anser_top
  import anser_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        core_rst_n,
  input  logic                        hclk,
  input  logic                        hresetn,

  // L2 write-back port A
  input  logic                        l2a_valid,
  output logic                        l2a_ready,
  input  logic                        l2a_last,
  input  logic [LINE_ADDR_BITS-1:0]   l2a_addr,
  input  logic [511:0]                l2a_data,

  // L2 write-back port B
  input  logic                        l2b_valid,
  output logic                        l2b_ready,
  input  logic                        l2b_last,
  input  logic [LINE_ADDR_BITS-1:0]   l2b_addr,
  input  logic [511:0]                l2b_data,

  // fabric port
  output logic                        fab_valid,
  input  logic                        fab_ready,
  output logic                        fab_last,
  output logic [LINE_ADDR_BITS-1:0]   fab_addr,
  output logic [1:0]                  fab_size,
  output logic [7:0]                  fab_bytes,
  output logic                        fab_raw,
  output logic [511:0]                fab_data,

  // metadata port
  output logic                        md_req_valid,
  input  logic                        md_req_ready,
  output logic                        md_req_write,
  output logic [MD_ADDR_BITS-1:0]     md_req_addr,
  output logic [63:0]                 md_req_data,
  input  logic                        md_rsp_valid,
  output logic                        md_rsp_ready,
  input  logic [63:0]                 md_rsp_data,

  // AHB-Lite register port
  input  logic                        ahb_hsel,
  input  logic [11:0]                 ahb_haddr,
  input  logic [1:0]                  ahb_htrans,
  input  logic                        ahb_hwrite,
  input  logic [2:0]                  ahb_hsize,
  input  logic [31:0]                 ahb_hwdata,
  input  logic                        ahb_hready,
  output logic                        ahb_hreadyout,
  output logic [31:0]                 ahb_hrdata,
  output logic                        ahb_hresp,

  // test
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [SCAN_CHAINS-1:0]      scan_in,
  output logic [SCAN_CHAINS-1:0]      scan_out
);

  localparam int ORDER_DEPTH = 22;

  logic                          core_rst_sync_n;
  logic                          hclk_rst_n;

  logic                          compress_en;
  logic [3:0]                    slice_en;
  logic                          cfg_compress_en;
  logic                          cmd_valid;
  logic                          cmd_flush;
  logic                          cmd_invalidate;
  logic                          init_busy;
  logic                          cmd_busy;
  logic                          line_sent;
  logic                          raw_sent;
  logic                          hit_event;
  logic                          miss_event;
  logic                          wback_event;

  logic                          a_second_beat;
  logic                          a_accept_first;
  logic                          a_line_start;
  logic                          a_line_release;
  logic [1:0]                    a_line_slice;
  logic [LINE_ADDR_BITS-1:0]     a_line_addr;
  logic                          a_last_error;
  logic                          a_early_valid;
  logic [1:0]                    a_early_slice;
  logic [SLICE_BUS_BITS-1:0]     a_early_data;
  logic                          a_late_valid;
  logic [1:0]                    a_late_slice;
  logic [SLICE_BUS_BITS-1:0]     a_late_data;
  logic [1:0]                    a_reserved_slice;

  logic                          b_second_beat;
  logic                          b_accept_first;
  logic                          b_line_start;
  logic                          b_line_release;
  logic [1:0]                    b_line_slice;
  logic [LINE_ADDR_BITS-1:0]     b_line_addr;
  logic                          b_last_error;
  logic                          b_early_valid;
  logic [1:0]                    b_early_slice;
  logic [SLICE_BUS_BITS-1:0]     b_early_data;
  logic                          b_late_valid;
  logic [1:0]                    b_late_slice;
  logic [SLICE_BUS_BITS-1:0]     b_late_data;
  logic [1:0]                    b_reserved_slice;

  logic                          order_push;
  logic [1:0]                    order_push_slice;
  logic [LINE_ADDR_BITS-1:0]     order_push_addr;
  logic                          order_valid;
  logic [1:0]                    order_slice;
  logic [LINE_ADDR_BITS-1:0]     order_addr;
  logic                          order_pop;

  logic                          upd_valid;
  logic [LINE_ADDR_BITS-1:0]     upd_addr;
  logic [1:0]                    upd_code;
  logic [1:0]                    upd_room;

  logic [3:0]                    col_ing_valid;
  logic [4*SLICE_BUS_BITS-1:0]   col_ing_data;
  logic [3:0]                    col_ing_credit;
  logic [3:0]                    col_egr_valid;
  logic [3:0]                    col_egr_last;
  logic [3:0]                    col_egr_raw;
  logic [4*8-1:0]                col_egr_bytes;
  logic [4*SLICE_BUS_BITS-1:0]   col_egr_data;
  logic [3:0]                    col_egr_credit;

  logic                          west_ing_valid;
  logic [SLICE_BUS_BITS-1:0]     west_ing_data;
  logic                          west_ing_credit;
  logic                          west_egr_valid;
  logic                          west_egr_last;
  logic                          west_egr_raw;
  logic [7:0]                    west_egr_bytes;
  logic [SLICE_BUS_BITS-1:0]     west_egr_data;
  logic                          west_egr_credit;

  logic                          east_ing_valid;
  logic [SLICE_BUS_BITS-1:0]     east_ing_data;
  logic                          east_ing_credit;
  logic                          east_egr_valid;
  logic                          east_egr_last;
  logic                          east_egr_raw;
  logic [7:0]                    east_egr_bytes;
  logic [SLICE_BUS_BITS-1:0]     east_egr_data;
  logic                          east_egr_credit;

  // Clocks and resets
  anser_clock_reset u_clock_reset (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .hresetn         (hresetn),
    .test_mode       (test_mode),
    .core_rst_sync_n (core_rst_sync_n),
    .hclk_rst_n      (hclk_rst_n)
  );

  // L2 ingress
  anser_l2_ingress u_l2a_ingress (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .l2_valid       (l2a_valid),
    .l2_ready       (l2a_ready),
    .l2_last        (l2a_last),
    .l2_addr        (l2a_addr),
    .l2_data        (l2a_data),
    .reserved_slice (a_reserved_slice),
    .second_beat    (a_second_beat),
    .accept_first   (a_accept_first),
    .line_start     (a_line_start),
    .line_release   (a_line_release),
    .line_slice     (a_line_slice),
    .line_addr      (a_line_addr),
    .last_error     (a_last_error),
    .early_valid    (a_early_valid),
    .early_slice    (a_early_slice),
    .early_data     (a_early_data),
    .late_valid     (a_late_valid),
    .late_slice     (a_late_slice),
    .late_data      (a_late_data)
  );

  anser_l2_ingress u_l2b_ingress (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .l2_valid       (l2b_valid),
    .l2_ready       (l2b_ready),
    .l2_last        (l2b_last),
    .l2_addr        (l2b_addr),
    .l2_data        (l2b_data),
    .reserved_slice (b_reserved_slice),
    .second_beat    (b_second_beat),
    .accept_first   (b_accept_first),
    .line_start     (b_line_start),
    .line_release   (b_line_release),
    .line_slice     (b_line_slice),
    .line_addr      (b_line_addr),
    .last_error     (b_last_error),
    .early_valid    (b_early_valid),
    .early_slice    (b_early_slice),
    .early_data     (b_early_data),
    .late_valid     (b_late_valid),
    .late_slice     (b_late_slice),
    .late_data      (b_late_data)
  );

  // Dispatcher and column registers of the ingress buses
  anser_dispatcher #(
    .ORDER_LINES (ORDER_DEPTH + 1)
  ) u_dispatcher (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .scan_en          (scan_en),
    .slice_en         (slice_en),
    .compress_en      (compress_en),
    .init_busy        (init_busy),
    .cfg_compress_en  (cfg_compress_en),
    .l2a_valid        (l2a_valid),
    .l2b_valid        (l2b_valid),
    .l2a_ready        (l2a_ready),
    .l2b_ready        (l2b_ready),
    .a_second_beat    (a_second_beat),
    .a_accept_first   (a_accept_first),
    .a_line_start     (a_line_start),
    .a_line_release   (a_line_release),
    .a_line_slice     (a_line_slice),
    .a_line_addr      (a_line_addr),
    .a_early_valid    (a_early_valid),
    .a_early_slice    (a_early_slice),
    .a_early_data     (a_early_data),
    .a_late_valid     (a_late_valid),
    .a_late_slice     (a_late_slice),
    .a_late_data      (a_late_data),
    .a_reserved_slice (a_reserved_slice),
    .b_second_beat    (b_second_beat),
    .b_accept_first   (b_accept_first),
    .b_line_start     (b_line_start),
    .b_line_release   (b_line_release),
    .b_line_slice     (b_line_slice),
    .b_line_addr      (b_line_addr),
    .b_early_valid    (b_early_valid),
    .b_early_slice    (b_early_slice),
    .b_early_data     (b_early_data),
    .b_late_valid     (b_late_valid),
    .b_late_slice     (b_late_slice),
    .b_late_data      (b_late_data),
    .b_reserved_slice (b_reserved_slice),
    .order_push       (order_push),
    .order_push_slice (order_push_slice),
    .order_push_addr  (order_push_addr),
    .order_pop        (order_pop),
    .ing_valid        (col_ing_valid),
    .ing_data         (col_ing_data),
    .ing_credit       (col_ing_credit)
  );

  // Dispatch order
  anser_order_queue #(
    .DEPTH (ORDER_DEPTH)
  ) u_order_queue (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .scan_en    (scan_en),
    .push       (order_push),
    .push_slice (order_push_slice),
    .push_addr  (order_push_addr),
    .head_valid (order_valid),
    .head_slice (order_slice),
    .head_addr  (order_addr),
    .pop        (order_pop)
  );

  // Slices, west to east
  anser_slice u_slice0 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_sync_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[0*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out        (scan_out[0*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .cfg_compress_en (cfg_compress_en),
    .ing_valid       (west_ing_valid),
    .ing_data        (west_ing_data),
    .ing_credit      (west_ing_credit),
    .egr_valid       (west_egr_valid),
    .egr_last        (west_egr_last),
    .egr_raw         (west_egr_raw),
    .egr_bytes       (west_egr_bytes),
    .egr_data        (west_egr_data),
    .egr_credit      (west_egr_credit),
    .ftc_ing_valid   (1'b0),
    .ftc_ing_data    ('0),
    .ftc_ing_credit  (),
    .fto_ing_valid   (),
    .fto_ing_data    (),
    .fto_ing_credit  (1'b0),
    .fto_egr_valid   (1'b0),
    .fto_egr_last    (1'b0),
    .fto_egr_raw     (1'b0),
    .fto_egr_bytes   ('0),
    .fto_egr_data    ('0),
    .fto_egr_credit  (),
    .ftc_egr_valid   (),
    .ftc_egr_last    (),
    .ftc_egr_raw     (),
    .ftc_egr_bytes   (),
    .ftc_egr_data    (),
    .ftc_egr_credit  (1'b0)
  );

  anser_slice u_slice1 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_sync_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[1*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out        (scan_out[1*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .cfg_compress_en (cfg_compress_en),
    .ing_valid       (col_ing_valid[1]),
    .ing_data        (col_ing_data[1*SLICE_BUS_BITS +: SLICE_BUS_BITS]),
    .ing_credit      (col_ing_credit[1]),
    .egr_valid       (col_egr_valid[1]),
    .egr_last        (col_egr_last[1]),
    .egr_raw         (col_egr_raw[1]),
    .egr_bytes       (col_egr_bytes[1*8 +: 8]),
    .egr_data        (col_egr_data[1*SLICE_BUS_BITS +: SLICE_BUS_BITS]),
    .egr_credit      (col_egr_credit[1]),
    .ftc_ing_valid   (col_ing_valid[0]),
    .ftc_ing_data    (col_ing_data[0*SLICE_BUS_BITS +: SLICE_BUS_BITS]),
    .ftc_ing_credit  (col_ing_credit[0]),
    .fto_ing_valid   (west_ing_valid),
    .fto_ing_data    (west_ing_data),
    .fto_ing_credit  (west_ing_credit),
    .fto_egr_valid   (west_egr_valid),
    .fto_egr_last    (west_egr_last),
    .fto_egr_raw     (west_egr_raw),
    .fto_egr_bytes   (west_egr_bytes),
    .fto_egr_data    (west_egr_data),
    .fto_egr_credit  (west_egr_credit),
    .ftc_egr_valid   (col_egr_valid[0]),
    .ftc_egr_last    (col_egr_last[0]),
    .ftc_egr_raw     (col_egr_raw[0]),
    .ftc_egr_bytes   (col_egr_bytes[0*8 +: 8]),
    .ftc_egr_data    (col_egr_data[0*SLICE_BUS_BITS +: SLICE_BUS_BITS]),
    .ftc_egr_credit  (col_egr_credit[0])
  );

  anser_slice u_slice2 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_sync_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[2*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out        (scan_out[2*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .cfg_compress_en (cfg_compress_en),
    .ing_valid       (col_ing_valid[2]),
    .ing_data        (col_ing_data[2*SLICE_BUS_BITS +: SLICE_BUS_BITS]),
    .ing_credit      (col_ing_credit[2]),
    .egr_valid       (col_egr_valid[2]),
    .egr_last        (col_egr_last[2]),
    .egr_raw         (col_egr_raw[2]),
    .egr_bytes       (col_egr_bytes[2*8 +: 8]),
    .egr_data        (col_egr_data[2*SLICE_BUS_BITS +: SLICE_BUS_BITS]),
    .egr_credit      (col_egr_credit[2]),
    .ftc_ing_valid   (col_ing_valid[3]),
    .ftc_ing_data    (col_ing_data[3*SLICE_BUS_BITS +: SLICE_BUS_BITS]),
    .ftc_ing_credit  (col_ing_credit[3]),
    .fto_ing_valid   (east_ing_valid),
    .fto_ing_data    (east_ing_data),
    .fto_ing_credit  (east_ing_credit),
    .fto_egr_valid   (east_egr_valid),
    .fto_egr_last    (east_egr_last),
    .fto_egr_raw     (east_egr_raw),
    .fto_egr_bytes   (east_egr_bytes),
    .fto_egr_data    (east_egr_data),
    .fto_egr_credit  (east_egr_credit),
    .ftc_egr_valid   (col_egr_valid[3]),
    .ftc_egr_last    (col_egr_last[3]),
    .ftc_egr_raw     (col_egr_raw[3]),
    .ftc_egr_bytes   (col_egr_bytes[3*8 +: 8]),
    .ftc_egr_data    (col_egr_data[3*SLICE_BUS_BITS +: SLICE_BUS_BITS]),
    .ftc_egr_credit  (col_egr_credit[3])
  );

  anser_slice u_slice3 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_sync_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[3*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out        (scan_out[3*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .cfg_compress_en (cfg_compress_en),
    .ing_valid       (east_ing_valid),
    .ing_data        (east_ing_data),
    .ing_credit      (east_ing_credit),
    .egr_valid       (east_egr_valid),
    .egr_last        (east_egr_last),
    .egr_raw         (east_egr_raw),
    .egr_bytes       (east_egr_bytes),
    .egr_data        (east_egr_data),
    .egr_credit      (east_egr_credit),
    .ftc_ing_valid   (1'b0),
    .ftc_ing_data    ('0),
    .ftc_ing_credit  (),
    .fto_ing_valid   (),
    .fto_ing_data    (),
    .fto_ing_credit  (1'b0),
    .fto_egr_valid   (1'b0),
    .fto_egr_last    (1'b0),
    .fto_egr_raw     (1'b0),
    .fto_egr_bytes   ('0),
    .fto_egr_data    ('0),
    .fto_egr_credit  (),
    .ftc_egr_valid   (),
    .ftc_egr_last    (),
    .ftc_egr_raw     (),
    .ftc_egr_bytes   (),
    .ftc_egr_data    (),
    .ftc_egr_credit  (1'b0)
  );

  // Collector and fabric port
  anser_collector u_collector (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .scan_en    (scan_en),
    .egr_valid  (col_egr_valid),
    .egr_last   (col_egr_last),
    .egr_raw    (col_egr_raw),
    .egr_bytes  (col_egr_bytes),
    .egr_data   (col_egr_data),
    .egr_credit (col_egr_credit),
    .head_valid (order_valid),
    .head_slice (order_slice),
    .head_addr  (order_addr),
    .head_pop   (order_pop),
    .upd_room   (upd_room),
    .upd_valid  (upd_valid),
    .upd_addr   (upd_addr),
    .upd_code   (upd_code),
    .line_sent  (line_sent),
    .raw_sent   (raw_sent),
    .fab_valid  (fab_valid),
    .fab_ready  (fab_ready),
    .fab_last   (fab_last),
    .fab_addr   (fab_addr),
    .fab_size   (fab_size),
    .fab_bytes  (fab_bytes),
    .fab_raw    (fab_raw),
    .fab_data   (fab_data)
  );

  // Metadata cache
  anser_md_cache u_md_cache (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .upd_valid      (upd_valid),
    .upd_addr       (upd_addr),
    .upd_code       (upd_code),
    .upd_room       (upd_room),
    .cmd_valid      (cmd_valid),
    .cmd_flush      (cmd_flush),
    .cmd_invalidate (cmd_invalidate),
    .init_busy      (init_busy),
    .cmd_busy       (cmd_busy),
    .hit_event      (hit_event),
    .miss_event     (miss_event),
    .wback_event    (wback_event),
    .md_req_valid   (md_req_valid),
    .md_req_ready   (md_req_ready),
    .md_req_write   (md_req_write),
    .md_req_addr    (md_req_addr),
    .md_req_data    (md_req_data),
    .md_rsp_valid   (md_rsp_valid),
    .md_rsp_ready   (md_rsp_ready),
    .md_rsp_data    (md_rsp_data)
  );

  // Register block
  anser_regs u_regs (
    .hclk           (hclk),
    .hrst_n         (hclk_rst_n),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_sync_n),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp),
    .compress_en    (compress_en),
    .slice_en       (slice_en),
    .cmd_valid      (cmd_valid),
    .cmd_flush      (cmd_flush),
    .cmd_invalidate (cmd_invalidate),
    .init_busy      (init_busy),
    .cmd_busy       (cmd_busy),
    .l2a_error      (a_last_error),
    .l2b_error      (b_last_error),
    .line_sent      (line_sent),
    .raw_sent       (raw_sent),
    .hit_event      (hit_event),
    .miss_event     (miss_event),
    .wback_event    (wback_event)
  );

  // Scan chains of the top are stitched by the flow
  assign scan_out[SCAN_CHAINS-1:4*SLICE_SCAN_CHAINS] = '0;

endmodule
