// Slice packer

module anser_slice_packer
  import anser_pkg::*;
(
  input  logic                               core_clk,
  input  logic                               core_rst_n,
  input  logic                               scan_en,

  input  logic                               group_valid,
  input  logic [1:0]                         group_index,
  input  logic                               group_last,
  input  logic [$clog2(SLICE_SLOTS)-1:0]     group_slot,
  input  logic                               group_compress,
  input  logic [7:0][31:0]                   group_residual,
  input  logic [7:0][2:0]                    group_code,
  input  logic [7:1][4:0]                    group_shift,
  input  logic [5:0]                         group_kept,

  // line packed
  output logic                               line_valid,
  output logic [$clog2(SLICE_SLOTS)-1:0]     line_slot,
  output logic [7:0]                         line_bytes,
  output logic                               line_raw,

  // last row of a compressed line written
  output logic                               written_valid,
  output logic [$clog2(SLICE_SLOTS)-1:0]     written_slot,

  // compressed buffer write port
  output logic                               comp_wen,
  output logic [5:0]                         comp_waddr,
  output logic [255:0]                       comp_wdata
);

  localparam int SLOT_BITS = $clog2(SLICE_SLOTS);
  localparam int GROUP_BITS = 8 * 35;
  localparam int LIMIT_BYTES = 96;
  localparam int QUEUE_DEPTH = 4;

  // Advance the line offset
  // The loop adds only the kept bytes. The header bytes of earlier groups are added outside it.
  logic [7:0] offset_q;
  logic [7:0] group_start;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      offset_q <= '0;
    end else if (group_valid) begin
      offset_q <= group_last ? 8'd0 : offset_q + 8'(group_kept);
    end
  end

  assign group_start = offset_q + 8'(group_index) * 8'd3;

  // Place words behind the header
  logic [7:0][GROUP_BITS-1:0] placed;

  for (genvar i = 0; i < 8; i++) begin : g_place
    if (i == 0) begin : g_fixed
      assign placed[i] = GROUP_BITS'(group_residual[i]) << 24;
    end else begin : g_shifted
      localparam int REACH = 4 * i;
      localparam int SHIFT_BITS = $clog2(REACH + 1);
      logic [8*(REACH+4)-1:0] spread;

      assign spread = (8*(REACH+4))'(group_residual[i]) << {group_shift[i][SHIFT_BITS-1:0], 3'b000};
      assign placed[i] = GROUP_BITS'(spread) << 24;
    end
  end

  // Merge header and words
  logic [GROUP_BITS-1:0] group_data;

  assign group_data = GROUP_BITS'(group_code) | ((placed[0] | placed[1]) | (placed[2] | placed[3])) | ((placed[4] | placed[5]) | (placed[6] | placed[7]));

  // Register the compacted group
  logic                  packed_valid_q;
  logic [GROUP_BITS-1:0] packed_q;
  logic [7:0]            start_q;
  logic [5:0]            bytes_q;
  logic                  first_q;
  logic                  last_q;
  logic [SLOT_BITS-1:0]  packed_slot_q;
  logic                  compress_q;
  logic                  packed_clk;

  anser_clock_gate u_packed_gate (
    .clk     (core_clk),
    .en      (group_valid),
    .test_en (scan_en),
    .gclk    (packed_clk)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      packed_valid_q <= 1'b0;
    end else begin
      packed_valid_q <= group_valid;
    end
  end

  always_ff @(posedge packed_clk) begin
    packed_q <= group_data;
    start_q <= group_start;
    bytes_q <= group_kept + 6'd3;
    first_q <= group_index == 2'd0;
    last_q <= group_last;
    packed_slot_q <= group_slot;
    compress_q <= group_compress;
  end

  // Shift the group into rows
  logic [4:0]        column;
  logic [2:0]        row_base;
  logic [3*256-1:0]  window;
  logic [255:0]      staging_q;
  logic [2:0][255:0] rows;
  logic [6:0]        row_end;
  logic [7:0]        line_end;

  assign column = start_q[4:0];
  assign row_base = start_q[7:5];
  assign window = (3*256)'(packed_q) << {column, 3'b000};
  assign rows[0] = (first_q ? 256'd0 : staging_q) | window[255:0];
  assign rows[1] = window[511:256];
  assign rows[2] = window[767:512];
  assign row_end = 7'(column) + 7'(bytes_q);
  assign line_end = start_q + 8'(bytes_q);

  // Decide raw or compressed
  assign line_valid = packed_valid_q && last_q;
  assign line_slot = packed_slot_q;
  assign line_bytes = line_end;
  assign line_raw = !compress_q || line_end > 8'(LIMIT_BYTES);

  // Push completed rows
  // Rows past the third of a line are dropped, because such a line goes raw and the next slot follows.
  logic [2:0] row_done;
  logic [2:0] row_push;
  logic [1:0] push_count;
  logic [5:0] row_address;

  assign row_done[0] = row_end >= 7'd32 || last_q;
  assign row_done[1] = row_end >= 7'd64 || (last_q && row_end > 7'd32);
  assign row_done[2] = last_q && row_end > 7'd64;
  assign row_push[0] = packed_valid_q && row_done[0] && row_base <= 3'd2;
  assign row_push[1] = packed_valid_q && row_done[1] && row_base <= 3'd1;
  assign row_push[2] = packed_valid_q && row_done[2] && row_base == 3'd0;
  assign push_count = 2'(row_push[0]) + 2'(row_push[1]) + 2'(row_push[2]);
  assign row_address = 6'(packed_slot_q) * 6'd3 + 6'(row_base);

  // Keep the partial row
  logic staging_clk;

  anser_clock_gate u_staging_gate (
    .clk     (core_clk),
    .en      (packed_valid_q),
    .test_en (scan_en),
    .gclk    (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    if (row_end < 7'd32) begin
      staging_q <= rows[0];
    end else if (row_end < 7'd64) begin
      staging_q <= rows[1];
    end else begin
      staging_q <= rows[2];
    end
  end

  // Queue rows for the buffer
  // A group can complete three rows at once, so rows wait here and drain one per cycle.
  logic [QUEUE_DEPTH-1:0][255:0]         queue_data;
  logic [QUEUE_DEPTH-1:0][5:0]           queue_address;
  logic [QUEUE_DEPTH-1:0]                queue_done;
  logic [QUEUE_DEPTH-1:0][SLOT_BITS-1:0] queue_slot;
  logic [1:0]                            write_q;
  logic [1:0]                            read_q;
  logic [2:0]                            count_q;
  logic                                  pop;

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
    logic [1:0]           order;
    logic                 write;
    logic                 entry_clk;
    logic [255:0]         data_q;
    logic [5:0]           address_q;
    logic                 done_q;
    logic [SLOT_BITS-1:0] slot_q;

    assign order = 2'(e) - write_q;
    assign write = order < push_count;

    anser_clock_gate u_entry_gate (
      .clk     (core_clk),
      .en      (write),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= rows[order];
      address_q <= row_address + 6'(order);
      done_q <= last_q && !line_raw && order == push_count - 2'd1;
      slot_q <= packed_slot_q;
    end

    assign queue_data[e] = data_q;
    assign queue_address[e] = address_q;
    assign queue_done[e] = done_q;
    assign queue_slot[e] = slot_q;
  end

  assign pop = count_q != 3'd0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_q <= '0;
      read_q <= '0;
      count_q <= '0;
    end else begin
      write_q <= write_q + push_count;
      read_q <= read_q + 2'(pop);
      count_q <= count_q + 3'(push_count) - 3'(pop);
    end
  end

  // Check the queue never overflows
  always_ff @(posedge core_clk) begin
    if (core_rst_n) begin
      assert (count_q + 3'(push_count) <= 3'(QUEUE_DEPTH));
    end
  end

  // Drain one row per cycle
  assign comp_wen = pop;
  assign comp_waddr = queue_address[read_q];
  assign comp_wdata = queue_data[read_q];
  assign written_valid = pop && queue_done[read_q];
  assign written_slot = queue_slot[read_q];

endmodule
