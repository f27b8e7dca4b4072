// Slice egress

module anser_slice_egress
  import anser_pkg::*;
(
  input  logic                               core_clk,
  input  logic                               core_rst_n,
  input  logic                               scan_en,

  // line packed
  input  logic                               line_valid,
  input  logic [$clog2(SLICE_SLOTS)-1:0]     line_slot,
  input  logic [7:0]                         line_bytes,
  input  logic                               line_raw,

  // last row of a compressed line written
  input  logic                               written_valid,
  input  logic [$clog2(SLICE_SLOTS)-1:0]     written_slot,

  // buffer read ports
  output logic                               raw_ren,
  output logic [6:0]                         raw_raddr,
  input  logic [255:0]                       raw_rdata,
  output logic                               comp_ren,
  output logic [5:0]                         comp_raddr,
  input  logic [255:0]                       comp_rdata,

  // own buses
  output logic                               egr_valid,
  output logic                               egr_last,
  output logic                               egr_raw,
  output logic [7:0]                         egr_bytes,
  output logic [SLICE_BUS_BITS-1:0]          egr_data,
  input  logic                               egr_credit,
  output logic                               ing_credit
);

  localparam int SLOT_BITS = $clog2(SLICE_SLOTS);
  localparam int BEAT_BITS = $clog2(SLICE_BEATS);
  localparam int BEAT_BYTES = SLICE_BUS_BITS / 8;
  localparam int ROW_BEATS = 32 / BEAT_BYTES;
  localparam int PART_BITS = (ROW_BEATS > 1) ? $clog2(ROW_BEATS) : 1;
  localparam int CREDIT_BITS = $clog2(EGR_CREDITS + 1);

  // Record each packed line
  logic [SLICE_SLOTS-1:0]                ready_q;
  logic [SLICE_SLOTS-1:0]                raw_q;
  logic [SLICE_SLOTS-1:0][7:0]           bytes_q;
  logic [SLICE_SLOTS-1:0][BEAT_BITS-1:0] final_beat_q;
  logic [BEAT_BITS-1:0]                  line_final_beat;

  assign line_final_beat = line_raw ? BEAT_BITS'(SLICE_BEATS - 1) : BEAT_BITS'((int'(line_bytes) - 1) / BEAT_BYTES);

  always_ff @(posedge core_clk) begin
    for (int s = 0; s < SLICE_SLOTS; s++) begin
      if (line_valid && int'(line_slot) == s) begin
        raw_q[s] <= line_raw;
        bytes_q[s] <= line_raw ? 8'd128 : line_bytes;
        final_beat_q[s] <= line_final_beat;
      end
    end
  end

  // Send lines in slot order
  // A raw line is ready as soon as it is packed, because its raw rows were written at ingress.
  logic [SLOT_BITS-1:0]   slot_q;
  logic [BEAT_BITS-1:0]   beat_q;
  logic [CREDIT_BITS-1:0] credits_q;
  logic                   credit_q;
  logic                   issue;
  logic                   finish;
  logic [1:0]             row;

  assign issue = ready_q[slot_q] && credits_q != '0;
  assign finish = issue && beat_q == final_beat_q[slot_q];
  assign row = 2'(int'(beat_q) / ROW_BEATS);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ready_q <= '0;
    end else begin
      for (int s = 0; s < SLICE_SLOTS; s++) begin
        if (finish && int'(slot_q) == s) begin
          ready_q[s] <= 1'b0;
        end
        if (line_valid && line_raw && int'(line_slot) == s) begin
          ready_q[s] <= 1'b1;
        end
        if (written_valid && int'(written_slot) == s) begin
          ready_q[s] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      slot_q <= '0;
      beat_q <= '0;
    end else if (finish) begin
      slot_q <= (slot_q == SLOT_BITS'(SLICE_SLOTS - 1)) ? '0 : slot_q + 1'b1;
      beat_q <= '0;
    end else if (issue) begin
      beat_q <= beat_q + 1'b1;
    end
  end

  // Count egress credits
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      credit_q <= 1'b0;
      credits_q <= CREDIT_BITS'(EGR_CREDITS);
    end else begin
      credit_q <= egr_credit;
      credits_q <= credits_q + CREDIT_BITS'(credit_q) - CREDIT_BITS'(issue);
    end
  end

  // Read one row per beat
  assign raw_ren = issue && raw_q[slot_q];
  assign raw_raddr = {slot_q, row};
  assign comp_ren = issue && !raw_q[slot_q];
  assign comp_raddr = 6'(slot_q) * 6'd3 + 6'(row);

  // Track the read
  logic                 read_valid_q;
  logic                 read_last_q;
  logic                 read_raw_q;
  logic [7:0]           read_bytes_q;
  logic [PART_BITS-1:0] read_part_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= issue;
    end
  end

  always_ff @(posedge core_clk) begin
    if (issue) begin
      read_last_q <= beat_q == final_beat_q[slot_q];
      read_raw_q <= raw_q[slot_q];
      read_bytes_q <= bytes_q[slot_q];
      read_part_q <= PART_BITS'(int'(beat_q) % ROW_BEATS);
    end
  end

  // Load the boundary register
  logic [255:0] read_row;
  logic         data_clk;

  assign read_row = read_raw_q ? raw_rdata : comp_rdata;

  anser_clock_gate u_data_gate (
    .clk     (core_clk),
    .en      (read_valid_q),
    .test_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    egr_data <= read_row[SLICE_BUS_BITS*int'(read_part_q) +: SLICE_BUS_BITS];
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      egr_valid <= 1'b0;
      egr_last <= 1'b0;
      egr_raw <= 1'b0;
      egr_bytes <= '0;
      ing_credit <= 1'b0;
    end else begin
      egr_valid <= read_valid_q;
      ing_credit <= read_valid_q && read_last_q;
      if (read_valid_q) begin
        egr_last <= read_last_q;
        egr_raw <= read_raw_q;
        egr_bytes <= read_bytes_q;
      end
    end
  end

endmodule
