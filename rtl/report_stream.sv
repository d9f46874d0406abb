// Report stream

module report_stream
  import bmu_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,

  input  logic                                     core_alive,
  input  logic                                     request,
  output logic                                     acknowledge,
  output logic                                     report_alive,
  input  logic [RANKS-1:0][BAND_POWER_WIDTH-1:0]   report_power,
  input  logic [RANKS-1:0][HYPOTHESIS_WIDTH-1:0]   report_hypothesis,
  input  logic [FLAG_WIDTH-1:0]                    report_flags,
  input  logic [NUMBER_WIDTH-1:0]                  report_number,

  output logic [REPORT_WIDTH-1:0]                  m_axis_tdata,
  output logic                                     m_axis_tvalid,
  output logic                                     m_axis_tlast,
  input  logic                                     m_axis_tready
);

  logic                                    core_alive_synced;
  logic                                    request_synced;
  logic                                    take;
  logic                                    sending;
  logic                                    final_loaded;
  logic                                    load_beat;
  logic                                    report_end;
  logic [RANK_WIDTH-1:0]                   rank;
  logic [2:0]                              dead_count;
  logic                                    acknowledge_clear;

  logic [RANKS-1:0][BAND_POWER_WIDTH-1:0]  held_power;
  logic [RANKS-1:0][HYPOTHESIS_WIDTH-1:0]  held_hypothesis;
  logic [FLAG_WIDTH-1:0]                   held_flags;
  logic [NUMBER_WIDTH-1:0]                 held_number;

  // see the core reset and the request
  sync_bit u_core_reset_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .clear(1'b0),
    .d    (core_alive),
    .q    (core_alive_synced)
  );

  sync_bit u_request_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .clear(!core_alive_synced),
    .d    (request),
    .q    (request_synced)
  );

  // Keep report_alive low for eight cycles after a report reset: the
  // acknowledge is held until the core has seen report_alive low and counted
  // a waiting report, and cleared in the second half.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dead_count <= '0;
      report_alive <= 1'b0;
    end else if (!report_alive) begin
      dead_count <= dead_count + 1'b1;
      report_alive <= &dead_count;
    end
  end

  assign acknowledge_clear = (!report_alive && dead_count[2]) || (report_alive && !core_alive_synced);

  // take a new report once the previous one is sent
  assign take = report_alive && core_alive_synced && request_synced != acknowledge && !sending;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (acknowledge_clear) begin
        acknowledge <= 1'b0;
      end else if (take) begin
        acknowledge <= request_synced;
      end
    end
  end

  // copy the core buffer, which holds still until the acknowledge
  always_ff @(posedge clk) begin
    if (take) begin
      held_power <= report_power;
      held_hypothesis <= report_hypothesis;
      held_flags <= report_flags;
      held_number <= report_number;
    end
  end

  // step through the eight beats
  assign load_beat = sending && !final_loaded && (!m_axis_tvalid || m_axis_tready);
  assign report_end = m_axis_tvalid && m_axis_tready && m_axis_tlast;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sending <= 1'b0;
      final_loaded <= 1'b0;
      rank <= '0;
    end else if (take) begin
      sending <= 1'b1;
      final_loaded <= 1'b0;
      rank <= '0;
    end else if (report_end) begin
      sending <= 1'b0;
      final_loaded <= 1'b0;
    end else if (load_beat) begin
      final_loaded <= rank == RANK_WIDTH'(RANKS - 1);
      rank <= rank + 1'b1;
    end
  end

  // drive the port from flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
    end else if (load_beat) begin
      m_axis_tvalid <= 1'b1;
      m_axis_tlast <= rank == RANK_WIDTH'(RANKS - 1);
    end else if (m_axis_tvalid && m_axis_tready) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_beat) begin
      m_axis_tdata <= {held_number, held_flags, rank, held_hypothesis[rank], held_power[rank]};
    end
  end

endmodule
