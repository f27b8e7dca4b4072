// Metadata data bank update port

module anser_md_bank #(
  parameter int OPEN_WORDS = 6
) (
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

  localparam int FILL_AGE = OPEN_WORDS + 1;
  localparam int COUNT_BITS = $clog2(FILL_AGE + 1);

  logic [14:0]            queue_q [4];
  logic [1:0]             head_q;
  logic [2:0]             count_q;
  logic                   push;
  logic                   head_valid;
  logic [7:0]             head_row;
  logic [4:0]             head_pos;
  logic [1:0]             head_code;
  logic                   reading_q;
  logic [OPEN_WORDS-1:0]  fill_word_q;
  logic [OPEN_WORDS-1:0]  open_valid_q;
  logic [OPEN_WORDS-1:0]  write_word;
  logic [7:0]             row_q [OPEN_WORDS];
  logic [63:0]            data_q [OPEN_WORDS];
  logic [COUNT_BITS-1:0]  since_q [OPEN_WORDS];
  logic [OPEN_WORDS-1:0]  open_hit;
  logic [OPEN_WORDS-1:0]  victim;
  logic                   start;
  logic                   write;
  logic [63:0]            open_data;
  logic [63:0]            base;
  logic [63:0]            code_mask;

  // Queue four updates, so that the reads of new words do not hold up stage 3
  assign push_ready = count_q != 3'd4;
  assign push = push_valid & push_ready;
  assign head_valid = count_q != 3'd0;
  assign {head_row, head_pos, head_code} = queue_q[head_q];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q <= 2'd0;
      count_q <= 3'd0;
    end else begin
      if (write) begin
        head_q <= head_q + 2'd1;
      end
      count_q <= count_q + 3'(push) - 3'(write);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue_q[head_q + count_q[1:0]] <= {push_row, push_pos, push_code};
    end
  end

  // Open words mirror their bank rows. Every update writes its row through, so the bank is
  // current whenever no read is in flight. An update to another row reads it first.
  for (genvar w = 0; w < OPEN_WORDS; w++) begin : g_match
    assign open_hit[w] = open_valid_q[w] & (row_q[w] == head_row);
  end

  // A read fills an empty word, else the lowest word that none of the bank's last FILL_AGE
  // writes has used. When each word was written since, the new row is written without being
  // kept, so that up to FILL_AGE + 1 rows in turn leave OPEN_WORDS of them open rather than
  // displacing each other.
  always_comb begin
    victim = '0;
    for (int w = OPEN_WORDS - 1; w >= 0; w--) begin
      if (since_q[w] == COUNT_BITS'(FILL_AGE)) victim = OPEN_WORDS'(1) << w;
    end
    for (int w = OPEN_WORDS - 1; w >= 0; w--) begin
      if (!open_valid_q[w]) victim = OPEN_WORDS'(1) << w;
    end
  end

  assign start = head_valid & ~reading_q & ~|open_hit;
  assign write = reading_q | (head_valid & |open_hit);

  always_comb begin
    open_data = '0;
    for (int w = 0; w < OPEN_WORDS; w++) begin
      open_data = open_data | ({64{open_hit[w]}} & data_q[w]);
    end
  end

  assign code_mask = 64'd3 << (2 * head_pos);
  assign base = reading_q ? ram_rdata : open_data;
  assign ram_wdata = (base & ~code_mask) | ({62'd0, head_code} << (2 * head_pos));

  assign ram_ce = start | write;
  assign ram_we = write;
  assign ram_addr = head_row;
  assign idle = ~head_valid;

  // Count the bank writes since each word was last written, up to FILL_AGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading_q <= 1'b0;
      open_valid_q <= '0;
      for (int w = 0; w < OPEN_WORDS; w++) begin
        since_q[w] <= COUNT_BITS'(FILL_AGE);
      end
    end else begin
      reading_q <= start;
      if (forget) begin
        open_valid_q <= '0;
      end else if (write) begin
        open_valid_q <= open_valid_q | write_word;
      end
      if (write) begin
        for (int w = 0; w < OPEN_WORDS; w++) begin
          if (write_word[w]) begin
            since_q[w] <= '0;
          end else if (since_q[w] != COUNT_BITS'(FILL_AGE)) begin
            since_q[w] <= since_q[w] + 1'b1;
          end
        end
      end
    end
  end

  // Remember which word the read fills
  always_ff @(posedge clk) begin
    if (start) begin
      fill_word_q <= victim;
    end
  end

  assign write_word = reading_q ? fill_word_q : open_hit;

  // Keep each written word
  for (genvar w = 0; w < OPEN_WORDS; w++) begin : g_word
    logic        word_clk;
    logic [7:0]  word_row_q;
    logic [63:0] word_data_q;

    anser_clock_gate u_open_gate (
      .clk     (clk),
      .en      (write & write_word[w]),
      .test_en (scan_en),
      .gclk    (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_row_q <= head_row;
      word_data_q <= ram_wdata;
    end

    assign row_q[w] = word_row_q;
    assign data_q[w] = word_data_q;
  end

endmodule
