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
  logic beam_valid;
  logic beam_group_first;
  logic beam_group_last;
  logic beam_group_odd;

  always_ff @(posedge clk) begin
    if (tree_valid) begin
      if (tree_step_first) begin
        beam_re <= BEAM_WIDTH'(tree_re);
        beam_im <= BEAM_WIDTH'(tree_im);
      end else begin
        beam_re <= beam_re + BEAM_WIDTH'(tree_re);
        beam_im <= beam_im + BEAM_WIDTH'(tree_im);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      beam_valid <= 1'b0;
    end else begin
      beam_valid <= tree_valid && tree_step_last;
    end
  end

  always_ff @(posedge clk) begin
    if (tree_valid && tree_step_last) begin
      beam_group_first <= tree_group_first;
      beam_group_last <= tree_group_last;
      beam_group_odd <= tree_group_odd;
    end
  end

  // add the subcarriers of a group
  localparam int LOW_WIDTH = GROUP_WIDTH / 2;
  localparam int HIGH_WIDTH = GROUP_WIDTH - LOW_WIDTH;

  logic signed [GROUP_WIDTH-1:0] beam_wide_re;
  logic signed [GROUP_WIDTH-1:0] beam_wide_im;
  logic [LOW_WIDTH:0] low_next_re;
  logic [LOW_WIDTH:0] low_next_im;
  logic [LOW_WIDTH-1:0] low_re;
  logic [LOW_WIDTH-1:0] low_im;
  logic [HIGH_WIDTH-1:0] pending_high_re;
  logic [HIGH_WIDTH-1:0] pending_high_im;
  logic pending_carry_re;
  logic pending_carry_im;
  logic pending_valid;
  logic pending_first;
  logic pending_last;
  logic pending_odd;
  logic [HIGH_WIDTH-1:0] high_re;
  logic [HIGH_WIDTH-1:0] high_im;
  logic [HIGH_WIDTH-1:0] high_next_re;
  logic [HIGH_WIDTH-1:0] high_next_im;
  logic signed [SQUARE_WIDTH-1:0] result_re;
  logic signed [SQUARE_WIDTH-1:0] result_im;
  logic result_valid;
  logic result_odd;

  assign beam_wide_re = GROUP_WIDTH'(beam_re);
  assign beam_wide_im = GROUP_WIDTH'(beam_im);

  // Add the low half in the first cycle and the high half with its carry in
  // the next, so that neither carry chain spans the whole group sum.
  assign low_next_re = (beam_group_first ? '0 : {1'b0, low_re}) + {1'b0, beam_wide_re[LOW_WIDTH-1:0]};
  assign low_next_im = (beam_group_first ? '0 : {1'b0, low_im}) + {1'b0, beam_wide_im[LOW_WIDTH-1:0]};

  always_ff @(posedge clk) begin
    if (beam_valid) begin
      low_re <= low_next_re[LOW_WIDTH-1:0];
      low_im <= low_next_im[LOW_WIDTH-1:0];
      pending_carry_re <= low_next_re[LOW_WIDTH];
      pending_carry_im <= low_next_im[LOW_WIDTH];
      pending_high_re <= beam_wide_re[GROUP_WIDTH-1:LOW_WIDTH];
      pending_high_im <= beam_wide_im[GROUP_WIDTH-1:LOW_WIDTH];
      pending_first <= beam_group_first;
      pending_last <= beam_group_last;
      pending_odd <= beam_group_odd;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= beam_valid;
    end
  end

  assign high_next_re = (pending_first ? '0 : high_re) + pending_high_re + HIGH_WIDTH'(pending_carry_re);
  assign high_next_im = (pending_first ? '0 : high_im) + pending_high_im + HIGH_WIDTH'(pending_carry_im);

  always_ff @(posedge clk) begin
    if (pending_valid) begin
      high_re <= high_next_re;
      high_im <= high_next_im;
    end
  end

  // Keep only the bits above the floor shift by 8.
  always_ff @(posedge clk) begin
    if (pending_valid && pending_last) begin
      result_re <= {high_next_re, low_re[LOW_WIDTH-1:GROUP_SHIFT]};
      result_im <= {high_next_im, low_im[LOW_WIDTH-1:GROUP_SHIFT]};
      result_odd <= pending_odd;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= pending_valid && pending_last;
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
