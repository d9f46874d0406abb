// Group power squarer

module magnitude_squarer
  import bmu_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           clear,
  input  logic                           start,
  input  logic signed [SQUARE_WIDTH-1:0] value_re,
  input  logic signed [SQUARE_WIDTH-1:0] value_im,
  output logic                           power_valid,
  output logic [POWER_WIDTH-1:0]         power
);

  localparam int HALF_WIDTH = SQUARE_WIDTH / 2;
  localparam int PRODUCT_BITS = 2 * HALF_WIDTH;
  localparam int FULL_WIDTH = 2 * SQUARE_WIDTH;

  // The real part goes through in the cycle after start and the imaginary
  // part in the next, so value_re and value_im must hold for both.
  logic second;
  logic magnitude_valid;
  logic magnitude_second;
  logic [SQUARE_WIDTH-1:0] magnitude;
  logic signed [SQUARE_WIDTH-1:0] selected;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      second <= 1'b0;
      magnitude_valid <= 1'b0;
    end else begin
      second <= start;
      magnitude_valid <= start || second;
    end
  end

  // take the magnitude
  assign selected = second ? value_im : value_re;

  always_ff @(posedge clk) begin
    magnitude_second <= second;
    magnitude <= selected[SQUARE_WIDTH-1] ? SQUARE_WIDTH'(-selected) : selected;
  end

  // multiply the halves in two steps
  localparam int SPLIT = HALF_WIDTH / 2;

  logic [HALF_WIDTH-1:0] magnitude_high;
  logic [HALF_WIDTH-1:0] magnitude_low;
  logic [PRODUCT_BITS-1:0] high_high_upper;
  logic [PRODUCT_BITS-1:0] high_high_lower;
  logic [PRODUCT_BITS-1:0] high_low_upper;
  logic [PRODUCT_BITS-1:0] high_low_lower;
  logic [PRODUCT_BITS-1:0] low_low_upper;
  logic [PRODUCT_BITS-1:0] low_low_lower;
  logic slice_valid;
  logic slice_second;
  logic [PRODUCT_BITS-1:0] high_high;
  logic [PRODUCT_BITS-1:0] high_low;
  logic [PRODUCT_BITS-1:0] low_low;
  logic partial_valid;
  logic partial_second;

  assign magnitude_high = magnitude[SQUARE_WIDTH-1:HALF_WIDTH];
  assign magnitude_low = magnitude[HALF_WIDTH-1:0];

  always_ff @(posedge clk) begin
    high_high_upper <= magnitude_high * magnitude_high[HALF_WIDTH-1:SPLIT];
    high_high_lower <= magnitude_high * magnitude_high[SPLIT-1:0];
    high_low_upper <= magnitude_high * magnitude_low[HALF_WIDTH-1:SPLIT];
    high_low_lower <= magnitude_high * magnitude_low[SPLIT-1:0];
    low_low_upper <= magnitude_low * magnitude_low[HALF_WIDTH-1:SPLIT];
    low_low_lower <= magnitude_low * magnitude_low[SPLIT-1:0];
    slice_second <= magnitude_second;
  end

  always_ff @(posedge clk) begin
    high_high <= (high_high_upper << SPLIT) + high_high_lower;
    high_low <= (high_low_upper << SPLIT) + high_low_lower;
    low_low <= (low_low_upper << SPLIT) + low_low_lower;
    partial_second <= slice_second;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      slice_valid <= 1'b0;
      partial_valid <= 1'b0;
    end else begin
      slice_valid <= magnitude_valid;
      partial_valid <= slice_valid;
    end
  end

  // add the partial products
  logic [FULL_WIDTH-1:0] square;
  logic [FULL_WIDTH-1:0] square_re;
  logic square_valid;
  logic square_second;

  always_ff @(posedge clk) begin
    square <= {high_high, low_low} + (FULL_WIDTH'(high_low) << (HALF_WIDTH + 1));
    square_second <= partial_second;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      square_valid <= 1'b0;
    end else begin
      square_valid <= partial_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (square_valid && !square_second) begin
      square_re <= square;
    end
  end

  // add the two squares and halve
  logic [FULL_WIDTH-1:0] square_sum;

  assign square_sum = square_re + square;

  always_ff @(posedge clk) begin
    if (square_valid && square_second) begin
      power <= square_sum[POWER_WIDTH:1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      power_valid <= 1'b0;
    end else begin
      power_valid <= square_valid && square_second;
    end
  end

  // The format bounds the sum of squares below 2^33, so the dropped top bits
  // must be zero.
  power_in_range: assert property (
    @(posedge clk) disable iff (!rst_n)
    !(square_valid && square_second) || square_sum[FULL_WIDTH-1:POWER_WIDTH+1] == '0
  );

endmodule
