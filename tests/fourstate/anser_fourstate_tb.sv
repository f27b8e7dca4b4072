// Four-state check of anser_top control outputs

`timescale 1ns/1ps

module anser_fourstate_tb;
  import anser_pkg::*;

  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;

  always #0.5 core_clk = ~core_clk;

  initial begin
    #0.37;
    forever #1.0 hclk = ~hclk;
  end

  logic         l2a_valid = 1'b0;
  logic         l2a_ready;
  logic         l2a_last = 1'b0;
  logic [40:0]  l2a_addr = '0;
  logic [511:0] l2a_data = '0;
  logic         l2b_valid = 1'b0;
  logic         l2b_ready;
  logic         l2b_last = 1'b0;
  logic [40:0]  l2b_addr = '0;
  logic [511:0] l2b_data = '0;
  logic         fab_valid;
  logic         fab_ready = 1'b1;
  logic         fab_last;
  logic [40:0]  fab_addr;
  logic [1:0]   fab_size;
  logic [7:0]   fab_bytes;
  logic         fab_raw;
  logic [511:0] fab_data;
  logic         md_req_valid;
  logic         md_req_ready = 1'b1;
  logic         md_req_write;
  logic [35:0]  md_req_addr;
  logic [63:0]  md_req_data;
  logic         md_rsp_valid = 1'b0;
  logic         md_rsp_ready;
  logic [63:0]  md_rsp_data = '0;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic [SCAN_CHAINS-1:0] scan_out;

  anser_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .l2a_valid     (l2a_valid),
    .l2a_ready     (l2a_ready),
    .l2a_last      (l2a_last),
    .l2a_addr      (l2a_addr),
    .l2a_data      (l2a_data),
    .l2b_valid     (l2b_valid),
    .l2b_ready     (l2b_ready),
    .l2b_last      (l2b_last),
    .l2b_addr      (l2b_addr),
    .l2b_data      (l2b_data),
    .fab_valid     (fab_valid),
    .fab_ready     (fab_ready),
    .fab_last      (fab_last),
    .fab_addr      (fab_addr),
    .fab_size      (fab_size),
    .fab_bytes     (fab_bytes),
    .fab_raw       (fab_raw),
    .fab_data      (fab_data),
    .md_req_valid  (md_req_valid),
    .md_req_ready  (md_req_ready),
    .md_req_write  (md_req_write),
    .md_req_addr   (md_req_addr),
    .md_req_data   (md_req_data),
    .md_rsp_valid  (md_rsp_valid),
    .md_rsp_ready  (md_rsp_ready),
    .md_rsp_data   (md_rsp_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ({SCAN_CHAINS{1'b0}}),
    .scan_out      (scan_out)
  );

  // Check every core cycle once both resets have acted
  bit checking = 1'b0;
  int unknown_cycles = 0;
  int checked_cycles = 0;

  always @(posedge core_clk) begin
    if (checking) begin
      checked_cycles++;
      if ((^{l2a_ready, l2b_ready, fab_valid, fab_last, fab_raw, md_req_valid, md_req_write, md_rsp_ready,
             ahb_hreadyout, ahb_hresp}) === 1'bx
          || (fab_valid === 1'b1 && (^{fab_addr, fab_size, fab_bytes}) === 1'bx)
          || (md_req_valid === 1'b1 && (^md_req_addr) === 1'bx)) begin
        unknown_cycles++;
        if (unknown_cycles <= 5) begin
          $display("ERROR %0.1f ns: unknown control output: l2a_ready %b l2b_ready %b fab_valid %b fab_last %b fab_raw %b fab_size %b md_req_valid %b md_req_write %b md_rsp_ready %b hreadyout %b hresp %b",
                   $realtime, l2a_ready, l2b_ready, fab_valid, fab_last, fab_raw, fab_size, md_req_valid, md_req_write,
                   md_rsp_ready, ahb_hreadyout, ahb_hresp);
        end
      end
    end
  end

  // Answer metadata reads after three cycles
  int response_delay = 0;
  always @(posedge core_clk) begin
    if (md_rsp_valid && md_rsp_ready) md_rsp_valid <= 1'b0;
    if (md_req_valid === 1'b1 && md_req_ready && md_req_write === 1'b0) response_delay <= 3;
    else if (response_delay > 0) response_delay <= response_delay - 1;
    if (response_delay == 1) begin
      md_rsp_valid <= 1'b1;
      md_rsp_data <= 64'h0123_4567_89AB_CDEF;
    end
  end

  task automatic send_line(input bit port_b, input logic [40:0] addr, input logic [31:0] word);
    for (int beat = 0; beat < 2; beat++) begin
      if (port_b) begin
        l2b_valid <= 1'b1;
        l2b_last <= beat == 1;
        l2b_addr <= addr;
        l2b_data <= {16{word + 32'(beat)}};
        @(posedge core_clk);
        while (l2b_ready !== 1'b1) @(posedge core_clk);
        l2b_valid <= 1'b0;
      end else begin
        l2a_valid <= 1'b1;
        l2a_last <= beat == 1;
        l2a_addr <= addr;
        l2a_data <= {16{word + 32'(beat)}};
        @(posedge core_clk);
        while (l2a_ready !== 1'b1) @(posedge core_clk);
        l2a_valid <= 1'b0;
      end
    end
  endtask

  task automatic ahb_access(input bit write, input logic [11:0] addr, input logic [31:0] data);
    @(posedge hclk);
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= write;
    ahb_haddr <= addr;
    @(posedge hclk);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwdata <= data;
    @(posedge hclk);
    for (int i = 0; i < 40 && ahb_hreadyout !== 1'b1; i++) @(posedge hclk);
  endtask

  // Watchdog: a run that stalls on an unknown handshake fails
  initial begin
    #20000.0;
    $display("FOURSTATE FAIL: watchdog after 20 us");
    $finish;
  end

  initial begin
    string x_input;

    // resets
    $display("fourstate: resets asserted");
    #20.0;
    checking = 1'b1;
    @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
    #3.3;
    core_rst_n = 1'b1;
    $display("fourstate: resets released");

    // tag clear, then traffic and register accesses
    repeat (300) @(posedge core_clk);

    // Drive the input to X only in cycles in which the block samples it
    // Select the input with $test$plusargs, because Icarus miscompares a string in a case statement.
    if ($value$plusargs("x_input=%s", x_input)) begin
      if ($test$plusargs("x_input=l2a_valid")) begin
        $display("fourstate: driving l2a_valid to X with l2a_ready %b", l2a_ready);
        l2a_valid = 1'bx;
      end else if ($test$plusargs("x_input=fab_ready")) begin
        fork
          send_line(1'b0, 41'h300, 32'h3F80_0000);
        join_none
        wait (fab_valid === 1'b1);
        @(negedge core_clk);
        $display("fourstate: driving fab_ready to X with a fabric line presented");
        fab_ready = 1'bx;
      end else if ($test$plusargs("x_input=md_req_ready")) begin
        fork
          send_line(1'b0, 41'h400, 32'h3F80_0000);
        join_none
        wait (md_req_valid === 1'b1);
        @(negedge core_clk);
        $display("fourstate: driving md_req_ready to X with a metadata request outstanding");
        md_req_ready = 1'bx;
      end else if ($test$plusargs("x_input=ahb_htrans")) begin
        @(posedge hclk);
        #0.1;
        $display("fourstate: driving ahb_htrans to X in an address phase with hsel 1");
        ahb_hsel = 1'b1;
        ahb_haddr = 12'h010;
        ahb_hwrite = 1'b0;
        ahb_htrans = 2'bxx;
      end else begin
        $display("ERROR unknown input %s", x_input);
        $display("FOURSTATE FAIL");
        $finish;
      end
      repeat (20) @(posedge core_clk);
    end

    // stop once an unknown has reached a control output, before traffic hangs on it
    if (unknown_cycles != 0) begin
      $display("fourstate: %0d cycles checked, %0d with an unknown control output", checked_cycles, unknown_cycles);
      $display("FOURSTATE FAIL");
      $finish;
    end
    $display("fourstate: traffic");
    fork
      send_line(1'b0, 41'h100, 32'h3F80_0000);
      send_line(1'b1, 41'h101, 32'h4000_0000);
      ahb_access(1'b0, 12'h000, 32'h0);
    join
    send_line(1'b0, 41'h2000, 32'h1234_5678);
    ahb_access(1'b1, 12'h010, 32'h0000_00F1);
    ahb_access(1'b0, 12'h014, 32'h0);
    repeat (200) @(posedge core_clk);

    $display("fourstate: %0d cycles checked, %0d with an unknown control output", checked_cycles, unknown_cycles);
    if (unknown_cycles == 0 && checked_cycles > 400) $display("FOURSTATE PASS");
    else $display("FOURSTATE FAIL");
    $finish;
  end

endmodule
