// Nyssa-BMU top level

module nyssa_bmu
  import bmu_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       core_rst_n,
  input  logic                       report_clk,
  input  logic                       report_rst_n,

  input  logic [STREAM_WIDTH-1:0]    s_axis_tdata,
  input  logic [1:0]                 s_axis_tuser,
  input  logic                       s_axis_tvalid,
  input  logic                       s_axis_tlast,

  output logic [REPORT_WIDTH-1:0]    m_axis_tdata,
  output logic                       m_axis_tvalid,
  output logic                       m_axis_tlast,
  input  logic                       m_axis_tready,

  input  logic                       scan_en,
  input  logic                       test_mode,
  input  logic [TOP_CHAINS-1:0]      scan_in,
  output logic [TOP_CHAINS-1:0]      scan_out
);

  logic                                      core_rst_sync_n;
  logic                                      report_rst_sync_n;

  logic                                      beat_valid;
  logic                                      beat_pilot;
  logic                                      beat_last;
  logic [STREAM_WIDTH-1:0]                   beat_data;
  logic                                      at_boundary;
  logic [SLICE_INDEX_WIDTH-1:0]              slices;
  logic [COUNT_WIDTH-1:0]                    count;
  logic [SEED_WIDTH-1:0]                     seed;
  logic [SLICES-1:0]                         slice_active;
  logic                                      enable_set;
  logic                                      enable_clear;
  logic                                      ramp_write;
  logic [SLICE_INDEX_WIDTH-1:0]              ramp_slice;
  logic [ADDR_WIDTH-1:0]                     ramp_addr;
  logic                                      config_dropped;

  logic                                      capture_begin;
  logic                                      capture_write;
  logic [CAPTURE_INDEX_WIDTH-1:0]            capture_index;
  logic                                      malformed;
  logic                                      engine_running;
  logic                                      control_recent;
  logic [SLICES-1:0]                         ctl_start;
  logic                                      ctl_abort;
  logic                                      ctl_first;
  logic                                      ctl_last;
  logic [COUNT_WIDTH-1:0]                    ctl_count;
  logic                                      ranking_start;

  logic [STREAM_WIDTH-1:0]                   decode_data;
  logic [SLICES-1:0]                         write_issue;

  logic [SLICES-1:0]                         slice_clk;
  logic [SLICES-1:0]                         slice_rst_n;
  logic [SLICES-1:0]                         slice_cap_valid;
  logic [SLICES-1:0]                         slice_cap_ramp;
  logic [SLICES-1:0][ADDR_WIDTH-1:0]         slice_cap_addr;
  logic [SLICES-1:0][STREAM_WIDTH-1:0]       slice_cap_data;
  logic [SLICES-1:0]                         slice_ctl_start;
  logic [SLICES-1:0]                         slice_ctl_abort;
  logic [SLICES-1:0]                         slice_ctl_first;
  logic [SLICES-1:0]                         slice_ctl_last;
  logic [SLICES-1:0][COUNT_WIDTH-1:0]        slice_ctl_count;
  logic [SLICES-1:0]                         slice_res_valid;
  logic [SLICES-1:0][SLICE_POWER_WIDTH-1:0]  slice_res_power;
  logic [SLICES-1:0]                         slice_busy;
  logic [SLICES:0][SLICE_CHAINS-1:0]         slice_scan;

  logic [SLICES-1:0]                         busy_returned;
  logic                                      active_busy;
  logic                                      band_valid;
  logic [BAND_POWER_WIDTH-1:0]               band_power;

  logic                                      ranking_done;
  logic [RANKS-1:0][BAND_POWER_WIDTH-1:0]    ranked_power;
  logic [RANKS-1:0][HYPOTHESIS_WIDTH-1:0]    ranked_hypothesis;

  logic                                      request;
  logic                                      acknowledge;
  logic                                      core_alive;
  logic                                      report_alive;
  logic [RANKS-1:0][BAND_POWER_WIDTH-1:0]    report_power;
  logic [RANKS-1:0][HYPOTHESIS_WIDTH-1:0]    report_hypothesis;
  logic [FLAG_WIDTH-1:0]                     report_flags;
  logic [NUMBER_WIDTH-1:0]                   report_number;

  // synchronize the port resets
  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst_n_sync(core_rst_sync_n)
  );

  reset_sync u_report_reset_sync (
    .clk       (report_clk),
    .rst_n     (report_rst_n),
    .test_mode (test_mode),
    .rst_n_sync(report_rst_sync_n)
  );

  // stream register and configuration
  stream_ingress u_stream_ingress (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .beat_valid    (beat_valid),
    .beat_pilot    (beat_pilot),
    .beat_last     (beat_last),
    .beat_data     (beat_data),
    .at_boundary   (at_boundary),
    .slices        (slices),
    .count         (count),
    .seed          (seed),
    .slice_active  (slice_active),
    .enable_set    (enable_set),
    .enable_clear  (enable_clear),
    .ramp_write    (ramp_write),
    .ramp_slice    (ramp_slice),
    .ramp_addr     (ramp_addr),
    .config_dropped(config_dropped)
  );

  // capture and sweep sequencing
  measure_control u_measure_control (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .beat_valid    (beat_valid),
    .beat_pilot    (beat_pilot),
    .beat_last     (beat_last),
    .at_boundary   (at_boundary),
    .enable_set    (enable_set),
    .enable_clear  (enable_clear),
    .slices        (slices),
    .count         (count),
    .slice_active  (slice_active),
    .active_busy   (active_busy),
    .ranking_done  (ranking_done),
    .capture_begin (capture_begin),
    .capture_write (capture_write),
    .capture_index (capture_index),
    .malformed     (malformed),
    .engine_running(engine_running),
    .control_recent(control_recent),
    .ctl_start     (ctl_start),
    .ctl_abort     (ctl_abort),
    .ctl_first     (ctl_first),
    .ctl_last      (ctl_last),
    .ctl_count     (ctl_count),
    .ranking_start (ranking_start)
  );

  pilot_derotator u_pilot_derotator (
    .clk          (core_clk),
    .seed         (seed),
    .capture_begin(capture_begin),
    .capture_write(capture_write),
    .ramp_write   (ramp_write),
    .beat_data    (beat_data),
    .decode_data  (decode_data)
  );

  capture_distributor u_capture_distributor (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .capture_write  (capture_write),
    .capture_index  (capture_index),
    .ramp_write     (ramp_write),
    .ramp_slice     (ramp_slice),
    .ramp_addr      (ramp_addr),
    .decode_data    (decode_data),
    .ctl_start      (ctl_start),
    .ctl_abort      (ctl_abort),
    .ctl_first      (ctl_first),
    .ctl_last       (ctl_last),
    .ctl_count      (ctl_count),
    .write_issue    (write_issue),
    .slice_rst_n    (slice_rst_n),
    .slice_cap_valid(slice_cap_valid),
    .slice_cap_ramp (slice_cap_ramp),
    .slice_cap_addr (slice_cap_addr),
    .slice_cap_data (slice_cap_data),
    .slice_ctl_start(slice_ctl_start),
    .slice_ctl_abort(slice_ctl_abort),
    .slice_ctl_first(slice_ctl_first),
    .slice_ctl_last (slice_ctl_last),
    .slice_ctl_count(slice_ctl_count)
  );

  slice_gating u_slice_gating (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .engine_running(engine_running),
    .slice_active  (slice_active),
    .write_issue   (write_issue),
    .control_recent(control_recent),
    .busy_returned (busy_returned),
    .slice_clk     (slice_clk)
  );

  // Chain the slice scan paths along the rows, 0 1 2 5 4 3 6 7, so that
  // every hop between partitions stays short.
  assign slice_scan[0] = scan_in[SLICE_CHAINS-1:0];

  band_slice u_slice_0 (
    .core_clk  (slice_clk[0]),
    .core_rst_n(slice_rst_n[0]),
    .cap_valid (slice_cap_valid[0]),
    .cap_ramp  (slice_cap_ramp[0]),
    .cap_addr  (slice_cap_addr[0]),
    .cap_data  (slice_cap_data[0]),
    .ctl_start (slice_ctl_start[0]),
    .ctl_abort (slice_ctl_abort[0]),
    .ctl_first (slice_ctl_first[0]),
    .ctl_last  (slice_ctl_last[0]),
    .ctl_count (slice_ctl_count[0]),
    .res_valid (slice_res_valid[0]),
    .res_power (slice_res_power[0]),
    .busy      (slice_busy[0]),
    .scan_en   (scan_en),
    .scan_in   (slice_scan[0]),
    .scan_out  (slice_scan[1])
  );

  band_slice u_slice_1 (
    .core_clk  (slice_clk[1]),
    .core_rst_n(slice_rst_n[1]),
    .cap_valid (slice_cap_valid[1]),
    .cap_ramp  (slice_cap_ramp[1]),
    .cap_addr  (slice_cap_addr[1]),
    .cap_data  (slice_cap_data[1]),
    .ctl_start (slice_ctl_start[1]),
    .ctl_abort (slice_ctl_abort[1]),
    .ctl_first (slice_ctl_first[1]),
    .ctl_last  (slice_ctl_last[1]),
    .ctl_count (slice_ctl_count[1]),
    .res_valid (slice_res_valid[1]),
    .res_power (slice_res_power[1]),
    .busy      (slice_busy[1]),
    .scan_en   (scan_en),
    .scan_in   (slice_scan[1]),
    .scan_out  (slice_scan[2])
  );

  band_slice u_slice_2 (
    .core_clk  (slice_clk[2]),
    .core_rst_n(slice_rst_n[2]),
    .cap_valid (slice_cap_valid[2]),
    .cap_ramp  (slice_cap_ramp[2]),
    .cap_addr  (slice_cap_addr[2]),
    .cap_data  (slice_cap_data[2]),
    .ctl_start (slice_ctl_start[2]),
    .ctl_abort (slice_ctl_abort[2]),
    .ctl_first (slice_ctl_first[2]),
    .ctl_last  (slice_ctl_last[2]),
    .ctl_count (slice_ctl_count[2]),
    .res_valid (slice_res_valid[2]),
    .res_power (slice_res_power[2]),
    .busy      (slice_busy[2]),
    .scan_en   (scan_en),
    .scan_in   (slice_scan[2]),
    .scan_out  (slice_scan[3])
  );

  band_slice u_slice_3 (
    .core_clk  (slice_clk[3]),
    .core_rst_n(slice_rst_n[3]),
    .cap_valid (slice_cap_valid[3]),
    .cap_ramp  (slice_cap_ramp[3]),
    .cap_addr  (slice_cap_addr[3]),
    .cap_data  (slice_cap_data[3]),
    .ctl_start (slice_ctl_start[3]),
    .ctl_abort (slice_ctl_abort[3]),
    .ctl_first (slice_ctl_first[3]),
    .ctl_last  (slice_ctl_last[3]),
    .ctl_count (slice_ctl_count[3]),
    .res_valid (slice_res_valid[3]),
    .res_power (slice_res_power[3]),
    .busy      (slice_busy[3]),
    .scan_en   (scan_en),
    .scan_in   (slice_scan[5]),
    .scan_out  (slice_scan[6])
  );

  band_slice u_slice_4 (
    .core_clk  (slice_clk[4]),
    .core_rst_n(slice_rst_n[4]),
    .cap_valid (slice_cap_valid[4]),
    .cap_ramp  (slice_cap_ramp[4]),
    .cap_addr  (slice_cap_addr[4]),
    .cap_data  (slice_cap_data[4]),
    .ctl_start (slice_ctl_start[4]),
    .ctl_abort (slice_ctl_abort[4]),
    .ctl_first (slice_ctl_first[4]),
    .ctl_last  (slice_ctl_last[4]),
    .ctl_count (slice_ctl_count[4]),
    .res_valid (slice_res_valid[4]),
    .res_power (slice_res_power[4]),
    .busy      (slice_busy[4]),
    .scan_en   (scan_en),
    .scan_in   (slice_scan[4]),
    .scan_out  (slice_scan[5])
  );

  band_slice u_slice_5 (
    .core_clk  (slice_clk[5]),
    .core_rst_n(slice_rst_n[5]),
    .cap_valid (slice_cap_valid[5]),
    .cap_ramp  (slice_cap_ramp[5]),
    .cap_addr  (slice_cap_addr[5]),
    .cap_data  (slice_cap_data[5]),
    .ctl_start (slice_ctl_start[5]),
    .ctl_abort (slice_ctl_abort[5]),
    .ctl_first (slice_ctl_first[5]),
    .ctl_last  (slice_ctl_last[5]),
    .ctl_count (slice_ctl_count[5]),
    .res_valid (slice_res_valid[5]),
    .res_power (slice_res_power[5]),
    .busy      (slice_busy[5]),
    .scan_en   (scan_en),
    .scan_in   (slice_scan[3]),
    .scan_out  (slice_scan[4])
  );

  band_slice u_slice_6 (
    .core_clk  (slice_clk[6]),
    .core_rst_n(slice_rst_n[6]),
    .cap_valid (slice_cap_valid[6]),
    .cap_ramp  (slice_cap_ramp[6]),
    .cap_addr  (slice_cap_addr[6]),
    .cap_data  (slice_cap_data[6]),
    .ctl_start (slice_ctl_start[6]),
    .ctl_abort (slice_ctl_abort[6]),
    .ctl_first (slice_ctl_first[6]),
    .ctl_last  (slice_ctl_last[6]),
    .ctl_count (slice_ctl_count[6]),
    .res_valid (slice_res_valid[6]),
    .res_power (slice_res_power[6]),
    .busy      (slice_busy[6]),
    .scan_en   (scan_en),
    .scan_in   (slice_scan[6]),
    .scan_out  (slice_scan[7])
  );

  band_slice u_slice_7 (
    .core_clk  (slice_clk[7]),
    .core_rst_n(slice_rst_n[7]),
    .cap_valid (slice_cap_valid[7]),
    .cap_ramp  (slice_cap_ramp[7]),
    .cap_addr  (slice_cap_addr[7]),
    .cap_data  (slice_cap_data[7]),
    .ctl_start (slice_ctl_start[7]),
    .ctl_abort (slice_ctl_abort[7]),
    .ctl_first (slice_ctl_first[7]),
    .ctl_last  (slice_ctl_last[7]),
    .ctl_count (slice_ctl_count[7]),
    .res_valid (slice_res_valid[7]),
    .res_power (slice_res_power[7]),
    .busy      (slice_busy[7]),
    .scan_en   (scan_en),
    .scan_in   (slice_scan[7]),
    .scan_out  (slice_scan[8])
  );

  // The top chains are stitched by the flow, so their outputs stay low here.
  assign scan_out = {2'b00, slice_scan[SLICES]};

  // results back to the hub
  band_summer u_band_summer (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .slice_active (slice_active),
    .res_valid    (slice_res_valid),
    .res_power    (slice_res_power),
    .busy         (slice_busy),
    .busy_returned(busy_returned),
    .active_busy  (active_busy),
    .band_valid   (band_valid),
    .band_power   (band_power)
  );

  top_sorter u_top_sorter (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .ranking_start    (ranking_start),
    .ranking_abort    (ctl_abort),
    .band_valid       (band_valid),
    .band_power       (band_power),
    .ranking_done     (ranking_done),
    .ranked_power     (ranked_power),
    .ranked_hypothesis(ranked_hypothesis)
  );

  // report handover across the clock domains
  report_handover u_report_handover (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .report_alive     (report_alive),
    .ranking_done     (ranking_done),
    .ranked_power     (ranked_power),
    .ranked_hypothesis(ranked_hypothesis),
    .config_dropped   (config_dropped),
    .malformed        (malformed),
    .acknowledge      (acknowledge),
    .request          (request),
    .core_alive       (core_alive),
    .report_power     (report_power),
    .report_hypothesis(report_hypothesis),
    .report_flags     (report_flags),
    .report_number    (report_number)
  );

  report_stream u_report_stream (
    .clk              (report_clk),
    .rst_n            (report_rst_sync_n),
    .core_alive       (core_alive),
    .request          (request),
    .acknowledge      (acknowledge),
    .report_alive     (report_alive),
    .report_power     (report_power),
    .report_hypothesis(report_hypothesis),
    .report_flags     (report_flags),
    .report_number    (report_number),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tvalid    (m_axis_tvalid),
    .m_axis_tlast     (m_axis_tlast),
    .m_axis_tready    (m_axis_tready)
  );

endmodule
