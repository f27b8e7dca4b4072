// Register block, core side

module anser_reg_core (
  input  logic         clk,
  input  logic         rst_n,

  // crossing from the AHB-Lite side
  input  logic         req,
  input  logic [2:0]   hold_index,
  input  logic         hold_write,
  input  logic [9:0]   hold_wdata,
  output logic         ack,
  output logic [31:0]  rdata,

  // control
  output logic         compress_en,
  output logic [3:0]   slice_en,
  output logic         cmd_valid,
  output logic         cmd_flush,
  output logic         cmd_invalidate,

  // status and events
  input  logic         init_busy,
  input  logic         cmd_busy,
  input  logic         l2a_error,
  input  logic         l2b_error,
  input  logic         line_sent,
  input  logic         raw_sent,
  input  logic         hit_event,
  input  logic         miss_event,
  input  logic         wback_event
);

  localparam logic [2:0] REG_CTRL      = 3'd0;
  localparam logic [2:0] REG_STATUS    = 3'd1;
  localparam logic [2:0] REG_CMD       = 3'd2;
  localparam logic [2:0] REG_LINES     = 3'd3;
  localparam logic [2:0] REG_RAW_LINES = 3'd4;
  localparam logic [2:0] REG_MD_HITS   = 3'd5;
  localparam logic [2:0] REG_MD_MISSES = 3'd6;
  localparam logic [2:0] REG_MD_WBACKS = 3'd7;

  logic          req_sync;
  logic          ack_q;
  logic          act;
  logic          write;
  logic [31:0]   rdata_q;
  logic [31:0]   value;
  logic          compress_q;
  logic [3:0]    slice_en_q;
  logic          l2a_err_q;
  logic          l2b_err_q;
  logic          cmd_valid_q;
  logic          cmd_flush_q;
  logic          cmd_inv_q;
  logic [31:0]   lines_q;
  logic [31:0]   raw_lines_q;
  logic [31:0]   hits_q;
  logic [31:0]   misses_q;
  logic [31:0]   wbacks_q;

  anser_sync u_req (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_sync)
  );

  // Serve a request once, then follow the request back to idle
  assign act = req_sync & ~ack_q;
  assign write = act & hold_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
    end else if (act) begin
      ack_q <= 1'b1;
    end else if (!req_sync) begin
      ack_q <= 1'b0;
    end
  end

  // Read data
  always_comb begin
    case (hold_index)
      REG_CTRL:      value = {24'd0, slice_en_q, 3'd0, compress_q};
      REG_STATUS:    value = {22'd0, l2b_err_q, l2a_err_q, 6'd0, cmd_busy, init_busy};
      REG_CMD:       value = 32'd0;
      REG_LINES:     value = lines_q;
      REG_RAW_LINES: value = raw_lines_q;
      REG_MD_HITS:   value = hits_q;
      REG_MD_MISSES: value = misses_q;
      REG_MD_WBACKS: value = wbacks_q;
    endcase
  end

  // The read data changes only before the acknowledge rises
  always_ff @(posedge clk) begin
    if (act) begin
      rdata_q <= value;
    end
  end

  // Control and status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compress_q <= 1'b1;
      slice_en_q <= 4'hF;
      l2a_err_q <= 1'b0;
      l2b_err_q <= 1'b0;
      cmd_valid_q <= 1'b0;
      cmd_flush_q <= 1'b0;
      cmd_inv_q <= 1'b0;
    end else begin
      if (write && hold_index == REG_CTRL) begin
        compress_q <= hold_wdata[0];
        slice_en_q <= hold_wdata[7:4];
      end

      // Let a new error win over a clear in the same cycle
      if (l2a_error) begin
        l2a_err_q <= 1'b1;
      end else if (write && hold_index == REG_STATUS && hold_wdata[8]) begin
        l2a_err_q <= 1'b0;
      end
      if (l2b_error) begin
        l2b_err_q <= 1'b1;
      end else if (write && hold_index == REG_STATUS && hold_wdata[9]) begin
        l2b_err_q <= 1'b0;
      end

      cmd_valid_q <= write && hold_index == REG_CMD && hold_wdata[1:0] != 2'd0 && !cmd_busy && !init_busy;
      if (write && hold_index == REG_CMD) begin
        cmd_flush_q <= hold_wdata[0];
        cmd_inv_q <= hold_wdata[1];
      end
    end
  end

  // Event counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lines_q <= 32'd0;
      raw_lines_q <= 32'd0;
      hits_q <= 32'd0;
      misses_q <= 32'd0;
      wbacks_q <= 32'd0;
    end else begin
      lines_q <= lines_q + 32'(line_sent);
      raw_lines_q <= raw_lines_q + 32'(raw_sent);
      hits_q <= hits_q + 32'(hit_event);
      misses_q <= misses_q + 32'(miss_event);
      wbacks_q <= wbacks_q + 32'(wback_event);
    end
  end

  assign ack = ack_q;
  assign rdata = rdata_q;
  assign compress_en = compress_q;
  assign slice_en = slice_en_q;
  assign cmd_valid = cmd_valid_q;
  assign cmd_flush = cmd_flush_q;
  assign cmd_invalidate = cmd_inv_q;

endmodule
