// Anser-CMP testbench package

`timescale 1ns/1ps

package anser_tb_pkg;

  typedef logic [1023:0] line_t;

  typedef struct packed {
    logic [1023:0] data;
    logic [7:0]    fab_bytes;
    logic [1:0]    size;
    logic          raw;
    logic [7:0]    packed_size;
    logic [31:0]   group_sizes;
  } result_t;

  typedef struct packed {
    logic        write;
    logic [35:0] addr;
    logic [63:0] data;
  } md_request_t;

  localparam logic [31:0] ID_VALUE = 32'h414E5301;
  localparam logic [31:0] CTRL_RESET = 32'h0000_00F1;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_HSTAT = 12'h004;
  localparam logic [11:0] REG_CTRL = 12'h010;
  localparam logic [11:0] REG_STATUS = 12'h014;
  localparam logic [11:0] REG_CMD = 12'h018;
  localparam logic [11:0] REG_LINES = 12'h020;
  localparam logic [11:0] REG_RAW_LINES = 12'h024;
  localparam logic [11:0] REG_MD_HITS = 12'h028;
  localparam logic [11:0] REG_MD_MISSES = 12'h02C;
  localparam logic [11:0] REG_MD_WBACKS = 12'h030;

  // metadata memory behind the md port, written by the memory model
  bit [63:0] md_image [bit [35:0]];

  // Error log in a class, so that Verilator keeps one copy of the code
  class bench_log;
    static int unsigned errors = 0;

    static function void error(string message);
      errors++;
      $display("ERROR %0.3f ns: %s", $realtime, message);
      if (errors >= 20) begin
        $display("BENCH FAIL after %0d errors", errors);
        $finish;
      end
    endfunction
  endclass

  function automatic void fail(string message);
    bench_log::error(message);
  endfunction

  function automatic int leading_zero_bytes(logic [31:0] value);
    /* verilator no_inline_task */
    if (value[31:24] != 0) return 0;
    if (value[23:16] != 0) return 1;
    if (value[15:8] != 0) return 2;
    if (value[7:0] != 0) return 3;
    return 4;
  endfunction

  // Pack a line and pick its fabric form
  function automatic result_t compress_line(line_t line, bit compress_en);
    /* verilator no_inline_task */
    result_t result;
    logic [1119:0] packed_bytes;
    logic [31:0] word;
    logic [31:0] previous;
    logic [31:0] before_previous;
    logic [31:0] last_value;
    logic [31:0] stride;
    logic [31:0] chosen;
    logic [23:0] header;
    int chooser;
    int last_value_zeros;
    int stride_zeros;
    int code;
    int position;
    int group_start;

    packed_bytes = '0;
    previous = '0;
    before_previous = '0;
    chooser = 1;
    position = 0;
    result = '0;

    for (int group = 0; group < 4; group++) begin
      group_start = position;
      position += 3;
      header = '0;
      for (int k = 0; k < 8; k++) begin
        word = line[32*(8*group+k) +: 32];
        last_value = word ^ previous;
        stride = word ^ (32'(2 * previous) - before_previous);
        last_value_zeros = leading_zero_bytes(last_value);
        stride_zeros = leading_zero_bytes(stride);
        if (chooser >= 2) begin
          chosen = stride;
          code = stride_zeros;
        end else begin
          chosen = last_value;
          code = last_value_zeros;
        end
        header[3*k +: 3] = 3'(code);
        for (int b = 0; b < 4 - code; b++) begin
          packed_bytes[8*position +: 8] = chosen[8*b +: 8];
          position++;
        end

        // step the chooser
        if (stride_zeros > last_value_zeros && chooser < 3) chooser++;
        else if (stride_zeros < last_value_zeros && chooser > 0) chooser--;
        before_previous = previous;
        previous = word;
      end
      packed_bytes[8*group_start +: 24] = header;
      result.group_sizes[8*group +: 8] = 8'(position - group_start);
    end

    result.packed_size = 8'(position);
    if (compress_en && position <= 96) begin
      result.data = packed_bytes[1023:0];
      result.fab_bytes = 8'(position);
      result.size = (position <= 32) ? 2'd0 : (position <= 64) ? 2'd1 : 2'd2;
      result.raw = 1'b0;
    end else begin
      result.data = line;
      result.fab_bytes = 8'd128;
      result.size = 2'd3;
      result.raw = 1'b1;
    end
    return result;
  endfunction

  // Initial metadata memory contents (splitmix64 of the word address)
  function automatic logic [63:0] md_hash(logic [35:0] addr);
    /* verilator no_inline_task */
    logic [63:0] value;
    value = {28'd0, addr} + 64'h9E3779B97F4A7C15;
    value = (value ^ (value >> 30)) * 64'hBF58476D1CE4E5B9;
    value = (value ^ (value >> 27)) * 64'h94D049BB133111EB;
    return value ^ (value >> 31);
  endfunction

  // Line whose last-value residual of word i keeps counts[i] bytes
  function automatic line_t line_from_counts(int counts[32]);
    /* verilator no_inline_task */
    line_t line;
    logic [31:0] word;
    logic [31:0] delta;
    word = '0;
    for (int i = 0; i < 32; i++) begin
      delta = $urandom();
      if (counts[i] == 0) begin
        delta = '0;
      end else begin
        if (counts[i] < 4) delta = delta & ((32'd1 << (8 * counts[i])) - 1);
        delta[8*counts[i]-1 -: 8] = 8'($urandom_range(255, 1));
      end
      word = word ^ delta;
      line[32*i +: 32] = word;
    end
    return line;
  endfunction

  function automatic void spread_bytes(int total, int first, int slots, ref int counts[32]);
    /* verilator no_inline_task */
    int left;
    int index;
    for (int i = first; i < first + slots; i++) counts[i] = 0;
    left = total;
    while (left > 0) begin
      index = first + int'($urandom_range(slots - 1, 0));
      if (counts[index] < 4) begin
        counts[index]++;
        left--;
      end
    end
  endfunction

  // Line packing to exactly the given size (12 to 140), nearest on failure
  function automatic line_t sized_line(int size);
    /* verilator no_inline_task */
    int counts[32];
    line_t line;
    line_t best;
    int best_error;
    int error;
    result_t result;
    best_error = 1000;
    best = '0;
    for (int attempt = 0; attempt < 400; attempt++) begin
      spread_bytes(size - 12, 0, 32, counts);
      line = line_from_counts(counts);
      result = compress_line(line, 1'b1);
      error = int'(result.packed_size) - size;
      if (error < 0) error = -error;
      if (error == 0) return line;
      if (error < best_error) begin
        best_error = error;
        best = line;
      end
    end
    return best;
  endfunction

  // Line whose four groups pack to the given sizes, or 0 on failure
  function automatic line_t grouped_line(int group_sizes[4], output bit found);
    /* verilator no_inline_task */
    int counts[32];
    line_t line;
    result_t result;
    logic [31:0] wanted;
    for (int g = 0; g < 4; g++) wanted[8*g +: 8] = 8'(group_sizes[g]);
    found = 1'b0;
    for (int attempt = 0; attempt < 400; attempt++) begin
      for (int g = 0; g < 4; g++) spread_bytes(group_sizes[g] - 3, 8 * g, 8, counts);
      line = line_from_counts(counts);
      result = compress_line(line, 1'b1);
      if (result.group_sizes == wanted) begin
        found = 1'b1;
        return line;
      end
    end
    return '0;
  endfunction

  // Line of a wanted size code
  function automatic line_t line_with_code(int code);
    /* verilator no_inline_task */
    case (code)
      0: return sized_line(int'($urandom_range(32, 12)));
      1: return sized_line(int'($urandom_range(64, 33)));
      2: return sized_line(int'($urandom_range(96, 65)));
      default: return {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(),
                       $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(),
                       $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(),
                       $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
    endcase
  endfunction

  // Smooth FP32-like line that packs to 64 bytes or less
  function automatic line_t small_line();
    /* verilator no_inline_task */
    line_t line;
    logic [31:0] base;
    logic [31:0] step;
    int kind;
    kind = int'($urandom_range(3, 0));
    base = {2'b01, 30'($urandom())};
    step = 32'($urandom_range(64, 0));
    for (int i = 0; i < 32; i++) begin
      case (kind)
        0: line[32*i +: 32] = base;
        1: line[32*i +: 32] = base + step * 32'(i);
        2: line[32*i +: 32] = base ^ 32'($urandom_range(255, 0));
        default: line[32*i +: 32] = base + 32'($urandom_range(1023, 0));
      endcase
    end
    return line;
  endfunction

  // Metadata cache model: 256 sets of four ways, pseudo-LRU, write-back
  class md_cache_model;
    bit [27:0] tags [256][4];
    bit valid [256][4];
    bit dirty [256][4];
    bit [63:0] words [256][4];
    bit [2:0] tree [256];

    // memory image as it stands after the expected requests
    bit [63:0] shadow [bit [35:0]];

    // memory image as it must stand after a flush
    bit [63:0] logical [bit [35:0]];

    md_request_t expected[$];
    int unsigned hits;
    int unsigned misses;
    int unsigned write_backs;
    int unsigned updates;
    bit loose;

    function new();
      clear();
    endfunction

    function void clear();
      for (int s = 0; s < 256; s++) begin
        for (int w = 0; w < 4; w++) begin
          valid[s][w] = 1'b0;
          dirty[s][w] = 1'b0;
          tags[s][w] = '0;
          words[s][w] = '0;
        end
        tree[s] = '0;
      end
      expected.delete();
      hits = 0;
      misses = 0;
      write_backs = 0;
      updates = 0;
      loose = 1'b0;
    endfunction

    function bit [63:0] memory_word(bit [35:0] addr);
      if (shadow.exists(addr)) return shadow[addr];
      return md_hash(addr);
    endfunction

    function bit [63:0] logical_word(bit [35:0] addr);
      if (logical.exists(addr)) return logical[addr];
      return md_hash(addr);
    endfunction

    function void touch(int set_index, int way);
      if (way < 2) begin
        tree[set_index][0] = 1'b1;
        tree[set_index][1] = (way == 0);
      end else begin
        tree[set_index][0] = 1'b0;
        tree[set_index][2] = (way == 2);
      end
    endfunction

    function int victim(int set_index);
      for (int w = 0; w < 4; w++) begin
        if (!valid[set_index][w]) return w;
      end
      if (tree[set_index][0]) return tree[set_index][2] ? 3 : 2;
      return tree[set_index][1] ? 1 : 0;
    endfunction

    function void write_back(int set_index, int way);
      md_request_t request;
      request.write = 1'b1;
      request.addr = {tags[set_index][way], 8'(set_index)};
      request.data = words[set_index][way];
      expected.push_back(request);
      shadow[request.addr] = request.data;
      write_backs++;
      dirty[set_index][way] = 1'b0;
    endfunction

    function void update(bit [40:0] line_addr, bit [1:0] code);
      bit [35:0] word_addr;
      bit [63:0] value;
      md_request_t request;
      int set_index;
      int way;
      int shift;

      word_addr = line_addr[40:5];
      shift = 2 * int'(line_addr[4:0]);
      set_index = int'(word_addr[7:0]);
      value = logical_word(word_addr);
      value[shift +: 2] = code;
      logical[word_addr] = value;
      updates++;
      if (loose) return;

      // look up the word
      way = -1;
      for (int w = 0; w < 4; w++) begin
        if (valid[set_index][w] && tags[set_index][w] == word_addr[35:8]) way = w;
      end

      // allocate on a miss
      if (way < 0) begin
        misses++;
        way = victim(set_index);
        if (valid[set_index][way] && dirty[set_index][way]) write_back(set_index, way);
        request.write = 1'b0;
        request.addr = word_addr;
        request.data = '0;
        expected.push_back(request);
        valid[set_index][way] = 1'b1;
        tags[set_index][way] = word_addr[35:8];
        words[set_index][way] = memory_word(word_addr);
      end else begin
        hits++;
      end

      touch(set_index, way);
      words[set_index][way][shift +: 2] = code;
      dirty[set_index][way] = 1'b1;
    endfunction

    function void flush();
      if (loose) return;
      for (int s = 0; s < 256; s++) begin
        for (int w = 0; w < 4; w++) begin
          if (valid[s][w] && dirty[s][w]) write_back(s, w);
        end
      end
    endfunction

    // Dirty codes are lost, so the expected image falls back to memory.
    function void invalidate();
      for (int s = 0; s < 256; s++) begin
        for (int w = 0; w < 4; w++) begin
          valid[s][w] = 1'b0;
          dirty[s][w] = 1'b0;
        end
      end
      if (!loose) logical = shadow;
    endfunction
  endclass

endpackage
