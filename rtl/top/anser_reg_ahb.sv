// Register block, AHB-Lite side

module anser_reg_ahb (
  input  logic         hclk,
  input  logic         hrst_n,
  input  logic         core_rst_n,

  // AHB-Lite slave
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  // crossing to the core domain
  output logic         req,
  output logic [2:0]   hold_index,
  output logic         hold_write,
  output logic [9:0]   hold_wdata,
  input  logic         ack,
  input  logic [31:0]  core_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h414E_5301;

  localparam logic [1:0] ST_IDLE  = 2'd0;
  localparam logic [1:0] ST_ERROR = 2'd1;
  localparam logic [1:0] ST_ISSUE = 2'd2;
  localparam logic [1:0] ST_WAIT  = 2'd3;

  logic          core_ready;
  logic          ack_sync;
  logic [1:0]    state_q;
  logic          hreadyout_q;
  logic          hresp_q;
  logic [31:0]   hrdata_q;
  logic          req_q;
  logic [2:0]    pend_index_q;
  logic          pend_write_q;
  logic [2:0]    hold_index_q;
  logic          hold_write_q;
  logic [9:0]    hold_wdata_q;
  logic          addr_phase;
  logic          core_reg;
  logic [2:0]    core_index;
  logic [31:0]   local_value;
  logic          launch;

  // Synchronize the core reset and the acknowledge. Neither is reset by hresetn, so that
  // CORE_READY is right in the first cycle and no request starts while the core still acknowledges.
  anser_sync u_core_ready (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_ready)
  );

  anser_sync u_ack (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (ack),
    .q     (ack_sync)
  );

  assign addr_phase = ahb_hsel & ahb_htrans[1] & ahb_hready;

  // Decode the word address
  always_comb begin
    core_reg = 1'b1;
    core_index = 3'd0;
    local_value = 32'd0;
    case (ahb_haddr[11:2])
      10'h000: begin
        core_reg = 1'b0;
        local_value = ID_VALUE;
      end
      10'h001: begin
        core_reg = 1'b0;
        local_value = {31'd0, core_ready};
      end
      10'h004: core_index = 3'd0;
      10'h005: core_index = 3'd1;
      10'h006: core_index = 3'd2;
      10'h008: core_index = 3'd3;
      10'h009: core_index = 3'd4;
      10'h00A: core_index = 3'd5;
      10'h00B: core_index = 3'd6;
      10'h00C: core_index = 3'd7;
      default: core_reg = 1'b0;
    endcase
  end

  // Start a crossing only while the handshake is idle and hresetn is high. The write data of
  // a transfer cut by hresetn is no longer the master's, so such a transfer never starts.
  assign launch = hrst_n & (state_q == ST_ISSUE) & core_ready & ~req_q & ~ack_sync;

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      state_q <= ST_IDLE;
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
      hrdata_q <= 32'd0;
    end else begin
      case (state_q)
        ST_IDLE: begin
          hreadyout_q <= 1'b1;
          hresp_q <= 1'b0;
          if (addr_phase) begin
            if (ahb_hsize != 3'd2 || (core_reg && !core_ready)) begin
              hreadyout_q <= 1'b0;
              hresp_q <= 1'b1;
              state_q <= ST_ERROR;
            end else if (core_reg) begin
              hreadyout_q <= 1'b0;
              state_q <= ST_ISSUE;
            end else begin
              hrdata_q <= local_value;
            end
          end
        end

        ST_ERROR: begin
          hreadyout_q <= 1'b1;
          state_q <= ST_IDLE;
        end

        ST_ISSUE: begin
          if (!core_ready) begin
            hresp_q <= 1'b1;
            state_q <= ST_ERROR;
          end else if (launch) begin
            state_q <= ST_WAIT;
          end
        end

        ST_WAIT: begin
          if (ack_sync) begin
            hreadyout_q <= 1'b1;
            hrdata_q <= core_rdata;
            state_q <= ST_IDLE;
          end else if (!core_ready) begin
            hresp_q <= 1'b1;
            state_q <= ST_ERROR;
          end
        end
      endcase
    end
  end

  // Run every request through all four handshake phases. hresetn leaves the
  // request alone, because an acknowledge that is still on its way would
  // otherwise complete the next transfer. Only a core reset, which also clears
  // the acknowledge, drops it early.
  always_ff @(posedge hclk) begin
    if (!core_ready) begin
      req_q <= 1'b0;
    end else if (launch) begin
      req_q <= 1'b1;
    end else if (ack_sync) begin
      req_q <= 1'b0;
    end
  end

  // Address phase of a core-domain access
  always_ff @(posedge hclk) begin
    if (addr_phase) begin
      pend_index_q <= core_index;
      pend_write_q <= ahb_hwrite;
    end
  end

  // Hold registers, loaded only while the handshake is idle
  always_ff @(posedge hclk) begin
    if (launch) begin
      hold_index_q <= pend_index_q;
      hold_write_q <= pend_write_q;
      hold_wdata_q <= ahb_hwdata[9:0];
    end
  end

  assign req = req_q;
  assign hold_index = hold_index_q;
  assign hold_write = hold_write_q;
  assign hold_wdata = hold_wdata_q;

  assign ahb_hreadyout = hreadyout_q;
  assign ahb_hresp = hresp_q;
  assign ahb_hrdata = hrdata_q;

endmodule
