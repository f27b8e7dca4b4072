// L2 write-back port ingress

module anser_l2_ingress
  import anser_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // L2 port
  input  logic                        l2_valid,
  input  logic                        l2_ready,
  input  logic                        l2_last,
  input  logic [LINE_ADDR_BITS-1:0]   l2_addr,
  input  logic [511:0]                l2_data,

  // reservation of the next line
  input  logic [1:0]                  reserved_slice,

  // line state
  output logic                        second_beat,
  output logic                        accept_first,
  output logic                        line_start,
  output logic                        line_release,
  output logic [1:0]                  line_slice,
  output logic [LINE_ADDR_BITS-1:0]   line_addr,
  output logic                        last_error,

  // slice beats 0 and 1 of the newest line
  output logic                        early_valid,
  output logic [1:0]                  early_slice,
  output logic [SLICE_BUS_BITS-1:0]   early_data,

  // slice beats 2 and 3 of the older line
  output logic                        late_valid,
  output logic [1:0]                  late_slice,
  output logic [SLICE_BUS_BITS-1:0]   late_data
);

  logic                        accept;
  logic                        accept_second;
  logic                        first_q;
  logic                        second_q;
  logic                        second_q2;
  logic                        second_beat_q;
  logic                        error_q;
  logic [1:0]                  line_slice_q;
  logic [1:0]                  late_slice_q;
  logic [SLICE_BUS_BITS-1:0]   upper_q;
  logic [511:0]                held_q;
  logic [LINE_ADDR_BITS-1:0]   addr_q;
  logic                        addr_clk;
  logic                        upper_clk;
  logic                        held_clk;

  assign accept = l2_valid & l2_ready;
  assign accept_first = accept & ~second_beat_q;
  assign accept_second = accept & second_beat_q;

  // Count beats and track the line through the slice schedule
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_beat_q <= 1'b0;
      first_q <= 1'b0;
      second_q <= 1'b0;
      second_q2 <= 1'b0;
      error_q <= 1'b0;
      line_slice_q <= 2'd0;
      late_slice_q <= 2'd0;
    end else begin
      if (accept) begin
        second_beat_q <= ~second_beat_q;
      end
      first_q <= accept_first;
      second_q <= accept_second;
      second_q2 <= second_q;
      error_q <= accept & (l2_last != second_beat_q);
      if (accept_first) begin
        line_slice_q <= reserved_slice;
      end
      if (accept_second) begin
        late_slice_q <= line_slice_q;
      end
    end
  end

  anser_clock_gate u_addr_gate (
    .clk     (clk),
    .en      (accept_first),
    .test_en (scan_en),
    .gclk    (addr_clk)
  );

  always_ff @(posedge addr_clk) begin
    addr_q <= l2_addr;
  end

  // Keep the upper half of a first beat for slice beat 1
  anser_clock_gate u_upper_gate (
    .clk     (clk),
    .en      (accept_first),
    .test_en (scan_en),
    .gclk    (upper_clk)
  );

  always_ff @(posedge upper_clk) begin
    upper_q <= l2_data[511:SLICE_BUS_BITS];
  end

  // Keep a second beat for slice beats 2 and 3
  anser_clock_gate u_held_gate (
    .clk     (clk),
    .en      (accept_second),
    .test_en (scan_en),
    .gclk    (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_q <= l2_data;
  end

  // Present the lanes to the column registers. Slice beat 0 goes from the port straight
  // into a column register at the edge that accepts the first beat.
  assign early_valid = accept_first | first_q;
  assign early_slice = first_q ? line_slice_q : reserved_slice;
  assign early_data = first_q ? upper_q : l2_data[SLICE_BUS_BITS-1:0];

  assign late_valid = second_q | second_q2;
  assign late_slice = late_slice_q;
  assign late_data = second_q ? held_q[SLICE_BUS_BITS-1:0] : held_q[511:SLICE_BUS_BITS];

  assign second_beat = second_beat_q;
  assign line_start = first_q;
  assign line_release = second_q;
  assign line_slice = line_slice_q;
  assign line_addr = addr_q;
  assign last_error = error_q;

endmodule
