// Report handover, core side

module report_handover
  import bmu_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     report_alive,

  input  logic                                     ranking_done,
  input  logic [RANKS-1:0][BAND_POWER_WIDTH-1:0]   ranked_power,
  input  logic [RANKS-1:0][HYPOTHESIS_WIDTH-1:0]   ranked_hypothesis,
  input  logic                                     config_dropped,
  input  logic                                     malformed,

  input  logic                                     acknowledge,
  output logic                                     request,
  output logic                                     core_alive,
  output logic [RANKS-1:0][BAND_POWER_WIDTH-1:0]   report_power,
  output logic [RANKS-1:0][HYPOTHESIS_WIDTH-1:0]   report_hypothesis,
  output logic [FLAG_WIDTH-1:0]                    report_flags,
  output logic [NUMBER_WIDTH-1:0]                  report_number
);

  logic                     report_alive_synced;
  logic                     report_alive_previous;
  logic                     acknowledge_synced;
  logic                     handshake_idle;
  logic                     handover;
  logic                     drop;
  logic                     waiting_lost;
  logic                     config_flag;
  logic                     malformed_flag;
  logic                     dropped_flag;
  logic [FLAG_WIDTH-1:0]    flags_next;
  logic [NUMBER_WIDTH-1:0]  number;
  logic [5:0]               dead_count;
  logic                     request_clear;

  // see the report side alive and the acknowledge
  sync_bit u_report_alive_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .clear(1'b0),
    .d    (report_alive),
    .q    (report_alive_synced)
  );

  sync_bit u_acknowledge_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .clear(!report_alive_synced),
    .d    (acknowledge),
    .q    (acknowledge_synced)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_alive_previous <= 1'b0;
    end else begin
      report_alive_previous <= report_alive_synced;
    end
  end

  // hand over or drop a finished report
  assign handshake_idle = core_alive && report_alive_synced && acknowledge_synced == request;
  assign handover = ranking_done && handshake_idle;
  assign drop = ranking_done && !handshake_idle;

  // A report reset loses a report that was requested but not yet taken. The
  // report side holds its acknowledge until this cycle has passed.
  assign waiting_lost = core_alive && report_alive_previous && !report_alive_synced && request != acknowledge_synced;

  // Hold the request through a core reset and clear it only after the report
  // side has seen core_alive low, so that it never sees the request change first.
  assign request_clear = (!core_alive && dead_count[5]) || (core_alive && !report_alive_synced);

  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (request_clear) begin
        request <= 1'b0;
      end else if (handover) begin
        request <= !request;
      end
    end
  end

  // collect flags up to and including the handover cycle
  assign flags_next = {dropped_flag || drop || waiting_lost, malformed_flag || malformed, config_flag || config_dropped};

  always_ff @(posedge clk) begin
    if (!rst_n || handover) begin
      config_flag <= 1'b0;
      malformed_flag <= 1'b0;
      dropped_flag <= 1'b0;
    end else begin
      config_flag <= flags_next[0];
      malformed_flag <= flags_next[1];
      dropped_flag <= flags_next[2];
    end
  end

  // number every finished measurement
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      number <= '0;
    end else if (ranking_done) begin
      number <= number + 1'b1;
    end
  end

  // load the core report buffer
  always_ff @(posedge clk) begin
    if (handover) begin
      report_power <= ranked_power;
      report_hypothesis <= ranked_hypothesis;
      report_flags <= flags_next;
      report_number <= number;
    end
  end

  // Keep core_alive low for 64 cycles after a core reset: the request is
  // cleared in the second half, once the report side has seen core_alive low.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dead_count <= '0;
      core_alive <= 1'b0;
    end else if (!core_alive) begin
      dead_count <= dead_count + 1'b1;
      core_alive <= &dead_count;
    end
  end

endmodule
