// Anser-CMP package

package anser_pkg;

  // slice datapath width, legal values 4 and 8
  localparam int SLICE_WORDS = 8;
  localparam int SLICE_BUS_BITS = 32 * SLICE_WORDS;
  localparam int SLICE_BEATS = 32 / SLICE_WORDS;

  // line slots per slice, limited by the compressed buffer (64 rows, 3 rows a slot)
  localparam int SLICE_SLOTS = 21;

  // egress beats that the collector can hold per slice
  localparam int EGR_CREDITS = 4;

  localparam int LINE_ADDR_BITS = 41;
  localparam int MD_ADDR_BITS = 36;

  // scan chains, at most 512 flops each
  localparam int SLICE_SCAN_CHAINS = 10;
  localparam int TOP_CORE_SCAN_CHAINS = 31;
  localparam int TOP_HCLK_SCAN_CHAINS = 1;
  localparam int SCAN_CHAINS = 4 * SLICE_SCAN_CHAINS + TOP_CORE_SCAN_CHAINS + TOP_HCLK_SCAN_CHAINS;

  // size codes
  localparam logic [1:0] SIZE_32 = 2'd0;
  localparam logic [1:0] SIZE_64 = 2'd1;
  localparam logic [1:0] SIZE_96 = 2'd2;
  localparam logic [1:0] SIZE_RAW = 2'd3;

endpackage
