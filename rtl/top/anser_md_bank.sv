// Metadata data bank update port

module anser_md_bank (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          forget,

  // hit updates
  input  logic          push_valid,
  input  logic [7:0]    push_row,
  input  logic [4:0]    push_pos,
  input  logic [1:0]    push_code,
  output logic          push_ready,
  output logic          idle,

  // bank port
  output logic          ram_ce,
  output logic          ram_we,
  output logic [7:0]    ram_addr,
  output logic [63:0]   ram_wdata,
  input  logic [63:0]   ram_rdata
);

  logic [14:0]   queue_q [2];
  logic          head_q;
  logic [1:0]    count_q;
  logic          head_valid;
  logic [7:0]    head_row;
  logic [4:0]    head_pos;
  logic [1:0]    head_code;
  logic          reading_q;
  logic          open_valid_q;
  logic [7:0]    open_row_q;
  logic [63:0]   open_data_q;
  logic          open_clk;
  logic          open_hit;
  logic          start;
  logic          write;
  logic [63:0]   base;
  logic [63:0]   code_mask;

  // Queue two updates so that a busy bank does not hold up the others
  assign push_ready = count_q != 2'd2;
  assign head_valid = count_q != 2'd0;
  assign {head_row, head_pos, head_code} = queue_q[head_q];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q <= 1'b0;
      count_q <= 2'd0;
    end else begin
      if (write) begin
        head_q <= ~head_q;
      end
      count_q <= count_q + 2'(push_valid & push_ready) - 2'(write);
    end
  end

  always_ff @(posedge clk) begin
    if (push_valid && push_ready) begin
      queue_q[head_q ^ count_q[0]] <= {push_row, push_pos, push_code};
    end
  end

  // The open word mirrors its bank row. Every update writes the row through, so the bank is
  // current whenever no read is in flight. An update to another row reads it first.
  assign open_hit = open_valid_q & (open_row_q == head_row);
  assign start = head_valid & ~reading_q & ~open_hit;
  assign write = reading_q | (head_valid & open_hit);

  assign code_mask = 64'd3 << (2 * head_pos);
  assign base = reading_q ? ram_rdata : open_data_q;
  assign ram_wdata = (base & ~code_mask) | ({62'd0, head_code} << (2 * head_pos));

  assign ram_ce = start | write;
  assign ram_we = write;
  assign ram_addr = head_row;
  assign idle = ~head_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading_q <= 1'b0;
      open_valid_q <= 1'b0;
    end else begin
      reading_q <= start;
      if (forget) begin
        open_valid_q <= 1'b0;
      end else if (write) begin
        open_valid_q <= 1'b1;
      end
    end
  end

  // Keep the written word
  anser_clock_gate u_open_gate (
    .clk     (clk),
    .en      (write),
    .test_en (scan_en),
    .gclk    (open_clk)
  );

  always_ff @(posedge open_clk) begin
    open_row_q <= head_row;
    open_data_q <= ram_wdata;
  end

endmodule
