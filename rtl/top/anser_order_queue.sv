// Dispatch-order queue

module anser_order_queue
  import anser_pkg::*;
#(
  parameter int DEPTH = 22
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic                          push,
  input  logic [1:0]                    push_slice,
  input  logic [LINE_ADDR_BITS-1:0]     push_addr,

  output logic                          head_valid,
  output logic [1:0]                    head_slice,
  output logic [LINE_ADDR_BITS-1:0]     head_addr,
  input  logic                          pop
);

  localparam int WIDTH = 2 + LINE_ADDR_BITS;
  localparam int PTR_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]        entry_q [DEPTH];
  logic [PTR_BITS-1:0]     wr_q;
  logic [PTR_BITS-1:0]     rd_q;
  logic [COUNT_BITS-1:0]   count_q;
  logic                    head_valid_q;
  logic [WIDTH-1:0]        head_q;
  logic                    head_free;
  logic                    from_store;
  logic                    to_head;
  logic                    to_store;
  logic                    head_load;
  logic                    head_clk;

  assign head_free = ~head_valid_q | pop;
  assign from_store = head_free & (count_q != '0);
  assign to_head = push & head_free & (count_q == '0);
  assign to_store = push & ~to_head;
  assign head_load = from_store | to_head;

  // Track pointers and fill
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_q <= '0;
      rd_q <= '0;
      count_q <= '0;
      head_valid_q <= 1'b0;
    end else begin
      if (to_store) begin
        wr_q <= (wr_q == PTR_BITS'(DEPTH - 1)) ? '0 : wr_q + 1'b1;
      end
      if (from_store) begin
        rd_q <= (rd_q == PTR_BITS'(DEPTH - 1)) ? '0 : rd_q + 1'b1;
      end
      count_q <= count_q + COUNT_BITS'(to_store) - COUNT_BITS'(from_store);
      head_valid_q <= head_load | (head_valid_q & ~pop);
    end
  end

  // Store entries
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] stored_q;

    anser_clock_gate u_entry_gate (
      .clk     (clk),
      .en      (to_store && wr_q == PTR_BITS'(e)),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_q <= {push_slice, push_addr};
    end

    assign entry_q[e] = stored_q;
  end

  // Refill the head register
  anser_clock_gate u_head_gate (
    .clk     (clk),
    .en      (head_load),
    .test_en (scan_en),
    .gclk    (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_q <= from_store ? entry_q[rd_q] : {push_slice, push_addr};
  end

  assign head_valid = head_valid_q;
  assign head_slice = head_q[WIDTH-1 -: 2];
  assign head_addr = head_q[LINE_ADDR_BITS-1:0];

endmodule
