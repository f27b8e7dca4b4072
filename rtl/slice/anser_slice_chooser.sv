// Slice chooser

module anser_slice_chooser
  import anser_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          core_rst_n,

  // composition stage
  input  logic                          predict_valid,
  input  logic [SLICE_WORDS-1:0][2:0]   kept_last,
  input  logic [SLICE_WORDS-1:0][2:0]   kept_stride,

  // selection stage
  input  logic                          align_valid,
  input  logic                          align_last,
  output logic [SLICE_WORDS-1:0]        use_stride
);

  localparam int LEVELS = $clog2(SLICE_WORDS);

  // A map holds the counter value that each of the four start values leads to.
  localparam logic [7:0] MAP_UP = {2'd3, 2'd3, 2'd2, 2'd1};
  localparam logic [7:0] MAP_DOWN = {2'd2, 2'd1, 2'd0, 2'd0};
  localparam logic [7:0] MAP_STAY = {2'd3, 2'd2, 2'd1, 2'd0};

  function automatic logic [7:0] compose(input logic [7:0] later, input logic [7:0] earlier);
    for (int s = 0; s < 4; s++) begin
      compose[2*s +: 2] = later[2*earlier[2*s +: 2] +: 2];
    end
  endfunction

  // Find each word's step
  logic [SLICE_WORDS-1:0][7:0] step;

  for (genvar i = 0; i < SLICE_WORDS; i++) begin : g_step
    assign step[i] = (kept_stride[i] < kept_last[i]) ? MAP_UP : (kept_stride[i] > kept_last[i]) ? MAP_DOWN : MAP_STAY;
  end

  // Compose the steps by prefix tree
  // Entry i maps the counter value at the start of the beat to the value after word i.
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    logic [SLICE_WORDS-1:0][7:0] map;

    if (level == 0) begin : g_leaf
      assign map = step;
    end else begin : g_tree
      for (genvar i = 0; i < SLICE_WORDS; i++) begin : g_node
        if (((i >> (level - 1)) & 1) == 1) begin : g_join
          assign map[i] = compose(g_level[level-1].map[i], g_level[level-1].map[((i >> (level - 1)) << (level - 1)) - 1]);
        end else begin : g_pass
          assign map[i] = g_level[level-1].map[i];
        end
      end
    end
  end

  // Register choices and beat map
  logic [SLICE_WORDS-1:0][7:0] beat_prefix;
  logic [SLICE_WORDS-1:1][3:0] choice;
  logic [SLICE_WORDS-1:1][3:0] choice_q;
  logic [7:0]                  beat_map_q;

  assign beat_prefix = g_level[LEVELS].map;

  for (genvar i = 1; i < SLICE_WORDS; i++) begin : g_register
    for (genvar s = 0; s < 4; s++) begin : g_start
      assign choice[i][s] = beat_prefix[i-1][2*s+1];
    end
  end

  always_ff @(posedge core_clk) begin
    if (predict_valid) begin
      choice_q <= choice;
      beat_map_q <= beat_prefix[SLICE_WORDS-1];
    end
  end

  // Close the counter loop
  logic [1:0] state_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      state_q <= 2'd1;
    end else if (align_valid) begin
      state_q <= align_last ? 2'd1 : beat_map_q[2*state_q +: 2];
    end
  end

  assign use_stride[0] = state_q[1];

  for (genvar i = 1; i < SLICE_WORDS; i++) begin : g_choice
    assign use_stride[i] = choice_q[i][state_q];
  end

endmodule
