// L2 write-back port driver

`timescale 1ns/1ps

module anser_l2_driver
  import anser_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ready,
  output logic         valid,
  output logic         last,
  output logic [40:0]  addr,
  output logic [511:0] data
);

  typedef struct {
    logic [40:0] addr;
    line_t       data;
    int          gap_before;
    int          gap_between;
    int          bad_last;
  } item_t;

  item_t items[$];

  // random idle cycles, in percent of lines or beats, up to max_gap each
  int line_gap_percent = 0;
  int beat_gap_percent = 0;
  int max_gap = 4;

  // bad_last 1 marks the first beat last, 2 leaves the second beat unmarked

  // hold keeps valid low so that two drivers can start in one cycle
  bit hold = 1'b0;

  bit second_beat = 1'b0;
  bit head_started = 1'b0;
  int idle = 0;
  int unsigned lines_sent = 0;
  int unsigned lines_dropped = 0;

  function automatic int random_gap(int percent);
    if (percent > 0 && int'($urandom_range(99, 0)) < percent) return int'($urandom_range(max_gap, 1));
    return 0;
  endfunction

  function automatic void push(logic [40:0] line_addr, line_t line, int gap_before = -1, int gap_between = -1,
                               int bad_last = 0);
    item_t item;
    item.addr = line_addr;
    item.data = line;
    item.gap_before = (gap_before < 0) ? random_gap(line_gap_percent) : gap_before;
    item.gap_between = (gap_between < 0) ? random_gap(beat_gap_percent) : gap_between;
    item.bad_last = bad_last;
    items.push_back(item);
  endfunction

  function automatic bit busy();
    return items.size() != 0;
  endfunction

  // Drop every queued line, as a sender does in its own reset
  function automatic void flush_queue();
    items.delete();
    second_beat = 1'b0;
    head_started = 1'b0;
    idle = 0;
  endfunction

  initial begin
    valid = 1'b0;
    last = 1'b0;
    addr = '0;
    data = '0;
    forever begin
      @(posedge clk);

      // take the handshake of this edge
      if (!rst_n) begin
        if (second_beat) begin
          void'(items.pop_front());
          lines_dropped++;
          second_beat = 1'b0;
          head_started = 1'b0;
        end
      end else if (valid && ready) begin
        if (!second_beat) begin
          second_beat = 1'b1;
          idle = items[0].gap_between;
        end else begin
          void'(items.pop_front());
          lines_sent++;
          second_beat = 1'b0;
          head_started = 1'b0;
        end
      end else if (!valid && idle > 0) begin
        idle--;
      end

      #0.1;

      // present the next beat
      if (items.size() != 0 && !second_beat && !head_started) begin
        head_started = 1'b1;
        idle = items[0].gap_before;
      end
      if (items.size() != 0 && idle == 0 && !(hold && !second_beat)) begin
        valid = 1'b1;
        last = second_beat ? (items[0].bad_last != 2) : (items[0].bad_last == 1);
        addr = second_beat ? ~items[0].addr : items[0].addr;
        data = second_beat ? items[0].data[1023:512] : items[0].data[511:0];
      end else begin
        valid = 1'b0;
        last = $urandom_range(1, 0) == 1;
        addr = {9'($urandom()), $urandom()};
        data = {16{$urandom()}};
      end
    end
  end

endmodule
