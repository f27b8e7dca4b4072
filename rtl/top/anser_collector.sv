// Egress collector

module anser_collector
  import anser_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // slice egress buses, column side
  input  logic [3:0]                    egr_valid,
  input  logic [3:0]                    egr_last,
  input  logic [3:0]                    egr_raw,
  input  logic [4*8-1:0]                egr_bytes,
  input  logic [4*SLICE_BUS_BITS-1:0]   egr_data,
  output logic [3:0]                    egr_credit,

  // dispatch-order queue head
  input  logic                          head_valid,
  input  logic [1:0]                    head_slice,
  input  logic [LINE_ADDR_BITS-1:0]     head_addr,
  output logic                          head_pop,

  // metadata updates
  input  logic [1:0]                    upd_room,
  output logic                          upd_valid,
  output logic [LINE_ADDR_BITS-1:0]     upd_addr,
  output logic [1:0]                    upd_code,

  // counter events
  output logic                          line_sent,
  output logic                          raw_sent,

  // fabric port
  output logic                          fab_valid,
  input  logic                          fab_ready,
  output logic                          fab_last,
  output logic [LINE_ADDR_BITS-1:0]     fab_addr,
  output logic [1:0]                    fab_size,
  output logic [7:0]                    fab_bytes,
  output logic                          fab_raw,
  output logic [511:0]                  fab_data
);

  localparam int ENTRIES = 4 * EGR_CREDITS;
  localparam int PTR_BITS = $clog2(EGR_CREDITS);

  logic [SLICE_BUS_BITS-1:0]   entry_data_q [ENTRIES];
  logic [7:0]                  entry_bytes_q [ENTRIES];
  logic [ENTRIES-1:0]          entry_last_q;
  logic [ENTRIES-1:0]          entry_raw_q;
  logic [ENTRIES-1:0]          entry_valid_q;
  logic [PTR_BITS-1:0]         wr_q [4];
  logic [PTR_BITS-1:0]         rd_q [4];
  logic [ENTRIES-1:0]          write_entry;
  logic [ENTRIES-1:0]          sel_lo;
  logic [ENTRIES-1:0]          sel_next;
  logic [ENTRIES-1:0]          sel_hi;
  logic                        lo_valid;
  logic                        lo_last;
  logic                        lo_raw;
  logic [7:0]                  lo_bytes;
  logic                        hi_valid;
  logic                        hi_last;
  logic [SLICE_BUS_BITS-1:0]   even_data;
  logic [SLICE_BUS_BITS-1:0]   odd_data;
  logic [7:0]                  even_bytes;
  logic [7:0]                  odd_bytes;
  logic                        head_odd;
  logic [SLICE_BUS_BITS-1:0]   lo_data;
  logic [SLICE_BUS_BITS-1:0]   hi_data;
  logic                        beat_ready;
  logic                        beat_last;
  logic                        room;
  logic                        load;
  logic [1:0]                  size_code;
  logic                        fab_valid_q;
  logic                        fab_last_q;
  logic                        fab_raw_q;
  logic [1:0]                  fab_size_q;
  logic [7:0]                  fab_bytes_q;
  logic [LINE_ADDR_BITS-1:0]   fab_addr_q;
  logic [511:0]                fab_data_q;
  logic                        fab_clk;
  logic                        line_sent_q;
  logic                        raw_sent_q;

  // Write egress beats straight into the beat buffers
  for (genvar s = 0; s < 4; s++) begin : g_slice
    for (genvar e = 0; e < EGR_CREDITS; e++) begin : g_entry
      localparam int N = s * EGR_CREDITS + e;
      logic                        entry_clk;
      logic [SLICE_BUS_BITS-1:0]   data_q;
      logic [7:0]                  bytes_q;
      logic                        last_q;
      logic                        raw_q;

      assign write_entry[N] = egr_valid[s] & (wr_q[s] == PTR_BITS'(e));

      anser_clock_gate u_entry_gate (
        .clk     (clk),
        .en      (write_entry[N]),
        .test_en (scan_en),
        .gclk    (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        data_q <= egr_data[s*SLICE_BUS_BITS +: SLICE_BUS_BITS];
        bytes_q <= egr_bytes[s*8 +: 8];
        last_q <= egr_last[s];
        raw_q <= egr_raw[s];
      end

      assign entry_data_q[N] = data_q;
      assign entry_bytes_q[N] = bytes_q;
      assign entry_last_q[N] = last_q;
      assign entry_raw_q[N] = raw_q;

      assign sel_lo[N] = head_valid & (head_slice == 2'(s)) & (rd_q[s] == PTR_BITS'(e));
      assign sel_next[N] = head_valid & (head_slice == 2'(s)) & (rd_q[s] + 1'b1 == PTR_BITS'(e));
    end
  end

  // Gather the head line's next one or two beats. Of two consecutive entries one is even and
  // one odd, so each slice offers one even and one odd entry and the pair is swapped at the end.
  always_comb begin
    even_data = '0;
    odd_data = '0;
    even_bytes = '0;
    odd_bytes = '0;
    for (int n = 0; n < ENTRIES; n++) begin
      if (n % 2 == 0) begin
        even_data = even_data | ({SLICE_BUS_BITS{sel_lo[n] | sel_next[n]}} & entry_data_q[n]);
        even_bytes = even_bytes | ({8{sel_lo[n]}} & entry_bytes_q[n]);
      end else begin
        odd_data = odd_data | ({SLICE_BUS_BITS{sel_lo[n] | sel_next[n]}} & entry_data_q[n]);
        odd_bytes = odd_bytes | ({8{sel_lo[n]}} & entry_bytes_q[n]);
      end
    end
  end

  assign head_odd = rd_q[head_slice][0];
  assign lo_data = head_odd ? odd_data : even_data;
  assign hi_data = lo_last ? '0 : (head_odd ? even_data : odd_data);
  assign lo_bytes = even_bytes | odd_bytes;

  assign lo_valid = |(sel_lo & entry_valid_q);
  assign lo_last = |(sel_lo & entry_last_q);
  assign lo_raw = |(sel_lo & entry_raw_q);
  assign hi_valid = |(sel_next & entry_valid_q);
  assign hi_last = |(sel_next & entry_last_q);
  assign sel_hi = sel_next & {ENTRIES{~lo_last}};

  assign beat_ready = lo_valid & (lo_last | hi_valid);
  assign beat_last = lo_last | hi_last;

  // Load a fabric beat only when the metadata update of a last beat has room
  assign room = (fab_valid_q & fab_last_q) ? upd_room[1] : upd_room[0];
  assign load = beat_ready & (~fab_valid_q | fab_ready) & (~beat_last | room);
  assign head_pop = load & beat_last;

  // Release popped entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid_q <= '0;
      for (int s = 0; s < 4; s++) begin
        wr_q[s] <= '0;
        rd_q[s] <= '0;
      end
    end else begin
      entry_valid_q <= (entry_valid_q & ~({ENTRIES{load}} & (sel_lo | sel_hi))) | write_entry;
      for (int s = 0; s < 4; s++) begin
        if (egr_valid[s]) begin
          wr_q[s] <= wr_q[s] + 1'b1;
        end
        if (load && head_slice == 2'(s)) begin
          rd_q[s] <= rd_q[s] + (lo_last ? PTR_BITS'(1) : PTR_BITS'(2));
        end
      end
    end
  end

  // Return one egress credit per cycle and beat
  for (genvar s = 0; s < 4; s++) begin : g_credit
    logic [2:0] pending_q;
    logic [2:0] total;
    logic       credit_q;

    assign total = pending_q + ((load && head_slice == 2'(s)) ? (lo_last ? 3'd1 : 3'd2) : 3'd0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending_q <= 3'd0;
        credit_q <= 1'b0;
      end else begin
        credit_q <= total != 3'd0;
        pending_q <= total - 3'(total != 3'd0);
      end
    end

    assign egr_credit[s] = credit_q;
  end

  // Derive the size code
  always_comb begin
    if (lo_raw) begin
      size_code = SIZE_RAW;
    end else if (lo_bytes <= 8'd32) begin
      size_code = SIZE_32;
    end else if (lo_bytes <= 8'd64) begin
      size_code = SIZE_64;
    end else begin
      size_code = SIZE_96;
    end
  end

  // Fabric port registers
  anser_clock_gate u_fab_gate (
    .clk     (clk),
    .en      (load),
    .test_en (scan_en),
    .gclk    (fab_clk)
  );

  always_ff @(posedge fab_clk) begin
    fab_data_q <= {hi_data, lo_data};
    fab_addr_q <= head_addr;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fab_valid_q <= 1'b0;
      fab_last_q <= 1'b0;
      fab_raw_q <= 1'b0;
      fab_size_q <= 2'd0;
      fab_bytes_q <= 8'd0;
    end else begin
      fab_valid_q <= load | (fab_valid_q & ~fab_ready);
      if (load) begin
        fab_last_q <= beat_last;
        fab_raw_q <= lo_raw;
        fab_size_q <= size_code;
        fab_bytes_q <= lo_bytes;
      end
    end
  end

  // Post the metadata update with the last beat
  assign upd_valid = fab_valid_q & fab_ready & fab_last_q;
  assign upd_addr = fab_addr_q;
  assign upd_code = fab_size_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_sent_q <= 1'b0;
      raw_sent_q <= 1'b0;
    end else begin
      line_sent_q <= upd_valid;
      raw_sent_q <= upd_valid & fab_raw_q;
    end
  end

  assign line_sent = line_sent_q;
  assign raw_sent = raw_sent_q;

  assign fab_valid = fab_valid_q;
  assign fab_last = fab_last_q;
  assign fab_addr = fab_addr_q;
  assign fab_size = fab_size_q;
  assign fab_bytes = fab_bytes_q;
  assign fab_raw = fab_raw_q;
  assign fab_data = fab_data_q;

endmodule
