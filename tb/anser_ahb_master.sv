// AHB-Lite master

`timescale 1ns/1ps

module anser_ahb_master
  import anser_tb_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;

  // one slave on the bus
  assign hready = hreadyout;

  realtime address_time = 0.0;
  int unsigned address_phases = 0;

  // Check the idle response in every cycle without a transfer
  bit bus_busy = 1'b0;
  always @(posedge hclk) begin
    if (hresetn && !bus_busy && (!hreadyout || hresp)) fail("hreadyout low or hresp high on an idle AHB bus");
  end

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
  end

  task automatic align();
    @(posedge hclk);
    #0.1;
  endtask

  // HWDATA of the master's own reset state, used when reset_wdata_on is 1
  bit reset_wdata_on = 1'b0;
  logic [31:0] reset_wdata = '0;

  task automatic drive_idle();
    logic [31:0] random_wdata;
    hsel = 1'b0;
    htrans = IDLE;
    hwrite = 1'b0;
    haddr = 12'($urandom());
    random_wdata = $urandom();
    hwdata = (reset_wdata_on && !hresetn) ? reset_wdata : random_wdata;
  endtask

  // Enter the master's reset state as soon as hresetn falls
  always @(negedge hresetn) begin
    if (reset_wdata_on) drive_idle();
  end

  // request handed to the transfer process
  bit request = 1'b0;
  bit request_write;
  logic [11:0] request_address;
  logic [2:0] request_size;
  logic [31:0] request_wdata;
  logic [31:0] result_rdata;
  bit result_error;
  int result_waits;
  bit result_abandoned;

  // One non-pipelined transfer, started one step after an hclk edge
  task automatic transfer(input bit write, input logic [11:0] address, input logic [2:0] size,
                          input logic [31:0] wdata, output logic [31:0] rdata, output bit error,
                          output int waits, output bit abandoned);
    request_write = write;
    request_address = address;
    request_size = size;
    request_wdata = wdata;
    request = 1'b1;
    wait (request == 1'b0);
    rdata = result_rdata;
    error = result_error;
    waits = result_waits;
    abandoned = result_abandoned;
  endtask

  // Run transfers in one process, so that the bus code exists once
  initial begin
    forever begin
      wait (request == 1'b1);
      run_transfer(request_write, request_address, request_size, request_wdata, result_rdata, result_error,
                   result_waits, result_abandoned);
      request = 1'b0;
    end
  end

  task automatic run_transfer(input bit write, input logic [11:0] address, input logic [2:0] size,
                              input logic [31:0] wdata, output logic [31:0] rdata, output bit error,
                              output int waits, output bit abandoned);
    bit error_started;
    bit done;
    bus_busy = 1'b1;
    rdata = '0;
    error = 1'b0;
    waits = 0;
    abandoned = 1'b0;
    error_started = 1'b0;

    // address phase
    hsel = 1'b1;
    haddr = address;
    htrans = NONSEQ;
    hwrite = write;
    hsize = size;
    @(posedge hclk);
    address_time = $realtime;
    address_phases++;
    done = 1'b0;
    if (!hresetn) begin
      abandoned = 1'b1;
      done = 1'b1;
    end else if (!hreadyout) begin
      fail($sformatf("AHB address phase at %h with hreadyout low on an idle bus", address));
    end
    #0.1;
    drive_idle();
    hwdata = wdata;

    // data phase
    while (!done) begin
      @(posedge hclk);
      if (!hresetn) begin
        abandoned = 1'b1;
        done = 1'b1;
      end else if (error_started) begin
        if (!hreadyout || !hresp) fail($sformatf("AHB ERROR at %h not completed in its second cycle", address));
        error = 1'b1;
        done = 1'b1;
      end else if (hreadyout) begin
        if (hresp) fail($sformatf("AHB ERROR at %h without a first cycle with hreadyout low", address));
        rdata = hrdata;
        error = hresp;
        done = 1'b1;
      end else if (hresp) begin
        error_started = 1'b1;
      end else begin
        waits++;
        if (waits > 200) begin
          fail($sformatf("AHB transfer at %h never completed", address));
          done = 1'b1;
        end
      end
    end
    #0.1;
    drive_idle();
    bus_busy = 1'b0;
  endtask

  // IDLE or BUSY transfer: zero-wait OKAY and no effect
  task automatic idle_transfer(input logic [1:0] kind, input logic [11:0] address);
    bus_busy = 1'b1;
    hsel = 1'b1;
    haddr = address;
    htrans = kind;
    hwrite = 1'b1;
    hsize = 3'd2;
    @(posedge hclk);
    #0.1;
    drive_idle();
    hwdata = 32'hFFFF_FFFF;
    @(posedge hclk);
    if (!hreadyout || hresp) fail($sformatf("AHB %s transfer at %h did not get a zero-wait OKAY",
                                            kind == IDLE ? "IDLE" : "BUSY", address));
    #0.1;
    bus_busy = 1'b0;
  endtask

  // Back-to-back HSTAT reads until CORE_READY equals wanted, returns the edge that showed it
  task automatic poll_core_ready(input bit wanted, input int limit, output realtime seen_time,
                                 output bit found);
    bus_busy = 1'b1;
    found = 1'b0;
    seen_time = 0.0;
    hsel = 1'b1;
    haddr = REG_HSTAT;
    htrans = NONSEQ;
    hwrite = 1'b0;
    hsize = 3'd2;
    @(posedge hclk);
    for (int i = 0; i < limit && !found; i++) begin
      @(posedge hclk);
      if (!hreadyout || hresp) fail("HSTAT read was not a zero-wait OKAY");
      if (hrdata[0] == wanted) begin
        seen_time = $realtime;
        found = 1'b1;
      end
    end
    #0.1;
    drive_idle();
    @(posedge hclk);
    #0.1;
    bus_busy = 1'b0;
  endtask

endmodule
