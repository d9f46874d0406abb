// Group power accumulator

module power_accumulator
  import bmu_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         clear,
  input  logic                         sweep_first,
  input  logic                         sweep_last,
  input  logic [2:0]                   sweep_count,
  input  logic                         power_valid,
  input  logic [POWER_WIDTH-1:0]       power,
  input  logic                         power_odd,
  output logic                         acc_read,
  output logic                         acc_write,
  output logic [7:0]                   acc_address,
  output logic [2*POWER_WIDTH-1:0]     acc_write_data,
  input  logic [2*POWER_WIDTH-1:0]     acc_read_data,
  output logic                         result_valid,
  output logic [SLICE_POWER_WIDTH-1:0] result_power
);

  localparam int PAIR_WIDTH = POWER_WIDTH + 1;

  // scale by the capture count
  logic [POWER_WIDTH-1:0] scaled;
  logic scaled_valid;
  logic scaled_odd;

  always_ff @(posedge clk) begin
    if (power_valid) begin
      scaled <= power >> sweep_count;
      scaled_odd <= power_odd;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      scaled_valid <= 1'b0;
    end else begin
      scaled_valid <= power_valid;
    end
  end

  // read the pair's word while the even group scales
  logic read_data_valid;
  logic [2*POWER_WIDTH-1:0] stored;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      acc_read <= 1'b0;
      read_data_valid <= 1'b0;
    end else begin
      acc_read <= power_valid && !power_odd && !sweep_first;
      read_data_valid <= acc_read;
    end
  end

  always_ff @(posedge clk) begin
    if (read_data_valid) begin
      stored <= acc_read_data;
    end
  end

  // hold the even group
  logic [POWER_WIDTH-1:0] even_power;

  always_ff @(posedge clk) begin
    if (scaled_valid && !scaled_odd) begin
      even_power <= scaled;
    end
  end

  // add both groups, then saturate in the next cycle
  logic [PAIR_WIDTH-1:0] even_total;
  logic [PAIR_WIDTH-1:0] odd_total;
  logic [PAIR_WIDTH-1:0] even_sum;
  logic [PAIR_WIDTH-1:0] odd_sum;
  logic sum_valid;
  logic [POWER_WIDTH-1:0] even_average;
  logic [POWER_WIDTH-1:0] odd_average;
  logic average_valid;

  assign even_total = PAIR_WIDTH'(stored[POWER_WIDTH-1:0]) + PAIR_WIDTH'(even_power);
  assign odd_total = PAIR_WIDTH'(stored[2*POWER_WIDTH-1:POWER_WIDTH]) + PAIR_WIDTH'(scaled);

  always_ff @(posedge clk) begin
    if (scaled_valid && scaled_odd) begin
      if (sweep_first) begin
        even_sum <= PAIR_WIDTH'(even_power);
        odd_sum <= PAIR_WIDTH'(scaled);
      end else begin
        even_sum <= even_total;
        odd_sum <= odd_total;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      even_average <= even_sum[POWER_WIDTH] ? '1 : even_sum[POWER_WIDTH-1:0];
      odd_average <= odd_sum[POWER_WIDTH] ? '1 : odd_sum[POWER_WIDTH-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      sum_valid <= 1'b0;
      average_valid <= 1'b0;
      acc_write <= 1'b0;
    end else begin
      sum_valid <= scaled_valid && scaled_odd;
      average_valid <= sum_valid;
      acc_write <= sum_valid && !sweep_last;
    end
  end

  assign acc_write_data = {odd_average, even_average};

  // step to the next pair after its write
  always_ff @(posedge clk) begin
    if (clear) begin
      acc_address <= '0;
    end else if (average_valid) begin
      acc_address <= acc_address + 8'd1;
    end
  end

  // add the pair
  logic [PAIR_WIDTH-1:0] pair_power;
  logic pair_valid;
  logic pair_first;
  logic pair_last;

  always_ff @(posedge clk) begin
    if (average_valid && sweep_last) begin
      pair_power <= PAIR_WIDTH'(even_average) + PAIR_WIDTH'(odd_average);
      pair_first <= (acc_address[1:0] == 2'd0);
      pair_last <= (acc_address[1:0] == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= average_valid && sweep_last;
    end
  end

  // sum the hypothesis
  logic [SLICE_POWER_WIDTH-1:0] slice_power;
  logic [SLICE_POWER_WIDTH-1:0] slice_total;

  assign slice_total = pair_first ? SLICE_POWER_WIDTH'(pair_power) : slice_power + SLICE_POWER_WIDTH'(pair_power);

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      slice_power <= slice_total;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= pair_valid && pair_last && !clear;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_valid && pair_last) begin
      result_power <= slice_total;
    end
  end

endmodule
