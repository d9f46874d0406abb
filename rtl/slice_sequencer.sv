// Sweep sequencer

module slice_sequencer
  import bmu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 start,
  input  logic                 abort,
  input  logic                 start_first,
  input  logic                 start_last,
  input  logic [2:0]           start_count,
  output logic                 clear,
  output logic                 busy,
  output logic                 sweep_first,
  output logic                 sweep_last,
  output logic [2:0]           sweep_count,
  output logic                 ramp_read,
  output logic [7:0]           ramp_address,
  output logic                 shadow_load,
  output logic [1:0]           shadow_word,
  output logic                 phase_load,
  output logic                 phase_advance,
  output logic [STEP_BITS-1:0] step,
  output logic                 capture_read_low,
  output logic                 capture_read_high,
  output logic [7:0]           capture_address,
  output logic [STEP_BITS-1:0] capture_step,
  output logic                 beat_valid,
  output logic                 beat_step_first,
  output logic                 beat_step_last,
  output logic                 beat_group_first,
  output logic                 beat_group_last,
  output logic                 beat_group_odd
);

  localparam int HYPOTHESIS_BITS = 6;
  localparam int SUBCARRIER_BITS = 8;
  localparam int ISSUE_BITS = HYPOTHESIS_BITS + SUBCARRIER_BITS + STEP_BITS;
  localparam int HYPOTHESIS_CYCLE_BITS = SUBCARRIER_BITS + STEP_BITS;
  localparam int HALF_STEP = STEPS / 2;

  // Four ramp reads, their shadow loads, and the phase load.
  localparam int LEAD_CYCLES = 6;

  // Cycles from the last issue to the last result or accumulator write.
  localparam int DRAIN_CYCLES = 21 + LANE_LEVELS;

  // Capture read and lookup take three cycles, the lane two.
  localparam int TAG_DELAY = 5;

  localparam int TAG_WIDTH = 5;

  typedef enum logic [1:0] {
    IDLE,
    LEAD,
    ISSUE,
    DRAIN
  } sweep_state_t;

  sweep_state_t state;
  logic [ISSUE_BITS-1:0] issue_count;
  logic [4:0] wait_count;

  logic [HYPOTHESIS_BITS-1:0] hypothesis;
  logic [SUBCARRIER_BITS-1:0] subcarrier;
  logic [HYPOTHESIS_CYCLE_BITS-1:0] hypothesis_cycle;
  logic hypothesis_begin;
  logic hypothesis_end;
  logic issue_end;
  logic lead_end;
  logic drain_end;

  assign clear = start || abort;

  // split the issue count
  assign hypothesis = issue_count[ISSUE_BITS-1 -: HYPOTHESIS_BITS];
  assign subcarrier = issue_count[STEP_BITS +: SUBCARRIER_BITS];
  assign step = issue_count[STEP_BITS-1:0];

  assign hypothesis_cycle = issue_count[HYPOTHESIS_CYCLE_BITS-1:0];
  assign hypothesis_begin = (hypothesis_cycle == '0);
  assign hypothesis_end = (hypothesis_cycle == '1);
  assign issue_end = (issue_count == '1);
  assign lead_end = (wait_count == 5'(LEAD_CYCLES - 1));
  assign drain_end = (wait_count == 5'(DRAIN_CYCLES - 1));

  // hold the capture's place in the average
  always_ff @(posedge clk) begin
    if (start) begin
      sweep_first <= start_first;
      sweep_last <= start_last;
      sweep_count <= start_count;
    end
  end

  // Load the phases at the end of the lead-in and at the last cycle of every
  // hypothesis, which replaces that cycle's advance.
  assign phase_load = (state == LEAD && lead_end) || (state == ISSUE && hypothesis_end);
  assign phase_advance = (state == ISSUE) && (step == STEP_BITS'(STEPS - 1));

  // step through the sweep
  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      state <= IDLE;
      busy <= 1'b0;
    end else if (start) begin
      state <= LEAD;
      busy <= 1'b1;
    end else if (state == LEAD && lead_end) begin
      state <= ISSUE;
    end else if (state == ISSUE && issue_end) begin
      state <= DRAIN;
    end else if (state == DRAIN && drain_end) begin
      state <= IDLE;
      busy <= 1'b0;
    end
  end

  // count the issue cycles
  always_ff @(posedge clk) begin
    if (start) begin
      issue_count <= '0;
    end else if (state == ISSUE) begin
      issue_count <= issue_count + 1'b1;
    end
  end

  // count the lead-in and the drain
  always_ff @(posedge clk) begin
    if (start || state == ISSUE) begin
      wait_count <= '0;
    end else if (state == LEAD || state == DRAIN) begin
      wait_count <= wait_count + 5'd1;
    end
  end

  // Fetch hypothesis 0 after the start and hypothesis h+1 in the first
  // cycles of hypothesis h.
  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      ramp_read <= 1'b0;
    end else if (start) begin
      ramp_read <= 1'b1;
    end else if (state == ISSUE && hypothesis_begin && hypothesis != '1) begin
      ramp_read <= 1'b1;
    end else if (ramp_read) begin
      ramp_read <= (ramp_address[1:0] != 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      ramp_address <= '0;
    end else if (state == ISSUE && hypothesis_begin) begin
      ramp_address <= {hypothesis + 1'b1, 2'b00};
    end else if (ramp_read) begin
      ramp_address <= ramp_address + 8'd1;
    end
  end

  // load the shadow from the read data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_load <= 1'b0;
    end else begin
      shadow_load <= ramp_read && !clear;
    end
  end

  always_ff @(posedge clk) begin
    shadow_word <= ramp_address[1:0];
  end

  // issue the capture reads
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      capture_read_low <= 1'b0;
      capture_read_high <= 1'b0;
    end else begin
      capture_read_low <= (state == ISSUE) && (step == '0);
      capture_read_high <= (state == ISSUE) && (step == STEP_BITS'(HALF_STEP));
    end
  end

  always_ff @(posedge clk) begin
    capture_address <= subcarrier;
    capture_step <= step;
  end

  // align tags with the lane outputs
  logic [TAG_DELAY-1:0] valid_line;
  logic [TAG_WIDTH-1:0] tag_line [TAG_DELAY];
  logic [TAG_WIDTH-1:0] issue_tag;

  assign issue_tag = {
    subcarrier[5],
    (subcarrier[4:0] == 5'd31),
    (subcarrier[4:0] == 5'd0),
    (step == STEP_BITS'(STEPS - 1)),
    (step == '0)
  };

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      valid_line <= '0;
    end else begin
      valid_line <= {valid_line[TAG_DELAY-2:0], (state == ISSUE)};
    end
  end

  always_ff @(posedge clk) begin
    tag_line[0] <= issue_tag;
    for (int i = 1; i < TAG_DELAY; i++) begin
      tag_line[i] <= tag_line[i-1];
    end
  end

  assign beat_valid = valid_line[TAG_DELAY-1];
  assign beat_step_first = tag_line[TAG_DELAY-1][0];
  assign beat_step_last = tag_line[TAG_DELAY-1][1];
  assign beat_group_first = tag_line[TAG_DELAY-1][2];
  assign beat_group_last = tag_line[TAG_DELAY-1][3];
  assign beat_group_odd = tag_line[TAG_DELAY-1][4];

  // Reads fetch hypothesis 0 in the lead-in and hypothesis h+1 in cycles 1 to 4 of
  // hypothesis h.
  prefetch_scheduled: assert property (
    @(posedge clk) disable iff (!rst_n)
    !ramp_read
    || (state == LEAD && ramp_address[7:2] == '0)
    || (state == ISSUE && hypothesis_cycle >= 1 && hypothesis_cycle <= 4 && ramp_address[7:2] == hypothesis + 1'b1)
  );

endmodule
