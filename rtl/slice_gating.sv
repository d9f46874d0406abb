// Slice clock gates

module slice_gating
  import bmu_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               engine_running,
  input  logic [SLICES-1:0]  slice_active,
  input  logic [SLICES-1:0]  write_issue,
  input  logic               control_recent,
  input  logic [SLICES-1:0]  busy_returned,

  output logic [SLICES-1:0]  slice_clk
);

  logic [SLICES-1:0][GATE_HOLD_WIDTH-1:0]  write_hold;
  logic [SLICES-1:0]                       write_recent;
  logic [GATE_HOLD_WIDTH-1:0]              reset_hold;
  logic                                    reset_recent;
  logic [SLICES-1:0]                       gate_request;
  logic [SLICES-1:0]                       request_held;
  logic [SLICES-1:0]                       gate_enable;

  // Hold the gate open after every capture or ramp write, because a malformed
  // capture leaves writes in flight after the engine stops capturing. Each
  // flag is its counter's nonzero test taken one cycle early.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_hold <= '0;
      write_recent <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        if (write_issue[s]) begin
          write_hold[s] <= GATE_HOLD_WIDTH'(GATE_HOLD);
          write_recent[s] <= 1'b1;
        end else if (write_hold[s] != '0) begin
          write_hold[s] <= write_hold[s] - 1'b1;
          write_recent[s] <= write_hold[s] != GATE_HOLD_WIDTH'(1);
        end
      end
    end
  end

  // count cycles since the core reset was released
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_hold <= GATE_HOLD_WIDTH'(GATE_HOLD);
      reset_recent <= 1'b1;
    end else if (reset_hold != '0) begin
      reset_hold <= reset_hold - 1'b1;
      reset_recent <= reset_hold != GATE_HOLD_WIDTH'(1);
    end
  end

  // collect the enable terms
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      gate_request[s] = (engine_running && slice_active[s])
                     || write_recent[s]
                     || control_recent
                     || busy_returned[s]
                     || reset_recent;
    end
  end

  // Register the request on the top's own tree, then pass it to the enable
  // register on the early branch. The enable's input is then a single wire
  // beside the gates, since the request terms and the reset come from
  // registers across the hub whose clock is a few hundred ps later than the
  // enable's. For the same reason the enable register has no reset of its
  // own: the request resets to one, so every gate opens in the second cycle
  // of a reset and the slices are clocked through it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_held <= '1;
    end else begin
      request_held <= gate_request;
    end
  end

  always_ff @(posedge clk) begin
    gate_enable <= request_held;
  end

  clock_gate u_slice_gate_0 (
    .clk        (clk),
    .enable     (gate_enable[0]),
    .test_enable(scan_en),
    .gated_clk  (slice_clk[0])
  );

  clock_gate u_slice_gate_1 (
    .clk        (clk),
    .enable     (gate_enable[1]),
    .test_enable(scan_en),
    .gated_clk  (slice_clk[1])
  );

  clock_gate u_slice_gate_2 (
    .clk        (clk),
    .enable     (gate_enable[2]),
    .test_enable(scan_en),
    .gated_clk  (slice_clk[2])
  );

  clock_gate u_slice_gate_3 (
    .clk        (clk),
    .enable     (gate_enable[3]),
    .test_enable(scan_en),
    .gated_clk  (slice_clk[3])
  );

  clock_gate u_slice_gate_4 (
    .clk        (clk),
    .enable     (gate_enable[4]),
    .test_enable(scan_en),
    .gated_clk  (slice_clk[4])
  );

  clock_gate u_slice_gate_5 (
    .clk        (clk),
    .enable     (gate_enable[5]),
    .test_enable(scan_en),
    .gated_clk  (slice_clk[5])
  );

  clock_gate u_slice_gate_6 (
    .clk        (clk),
    .enable     (gate_enable[6]),
    .test_enable(scan_en),
    .gated_clk  (slice_clk[6])
  );

  clock_gate u_slice_gate_7 (
    .clk        (clk),
    .enable     (gate_enable[7]),
    .test_enable(scan_en),
    .gated_clk  (slice_clk[7])
  );

endmodule
