// Anser-CMP top-level testbench

`timescale 1ns/1ps

module anser_tb;
  import anser_pkg::*;
  import anser_tb_pkg::*;

  // clocks
  real period_ns = 1.0;
  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b1;
  logic hresetn = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // Offset hclk by an odd phase so that its edges never meet core_clk edges.
  initial begin
    #0.37;
    forever #1.0 hclk = ~hclk;
  end

  // ports
  logic         l2a_valid;
  logic         l2a_ready;
  logic         l2a_last;
  logic [40:0]  l2a_addr;
  logic [511:0] l2a_data;
  logic         l2b_valid;
  logic         l2b_ready;
  logic         l2b_last;
  logic [40:0]  l2b_addr;
  logic [511:0] l2b_data;
  logic         fab_valid;
  logic         fab_ready;
  logic         fab_last;
  logic [40:0]  fab_addr;
  logic [1:0]   fab_size;
  logic [7:0]   fab_bytes;
  logic         fab_raw;
  logic [511:0] fab_data;
  logic         md_req_valid;
  logic         md_req_ready;
  logic         md_req_write;
  logic [35:0]  md_req_addr;
  logic [63:0]  md_req_data;
  logic         md_rsp_valid;
  logic         md_rsp_ready;
  logic [63:0]  md_rsp_data;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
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
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  anser_l2_driver port_a (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .ready (l2a_ready),
    .valid (l2a_valid),
    .last  (l2a_last),
    .addr  (l2a_addr),
    .data  (l2a_data)
  );

  anser_l2_driver port_b (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .ready (l2b_ready),
    .valid (l2b_valid),
    .last  (l2b_last),
    .addr  (l2b_addr),
    .data  (l2b_data)
  );

  anser_fab_sink sink (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .fab_valid (fab_valid),
    .fab_last  (fab_last),
    .fab_addr  (fab_addr),
    .fab_size  (fab_size),
    .fab_bytes (fab_bytes),
    .fab_raw   (fab_raw),
    .fab_data  (fab_data),
    .fab_ready (fab_ready)
  );

  anser_md_memory md_memory (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .md_req_valid (md_req_valid),
    .md_req_ready (md_req_ready),
    .md_req_write (md_req_write),
    .md_req_addr  (md_req_addr),
    .md_req_data  (md_req_data),
    .md_rsp_valid (md_rsp_valid),
    .md_rsp_ready (md_rsp_ready),
    .md_rsp_data  (md_rsp_data)
  );

  anser_ahb_master ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hreadyout (ahb_hreadyout),
    .hrdata    (ahb_hrdata),
    .hresp     (ahb_hresp)
  );

  anser_scoreboard scoreboard (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .l2a_valid    (l2a_valid),
    .l2a_ready    (l2a_ready),
    .l2a_last     (l2a_last),
    .l2a_addr     (l2a_addr),
    .l2a_data     (l2a_data),
    .l2b_valid    (l2b_valid),
    .l2b_ready    (l2b_ready),
    .l2b_last     (l2b_last),
    .l2b_addr     (l2b_addr),
    .l2b_data     (l2b_data),
    .fab_valid    (fab_valid),
    .fab_ready    (fab_ready),
    .fab_last     (fab_last),
    .fab_addr     (fab_addr),
    .fab_size     (fab_size),
    .fab_bytes    (fab_bytes),
    .fab_raw      (fab_raw),
    .fab_data     (fab_data),
    .md_req_valid (md_req_valid),
    .md_req_ready (md_req_ready),
    .md_req_write (md_req_write),
    .md_req_addr  (md_req_addr),
    .md_req_data  (md_req_data),
    .md_rsp_valid (md_rsp_valid),
    .md_rsp_ready (md_rsp_ready)
  );

  string test_name = "workload";
  int seed = 1;
  logic [31:0] ctrl_value = CTRL_RESET;

  // cases from the reference model
  localparam int CASE_SLOTS = 64;
  localparam string CASE_DIRECTORY = "tests/cases/";
  line_t case_lines [CASE_SLOTS];
  line_t case_expect [CASE_SLOTS];
  logic [31:0] case_sizes [CASE_SLOTS];
  int case_count = 0;

  function automatic void progress(string message);
    $display("[%0.1f ns] %s: %s", $realtime, test_name, message);
  endfunction

  // Compare the package model with the cases that the reference model wrote
  task automatic check_cases();
    result_t result;
    string path;
    int count;

    // Clear first, so that entries past the end of a file never look valid
    foreach (case_sizes[i]) begin
      case_sizes[i] = '0;
      case_lines[i] = '0;
      case_expect[i] = '0;
    end

    // Read through a path variable: literal names in a row were merged by Verilator 5.046.
    path = {CASE_DIRECTORY, "lines.hex"};
    $readmemh(path, case_lines);
    path = {CASE_DIRECTORY, "expect.hex"};
    $readmemh(path, case_expect);
    path = {CASE_DIRECTORY, "sizes.hex"};
    $readmemh(path, case_sizes);
    count = 0;
    while (count < CASE_SLOTS && case_sizes[count][31] === 1'b1) count++;
    case_count = count;
    for (int i = 0; i < count; i++) begin
      result = compress_line(case_lines[i], 1'b1);
      if (result.data !== case_expect[i] || result.packed_size !== case_sizes[i][7:0]
          || result.fab_bytes !== case_sizes[i][15:8] || result.size !== case_sizes[i][17:16]
          || result.raw !== case_sizes[i][20]) begin
        fail($sformatf("bench model differs from the reference model on case %0d", i));
      end
      result = compress_line(case_lines[i], 1'b0);
      if (result.data !== case_lines[i] || !result.raw || result.fab_bytes != 8'd128) begin
        fail($sformatf("bench model does not send case %0d raw with compression off", i));
      end
    end
    if (case_count == 0) fail("no cases read from tests/cases");
    check_examples();
    progress($sformatf("bench model matches %0d reference cases", case_count));
  endtask

  // Worked examples of the compressed format, with their output bytes derived by hand
  function automatic line_t equal_words_line();
    line_t line;
    for (int i = 0; i < 32; i++) line[32*i +: 32] = 32'h3F80_0000;
    return line;
  endfunction

  function automatic line_t ramp_line();
    line_t line;
    for (int i = 0; i < 32; i++) line[32*i +: 32] = 32'h4000_0000 + 32'h100 * 32'(i);
    return line;
  endfunction

  function automatic void check_example(string name, line_t line, logic [7:0] expected[]);
    result_t result;
    result = compress_line(line, 1'b1);
    if (result.fab_bytes !== 8'(expected.size()) || result.size !== 2'd0 || result.raw !== 1'b0) begin
      fail($sformatf("%s example packs to %0d bytes, expected %0d", name, result.fab_bytes, expected.size()));
    end
    for (int j = 0; j < 128; j++) begin
      if (result.data[8*j +: 8] !== ((j < expected.size()) ? expected[j] : 8'h00)) begin
        fail($sformatf("%s example byte %0d is %h", name, j, result.data[8*j +: 8]));
      end
    end
  endfunction

  function automatic void check_examples();
    logic [7:0] equal_bytes[] = '{8'h20, 8'h49, 8'h92, 8'h00, 8'h00, 8'h80, 8'h3F, 8'h24, 8'h49, 8'h92, 8'h24, 8'h49,
                                  8'h92, 8'h24, 8'h49, 8'h92};

    // ramp: codes 0, 2, 2, 2 under last value, then stride with code 4 from word 4 on
    logic [7:0] ramp_bytes[] = '{8'h90, 8'h44, 8'h92, 8'h00, 8'h00, 8'h00, 8'h40, 8'h00, 8'h01, 8'h00, 8'h03, 8'h00,
                                 8'h01, 8'h24, 8'h49, 8'h92, 8'h24, 8'h49, 8'h92, 8'h24, 8'h49, 8'h92};
    check_example("equal-word", equal_words_line(), equal_bytes);
    check_example("ramp", ramp_line(), ramp_bytes);
  endfunction

  // traffic helpers
  task automatic send(int port, logic [40:0] addr, line_t line, int gap_before = -1, int gap_between = -1,
                      int bad_last = 0);
    if (port == 0) port_a.push(addr, line, gap_before, gap_between, bad_last);
    else port_b.push(addr, line, gap_before, gap_between, bad_last);
  endtask

  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_sent(int limit = 200000);
    int waited;
    waited = 0;
    while ((port_a.busy() || port_b.busy()) && waited <= limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited > limit) begin
      fail($sformatf("L2 lines not taken: %0d on port A, %0d on port B", port_a.items.size(), port_b.items.size()));
    end
  endtask

  // consecutive cycles with nothing in flight
  int calm_cycles = 0;
  always @(posedge core_clk) begin
    if (!port_a.busy() && !port_b.busy() && scoreboard.idle_now() && !md_memory.read_pending) calm_cycles++;
    else calm_cycles = 0;
  end

  task automatic wait_quiet(int limit = 200000);
    int waited;
    waited = 0;
    @(posedge core_clk);
    #0.2;
    while (calm_cycles < 16 && waited <= limit) begin
      @(posedge core_clk);
      #0.2;
      waited++;
    end
    if (waited > limit) report_stuck();
  endtask

  function automatic void report_stuck();
    fail($sformatf("traffic did not drain: %0d lines due, %0d queued, %0d metadata requests due, read pending %0d, fab_valid %0d, md_req_valid %0d, L2 ready %0d %0d",
                   scoreboard.order.size(), port_a.items.size() + port_b.items.size(),
                   scoreboard.model.expected.size(), md_memory.read_pending, fab_valid, md_req_valid, l2a_ready, l2b_ready));
  endfunction

  // Random line of any kind, reference cases included
  function automatic line_t random_line();
    int pick;
    pick = int'($urandom_range(9, 0));
    case (pick)
      0, 1, 2: return small_line();
      3: return line_with_code(3);
      4: return case_lines[$urandom_range(case_count - 1, 0)];
      default: return sized_line(int'($urandom_range(140, 12)));
    endcase
  endfunction

  // Line whose words mostly repeat the last step (stride wins) or repeat the word (last value
  // wins), so that the chooser counter walks through all its values at every word position
  function automatic line_t chooser_line();
    line_t line;
    result_t result;
    logic [31:0] word;
    logic [31:0] delta;
    int pick;
    do begin
      word = {2'b01, 30'($urandom())};
      delta = 32'($urandom_range(4095, 1));
      for (int i = 0; i < 32; i++) begin
        pick = int'($urandom_range(7, 0));
        if (pick == 5) delta = '0;
        else if (pick >= 6) delta = 32'($urandom_range(4095, 1));
        word = word + delta;
        line[32*i +: 32] = word;
      end
      result = compress_line(line, 1'b1);
    end while (result.raw);
    return line;
  endfunction

  // Line of the given code, 0 to 3
  function automatic line_t exact_code_line(int code);
    line_t line;
    result_t result;
    for (int attempt = 0; attempt < 20; attempt++) begin
      line = line_with_code(code);
      result = compress_line(line, 1'b1);
      if (result.size == 2'(code)) return line;
    end
    fail($sformatf("no line found for size code %0d", code));
    return line;
  endfunction

  // register helpers
  function automatic bit hclk_register(logic [11:0] address);
    return address == REG_ID || address == REG_HSTAT;
  endfunction

  task automatic reg_access(bit write, logic [11:0] address, logic [31:0] wdata, output logic [31:0] rdata,
                            output bit error);
    int waits;
    bit abandoned;
    ahb.align();
    ahb.transfer(write, address, 3'd2, wdata, rdata, error, waits, abandoned);
    if (abandoned) fail($sformatf("AHB access to %h abandoned", address));
    if (hclk_register(address) && waits != 0) fail($sformatf("access to %h had %0d wait states", address, waits));
    if (waits > 12) fail($sformatf("access to %h had %0d wait states, more than 12", address, waits));
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] value);
    logic [31:0] rdata;
    bit error;
    reg_access(1'b1, address, value, rdata, error);
    if (error) fail($sformatf("write of %h to %h got ERROR", value, address));
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] value);
    bit error;
    reg_access(1'b0, address, '0, value, error);
    if (error) fail($sformatf("read of %h got ERROR", address));
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected, string name);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected) fail($sformatf("%s reads %h, expected %h", name, value, expected));
  endtask

  // A line whose first beat is accepted before the address phase of a CTRL write must use the
  // old COMPRESS_EN, and one accepted after the write completes the new value. Open the window
  // in which either is allowed at the address phase edge itself.
  bit compress_window_armed = 1'b0;

  always @(ahb.address_phases) begin
    if (compress_window_armed) begin
      scoreboard.open_compress_window();
      compress_window_armed = 1'b0;
    end
  end

  task automatic set_ctrl(logic [31:0] value);
    compress_window_armed = value[0] != scoreboard.compress_en;
    reg_write(REG_CTRL, value);
    compress_window_armed = 1'b0;
    ctrl_value = value & 32'hF1;
    scoreboard.close_compress_window(value[0]);
  endtask

  task automatic wait_status_clear(logic [31:0] mask, int limit = 4000);
    logic [31:0] status;
    int reads;
    reads = 0;
    status = mask;
    while ((status & mask) != 0 && reads < limit) begin
      reg_read(REG_STATUS, status);
      reads++;
    end
    if ((status & mask) != 0) fail($sformatf("STATUS bits %h stayed set", mask));
  endtask

  // Flush or invalidate once traffic has ended
  task automatic md_command(bit flush, bit invalidate);
    wait_quiet();
    if (flush) scoreboard.model.flush();
    if (invalidate) scoreboard.model.invalidate();
    reg_write(REG_CMD, {30'd0, invalidate, flush});
    wait_status_clear(32'h2);
    wait_quiet();
  endtask

  task automatic check_counters();
    logic [31:0] value;
    logic [31:0] hits;
    logic [31:0] misses;
    reg_expect(REG_LINES, scoreboard.lines_sent, "LINES");
    reg_expect(REG_RAW_LINES, scoreboard.raw_sent, "RAW_LINES");
    reg_read(REG_MD_HITS, hits);
    reg_read(REG_MD_MISSES, misses);
    if (scoreboard.exact_counts) begin
      if (hits !== scoreboard.model.hits) fail($sformatf("MD_HITS reads %0d, expected %0d", hits, scoreboard.model.hits));
      if (misses !== scoreboard.model.misses) begin
        fail($sformatf("MD_MISSES reads %0d, expected %0d", misses, scoreboard.model.misses));
      end
      reg_expect(REG_MD_WBACKS, scoreboard.model.write_backs, "MD_WBACKS");
    end else if (hits + misses != scoreboard.model.updates) begin
      fail($sformatf("MD_HITS + MD_MISSES is %0d, expected %0d updates", hits + misses, scoreboard.model.updates));
    end
    reg_expect(REG_STATUS, {22'd0, scoreboard.l2_error[1], scoreboard.l2_error[0], 8'd0}, "STATUS");
  endtask

  // Flush and compare the memory behind the md port with the model
  task automatic check_image();
    bit [35:0] addr;
    bit [63:0] stored;
    int words;
    md_command(1'b1, 1'b0);
    words = 0;
    if (scoreboard.model.logical.first(addr) != 0) begin
      do begin
        stored = md_image.exists(addr) ? md_image[addr] : md_hash(addr);
        if (stored !== scoreboard.model.logical[addr]) begin
          fail($sformatf("metadata word %h is %h in memory, expected %h", addr, stored, scoreboard.model.logical[addr]));
        end
        words++;
      end while (scoreboard.model.logical.next(addr) != 0);
    end
    if (md_image.first(addr) != 0) begin
      do begin
        if (!scoreboard.model.logical.exists(addr)) fail($sformatf("metadata word %h written but never updated", addr));
      end while (md_image.next(addr) != 0);
    end
    progress($sformatf("memory image matches the model in %0d words", words));
  endtask

  task automatic final_checks();
    wait_quiet();
    check_image();
    check_counters();
  endtask

  // resets
  task automatic wait_core_init();
    realtime seen;
    bit found;
    ahb.align();
    ahb.poll_core_ready(1'b1, 200, seen, found);
    if (!found) fail("HSTAT.CORE_READY never rose");
    wait_status_clear(32'h1);
  endtask

  task automatic power_on_reset();
    hresetn = 1'b0;

    // Drop core_rst_n after time 0 and before the first core_clk edge. A reset that is low from time 0 has
    // no falling edge, so the simulator clears the reset synchronizer only at that edge, one cycle late.
    #0.1;
    core_rst_n = 1'b0;
    #20.0;
    @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
    #3.3;
    core_rst_n = 1'b1;
    wait_core_init();
    progress("out of reset");
  endtask

  // hresetn pulse, asserted and released one step after hclk edges
  task automatic ahb_reset_pulse(int low_cycles);
    hresetn = 1'b0;
    ahb.drive_idle();
    @(posedge hclk);
    for (int i = 1; i < low_cycles; i++) begin
      @(posedge hclk);
      if (!ahb_hreadyout || ahb_hresp) fail("hreadyout low or hresp high while hresetn is low");
    end
    #0.1;
    hresetn = 1'b1;
  endtask

  // Core reset pulse in its own process, so that a run can poll the AHB port meanwhile.
  // Runs use these processes instead of fork/join, which Verilator 5.046 miscompiles
  // once it splits a large initial block into several C++ functions.
  bit core_pulse_request = 1'b0;
  int core_pulse_delay = 0;
  real core_pulse_offset = 0.0;
  real core_pulse_width = 10.0;
  realtime core_fall_time = 0.0;
  realtime core_rise_time = 0.0;
  realtime core_second_edge_time = 0.0;

  initial begin : core_pulser
    forever begin
      wait (core_pulse_request);
      cycles(core_pulse_delay);
      #(core_pulse_offset);
      core_fall_time = $realtime;
      core_rst_n = 1'b0;
      #(core_pulse_width);
      core_rst_n = 1'b1;
      core_rise_time = $realtime;
      @(posedge core_clk);
      @(posedge core_clk);
      core_second_edge_time = $realtime;
      core_pulse_request = 1'b0;
    end
  end

  task automatic start_core_pulse(int delay, real offset, real width);
    core_pulse_delay = delay;
    core_pulse_offset = offset;
    core_pulse_width = width;
    core_pulse_request = 1'b1;
  endtask

  // hresetn pulse a number of hclk edges after the start
  bit ahb_pulse_request = 1'b0;
  int ahb_pulse_delay = 0;
  int ahb_pulse_width = 3;

  // An offset of 0.2 ns asserts hresetn after the master has driven the data phase of that edge
  real ahb_pulse_offset = 0.1;

  initial begin : ahb_pulser
    forever begin
      wait (ahb_pulse_request);
      @(posedge hclk);
      repeat (ahb_pulse_delay) @(posedge hclk);
      #(ahb_pulse_offset);
      ahb_reset_pulse(ahb_pulse_width);
      ahb_pulse_request = 1'b0;
    end
  end

  // Lines from both ports, alternating
  task automatic send_many(int count, logic [40:0] base, int stride, int kind);
    for (int i = 0; i < count; i++) begin
      case (kind)
        0: send(i % 2, base + 41'(i * stride), small_line());
        default: send(i % 2, base + 41'(i * stride), random_line());
      endcase
    end
  endtask

  function automatic logic [40:0] hot_address();
    logic [35:0] word;
    word = {25'd0, 3'($urandom_range(6, 0)), 8'($urandom_range(5, 0) + 8'd40)};
    return {word, 5'($urandom())};
  endfunction

  // ---------------------------------------------------------------- runs

  task automatic test_workload();
    localparam int LINES = 2048;
    localparam int WINDOW = 3000;
    logic [40:0] base;
    line_t lines [LINES];
    result_t result;
    int unsigned start_lines;
    int unsigned start_misses;
    int rate;

    // lines of at most 64 packed bytes over 64 metadata words
    base = 41'h0000_4000;
    for (int i = 0; i < LINES; i++) begin
      do begin
        lines[i] = small_line();
        result = compress_line(lines[i], 1'b1);
      end while (result.fab_bytes > 64);
    end

    progress("warm the metadata cache");
    md_memory.latency_min = 2;
    md_memory.latency_max = 6;
    for (int i = 0; i < LINES; i++) send(i % 2, base + 41'(i), lines[i]);
    wait_quiet();

    progress("sustained workload on both ports");
    start_misses = scoreboard.model.misses;
    for (int pass = 0; pass < 2; pass++) begin
      for (int i = 0; i < LINES; i++) send(i % 2, base + 41'(i), lines[(i + 5 * pass) % LINES]);
    end
    while (scoreboard.lines_sent < LINES + 256) @(posedge core_clk);
    #0.2;
    start_lines = scoreboard.lines_sent;
    cycles(WINDOW);
    #0.2;
    rate = int'(scoreboard.lines_sent - start_lines) * 1000 / WINDOW;
    progress($sformatf("%0d lines in %0d cycles", scoreboard.lines_sent - start_lines, WINDOW));
    $display("FIGURE lines_per_kcycle %0d", rate);
    if (port_a.items.size() + port_b.items.size() < 100) fail("workload ran dry inside the window");
    if (rate < 950) fail($sformatf("line rate %0d per 1000 cycles, below 950", rate));
    wait_quiet();
    if (scoreboard.model.misses != start_misses) fail("metadata misses during the sustained workload");
    final_checks();
  endtask

  // Line whose last group starts in compressed buffer row 0 and ends in row 2
  function automatic bit spans_three_rows(line_t line);
    result_t result;
    int start;
    result = compress_line(line, 1'b1);
    start = int'(result.group_sizes[7:0]) + int'(result.group_sizes[15:8]) + int'(result.group_sizes[23:16]);
    return !result.raw && start < 32 && start + int'(result.group_sizes[31:24]) > 64;
  endfunction

  task automatic test_latency();
    int worst;
    int worst_slice;
    int worst_rows;
    int rows_lines;
    line_t line;
    result_t result;
    worst = -1;
    for (int slice = 0; slice < 4; slice++) begin
      set_ctrl(32'h1 | (32'h10 << slice));
      worst_slice = -1;
      worst_rows = -1;
      rows_lines = 0;

      // lines of the reference model that end three buffer rows in their last group
      for (int i = 0; i < case_count; i++) begin
        if (!spans_three_rows(case_lines[i])) continue;
        wait_quiet();
        scoreboard.clear_latency();
        send(rows_lines % 2, 41'h180 + 41'(i), case_lines[i]);
        wait_quiet();
        if (scoreboard.last_latency < 0) fail("no latency measured");
        if (scoreboard.last_latency > worst_rows) worst_rows = scoreboard.last_latency;
        rows_lines++;
      end
      if (rows_lines < 4) fail($sformatf("only %0d reference lines end three buffer rows in their last group", rows_lines));
      progress($sformatf("slice %0d: %0d lines ending three rows in the last group, largest latency %0d cycles", slice,
                         rows_lines, worst_rows));
      worst_slice = worst_rows;

      for (int i = 0; i < 9; i++) begin
        do begin
          case (i % 3)
            0: line = small_line();
            1: line = sized_line(int'($urandom_range(96, 70)));
            default: line = line_with_code(3);
          endcase
          result = compress_line(line, 1'b1);
        end while ((i % 3 == 0 && result.fab_bytes > 64) || (i % 3 == 1 && (result.fab_bytes <= 64 || result.raw))
                   || (i % 3 == 2 && !result.raw));
        wait_quiet();
        scoreboard.clear_latency();
        send(i % 2, 41'h100 + 41'(i), line);
        wait_quiet();
        if (scoreboard.last_latency < 0) fail("no latency measured");
        if (scoreboard.last_latency > worst_slice) worst_slice = scoreboard.last_latency;
      end
      progress($sformatf("slice %0d largest latency %0d cycles", slice, worst_slice));
      if (worst_slice > worst) worst = worst_slice;
    end
    $display("FIGURE latency_cycles %0d", worst);
    if (worst > 19) fail($sformatf("line latency %0d cycles, above 19", worst));
    set_ctrl(CTRL_RESET);
    final_checks();
  endtask

  task automatic test_sizes();
    int sizes [6][2] = '{'{60, 64}, '{65, 70}, '{90, 96}, '{97, 100}, '{120, 140}, '{12, 24}};
    int group_sets [7][4] = '{'{8, 8, 8, 32}, '{32, 8, 8, 8}, '{10, 10, 10, 35}, '{3, 3, 25, 35}, '{11, 11, 8, 35},
                              '{30, 35, 3, 3}, '{28, 35, 35, 3}};
    int range;
    int groups [4];
    bit found;
    line_t line;

    progress("worked format examples through the block");
    send(0, 41'h1F00, equal_words_line());
    send(1, 41'h1F01, ramp_line());
    wait_quiet();

    progress("reference cases through the block");
    for (int round = 0; round < 2; round++) begin
      sink.ready_percent = (round == 0) ? 100 : 50;
      for (int i = 0; i < case_count; i++) send(i % 2, 41'h2000 + 41'(i), case_lines[i]);
      wait_quiet();
    end

    progress("compressible and raw lines interleaved under back-pressure");
    sink.ready_percent = 40;
    sink.burst_percent = 10;
    sink.burst_min = 20;
    sink.burst_max = 120;
    for (int i = 0; i < 160; i++) begin
      range = (i % 2 == 0) ? int'($urandom_range(2, 0)) : 3 + int'($urandom_range(1, 0));
      if (i % 7 == 6) range = 5;
      send(i % 2, 41'h3000 + 41'(3 * i), sized_line(int'($urandom_range(sizes[range][1], sizes[range][0]))));
    end
    wait_quiet();
    sink.burst_percent = 0;

    // Groups that end two or three buffer rows in one cycle, in the middle and at the end of a line
    progress("row write queue, one slice at a time");
    for (int slice = 0; slice < 4; slice++) begin
      set_ctrl(32'h1 | (32'h10 << slice));
      for (int round = 0; round < 2; round++) begin
        sink.ready_percent = (round == 0) ? 100 : 60;
        for (int i = 0; i < 20; i++) begin
          for (int g = 0; g < 4; g++) groups[g] = group_sets[(i < 10) ? (i % 2) : 2 + (i % 5)][g];
          line = grouped_line(groups, found);
          if (!found) fail($sformatf("no line packs to groups %0d %0d %0d %0d", groups[0], groups[1], groups[2], groups[3]));
          send(0, 41'h4000 + 41'(i), line, 0, 0);
        end
        wait_quiet();
      end
    end
    set_ctrl(CTRL_RESET);
    sink.ready_percent = 100;

    progress("chooser walks, one slice at a time");
    for (int slice = 0; slice < 4; slice++) begin
      set_ctrl(32'h1 | (32'h10 << slice));
      for (int i = 0; i < 200; i++) send(i % 2, 41'h4800 + 41'(i), chooser_line());
      wait_quiet();
    end
    set_ctrl(CTRL_RESET);

    progress($sformatf("size codes sent: %0d, %0d, %0d, %0d", scoreboard.code_count[0], scoreboard.code_count[1],
                       scoreboard.code_count[2], scoreboard.code_count[3]));
    for (int code = 0; code < 4; code++) begin
      if (scoreboard.code_count[code] < 10) fail($sformatf("only %0d lines of size code %0d", scoreboard.code_count[code], code));
    end
    final_checks();
  endtask

  task automatic test_order();
    logic [40:0] addr;
    int ties_before;
    int contested_before;
    line_t line;
    result_t result;

    progress("gapped beats on both ports");
    port_a.beat_gap_percent = 50;
    port_b.beat_gap_percent = 50;
    port_a.line_gap_percent = 30;
    port_b.line_gap_percent = 30;
    port_a.max_gap = 6;
    port_b.max_gap = 6;
    for (int i = 0; i < 160; i++) begin
      addr = ($urandom_range(3, 0) == 0) ? 41'h5000 + 41'($urandom_range(7, 0)) : 41'h6000 + 41'(i);
      send(int'($urandom_range(1, 0)), addr, random_line());
    end
    wait_quiet();
    port_a.beat_gap_percent = 0;
    port_b.beat_gap_percent = 0;
    port_a.line_gap_percent = 0;
    port_b.line_gap_percent = 0;

    progress("port B line with a long gap around a whole port A line");
    for (int i = 0; i < 10; i++) begin
      send(1, 41'h7000 + 41'(i), random_line(), 0, 8);
      send(0, 41'h7000 + 41'(i), random_line(), 2, 0);
      wait_quiet();
    end

    progress("same address on both ports");
    for (int i = 0; i < 40; i++) begin
      addr = 41'h7100 + 41'($urandom_range(15, 0));
      send(0, addr, random_line(), int'($urandom_range(3, 0)), int'($urandom_range(2, 0)));
      send(1, addr, random_line(), int'($urandom_range(3, 0)), int'($urandom_range(2, 0)));
    end
    wait_quiet();

    progress("first beats in the same cycle");
    ties_before = scoreboard.ties;
    for (int i = 0; i < 30; i++) begin
      port_a.hold = 1'b1;
      port_b.hold = 1'b1;
      addr = 41'h7200 + 41'(i % 4);
      send(0, addr, random_line(), 0, 0);
      send(1, addr, random_line(), 0, 0);
      cycles(3);
      port_a.hold = 1'b0;
      port_b.hold = 1'b0;
      wait_quiet();
    end
    progress($sformatf("%0d first beats taken in the same cycle", scoreboard.ties - ties_before));
    if (scoreboard.ties - ties_before < 25) fail("too few first beats taken in the same cycle");

    progress("fairness with both ports saturated");
    contested_before = scoreboard.contested;
    for (int i = 0; i < 300; i++) begin
      do begin
        line = (i % 3 == 0) ? line_with_code(3) : sized_line(int'($urandom_range(128, 65)));
        result = compress_line(line, 1'b1);
      end while (result.fab_bytes <= 64);
      send(i % 2, 41'h8000 + 41'(i), line);
    end
    wait_quiet();
    progress($sformatf("%0d lines taken while the other port waited", scoreboard.contested - contested_before));
    if (scoreboard.contested - contested_before < 50) fail("ports were not saturated");

    // Both ports stay busy while slices, fabric or port A's second beats limit the rate
    progress("fairness with few slices, fabric stalls and gapped port A beats");
    for (int setup = 0; setup < 4; setup++) begin
      contested_before = scoreboard.contested;
      set_ctrl((setup == 0) ? 32'h11 : (setup == 1) ? 32'h91 : CTRL_RESET);
      sink.ready_percent = (setup == 2) ? 40 : 100;
      port_a.beat_gap_percent = (setup == 3) ? 60 : 0;
      // Setup 3 takes more lines, because gapped port A beats leave few contested cycles
      for (int i = 0; i < ((setup == 3) ? 360 : 120); i++) send(i % 2, 41'h8200 + 41'(i), random_line());
      wait_quiet();
      progress($sformatf("setup %0d: %0d lines taken while the other port waited", setup,
                         scoreboard.contested - contested_before));
      if (scoreboard.contested - contested_before < 10) fail("ports were not saturated");
    end
    set_ctrl(CTRL_RESET);
    sink.ready_percent = 100;
    port_a.beat_gap_percent = 0;
    final_checks();
  endtask

  // Line that leaves in one fabric beat
  function automatic line_t one_beat_line();
    line_t line;
    result_t result;
    do begin
      line = small_line();
      result = compress_line(line, 1'b1);
    end while (result.fab_bytes > 64);
    return line;
  endfunction

  // Lines cycling over metadata words that are all resident, and their rate
  task automatic hit_stream_rate(bit [35:0] words[$], output int rate);
    int unsigned start_lines;
    int unsigned start_misses;
    longint span;
    md_command(1'b0, 1'b1);
    foreach (words[j]) send(j % 2, {words[j], 5'(j)}, small_line());
    wait_quiet();
    start_lines = scoreboard.lines_sent;
    start_misses = scoreboard.model.misses;
    for (int j = 0; j < 512; j++) send(j % 2, {words[j % words.size()], 5'(j * 5)}, one_beat_line());
    wait_quiet();
    if (scoreboard.model.misses != start_misses) fail("metadata misses in a hit stream");
    span = scoreboard.completion_edge[start_lines + 512] - scoreboard.completion_edge[start_lines + 1] + 1;
    rate = int'(longint'(511) * 1000 / span);
  endtask

  task automatic test_metadata();
    logic [63:0] script [256];
    logic [103:0] requests [256];
    logic [103:0] image [256];
    logic [31:0] counters [3];
    md_request_t request;
    bit [35:0] addr;
    int op;
    int entries;
    bit [35:0] words[$];
    int worst_rate;
    int unsigned start_lines;
    int unsigned start_write_backs;
    int rate;
    string path;

    // script and expected requests from the reference model
    foreach (script[i]) begin
      script[i] = {4'hF, 60'd0};
      requests[i] = '0;
      image[i] = '0;
    end
    path = {CASE_DIRECTORY, "md_script.hex"};
    $readmemh(path, script);
    path = {CASE_DIRECTORY, "md_requests.hex"};
    $readmemh(path, requests);
    path = {CASE_DIRECTORY, "md_image.hex"};
    $readmemh(path, image);
    path = {CASE_DIRECTORY, "md_counters.hex"};
    $readmemh(path, counters);

    progress("reference model script: misses, evictions, fill and update, flush, invalidate");
    md_memory.latency_min = 1;
    md_memory.latency_max = 12;
    for (int i = 0; i < 256 && requests[i][103] === 1'b1; i++) begin
      request.write = requests[i][100];
      request.addr = requests[i][99:64];
      request.data = requests[i][63:0];
      scoreboard.script.push_back(request);
    end
    scoreboard.script_active = 1'b1;
    for (int i = 0; i < 256 && script[i][63:60] != 4'hF; i++) begin
      op = int'(script[i][63:60]);
      case (op)
        1: send(0, script[i][40:0], exact_code_line(int'(script[i][57:56])), 0, 0);
        2: wait_quiet();
        3: md_command(script[i][56], script[i][57]);
        default: fail($sformatf("unknown script entry %h", script[i]));
      endcase
    end
    wait_quiet();
    if (scoreboard.script.size() != 0) fail($sformatf("%0d reference metadata requests not seen", scoreboard.script.size()));
    scoreboard.script_active = 1'b0;
    entries = 0;
    for (int i = 0; i < 256 && image[i][103] === 1'b1; i++) begin
      entries++;
      addr = image[i][99:64];
      if (!md_image.exists(addr) || md_image[addr] !== image[i][63:0]) begin
        fail($sformatf("metadata word %h differs from the reference image", addr));
      end
    end
    if (md_image.num() != entries) fail($sformatf("%0d words written, reference image has %0d", md_image.num(), entries));
    reg_expect(REG_MD_HITS, counters[0], "MD_HITS");
    reg_expect(REG_MD_MISSES, counters[1], "MD_MISSES");
    reg_expect(REG_MD_WBACKS, counters[2], "MD_WBACKS");

    progress("evictions with slow and stalling metadata memory");
    md_memory.latency_max = 40;
    md_memory.ready_percent = 70;
    for (int i = 0; i < 300; i++) begin
      addr = {24'd0, 4'($urandom_range(7, 0)), 8'd20 + 8'($urandom_range(3, 0))};
      send(i % 2, {addr, 5'($urandom())}, line_with_code(int'($urandom_range(3, 0))));
    end
    wait_quiet();
    md_memory.ready_percent = 100;

    progress("power-of-two strided hit streams");
    md_memory.latency_min = 3;
    md_memory.latency_max = 3;
    worst_rate = 1000;
    for (int shift = 0; shift <= 8; shift++) begin
      int count;

      // take no more words than the sets that the stride reaches can hold
      count = (shift <= 4) ? 64 : 1024 >> shift;
      words.delete();
      for (int j = 0; j < count; j++) words.push_back(36'h100 + 36'(j << shift));
      hit_stream_rate(words, rate);
      progress($sformatf("strided lines_per_kcycle %0d at a stride of %0d words (%0d KB)", rate, 1 << shift,
                         4 << shift));
      if (rate < 950) fail($sformatf("hit rate %0d per 1000 cycles at a stride of %0d words, below 950", rate,
                                     1 << shift));
      if (rate < worst_rate) worst_rate = rate;
    end
    $display("FIGURE strided_lines_per_kcycle %0d", worst_rate);

    // After an invalidate every word below fills way 0, and all their sets hash to 0, so
    // every update goes to bank 0: the stated worst case of one update every two cycles.
    progress("hit stream on different words of one bank");
    words.delete();
    for (int set_index = 0; set_index < 256 && words.size() < 16; set_index++) begin
      logic [7:0] set_bits;
      set_bits = 8'(set_index);
      if ((set_bits[1:0] ^ set_bits[3:2] ^ set_bits[5:4] ^ set_bits[7:6]) == 2'd0) begin
        words.push_back({28'h3, set_bits});
      end
    end
    hit_stream_rate(words, rate);
    progress($sformatf("one-bank lines_per_kcycle %0d", rate));
    $display("FIGURE one_bank_lines_per_kcycle %0d", rate);
    if (rate < 500) fail($sformatf("one-bank hit rate %0d per 1000 cycles, below 500", rate));
    // Eight tags per set fill the four ways and then evict ways 0, 2, 1 and 3, so that
    // every pseudo-LRU bit of every set picks a victim at both of its values.
    progress("pseudo-LRU victims in every set");
    md_command(1'b0, 1'b1);
    md_memory.latency_min = 1;
    md_memory.latency_max = 4;
    for (int set_index = 0; set_index < 256; set_index++) begin
      for (int tag = 0; tag < 8; tag++) begin
        send(tag % 2, {28'h40 + 28'(tag), 8'(set_index), 5'($urandom())}, one_beat_line());
      end
    end
    wait_quiet();

    // Hits in a set followed at once by a miss in the same set, so that each victim
    // depends on pseudo-LRU and dirty bits written in the cycles just before
    progress("hits and misses back to back in every set");
    for (int set_index = 0; set_index < 256; set_index++) begin
      int tags [7] = '{4, 5, 8, 6, 9, 7, 10};
      foreach (tags[k]) send(k % 2, {28'h40 + 28'(tags[k]), 8'(set_index), 5'($urandom())}, one_beat_line());
    end
    wait_quiet();
    progress($sformatf("%0d write-backs so far", scoreboard.model.write_backs));

    // Every set now holds dirty words. The flush cleans each one in the cycle in which
    // md_req_ready rises, here always after the falling edge.
    progress("flush of every set with md_req_ready rising late in the cycle");
    md_memory.late_ready = 1'b1;
    start_write_backs = scoreboard.model.write_backs;
    md_command(1'b1, 1'b0);
    progress($sformatf("%0d words written back", scoreboard.model.write_backs - start_write_backs));
    if (scoreboard.model.write_backs - start_write_backs < 1000) fail("flush found fewer dirty words than expected");
    for (int set_index = 0; set_index < 256; set_index += 5) begin
      send(set_index % 2, {28'h40 + 28'(set_index % 11), 8'(set_index), 5'($urandom())}, one_beat_line());
    end
    wait_quiet();
    md_memory.late_ready = 1'b0;
    start_lines = scoreboard.lines_sent;

    progress("flush while lines flow");
    md_memory.latency_min = 1;
    md_memory.latency_max = 20;
    scoreboard.model.loose = 1'b1;
    scoreboard.exact_counts = 1'b0;
    for (int i = 0; i < 300; i++) send(i % 2, hot_address(), random_line());
    while (scoreboard.lines_sent < start_lines + 100) @(posedge core_clk);
    reg_write(REG_CMD, 32'h1);
    wait_status_clear(32'h2);
    wait_quiet();
    check_image();

    // resume exact checking from an empty cache
    md_command(1'b0, 1'b1);
    scoreboard.model.loose = 1'b0;
    scoreboard.model.invalidate();
    scoreboard.model.shadow = md_image;
    scoreboard.model.logical = md_image;
    for (int i = 0; i < 100; i++) send(i % 2, hot_address(), random_line());
    final_checks();
  endtask

  task automatic test_backpressure();
    progress("fabric stalled for 400 cycles");
    sink.force_low = 1'b1;
    send_many(300, 41'h9000, 1, 1);
    cycles(400);
    if (l2a_ready || l2b_ready) fail("L2 ports still ready after 400 cycles of fabric stall");
    progress($sformatf("%0d lines waiting inside the block", scoreboard.order.size()));
    sink.force_low = 1'b0;

    progress("random toggling");
    sink.ready_percent = 50;
    cycles(500);

    progress("long random stalls");
    sink.ready_percent = 90;
    sink.burst_percent = 20;
    sink.burst_min = 100;
    sink.burst_max = 400;
    send_many(200, 41'hA000, 3, 1);
    wait_sent();
    sink.burst_percent = 0;
    sink.ready_percent = 30;
    send_many(200, 41'hB000, 1, 0);
    wait_quiet();
    sink.ready_percent = 100;
    progress($sformatf("%0d stalled fabric cycles", sink.stall_cycles));
    final_checks();
  endtask

  task automatic test_core_reset();
    realtime fall_time;
    realtime rise_time;
    realtime second_edge_time;
    realtime seen;
    bit found;
    logic [31:0] value;
    logic [31:0] before_hits;
    logic [31:0] before_misses;
    logic [31:0] hstat_before;
    logic [31:0] hstat_after;
    bit error;
    int waits;
    bit abandoned;
    int errors_seen;
    logic [31:0] expected_ctrl;

    progress("dirty cache, error bit and a changed CTRL");
    send_many(200, 41'h1000, 7, 1);
    send(0, 41'h5000, small_line(), -1, -1, 1);
    wait_quiet();
    reg_expect(REG_STATUS, 32'h100, "STATUS");
    set_ctrl(32'h51);

    progress("misses outstanding and a fabric line half sent");
    md_memory.latency_min = 150;
    md_memory.latency_max = 150;
    sink.stop_mid_line = 1'b1;
    for (int i = 0; i < 2; i++) send(i % 2, 41'h20000 + 41'(64 * i), small_line());
    for (int i = 2; i < 40; i++) send(i % 2, 41'h20000 + 41'(64 * i), exact_code_line(2 + i % 2));
    for (int i = 0; i < 4000 && !(md_memory.read_pending && sink.mid_line); i++) @(posedge core_clk);
    if (!(md_memory.read_pending && sink.mid_line)) fail("no metadata read outstanding with a fabric line half sent");

    progress("core reset alone with CORE_READY timing");
    start_core_pulse(6, 0.23, 10.0);
    ahb.align();
    ahb.poll_core_ready(1'b0, 100, seen, found);
    if (!found) fail("CORE_READY did not fall");
    else if (seen - core_fall_time > 10.0) begin
      fail($sformatf("CORE_READY read 0 only %0.2f ns after the fall", seen - core_fall_time));
    end
    progress($sformatf("CORE_READY read 0 %0.2f ns after the fall", seen - core_fall_time));
    wait (!core_pulse_request);
    fall_time = core_fall_time;
    rise_time = core_rise_time;
    second_edge_time = core_second_edge_time;
    sink.stop_mid_line = 1'b0;
    md_memory.latency_min = 1;
    md_memory.latency_max = 10;
    ahb.poll_core_ready(1'b1, 100, seen, found);
    if (!found) fail("CORE_READY did not rise");
    else if (seen - second_edge_time > 10.0) begin
      fail($sformatf("CORE_READY read 1 only %0.2f ns after the rise", seen - rise_time));
    end
    progress($sformatf("CORE_READY read 1 %0.2f ns after the rise", seen - rise_time));

    // first access after CORE_READY, registers at reset values
    ahb.transfer(1'b0, REG_CTRL, 3'd2, '0, value, error, waits, abandoned);
    if (error || value !== CTRL_RESET) fail($sformatf("first CTRL read after CORE_READY: %h error %0d", value, error));
    ctrl_value = CTRL_RESET;
    reg_read(REG_STATUS, value);
    if (value !== 32'h1) fail($sformatf("STATUS reads %h right after the core reset, expected INIT_BUSY alone", value));
    reg_expect(REG_LINES, 32'd0, "LINES");
    reg_expect(REG_RAW_LINES, 32'd0, "RAW_LINES");
    reg_expect(REG_MD_HITS, 32'd0, "MD_HITS");
    reg_expect(REG_MD_MISSES, 32'd0, "MD_MISSES");
    reg_expect(REG_MD_WBACKS, 32'd0, "MD_WBACKS");
    wait_quiet();
    progress($sformatf("L2 ports first ready at edge %0d, first line taken at edge %0d after the release, port B waiting then at %0d releases so far",
                       scoreboard.first_ready_after_release, scoreboard.first_accept_after_release,
                       scoreboard.first_edge_holds));

    progress("cache empty after the reset");
    reg_read(REG_MD_HITS, before_hits);
    reg_read(REG_MD_MISSES, before_misses);
    send(0, 41'h1000, small_line());
    wait_quiet();
    reg_expect(REG_MD_HITS, before_hits, "MD_HITS");
    reg_expect(REG_MD_MISSES, before_misses + 1, "MD_MISSES");

    progress("core register accesses during a second reset");
    send_many(300, 41'h30000, 1, 1);
    errors_seen = 0;
    expected_ctrl = CTRL_RESET;
    start_core_pulse(40, 0.41, 60.0);
    ahb.align();
    ahb.poll_core_ready(1'b0, 100, seen, found);
    do begin
      reg_read(REG_HSTAT, hstat_before);
      ahb.align();
      ahb.transfer(1'b1, REG_CTRL, 3'd2, 32'h21, value, error, waits, abandoned);
      reg_read(REG_HSTAT, hstat_after);
      if (!hstat_before[0] && !hstat_after[0] && !error) fail("CTRL write answered OKAY while CORE_READY was 0");
      if (hstat_before[0] && error) fail("CTRL write answered ERROR after CORE_READY read 1");
      if (error) errors_seen++;
      else expected_ctrl = 32'h21;
    end while (!hstat_before[0]);
    wait (!core_pulse_request);
    progress($sformatf("%0d core register accesses answered ERROR", errors_seen));
    if (errors_seen == 0) fail("no ERROR seen during the core reset");
    reg_expect(REG_CTRL, expected_ctrl, "CTRL");
    set_ctrl(CTRL_RESET);
    wait_quiet();
    progress($sformatf("L2 ports first ready at edge %0d, first line taken at edge %0d after the release, port B waiting then at %0d releases so far",
                       scoreboard.first_ready_after_release, scoreboard.first_accept_after_release,
                       scoreboard.first_edge_holds));

    // Move the fall across one CTRL write, from three hclk cycles before its address phase to after its end.
    // The write either completes before the reset or gets ERROR, and never lands after it.
    progress("core reset falling during a CTRL write crossing");
    errors_seen = 0;
    for (int step = 0; step < 30; step++) begin
      ahb.align();
      start_core_pulse(step, 0.23, 10.0);
      repeat (3) @(posedge hclk);
      #0.1;
      ahb.transfer(1'b1, REG_CTRL, 3'd2, 32'h71, value, error, waits, abandoned);
      if (waits > 12) fail($sformatf("CTRL write met by a core reset had %0d wait states", waits));
      if (error) errors_seen++;
      wait (!core_pulse_request);
      wait_core_init();
      reg_expect(REG_CTRL, CTRL_RESET, "CTRL after a reset during a write");
    end
    progress($sformatf("%0d of 30 writes answered ERROR", errors_seen));
    if (errors_seen == 0 || errors_seen == 30) fail("core reset sweep did not meet both outcomes");
    final_checks();
  endtask

  task automatic test_ahb_reset();
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] first;
    logic [31:0] again;
    logic [31:0] lines_before;
    logic [31:0] lines_after;
    logic [31:0] rdata;
    bit error;
    int waits;
    bit abandoned;
    int took_effect;
    bit abandoned_write;
    int interrupted;

    progress("traffic with a changed CTRL");
    port_a.line_gap_percent = 60;
    port_b.line_gap_percent = 60;
    port_a.max_gap = 8;
    port_b.max_gap = 8;
    sink.ready_percent = 80;
    send_many(1200, 41'hC000, 1, 1);
    set_ctrl(32'h31);
    reg_read(REG_LINES, lines_before);

    progress("hresetn alone, then a CTRL read in the first cycle");
    ahb.align();
    ahb_reset_pulse(4);
    ahb.transfer(1'b0, REG_CTRL, 3'd2, '0, rdata, error, waits, abandoned);
    if (error || rdata !== 32'h31) fail($sformatf("CTRL reads %h after hresetn, expected 31", rdata));
    if (waits > 12) fail($sformatf("first CTRL read after hresetn had %0d wait states", waits));

    progress("hresetn, then an ID read in the first cycle");
    ahb.align();
    ahb_reset_pulse(3);
    ahb.transfer(1'b0, REG_ID, 3'd2, '0, rdata, error, waits, abandoned);
    if (error || rdata !== ID_VALUE || waits != 0) fail($sformatf("ID reads %h after hresetn", rdata));

    progress("hresetn, then a CTRL write in the first cycle");
    ahb.align();
    ahb_reset_pulse(5);
    ahb.transfer(1'b1, REG_CTRL, 3'd2, 32'h51, rdata, error, waits, abandoned);
    if (error) fail("CTRL write in the first cycle after hresetn got ERROR");
    ctrl_value = 32'h51;
    reg_expect(REG_CTRL, 32'h51, "CTRL");

    // A one-cycle pulse ends while the core still acknowledges the abandoned write.
    progress("hresetn in the middle of CTRL write crossings");
    took_effect = 0;
    interrupted = 0;
    for (int attempt = 0; attempt < 36; attempt++) begin
      old_value = ctrl_value;
      new_value = (old_value == 32'h51) ? 32'hA1 : 32'h51;
      ahb.align();
      ahb_pulse_delay = attempt % 12;
      ahb_pulse_width = 3 - attempt / 12;
      ahb_pulse_request = 1'b1;
      ahb.transfer(1'b1, REG_CTRL, 3'd2, new_value, rdata, error, waits, abandoned_write);
      wait (!ahb_pulse_request);
      ahb.transfer(1'b0, REG_CTRL, 3'd2, '0, first, error, waits, abandoned);
      if (error || abandoned) fail("CTRL read in the first cycle after hresetn failed");
      if (waits > 12) fail($sformatf("CTRL read after hresetn had %0d wait states", waits));
      repeat (30) @(posedge hclk);
      reg_read(REG_CTRL, again);
      if (first !== old_value && first !== new_value) begin
        fail($sformatf("CTRL is %h after hresetn %0d cycles into a write of %h over %h", first, ahb_pulse_delay,
                       new_value, old_value));
      end
      if (again !== first) begin
        fail($sformatf("CTRL read %h in the first cycle after a %0d-cycle hresetn, %0d cycles into a write of %h over %h, and %h later",
                       first, ahb_pulse_width, ahb_pulse_delay, new_value, old_value, again));
      end
      if (first === new_value) took_effect++;
      if (abandoned_write) interrupted++;
      if (!abandoned_write && first !== new_value) fail($sformatf("completed CTRL write of %h lost at hresetn", new_value));
      ctrl_value = again;
    end
    ahb_pulse_width = 3;
    progress($sformatf("%0d of 36 writes met by hresetn before completing, %0d of 36 took effect", interrupted,
                       took_effect));
    if (interrupted == 0) fail("no CTRL write was in flight at hresetn");

    reg_read(REG_LINES, lines_after);
    if (lines_after <= lines_before) fail("no lines sent across the hresetn pulses");
    set_ctrl(CTRL_RESET);
    sink.ready_percent = 100;
    wait_quiet();

    progress("each core register in the first cycle after hresetn");
    send(0, 41'hC800, small_line(), -1, -1, 1);
    wait_quiet();
    for (int index = 0; index < 12; index++) begin
      logic [11:0] address;
      logic [31:0] expected;
      bit write;
      case (index)
        0: begin address = REG_CTRL; write = 1'b0; expected = ctrl_value; end
        1: begin address = REG_STATUS; write = 1'b0; expected = {22'd0, scoreboard.l2_error[1], scoreboard.l2_error[0], 8'd0}; end
        2: begin address = REG_CMD; write = 1'b0; expected = '0; end
        3: begin address = REG_LINES; write = 1'b0; expected = scoreboard.lines_sent; end
        4: begin address = REG_RAW_LINES; write = 1'b0; expected = scoreboard.raw_sent; end
        5: begin address = REG_MD_HITS; write = 1'b0; expected = scoreboard.model.hits; end
        6: begin address = REG_MD_MISSES; write = 1'b0; expected = scoreboard.model.misses; end
        7: begin address = REG_MD_WBACKS; write = 1'b0; expected = scoreboard.model.write_backs; end
        8: begin address = REG_CTRL; write = 1'b1; expected = 32'hE1; end
        9: begin address = REG_STATUS; write = 1'b1; expected = 32'h100; end
        10: begin address = REG_CMD; write = 1'b1; expected = 32'h1; end
        default: begin address = REG_CTRL; write = 1'b1; expected = CTRL_RESET; end
      endcase
      if (write && address == REG_CMD) scoreboard.model.flush();
      ahb.align();
      ahb_reset_pulse(2);
      ahb.transfer(write, address, 3'd2, expected, rdata, error, waits, abandoned);
      if (error || abandoned) fail($sformatf("access to %h in the first cycle after hresetn failed", address));
      if (!write && rdata !== expected) begin
        fail($sformatf("%h reads %h in the first cycle after hresetn, expected %h", address, rdata, expected));
      end
      if (write && address == REG_CTRL) begin
        ctrl_value = expected;
        scoreboard.compress_en = expected[0];
        reg_expect(REG_CTRL, expected, "CTRL written after hresetn");
      end
      if (write && address == REG_STATUS) begin
        scoreboard.l2_error[0] = 1'b0;
        reg_expect(REG_STATUS, 32'h0, "STATUS cleared after hresetn");
      end
      if (write && address == REG_CMD) begin
        wait_status_clear(32'h2);
        wait_quiet();
      end
    end
    final_checks();
  endtask

  task automatic test_registers();
    logic [11:0] unmapped [10] = '{12'h008, 12'h00C, 12'h01C, 12'h034, 12'h038, 12'h040, 12'h100, 12'h400, 12'h800, 12'hFFC};
    logic [31:0] value;
    logic [31:0] rdata;
    bit error;
    int waits;
    bit abandoned;
    logic [2:0] sizes [3] = '{3'd0, 3'd1, 3'd3};
    int unsigned raw_before;
    int unsigned accepted_before;

    progress("reset values");
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(REG_HSTAT, 32'h1, "HSTAT");
    reg_expect(REG_CTRL, CTRL_RESET, "CTRL");
    reg_expect(REG_STATUS, 32'h0, "STATUS");
    reg_expect(REG_CMD, 32'h0, "CMD");
    reg_expect(REG_LINES, 32'h0, "LINES");
    reg_expect(REG_RAW_LINES, 32'h0, "RAW_LINES");
    reg_expect(REG_MD_HITS, 32'h0, "MD_HITS");
    reg_expect(REG_MD_MISSES, 32'h0, "MD_MISSES");
    reg_expect(REG_MD_WBACKS, 32'h0, "MD_WBACKS");

    progress("write masks");
    set_ctrl(32'hFFFF_FFFF);
    reg_expect(REG_CTRL, 32'hF1, "CTRL");
    set_ctrl(32'hFFFF_FF0E);
    reg_expect(REG_CTRL, 32'h00, "CTRL");
    for (int b = 0; b < 5; b++) begin
      set_ctrl(b == 0 ? 32'h1 : 32'h10 << (b - 1));
      reg_expect(REG_CTRL, b == 0 ? 32'h1 : 32'h10 << (b - 1), "CTRL");
    end
    set_ctrl(CTRL_RESET);
    reg_write(REG_ID, 32'hFFFF_FFFF);
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_write(REG_HSTAT, 32'h0);
    reg_expect(REG_HSTAT, 32'h1, "HSTAT");
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_expect(REG_STATUS, 32'h0, "STATUS");
    reg_write(REG_CMD, 32'h0);
    reg_expect(REG_CMD, 32'h0, "CMD");
    for (logic [11:0] address = REG_LINES; address <= REG_MD_WBACKS; address += 4) begin
      reg_write(address, 32'h1234_5678);
      reg_expect(address, 32'h0, "counter");
    end

    progress("unmapped addresses");
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      reg_expect(unmapped[i], 32'h0, $sformatf("address %h", unmapped[i]));
    end
    reg_expect(REG_CTRL, CTRL_RESET, "CTRL");

    progress("byte, halfword and doubleword accesses");
    foreach (sizes[i]) begin
      ahb.align();
      ahb.transfer(1'b1, REG_CTRL, sizes[i], 32'h0, rdata, error, waits, abandoned);
      if (!error) fail($sformatf("CTRL write with HSIZE %0d got OKAY", sizes[i]));
      ahb.align();
      ahb.transfer(1'b0, REG_ID, sizes[i], 32'h0, rdata, error, waits, abandoned);
      if (!error) fail($sformatf("ID read with HSIZE %0d got OKAY", sizes[i]));
      ahb.align();
      ahb.transfer(1'b1, REG_CMD, sizes[i], 32'h3, rdata, error, waits, abandoned);
      if (!error) fail($sformatf("CMD write with HSIZE %0d got OKAY", sizes[i]));
    end
    reg_expect(REG_CTRL, CTRL_RESET, "CTRL");

    progress("IDLE and BUSY transfers");
    ahb.align();
    ahb.idle_transfer(2'b00, REG_CTRL);
    ahb.idle_transfer(2'b01, REG_CTRL);
    ahb.idle_transfer(2'b00, REG_CMD);
    reg_expect(REG_CTRL, CTRL_RESET, "CTRL");

    progress("SLICE_EN at 0 takes no line");
    set_ctrl(32'h01);
    accepted_before = scoreboard.lines_accepted;
    send(0, 41'hD000, small_line());
    send(1, 41'hD001, small_line());
    cycles(200);
    if (scoreboard.lines_accepted != accepted_before || port_a.second_beat || port_b.second_beat) begin
      fail("a line was taken with SLICE_EN at 0");
    end
    set_ctrl(CTRL_RESET);
    wait_quiet();

    progress("each slice alone");
    for (int slice = 0; slice < 4; slice++) begin
      set_ctrl(32'h1 | (32'h10 << slice));
      send_many(12, 41'hD100 + 41'(slice * 16), 1, 1);
      wait_quiet();
    end
    set_ctrl(CTRL_RESET);

    progress("COMPRESS_EN at 0 sends every line raw");
    set_ctrl(32'hF0);
    raw_before = scoreboard.raw_sent;
    send_many(24, 41'hD200, 1, 0);
    wait_quiet();
    if (scoreboard.raw_sent - raw_before != 24) fail("lines sent compressed with COMPRESS_EN at 0");
    set_ctrl(CTRL_RESET);
    send_many(8, 41'hD200, 1, 0);
    wait_quiet();

    progress("COMPRESS_EN toggled under traffic");
    for (int i = 0; i < 600; i++) send(i % 2, 41'hD280 + 41'(i % 64), sized_line(int'($urandom_range(90, 20))));
    for (int toggle = 0; toggle < 40; toggle++) begin
      set_ctrl((toggle % 2 == 0) ? 32'hF0 : CTRL_RESET);
      cycles(int'($urandom_range(12, 0)));
    end
    set_ctrl(CTRL_RESET);
    wait_quiet();
    progress($sformatf("%0d lines accepted during CTRL writes, %0d writes seen to switch", scoreboard.window_lines,
                       scoreboard.window_switches));
    if (scoreboard.window_switches < 10) fail("too few COMPRESS_EN switches seen under traffic");

    // Hold each line's second beat back while a CTRL write switches COMPRESS_EN. The line keeps
    // the value of its first beat, so it leaves compressed after a switch to 0 and raw after a switch to 1.
    progress("COMPRESS_EN switched between the two beats of a line");
    for (int slice = 0; slice < 4; slice++) begin
      for (int first = 0; first < 2; first++) begin
        logic [31:0] slice_bit;
        int waited;
        slice_bit = 32'h10 << slice;
        set_ctrl(slice_bit | 32'(first));
        raw_before = scoreboard.raw_sent;
        send(0, 41'hD2E0 + 41'(slice * 2 + first), exact_code_line(0), 0, 100);

        waited = 0;
        while (!port_a.second_beat && waited < 400) begin
          @(posedge core_clk);
          waited++;
        end
        if (!port_a.second_beat) fail("first beat of the held line not taken");
        set_ctrl(slice_bit | 32'(1 - first));
        if (!port_a.second_beat) fail("second beat of the held line taken before the CTRL write completed");

        // Wait for the single line with a short limit, so that a line left undrained ends the run early.
        wait_quiet(2000);
        if (scoreboard.raw_sent - raw_before != 32'(1 - first)) begin
          fail($sformatf("slice %0d line sent %s with COMPRESS_EN %0d at its first beat", slice,
                         (first == 1) ? "raw" : "compressed", first));
        end
      end
    end
    set_ctrl(CTRL_RESET);

    // No line may be taken once the write that clears both fields has completed, and
    // lines taken before that switch to raw at one point at most.
    progress("COMPRESS_EN and SLICE_EN cleared in one write under traffic");
    for (int round = 0; round < 12; round++) begin
      int first_beats;
      for (int i = 0; i < 30; i++) send(i % 2, 41'hD2C0 + 41'(i), sized_line(int'($urandom_range(90, 20))));
      cycles(int'($urandom_range(40, 4)));
      set_ctrl(32'h00);
      first_beats = scoreboard.next_id;
      cycles(int'($urandom_range(20, 2)));
      if (scoreboard.next_id != first_beats) fail("a line was taken after a write of SLICE_EN 0 completed");

      // nothing is taken until the next write lands, so its lines all see COMPRESS_EN at 1
      scoreboard.close_compress_window(1'b1);
      reg_write(REG_CTRL, CTRL_RESET);
      ctrl_value = CTRL_RESET;
    end
    wait_quiet();

    progress("L2 error bits");
    send(0, 41'hD300, small_line(), -1, -1, 1);
    wait_quiet();
    reg_expect(REG_STATUS, 32'h100, "STATUS");
    send(1, 41'hD301, small_line(), -1, -1, 2);
    wait_quiet();
    reg_expect(REG_STATUS, 32'h300, "STATUS");
    reg_write(REG_STATUS, 32'h100);
    scoreboard.l2_error[0] = 1'b0;
    reg_expect(REG_STATUS, 32'h200, "STATUS");
    reg_write(REG_STATUS, 32'h200);
    scoreboard.l2_error[1] = 1'b0;
    reg_expect(REG_STATUS, 32'h0, "STATUS");

    progress("CMD ignored while a flush runs");
    send_many(20, 41'hD400, 32, 1);
    wait_quiet();
    md_memory.force_low = 1'b1;
    scoreboard.model.flush();
    reg_write(REG_CMD, 32'h1);
    reg_read(REG_STATUS, value);
    if (!value[1]) fail("CMD_BUSY not set while the flush waits for the metadata port");
    reg_write(REG_CMD, 32'h2);
    reg_read(REG_STATUS, value);
    if (!value[1]) fail("CMD_BUSY fell while the metadata port was stalled");

    // Hold the port low until the flush has walked to the dirty sets and waits to send.
    cycles(1500);
    if (!md_req_valid || !md_req_write) fail("flush write-back not waiting on the stalled metadata port");
    md_memory.force_low = 1'b0;
    wait_status_clear(32'h2);
    wait_quiet();
    send_many(20, 41'hD400, 32, 0);
    wait_quiet();

    progress("flush and invalidate together");
    md_command(1'b1, 1'b1);
    send_many(20, 41'hD400, 32, 0);
    wait_quiet();
    final_checks();
  endtask

  task automatic test_random();
    int percents [4] = '{100, 90, 60, 30};
    for (int block = 0; block < 8; block++) begin
      sink.ready_percent = percents[$urandom_range(3, 0)];
      sink.burst_percent = ($urandom_range(3, 0) == 0) ? 5 : 0;
      sink.burst_min = 20;
      sink.burst_max = 200;
      md_memory.latency_min = 1;
      md_memory.latency_max = int'($urandom_range(30, 1));
      md_memory.ready_percent = ($urandom_range(1, 0) == 0) ? 100 : 70;
      port_a.line_gap_percent = int'($urandom_range(40, 0));
      port_b.line_gap_percent = int'($urandom_range(40, 0));
      port_a.beat_gap_percent = int'($urandom_range(30, 0));
      port_b.beat_gap_percent = int'($urandom_range(30, 0));
      if (block == 5) begin
        wait_quiet();
        set_ctrl(32'hF0);
      end else if (block == 6) begin
        wait_quiet();
        set_ctrl(CTRL_RESET);
      end else begin
        set_ctrl({24'd0, 4'($urandom_range(15, 1)), 4'h1});
      end
      progress($sformatf("block %0d: fabric ready %0d%%, metadata latency up to %0d", block, sink.ready_percent,
                         md_memory.latency_max));
      for (int i = 0; i < 80; i++) begin
        logic [40:0] addr;
        case ($urandom_range(3, 0))
          0, 1: addr = hot_address();
          2: addr = 41'hE000 + 41'(block * 80 + i);
          default: addr = 41'(scoreboard.next_id % 64) + 41'h5000;
        endcase
        send(int'($urandom_range(1, 0)), addr, random_line());
      end
      wait_sent();
    end
    set_ctrl(CTRL_RESET);
    wait_quiet();
    sink.ready_percent = 100;
    md_memory.ready_percent = 100;
    final_checks();
  endtask

  // Lines of at most 64 packed bytes, reused by the rate cases
  line_t rate_lines [256];

  // consecutive fabric lines in one metadata word
  int unsigned same_word_lines = 0;
  logic [35:0] last_fabric_word = '1;

  always @(posedge core_clk) begin
    if (fab_valid && fab_ready && fab_last) begin
      if (fab_addr[40:5] == last_fabric_word) same_word_lines++;
      last_fabric_word = fab_addr[40:5];
    end
  end

  // Fill any filler words and then every word once into an empty cache, then send the stream with
  // line n on port n % 2 and count the lines accepted over the window, which opens once 128 lines
  // and then warmup cycles have passed
  task automatic rate_case(string name, bit [35:0] fillers[$], bit [35:0] fill_words[$], logic [40:0] stream[$],
                           int window, bit alternate, output int rate, input int warmup = 0);
    int unsigned start_misses;
    int unsigned start_requests;
    int unsigned start_accepted;
    int unsigned start_same;
    int unsigned window_requests;
    int unsigned accepted;

    // Empty the cache and fill the filler words first. They take the lowest ways of their sets, so
    // the words filled after them land in the ways above.
    md_command(1'b0, 1'b1);
    foreach (fillers[j]) send(j % 2, {fillers[j], 5'($urandom())}, rate_lines[j % 256]);
    if (fillers.size() != 0) wait_quiet();
    foreach (fill_words[j]) send(j % 2, {fill_words[j], 5'($urandom())}, rate_lines[j % 256]);
    wait_quiet();
    if (md_req_valid || md_rsp_ready) fail($sformatf("%s: metadata port busy before the stream", name));

    // start the stream on both ports
    start_misses = scoreboard.model.misses;
    start_requests = scoreboard.md_requests;
    start_same = same_word_lines;
    start_accepted = scoreboard.lines_accepted;
    foreach (stream[n]) send(n % 2, stream[n], rate_lines[n % 256]);
    while (scoreboard.lines_accepted < start_accepted + 128) @(posedge core_clk);
    cycles(warmup);
    #0.2;
    if (scoreboard.md_requests != start_requests) fail($sformatf("%s: metadata requests before the window", name));

    // count the lines accepted in the window
    start_accepted = scoreboard.lines_accepted;
    start_requests = scoreboard.md_requests;
    cycles(window);
    #0.2;
    accepted = scoreboard.lines_accepted - start_accepted;
    window_requests = scoreboard.md_requests - start_requests;
    rate = int'(accepted) * 1000 / window;
    progress($sformatf("%s: %0d lines accepted in %0d cycles, %0d metadata requests", name, accepted, window,
                       window_requests));
    $display("FIGURE %s %0d", name, rate);
    if (!port_a.busy() || !port_b.busy()) fail($sformatf("%s: stream ran dry inside the window", name));
    if (window_requests != 0) fail($sformatf("%s: %0d metadata requests inside the window", name, window_requests));
    if (rate < 950) fail($sformatf("%s: %0d lines per 1000 cycles on metadata hits, below 950", name, rate));

    // drain and check that every update hit
    wait_quiet();
    if (scoreboard.model.misses != start_misses) begin
      fail($sformatf("%s: %0d metadata misses in the stream", name, scoreboard.model.misses - start_misses));
    end
    if (alternate && same_word_lines != start_same) begin
      fail($sformatf("%s: %0d fabric lines in the word of the line before, so the ports did not alternate", name,
                     same_word_lines - start_same));
    end
  endtask

  // Data bank of a way in a set
  function automatic int data_bank(int set_index, int way);
    return way ^ (set_index & 3) ^ ((set_index >> 2) & 3) ^ ((set_index >> 4) & 3) ^ ((set_index >> 6) & 3);
  endfunction

  // Run one stream at a line step over words placed in the given ways. Each set of the stream gets
  // as many filler words as the way of its own word.
  task automatic mixed_rate_case(string name, int step, int ways[256], int window, output int rate);
    bit [35:0] first_word = 36'h4000;
    int sets;
    int shared;
    bit [35:0] fillers[$];
    bit [35:0] words[$];
    logic [40:0] stream[$];

    // build the fillers, the words and the stream
    sets = 16 * step;
    shared = 0;
    for (int s = 0; s < sets; s++) begin
      for (int k = 0; k < ways[s]; k++) fillers.push_back(first_word + 36'(256 * (k + 1)) + 36'(s));
      words.push_back(first_word + 36'(s));
      if (data_bank(s, ways[s]) == data_bank((s + 1) % sets, ways[(s + 1) % sets])) shared++;
    end
    for (int n = 0; n < window + 1024; n++) stream.push_back({first_word, 5'd0} + 41'((n % 512) * step));
    progress($sformatf("%s: %0d of %0d word changes stay in one bank", name, shared, sets));
    rate_case(name, fillers, words, stream, window, 1'b0, rate);

    // check that every word still stands in its way
    for (int s = 0; s < sets; s++) begin
      if (!scoreboard.model.valid[s][ways[s]] || scoreboard.model.tags[s][ways[s]] != first_word[35:8]) begin
        fail($sformatf("%s: word of set %0d is not in way %0d", name, s, ways[s]));
      end
    end
  endtask

  // Draw the first words of N regions of 32 words each, until no set holds more than four of their
  // words. The layouts come from a fixed xorshift sequence, so that every run measures the same ones.
  function automatic void draw_regions(int count, inout bit [31:0] state, output bit [35:0] firsts[$]);
    int per_set [256];
    bit full;
    do begin
      firsts.delete();
      foreach (per_set[s]) per_set[s] = 0;
      for (int r = 0; r < count; r++) begin
        bit [35:0] first;
        for (int half = 0; half < 2; half++) begin
          state ^= state << 13;
          state ^= state >> 17;
          state ^= state << 5;
          first = {first[17:0], state[17:0]};
        end
        firsts.push_back(first);
      end
      full = 1'b0;
      foreach (firsts[r]) begin
        for (int j = 0; j < 32; j++) per_set[8'(firsts[r] + 36'(j))]++;
      end
      foreach (per_set[s]) if (per_set[s] > 4) full = 1'b1;
    end while (full);
  endfunction

  // N sequential streams over their own regions, taken in turn: fill word j of every region in
  // turn, then send line k of every stream in turn, each stream wrapping at the end of its region
  task automatic interleaved_rate_case(string name, int count, bit [35:0] firsts[$], int window, output int rate);
    bit [35:0] no_fillers[$];
    bit [35:0] words[$];
    logic [40:0] stream[$];
    for (int j = 0; j < 32; j++) begin
      foreach (firsts[r]) words.push_back(firsts[r] + 36'(j));
    end
    for (int n = 0; n < window + 1024; n++) begin
      stream.push_back({firsts[n % count], 5'd0} + 41'((n / count) % 1024));
    end
    progress($sformatf("%s: regions from words %p", name, firsts));
    rate_case(name, no_fillers, words, stream, window, 1'b0, rate, 300);
  endtask

  // One stream at line steps of 1 to 8 over words that all lie in one bank, or in runs of four
  // consecutive words of one bank. The bank port cannot serve these at the line rate, so they
  // stand apart from the sign-off runs (+test=md_rate +one_bank).
  task automatic test_md_rate_one_bank();
    int steps [4] = '{1, 2, 4, 8};
    int one_bank [256];
    int runs_of_four [256];
    int rate;
    int worst;

    worst = 1000;
    foreach (one_bank[s]) begin
      one_bank[s] = data_bank(s, 0);
      runs_of_four[s] = data_bank(s, 0) ^ ((s >> 2) & 3);
    end
    foreach (steps[s]) begin
      mixed_rate_case($sformatf("md_rate_one_bank_step_%0d", steps[s]), steps[s], one_bank, 3000, rate);
      if (rate < worst) worst = rate;
      mixed_rate_case($sformatf("md_rate_runs_of_four_step_%0d", steps[s]), steps[s], runs_of_four, 3000, rate);
      if (rate < worst) worst = rate;
    end
    $display("FIGURE md_rate_one_bank_lines_per_kcycle %0d", worst);
  endtask

  task automatic test_md_rate();
    // region pairs of the two sequential streams, as first line addresses
    logic [40:0] pairs [2][2] = '{'{41'h2_1F00, 41'h2_3000}, '{41'h3_4000, 41'h3_6A00}};
    int steps [3] = '{2, 4, 8};
    localparam int PAIR_WINDOW = 8000;
    localparam int WINDOW = 3000;
    localparam int INTERLEAVED_WINDOW = 4000;
    int stream_counts [4] = '{3, 4, 6, 8};
    int layouts;
    bit [31:0] layout_state;
    bit [35:0] meet_eight[$];
    bit [35:0] meet_seven[$];
    bit [35:0] no_fillers[$];
    bit [35:0] words[$];
    logic [40:0] stream[$];
    int scattered [256];
    int paired [256];
    int unsigned product;
    bit [35:0] word_x;
    bit [35:0] word_y;
    logic [40:0] base;
    int rate;
    int worst;

    reg_expect(REG_CTRL, CTRL_RESET, "CTRL");
    foreach (rate_lines[i]) rate_lines[i] = one_beat_line();
    md_memory.latency_min = 1;
    md_memory.latency_max = 2;
    worst = 1000;
    if ($test$plusargs("one_bank")) begin
      test_md_rate_one_bank();
      final_checks();
      return;
    end

    // Both words stand in way 0 of a set that hashes to bank 0
    progress("words in sets 0 and 5 alternating");
    word_x = {28'h21, 8'h00};
    word_y = {28'h35, 8'h05};
    words = '{word_x, word_y};
    stream.delete();
    for (int n = 0; n < WINDOW + 1024; n++) stream.push_back({(n % 2 == 0) ? word_x : word_y, 5'(n / 2)});
    rate_case("md_rate_alternating", no_fillers, words, stream, WINDOW, 1'b1, rate);
    if (rate < worst) worst = rate;

    progress("two sequential streams");
    foreach (pairs[p]) begin
      words.delete();
      stream.delete();
      for (int port = 0; port < 2; port++) begin
        for (int j = 0; j < 64; j++) words.push_back(36'(pairs[p][port] >> 5) + 36'(j));
      end
      for (int n = 0; n < PAIR_WINDOW + 1024; n++) stream.push_back(pairs[p][n % 2] + 41'((n / 2) % 2048));
      progress($sformatf("streams from lines %h and %h", pairs[p][0], pairs[p][1]));
      rate_case($sformatf("md_rate_streams_%0d", p), no_fillers, words, stream, PAIR_WINDOW, 1'b1, rate);
      if (rate < worst) worst = rate;
    end

    progress("one stream at line steps of 2, 4 and 8");
    base = 41'h8_0000;
    foreach (steps[s]) begin
      words.delete();
      stream.delete();
      for (int j = 0; j < 512 * steps[s] / 32; j++) words.push_back(36'(base >> 5) + 36'(j));
      for (int n = 0; n < WINDOW + 1024; n++) stream.push_back(base + 41'((n % 512) * steps[s]));
      rate_case($sformatf("md_rate_step_%0d", steps[s]), no_fillers, words, stream, WINDOW, 1'b0, rate);
      if (rate < worst) worst = rate;
    end

    progress("random lines of 128 words");
    base = 41'h9_0000;
    words.delete();
    stream.delete();
    for (int j = 0; j < 128; j++) words.push_back(36'(base >> 5) + 36'(j));
    for (int n = 0; n < WINDOW + 1024; n++) stream.push_back(base + 41'($urandom_range(4095, 0)));
    rate_case("md_rate_random", no_fillers, words, stream, WINDOW, 1'b0, rate);
    if (rate < worst) worst = rate;

    // Take the way of each set from the top bits of a Fibonacci hash of the set. The paired layout
    // puts sets 2j and 2j + 1 in bank j mod 4, so every second word change stays in one bank.
    foreach (scattered[s]) begin
      product = 32'(s) * 32'h9E37_79B1;
      scattered[s] = int'(product[31:30]);
      paired[s] = ((s >> 1) & 3) ^ data_bank(s, 0);
    end

    progress("one stream at line steps of 2, 4 and 8 over words in mixed ways");
    foreach (steps[s]) begin
      mixed_rate_case($sformatf("md_rate_step_%0d_mixed", steps[s]), steps[s], scattered, WINDOW, rate);
      if (rate < worst) worst = rate;
      mixed_rate_case($sformatf("md_rate_step_%0d_paired", steps[s]), steps[s], paired, WINDOW, rate);
      if (rate < worst) worst = rate;
    end

    // Several sequential streams at regions drawn at random, taken in turn
    progress("3, 4, 6 and 8 interleaved sequential streams");
    if (!$value$plusargs("layouts=%d", layouts)) layouts = 3;
    if (!$value$plusargs("layout_seed=%d", layout_state)) layout_state = 32'h2545_F491;
    for (int layout = 0; layout < layouts; layout++) begin
      foreach (stream_counts[c]) begin
        bit [35:0] firsts[$];
        draw_regions(stream_counts[c], layout_state, firsts);
        interleaved_rate_case($sformatf("md_rate_interleaved_%0d_layout_%0d", stream_counts[c], layout),
                              stream_counts[c], firsts, INTERLEAVED_WINDOW, rate);
        if (rate < worst) worst = rate;
      end
    end

    // Two drawn layouts kept by their first words: the current words of all eight streams lie in
    // one bank at word 10 of the first, and those of seven at word 5 of the second
    meet_eight = '{36'h9_7748_C8A6, 36'h4_2273_11C9, 36'hD_2C21_B779, 36'h3_FBF1_80DB,
                   36'h7_D699_B96C, 36'hD_1A8B_3067, 36'hF_FCD9_4E68, 36'h7_B50A_2AB8};
    meet_seven = '{36'h6_E2F9_29A9, 36'hF_841F_711C, 36'h9_2990_3053, 36'hB_60B9_8157,
                   36'hE_61B0_3643, 36'hA_9DBD_9E12, 36'h6_727E_9504, 36'hA_0E34_8AB8};
    interleaved_rate_case("md_rate_interleaved_8_eight_in_one_bank", 8, meet_eight, INTERLEAVED_WINDOW, rate);
    if (rate < worst) worst = rate;
    interleaved_rate_case("md_rate_interleaved_8_seven_in_one_bank", 8, meet_seven, INTERLEAVED_WINDOW, rate);
    if (rate < worst) worst = rate;

    $display("FIGURE md_rate_lines_per_kcycle %0d", worst);
    final_checks();
  endtask

  // Write to a core register with hresetn cutting into its data phase. The write starts gap hclk
  // cycles after the previous access ended, while that access's handshake may still be returning
  // to idle, and hresetn falls after the delay-th edge of the data phase, edge 0 ending the address
  // phase. The master drives reset_value on HWDATA during its reset.
  task automatic cut_write(logic [11:0] address, logic [31:0] wdata, logic [31:0] reset_value, int gap, int delay,
                           int width, output bit abandoned);
    logic [31:0] rdata;
    bit error;
    int waits;
    if (gap > 0) begin
      repeat (gap) @(posedge hclk);
      #0.1;
    end
    ahb.reset_wdata = reset_value;
    ahb_pulse_delay = delay;
    ahb_pulse_width = width;
    ahb_pulse_offset = 0.2;
    ahb_pulse_request = 1'b1;
    ahb.transfer(1'b1, address, 3'd2, wdata, rdata, error, waits, abandoned);
    if (!abandoned && error) fail($sformatf("write of %h to %h got ERROR before hresetn", wdata, address));
    wait (!ahb_pulse_request);
    ahb_pulse_offset = 0.1;
  endtask

  // Access in the first cycle after hresetn rises
  task automatic first_read(logic [11:0] address, output logic [31:0] value);
    bit error;
    int waits;
    bit abandoned;
    ahb.transfer(1'b0, address, 3'd2, '0, value, error, waits, abandoned);
    if (error || abandoned) fail($sformatf("read of %h in the first cycle after hresetn failed", address));
    if (waits > 12) fail($sformatf("read of %h after hresetn had %0d wait states", address, waits));
  endtask

  function automatic string cut_text(int gap, int delay, int width);
    return $sformatf("cut by a %0d-cycle hresetn after edge %0d, %0d cycles after the previous access", width, delay,
                     gap);
  endfunction

  // Dirty every word of the list with one line each
  task automatic dirty_words(bit [35:0] words[$]);
    foreach (words[j]) send(j % 2, {words[j], 5'($urandom())}, one_beat_line());
    wait_quiet();
  endtask

  task automatic test_ahb_cut();
    localparam int GAPS = 8;
    localparam int CMD_GAPS = 4;
    localparam int DELAYS = 12;
    logic [31:0] value;
    logic [31:0] again;
    logic [31:0] reset_value;
    bit abandoned;
    bit [35:0] words[$];
    logic [40:0] probe_addr;
    line_t probe_line;
    result_t probe_result;
    int unsigned reads_before;
    int cases;
    int cut;
    int took_effect;
    int bad;
    int width;
    bit flushed;
    bit invalidated;

    ahb.reset_wdata_on = 1'b1;

    // CTRL write of F0 over F1, with 10 or 0 on HWDATA during the reset
    progress("CTRL writes cut by hresetn");
    cases = 0;
    cut = 0;
    took_effect = 0;
    bad = 0;
    for (int w = 1; w <= 3; w++) begin
      for (int gap = 0; gap < GAPS; gap++) begin
        for (int delay = 0; delay < DELAYS; delay++) begin
          reset_value = (cases % 2 == 0) ? 32'h10 : 32'h0;
          reg_expect(REG_CTRL, CTRL_RESET, "CTRL before a cut write");
          cut_write(REG_CTRL, 32'hF0, reset_value, gap, delay, w, abandoned);
          first_read(REG_CTRL, value);
          repeat (10) @(posedge hclk);
          reg_read(REG_CTRL, again);
          if (value !== 32'hF0 && value !== CTRL_RESET) begin
            if (bad == 0) begin
              fail($sformatf("CTRL reads %h after a write of F0 over F1 %s, with HWDATA %h during the reset, %s",
                             value, cut_text(gap, delay, w), reset_value, "expected F0 or F1"));
            end
            bad++;
          end else if (!abandoned && value !== 32'hF0) begin
            fail($sformatf("CTRL reads %h after a write of F0 that completed before hresetn", value));
          end
          if (again !== value) begin
            fail($sformatf("CTRL reads %h in the first cycle after hresetn and %h later, write of F0 %s", value,
                           again, cut_text(gap, delay, w)));
          end
          if (abandoned) cut++;
          if (again === 32'hF0) took_effect++;
          cases++;
          if (again !== CTRL_RESET) reg_write(REG_CTRL, CTRL_RESET);
        end
      end
    end
    ctrl_value = CTRL_RESET;
    progress($sformatf("%0d CTRL writes, %0d cut by hresetn, %0d took effect, %0d left another value", cases, cut,
                       took_effect, bad));
    if (bad != 0) fail($sformatf("%0d of %0d CTRL writes cut by hresetn left a value other than F0 or F1", bad, cases));
    if (cut == 0 || cut == cases) fail("CTRL cut sweep did not meet both completed and abandoned writes");

    // STATUS write of 200 with 100 on HWDATA during the reset, both error bits set
    progress("STATUS writes cut by hresetn");
    cases = 0;
    cut = 0;
    took_effect = 0;
    bad = 0;
    for (int gap = 0; gap < GAPS; gap++) begin
      for (int delay = 0; delay < DELAYS; delay++) begin
        width = 1 + (gap + delay) % 3;
        if (!scoreboard.l2_error[0]) send(0, 41'hF000 + 41'(cases), one_beat_line(), -1, -1, 1);
        if (!scoreboard.l2_error[1]) send(1, 41'hF800 + 41'(cases), one_beat_line(), -1, -1, 2);
        wait_quiet();
        reg_expect(REG_STATUS, 32'h300, "STATUS before a cut write");
        cut_write(REG_STATUS, 32'h200, 32'h100, gap, delay, width, abandoned);
        first_read(REG_STATUS, value);
        repeat (10) @(posedge hclk);
        reg_read(REG_STATUS, again);
        if (value !== 32'h300 && value !== 32'h100) begin
          if (bad == 0) begin
            fail($sformatf("STATUS reads %h after a write of 200 %s, with HWDATA 100 during the reset, %s", value,
                           cut_text(gap, delay, width), "expected 300 or 100"));
          end
          bad++;
        end else if (!abandoned && value !== 32'h100) begin
          fail($sformatf("STATUS reads %h after a write of 200 that completed before hresetn", value));
        end
        if (again !== value) begin
          fail($sformatf("STATUS reads %h in the first cycle after hresetn and %h later, write of 200 %s", value,
                         again, cut_text(gap, delay, width)));
        end
        if (abandoned) cut++;
        if (!again[9]) took_effect++;
        cases++;

        // follow the error bits as they now stand
        scoreboard.l2_error[0] = again[8];
        scoreboard.l2_error[1] = again[9];
      end
    end
    progress($sformatf("%0d STATUS writes, %0d cut by hresetn, %0d took effect, %0d cleared L2A_ERR or read wrong",
                       cases, cut, took_effect, bad));
    if (bad != 0) fail($sformatf("%0d of %0d STATUS writes of 200 cut by hresetn cleared L2A_ERR or read wrong", bad,
                                 cases));
    if (cut == 0 || cut == cases) fail("STATUS cut sweep did not meet both completed and abandoned writes");
    reg_write(REG_STATUS, 32'h300);
    scoreboard.l2_error[0] = 1'b0;
    scoreboard.l2_error[1] = 1'b0;

    // CMD write of FLUSH with INVALIDATE on HWDATA during the reset, 64 dirty words, the metadata
    // port stalled so that a flush shows as a write-back waiting on it
    progress("CMD writes cut by hresetn");
    md_command(1'b0, 1'b1);
    words.delete();
    for (int j = 0; j < 64; j++) words.push_back({28'h7A, 8'(4 * j)});
    dirty_words(words);
    cases = 0;
    cut = 0;
    took_effect = 0;
    bad = 0;
    for (int gap = 0; gap < CMD_GAPS; gap++) begin
      for (int delay = 0; delay < DELAYS; delay++) begin
        width = 1 + (gap + delay) % 3;
        flushed = 1'b0;
        invalidated = 1'b0;
        md_memory.force_low = 1'b1;
        cycles(2);
        reg_expect(REG_STATUS, 32'h0, "STATUS before a cut CMD write");
        cut_write(REG_CMD, 32'h1, 32'h2, gap, delay, width, abandoned);
        first_read(REG_STATUS, value);
        if ((value & ~32'h2) != 0) begin
          fail($sformatf("STATUS reads %h after a CMD write of FLUSH %s", value, cut_text(gap, delay, width)));
        end

        // a flush presents its first write-back within the scan of the first sets
        for (int i = 0; i < 300 && !md_req_valid; i++) @(posedge core_clk);
        #0.2;
        if (md_req_valid) begin
          if (!md_req_write) begin
            fail($sformatf("metadata read presented after a CMD write of FLUSH %s", cut_text(gap, delay, width)));
          end
          scoreboard.model.flush();
          md_memory.force_low = 1'b0;
          wait_status_clear(32'h2);
          wait_quiet();
          flushed = 1'b1;
          took_effect++;
        end else begin
          reg_read(REG_STATUS, value);
          if (value[1]) begin
            fail($sformatf("CMD_BUSY set without a write-back after a CMD write of FLUSH %s",
                           cut_text(gap, delay, width)));
          end
          md_memory.force_low = 1'b0;
          if (!abandoned) fail("CMD write of FLUSH completed before hresetn, and no write-back followed");
        end
        if (abandoned) cut++;
        cases++;

        // Probe one word with the model loose, so that a miss reads as this case's fault alone
        probe_addr = {words[cases % 64], 5'($urandom())};
        probe_line = one_beat_line();
        probe_result = compress_line(probe_line, 1'b1);
        reads_before = md_memory.reads;
        scoreboard.model.loose = 1'b1;
        send(cases % 2, probe_addr, probe_line);
        wait_quiet();
        scoreboard.model.loose = 1'b0;
        if (md_memory.reads == reads_before) begin
          // replay the hit in the exact model, counting the update once
          scoreboard.model.update(probe_addr, probe_result.size);
          scoreboard.model.updates--;
        end else begin
          if (bad == 0) begin
            fail($sformatf("word %h missed after a CMD write of FLUSH %s, with HWDATA 2 during the reset, %s",
                           probe_addr[40:5], cut_text(gap, delay, width), "so the dirty words were invalidated"));
          end
          invalidated = 1'b1;
          bad++;

          // empty the cache on both sides and take the counters as they stand
          scoreboard.model.loose = 1'b1;
          md_command(1'b0, 1'b1);
          scoreboard.model.loose = 1'b0;
          scoreboard.model.invalidate();
          scoreboard.model.shadow = md_image;
          scoreboard.model.logical = md_image;
          reg_read(REG_MD_HITS, value);
          scoreboard.model.hits = value;
          reg_read(REG_MD_MISSES, value);
          scoreboard.model.misses = value;
          reg_read(REG_MD_WBACKS, value);
          scoreboard.model.write_backs = value;
        end

        // dirty every word again
        if (flushed || invalidated) dirty_words(words);
      end
    end
    progress($sformatf("%0d CMD writes, %0d cut by hresetn, %0d flushed, %0d invalidated", cases, cut, took_effect,
                       bad));
    if (bad != 0) fail($sformatf("%0d of %0d CMD writes of FLUSH cut by hresetn invalidated the cache", bad, cases));
    if (cut == 0 || cut == cases) fail("CMD cut sweep did not meet both completed and abandoned writes");
    ahb.reset_wdata_on = 1'b0;
    final_checks();
  endtask

  // ---------------------------------------------------------------- main

  task automatic finish_run();
    if (port_a.busy() || port_b.busy()) fail("L2 lines left in the drivers");
    if (scoreboard.order.size() != 0) fail($sformatf("%0d lines never left the block", scoreboard.order.size()));
    if (scoreboard.model.expected.size() != 0) begin
      fail($sformatf("%0d metadata requests never issued", scoreboard.model.expected.size()));
    end
    progress($sformatf("%0d lines accepted, %0d sent, %0d raw, %0d metadata requests, %0d core cycles",
                       scoreboard.lines_accepted, scoreboard.lines_sent, scoreboard.raw_sent, scoreboard.md_requests,
                       scoreboard.edge_count));
    if (bench_log::errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL with %0d errors", bench_log::errors);
    $finish;
  endtask

  initial begin : watchdog
    #2_000_000.0;
    fail("watchdog: run did not finish in 2 ms of simulated time");
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // Start the selected run after reset. Each run has its own process,
  // which keeps the generated C++ functions small enough to compile quickly.
  int selected = -1;
  string runs [12] = '{"workload", "latency", "sizes", "order", "metadata", "backpressure", "core_reset",
                       "ahb_reset", "registers", "random", "md_rate", "ahb_cut"};

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    progress($sformatf("seed %0d, core_clk period %0.3f ns", seed, period_ns));
    check_cases();
    power_on_reset();
    foreach (runs[i]) begin
      if (runs[i] == test_name) selected = i;
    end
    if (selected < 0) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
  end

  initial begin
    wait (selected == 0);
    test_workload();
    finish_run();
  end

  initial begin
    wait (selected == 1);
    test_latency();
    finish_run();
  end

  initial begin
    wait (selected == 2);
    test_sizes();
    finish_run();
  end

  initial begin
    wait (selected == 3);
    test_order();
    finish_run();
  end

  initial begin
    wait (selected == 4);
    test_metadata();
    finish_run();
  end

  initial begin
    wait (selected == 5);
    test_backpressure();
    finish_run();
  end

  initial begin
    wait (selected == 6);
    test_core_reset();
    finish_run();
  end

  initial begin
    wait (selected == 7);
    test_ahb_reset();
    finish_run();
  end

  initial begin
    wait (selected == 8);
    test_registers();
    finish_run();
  end

  initial begin
    wait (selected == 9);
    test_random();
    finish_run();
  end

  initial begin
    wait (selected == 10);
    test_md_rate();
    finish_run();
  end

  initial begin
    wait (selected == 11);
    test_ahb_cut();
    finish_run();
  end

endmodule
