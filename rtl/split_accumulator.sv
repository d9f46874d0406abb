// Two-cycle accumulator

module split_accumulator #(
  parameter int WIDTH = 26,
  parameter int LOW_WIDTH = 13
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    clear,
  input  logic                    add_valid,
  input  logic                    add_first,
  input  logic signed [WIDTH-1:0] addend,
  output logic                    sum_valid,
  output logic signed [WIDTH-1:0] sum
);

  localparam int HIGH_WIDTH = WIDTH - LOW_WIDTH;

  // Add the low half in the first cycle and the high half with its carry in
  // the next, so that neither carry chain spans the whole word. A new addend
  // can follow in every cycle.
  logic [LOW_WIDTH:0] low_next;
  logic [LOW_WIDTH-1:0] low;
  logic [HIGH_WIDTH-1:0] pending_high;
  logic pending_carry;
  logic pending_first;
  logic pending_valid;
  logic [HIGH_WIDTH-1:0] high;
  logic [HIGH_WIDTH-1:0] high_next;

  assign low_next = (add_first ? '0 : {1'b0, low}) + {1'b0, addend[LOW_WIDTH-1:0]};

  always_ff @(posedge clk) begin
    if (add_valid) begin
      low <= low_next[LOW_WIDTH-1:0];
      pending_carry <= low_next[LOW_WIDTH];
      pending_high <= addend[WIDTH-1:LOW_WIDTH];
      pending_first <= add_first;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      pending_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      pending_valid <= add_valid;
      sum_valid <= pending_valid;
    end
  end

  assign high_next = (pending_first ? '0 : high) + pending_high + HIGH_WIDTH'(pending_carry);

  always_ff @(posedge clk) begin
    if (pending_valid) begin
      high <= high_next;
      sum <= {high_next, low};
    end
  end

endmodule
