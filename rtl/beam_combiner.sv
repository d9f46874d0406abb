// Beam and group combiner

module beam_combiner
  import bmu_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            clear,
  input  logic signed [PRODUCT_WIDTH-1:0] lane_re [LANES],
  input  logic signed [PRODUCT_WIDTH-1:0] lane_im [LANES],
  input  logic                            beat_valid,
  input  logic                            beat_step_first,
  input  logic                            beat_step_last,
  input  logic                            beat_group_first,
  input  logic                            beat_group_last,
  input  logic                            beat_group_odd,
  output logic                            power_valid,
  output logic [POWER_WIDTH-1:0]          power,
  output logic                            power_odd
);

  localparam int TREE_WIDTH = PRODUCT_WIDTH + LANE_LEVELS;
  localparam int TAG_WIDTH = 5;

  // Sum the lanes, one adder level per stage.
  for (genvar k = 0; k <= LANE_LEVELS; k++) begin : g_level
    localparam int COUNT = LANES >> k;
    localparam int WIDTH = PRODUCT_WIDTH + k;

    logic signed [WIDTH-1:0] sum_re [COUNT];
    logic signed [WIDTH-1:0] sum_im [COUNT];
    logic valid;
    logic [TAG_WIDTH-1:0] tag;

    if (k == 0) begin : g_leaf
      for (genvar l = 0; l < COUNT; l++) begin : g_node
        assign sum_re[l] = lane_re[l];
        assign sum_im[l] = lane_im[l];
      end
      assign valid = beat_valid;
      assign tag = {beat_group_odd, beat_group_last, beat_group_first, beat_step_last, beat_step_first};
    end else begin : g_node_level
      for (genvar l = 0; l < COUNT; l++) begin : g_node
        always_ff @(posedge clk) begin
          sum_re[l] <= WIDTH'(g_level[k-1].sum_re[2*l]) + WIDTH'(g_level[k-1].sum_re[2*l+1]);
          sum_im[l] <= WIDTH'(g_level[k-1].sum_im[2*l]) + WIDTH'(g_level[k-1].sum_im[2*l+1]);
        end
      end

      always_ff @(posedge clk) begin
        if (!rst_n || clear) begin
          valid <= 1'b0;
        end else begin
          valid <= g_level[k-1].valid;
        end
      end

      always_ff @(posedge clk) begin
        tag <= g_level[k-1].tag;
      end
    end
  end

  logic signed [TREE_WIDTH-1:0] tree_re;
  logic signed [TREE_WIDTH-1:0] tree_im;
  logic tree_valid;
  logic tree_step_first;
  logic tree_step_last;
  logic tree_group_first;
  logic tree_group_last;
  logic tree_group_odd;

  assign tree_re = g_level[LANE_LEVELS].sum_re[0];
  assign tree_im = g_level[LANE_LEVELS].sum_im[0];
  assign tree_valid = g_level[LANE_LEVELS].valid;
  assign {tree_group_odd, tree_group_last, tree_group_first, tree_step_last, tree_step_first} = g_level[LANE_LEVELS].tag;

  // add the steps of a subcarrier
  logic signed [BEAM_WIDTH-1:0] beam_re;
  logic signed [BEAM_WIDTH-1:0] beam_im;
  logic beam_sum_valid;
  logic beam_valid;
  logic [1:0] beam_last;
  logic [1:0] beam_group_first;
  logic [1:0] beam_group_last;
  logic [1:0] beam_group_odd;

  split_accumulator #(
    .WIDTH    (BEAM_WIDTH),
    .LOW_WIDTH(BEAM_WIDTH / 2)
  ) u_beam_re (
    .clk      (clk),
    .rst_n    (rst_n),
    .clear    (clear),
    .add_valid(tree_valid),
    .add_first(tree_step_first),
    .addend   (BEAM_WIDTH'(tree_re)),
    .sum_valid(beam_sum_valid),
    .sum      (beam_re)
  );

  split_accumulator #(
    .WIDTH    (BEAM_WIDTH),
    .LOW_WIDTH(BEAM_WIDTH / 2)
  ) u_beam_im (
    .clk      (clk),
    .rst_n    (rst_n),
    .clear    (clear),
    .add_valid(tree_valid),
    .add_first(tree_step_first),
    .addend   (BEAM_WIDTH'(tree_im)),
    .sum_valid(),
    .sum      (beam_im)
  );

  // delay the tags with the sum
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      beam_last <= '0;
    end else begin
      beam_last <= {beam_last[0], tree_valid && tree_step_last};
    end
  end

  always_ff @(posedge clk) begin
    beam_group_first <= {beam_group_first[0], tree_group_first};
    beam_group_last <= {beam_group_last[0], tree_group_last};
    beam_group_odd <= {beam_group_odd[0], tree_group_odd};
  end

  assign beam_valid = beam_sum_valid && beam_last[1];

  // add the subcarriers of a group
  logic signed [GROUP_WIDTH-1:0] group_re;
  logic signed [GROUP_WIDTH-1:0] group_im;
  logic group_sum_valid;
  logic [1:0] group_last;
  logic [1:0] group_odd;
  logic signed [SQUARE_WIDTH-1:0] result_re;
  logic signed [SQUARE_WIDTH-1:0] result_im;
  logic result_valid;
  logic result_odd;

  split_accumulator #(
    .WIDTH    (GROUP_WIDTH),
    .LOW_WIDTH(GROUP_WIDTH / 2)
  ) u_group_re (
    .clk      (clk),
    .rst_n    (rst_n),
    .clear    (clear),
    .add_valid(beam_valid),
    .add_first(beam_group_first[1]),
    .addend   (GROUP_WIDTH'(beam_re)),
    .sum_valid(group_sum_valid),
    .sum      (group_re)
  );

  split_accumulator #(
    .WIDTH    (GROUP_WIDTH),
    .LOW_WIDTH(GROUP_WIDTH / 2)
  ) u_group_im (
    .clk      (clk),
    .rst_n    (rst_n),
    .clear    (clear),
    .add_valid(beam_valid),
    .add_first(beam_group_first[1]),
    .addend   (GROUP_WIDTH'(beam_im)),
    .sum_valid(),
    .sum      (group_im)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      group_last <= '0;
    end else begin
      group_last <= {group_last[0], beam_valid && beam_group_last[1]};
    end
  end

  always_ff @(posedge clk) begin
    group_odd <= {group_odd[0], beam_group_odd[1]};
  end

  // Keep only the bits above the floor shift by 8.
  always_ff @(posedge clk) begin
    if (group_sum_valid && group_last[1]) begin
      result_re <= group_re[GROUP_WIDTH-1:GROUP_SHIFT];
      result_im <= group_im[GROUP_WIDTH-1:GROUP_SHIFT];
      result_odd <= group_odd[1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= group_sum_valid && group_last[1];
    end
  end

  // square the group
  magnitude_squarer u_squarer (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (clear),
    .start      (result_valid),
    .value_re   (result_re),
    .value_im   (result_im),
    .power_valid(power_valid),
    .power      (power)
  );

  assign power_odd = result_odd;

endmodule
