// Metadata memory model

`timescale 1ns/1ps

module anser_md_memory
  import anser_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        md_req_valid,
  output logic        md_req_ready,
  input  logic        md_req_write,
  input  logic [35:0] md_req_addr,
  input  logic [63:0] md_req_data,
  output logic        md_rsp_valid,
  input  logic        md_rsp_ready,
  output logic [63:0] md_rsp_data
);

  // response latency in cycles after the request, and request back-pressure
  int latency_min = 2;
  int latency_max = 2;
  int ready_percent = 100;
  bit force_low = 1'b0;

  // Hold ready low until after the falling edge of every cycle. Both edges of the ready
  // input are then legal but late, which shows logic that samples it on the wrong edge.
  bit late_ready = 1'b0;

  bit read_pending = 1'b0;
  int countdown = 0;
  logic [63:0] response;
  int unsigned reads = 0;
  int unsigned writes = 0;

  function automatic logic [63:0] read_word(logic [35:0] addr);
    if (md_image.exists(addr)) return md_image[addr];
    return md_hash(addr);
  endfunction

  initial begin
    bit retire;
    md_req_ready = 1'b0;
    md_rsp_valid = 1'b0;
    md_rsp_data = '0;
    forever begin
      @(posedge clk);
      retire = 1'b0;

      // drop everything in flight at a core reset
      if (!rst_n) begin
        read_pending = 1'b0;
        retire = 1'b1;
      end else begin

        // retire the response
        if (md_rsp_valid && md_rsp_ready) begin
          retire = 1'b1;
          read_pending = 1'b0;
        end

        // take a request
        if (md_req_valid && md_req_ready) begin
          if (md_req_write) begin
            md_image[md_req_addr] = md_req_data;
            writes++;
          end else begin
            if (read_pending) fail($sformatf("second metadata read %h while one is outstanding", md_req_addr));
            read_pending = 1'b1;
            response = read_word(md_req_addr);
            countdown = int'($urandom_range(latency_max, latency_min));
            reads++;
          end
        end else if (read_pending && !md_rsp_valid && countdown > 0) begin
          countdown--;
        end
      end

      #0.1;

      // present the response and the next ready
      if (retire) md_rsp_valid = 1'b0;
      if (rst_n && read_pending && !md_rsp_valid && countdown <= 1) begin
        md_rsp_valid = 1'b1;
        md_rsp_data = response;
      end
      if (!md_rsp_valid) md_rsp_data = {$urandom(), $urandom()};
      if (late_ready) begin
        md_req_ready = 1'b0;
        @(negedge clk);
        #0.1;
      end
      md_req_ready = !force_low && int'($urandom_range(99, 0)) < ready_percent;
    end
  end

endmodule
