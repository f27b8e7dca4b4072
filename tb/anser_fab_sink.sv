// Fabric port sink

`timescale 1ns/1ps

module anser_fab_sink
  import anser_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fab_valid,
  input  logic         fab_last,
  input  logic [40:0]  fab_addr,
  input  logic [1:0]   fab_size,
  input  logic [7:0]   fab_bytes,
  input  logic         fab_raw,
  input  logic [511:0] fab_data,
  output logic         fab_ready
);

  // back-pressure: percent of ready cycles, and long low bursts
  int ready_percent = 100;
  int burst_percent = 0;
  int burst_min = 50;
  int burst_max = 300;
  bit force_low = 1'b0;

  // stop after the first beat of a two-beat line until released
  bit stop_mid_line = 1'b0;
  bit mid_line = 1'b0;

  int burst_left = 0;
  bit stalled = 1'b0;
  logic [564:0] held;
  int unsigned stall_cycles = 0;

  initial begin
    fab_ready = 1'b0;
    forever begin
      @(posedge clk);

      // keep outputs stable while stalled
      if (rst_n && stalled) begin
        if (!fab_valid) begin
          fail($sformatf("fab_valid fell while stalled"));
        end else if ({fab_last, fab_addr, fab_size, fab_bytes, fab_raw, fab_data} != held) begin
          fail($sformatf("fabric outputs changed while stalled (addr %h)", fab_addr));
        end
      end
      stalled = rst_n && fab_valid && !fab_ready;
      held = {fab_last, fab_addr, fab_size, fab_bytes, fab_raw, fab_data};
      if (stalled) stall_cycles++;

      // track a line that is half sent
      if (!rst_n) begin
        mid_line = 1'b0;
      end else if (fab_valid && fab_ready) begin
        mid_line = !fab_last;
      end

      #0.1;

      // pick ready for the next cycle
      if (burst_left > 0) begin
        burst_left--;
      end else if (burst_percent > 0 && int'($urandom_range(999, 0)) < burst_percent) begin
        burst_left = int'($urandom_range(burst_max, burst_min));
      end
      fab_ready = !force_low && burst_left == 0 && !(stop_mid_line && mid_line)
                  && int'($urandom_range(99, 0)) < ready_percent;
    end
  end

endmodule
