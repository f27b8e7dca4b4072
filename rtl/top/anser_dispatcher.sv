// Line dispatcher

module anser_dispatcher
  import anser_pkg::*;
#(
  parameter int ORDER_LINES = 23
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // configuration and status
  input  logic [3:0]                    slice_en,
  input  logic                          compress_en,
  input  logic                          init_busy,
  output logic                          cfg_compress_en,

  // L2 handshakes
  input  logic                          l2a_valid,
  input  logic                          l2b_valid,
  output logic                          l2a_ready,
  output logic                          l2b_ready,

  // port A ingress
  input  logic                          a_second_beat,
  input  logic                          a_accept_first,
  input  logic                          a_line_start,
  input  logic                          a_line_release,
  input  logic [1:0]                    a_line_slice,
  input  logic [LINE_ADDR_BITS-1:0]     a_line_addr,
  input  logic                          a_early_valid,
  input  logic [1:0]                    a_early_slice,
  input  logic [SLICE_BUS_BITS-1:0]     a_early_data,
  input  logic                          a_late_valid,
  input  logic [1:0]                    a_late_slice,
  input  logic [SLICE_BUS_BITS-1:0]     a_late_data,
  output logic [1:0]                    a_reserved_slice,

  // port B ingress
  input  logic                          b_second_beat,
  input  logic                          b_accept_first,
  input  logic                          b_line_start,
  input  logic                          b_line_release,
  input  logic [1:0]                    b_line_slice,
  input  logic [LINE_ADDR_BITS-1:0]     b_line_addr,
  input  logic                          b_early_valid,
  input  logic [1:0]                    b_early_slice,
  input  logic [SLICE_BUS_BITS-1:0]     b_early_data,
  input  logic                          b_late_valid,
  input  logic [1:0]                    b_late_slice,
  input  logic [SLICE_BUS_BITS-1:0]     b_late_data,
  output logic [1:0]                    b_reserved_slice,

  // dispatch-order queue
  output logic                          order_push,
  output logic [1:0]                    order_push_slice,
  output logic [LINE_ADDR_BITS-1:0]     order_push_addr,
  input  logic                          order_pop,

  // slice ingress buses, column side
  output logic [3:0]                    ing_valid,
  output logic [4*SLICE_BUS_BITS-1:0]   ing_data,
  input  logic [3:0]                    ing_credit
);

  localparam int CREDIT_BITS = $clog2(SLICE_SLOTS + 1);
  localparam int COUNT_BITS = $clog2(ORDER_LINES + 1);

  logic [1:0]                   port_valid;
  logic [1:0]                   port_second;
  logic [1:0]                   port_accept;
  logic [1:0]                   port_accept_first;
  logic [1:0]                   ready_q;
  logic [1:0]                   wait_q;
  logic [1:0]                   wait_next;
  logic [1:0]                   res_valid_q;
  logic [1:0][1:0]              res_slice_q;
  logic [1:0]                   res_valid_next;
  logic [1:0][1:0]              res_slice_next;
  logic [1:0]                   need;
  logic [1:0]                   grant;
  logic [1:0][1:0]              grant_slice;
  logic [1:0]                   steal;
  logic [1:0]                   revoke;
  logic [1:0]                   hold;
  logic                         last_b_q;
  logic                         last_b_next;
  logic                         prio_b;
  logic [3:0]                   busy_q;
  logic [3:0]                   avail;
  logic [1:0]                   rr_q;
  logic                         first_found;
  logic                         second_found;
  logic [1:0]                   first_slice;
  logic [1:0]                   second_slice;
  logic [3:0]                   credit_in_q;
  logic [CREDIT_BITS-1:0]       credit_q [4];
  logic [COUNT_BITS-1:0]        outstanding_q;
  logic                         stall;
  logic                         skid_q;
  logic                         compress_q;

  assign port_valid = {l2b_valid, l2a_valid};
  assign port_second = {b_second_beat, a_second_beat};
  assign port_accept_first = {b_accept_first, a_accept_first};
  assign port_accept = port_valid & ready_q;
  assign l2a_ready = ready_q[0];
  assign l2b_ready = ready_q[1];
  assign a_reserved_slice = res_slice_q[0];
  assign b_reserved_slice = res_slice_q[1];

  // Capture credit returns
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in_q <= 4'd0;
    end else begin
      credit_in_q <= ing_credit;
    end
  end

  // Count line slots per slice
  for (genvar s = 0; s < 4; s++) begin : g_credit
    logic take;

    assign take = (port_accept_first[0] && res_slice_q[0] == 2'(s))
                | (port_accept_first[1] && res_slice_q[1] == 2'(s));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_q[s] <= CREDIT_BITS'(SLICE_SLOTS);
      end else begin
        credit_q[s] <= credit_q[s] - CREDIT_BITS'(take) + CREDIT_BITS'(credit_in_q[s]);
      end
    end

    assign avail[s] = slice_en[s] & ~busy_q[s] & (credit_q[s] != '0);
  end

  // Pick up to two free slices, round robin
  always_comb begin
    logic [1:0] index;
    first_found = 1'b0;
    second_found = 1'b0;
    first_slice = 2'd0;
    second_slice = 2'd0;
    index = rr_q;
    for (int i = 0; i < 4; i++) begin
      if (avail[index]) begin
        if (!first_found) begin
          first_found = 1'b1;
          first_slice = index;
        end else if (!second_found) begin
          second_found = 1'b1;
          second_slice = index;
        end
      end
      index = index + 2'd1;
    end
  end

  // Grant reservations, the waiting port and then the port not served last first
  assign need = ~res_valid_q;
  assign prio_b = (need[0] & need[1])
                ? ((wait_q[1] & ~wait_q[0]) | (~(wait_q[0] ^ wait_q[1]) & ~last_b_q))
                : need[1];

  always_comb begin
    grant = 2'b00;
    grant_slice[0] = first_slice;
    grant_slice[1] = first_slice;
    if (prio_b) begin
      grant[1] = need[1] & first_found;
      grant[0] = need[0] & second_found;
      grant_slice[0] = second_slice;
    end else begin
      grant[0] = need[0] & first_found;
      grant[1] = need[1] & (need[0] ? second_found : first_found);
      grant_slice[1] = need[0] ? second_slice : first_slice;
    end
  end

  // Drop reservations of disabled slices, and hand an unused one to a waiting port
  for (genvar p = 0; p < 2; p++) begin : g_port
    localparam int O = 1 - p;

    assign revoke[p] = res_valid_q[p] & ~slice_en[res_slice_q[p]] & ~port_accept_first[p];

    assign steal[p] = wait_q[p] & ~res_valid_q[p] & ~grant[p]
                    & res_valid_q[O] & ~revoke[O] & ~port_accept_first[O]
                    & (~wait_q[O] | (last_b_q == 1'(O)));

    assign res_valid_next[p] = (res_valid_q[p] & ~port_accept_first[p] & ~revoke[p] & ~steal[O])
                             | grant[p] | steal[p];
    assign res_slice_next[p] = grant[p] ? grant_slice[p]
                             : steal[p] ? res_slice_q[O]
                             : res_slice_q[p];

    assign wait_next[p] = port_valid[p] & ~port_second[p] & ~port_accept_first[p];
  end

  // Hold back the port served last while the other port waits
  assign last_b_next = port_accept_first[1] | (~port_accept_first[0] & last_b_q);
  assign hold[0] = ~last_b_next & wait_next[1];
  assign hold[1] = last_b_next & wait_next[0];

  // Limit lines in flight to the order queue
  assign stall = outstanding_q > COUNT_BITS'(ORDER_LINES - 4);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding_q <= '0;
    end else begin
      outstanding_q <= outstanding_q
                     + COUNT_BITS'(port_accept_first[0])
                     + COUNT_BITS'(port_accept_first[1])
                     - COUNT_BITS'(order_pop);
    end
  end

  // Update reservations, busy slices and ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 2'b00;
      wait_q <= 2'b00;
      res_valid_q <= 2'b00;
      res_slice_q <= '0;
      last_b_q <= 1'b0;
      busy_q <= 4'd0;
      rr_q <= 2'd0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (port_second[p] ^ port_accept[p]) begin
          ready_q[p] <= 1'b1;
        end else begin
          ready_q[p] <= res_valid_next[p] & ~stall & ~init_busy & ~hold[p];
        end
      end
      wait_q <= wait_next;
      res_valid_q <= res_valid_next;
      res_slice_q <= res_slice_next;
      last_b_q <= last_b_next;
      for (int s = 0; s < 4; s++) begin
        if ((grant[0] && grant_slice[0] == 2'(s)) || (grant[1] && grant_slice[1] == 2'(s))) begin
          busy_q[s] <= 1'b1;
        end else if ((a_line_release && a_line_slice == 2'(s))
                  || (b_line_release && b_line_slice == 2'(s))
                  || (revoke[0] && res_slice_q[0] == 2'(s))
                  || (revoke[1] && res_slice_q[1] == 2'(s))) begin
          busy_q[s] <= 1'b0;
        end
      end
      if (grant[0] && grant[1]) begin
        rr_q <= second_slice + 2'd1;
      end else if (grant[0] || grant[1]) begin
        rr_q <= first_slice + 2'd1;
      end
    end
  end

  // Push lines into the dispatch order, port A first at a tie
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_q <= 1'b0;
    end else begin
      skid_q <= a_line_start & b_line_start;
    end
  end

  assign order_push = a_line_start | b_line_start | skid_q;
  assign order_push_slice = (skid_q | ~a_line_start) ? b_line_slice : a_line_slice;
  assign order_push_addr = (skid_q | ~a_line_start) ? b_line_addr : a_line_addr;

  // Column registers of the slice ingress buses
  for (genvar s = 0; s < 4; s++) begin : g_column
    logic [3:0]                  lane_hit;
    logic                        load;
    logic [SLICE_BUS_BITS-1:0]   lane_data;
    logic [SLICE_BUS_BITS-1:0]   data_q;
    logic                        data_clk;

    assign lane_hit[0] = a_early_valid & (a_early_slice == 2'(s));
    assign lane_hit[1] = a_late_valid & (a_late_slice == 2'(s));
    assign lane_hit[2] = b_early_valid & (b_early_slice == 2'(s));
    assign lane_hit[3] = b_late_valid & (b_late_slice == 2'(s));
    assign load = |lane_hit;

    assign lane_data = ({SLICE_BUS_BITS{lane_hit[0]}} & a_early_data)
                     | ({SLICE_BUS_BITS{lane_hit[1]}} & a_late_data)
                     | ({SLICE_BUS_BITS{lane_hit[2]}} & b_early_data)
                     | ({SLICE_BUS_BITS{lane_hit[3]}} & b_late_data);

    anser_clock_gate u_data_gate (
      .clk     (clk),
      .en      (load),
      .test_en (scan_en),
      .gclk    (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data_q <= lane_data;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ing_valid[s] <= 1'b0;
      end else begin
        ing_valid[s] <= load;
      end
    end

    assign ing_data[s*SLICE_BUS_BITS +: SLICE_BUS_BITS] = data_q;
  end

  // Delay COMPRESS_EN by one cycle, so that the slice sees the value of the edge that accepted
  // the first beat when it captures slice beat 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compress_q <= 1'b1;
    end else begin
      compress_q <= compress_en;
    end
  end

  assign cfg_compress_en = compress_q;

endmodule
