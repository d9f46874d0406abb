// Report handshake unit testbench

`timescale 1ps / 1fs

module report_handshake_unit_tb;
  import bmu_pkg::*;

  localparam real CORE_PERIOD = 813.802;
  localparam real BASE_DELAY = 50.0;
  localparam real REPORT_RESET_LEAD = 150.0;
  localparam int LONG_RESET_CYCLES = 8;
  localparam int SCENARIOS = 8;
  localparam int SLOTS = 8;

  // report slot states
  localparam int UNUSED = 0;
  localparam int HANDED = 1;
  localparam int STARTED = 2;
  localparam int DELIVERED = 3;
  localparam int CUT = 4;
  localparam int LOST = 5;
  localparam int DROPPED = 6;

  logic                                    core_clk = 1'b0;
  logic                                    report_clk = 1'b0;
  logic                                    core_rst_n = 1'b0;
  logic                                    report_rst_n = 1'b0;
  logic                                    core_rst_sync_n;
  logic                                    report_rst_sync_n;

  logic                                    ranking_done = 1'b0;
  logic [RANKS-1:0][BAND_POWER_WIDTH-1:0]  ranked_power = '0;
  logic [RANKS-1:0][HYPOTHESIS_WIDTH-1:0]  ranked_hypothesis = '0;
  logic                                    request;
  logic                                    core_alive;
  logic                                    acknowledge;
  logic                                    report_alive;
  logic                                    request_at_report;
  logic                                    core_alive_at_report;
  logic                                    acknowledge_at_core;
  logic                                    report_alive_at_core;
  logic [RANKS-1:0][BAND_POWER_WIDTH-1:0]  report_power;
  logic [RANKS-1:0][HYPOTHESIS_WIDTH-1:0]  report_hypothesis;
  logic [FLAG_WIDTH-1:0]                   report_flags;
  logic [NUMBER_WIDTH-1:0]                 report_number;
  logic [REPORT_WIDTH-1:0]                 m_axis_tdata;
  logic                                    m_axis_tvalid;
  logic                                    m_axis_tlast;
  logic                                    m_axis_tready = 1'b1;
  logic                                    ready = 1'b1;

  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (1'b0),
    .rst_n_sync(core_rst_sync_n)
  );

  reset_sync u_report_reset_sync (
    .clk       (report_clk),
    .rst_n     (report_rst_n),
    .test_mode (1'b0),
    .rst_n_sync(report_rst_sync_n)
  );

  report_handover u_report_handover (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .report_alive     (report_alive_at_core),
    .ranking_done     (ranking_done),
    .ranked_power     (ranked_power),
    .ranked_hypothesis(ranked_hypothesis),
    .config_dropped   (1'b0),
    .malformed        (1'b0),
    .acknowledge      (acknowledge_at_core),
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
    .core_alive       (core_alive_at_report),
    .request          (request_at_report),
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

  // crossing wires with transport delays
  real request_delay = BASE_DELAY;
  real core_alive_delay = BASE_DELAY;
  real acknowledge_delay = BASE_DELAY;
  real report_alive_delay = BASE_DELAY;

  always @(request) request_at_report <= #(request_delay) request;
  always @(core_alive) core_alive_at_report <= #(core_alive_delay) core_alive;
  always @(acknowledge) acknowledge_at_core <= #(acknowledge_delay) acknowledge;
  always @(report_alive) report_alive_at_core <= #(report_alive_delay) report_alive;

  // clocks, restarted for every trial
  real report_period = 2034.505;
  real report_phase = 0.0;
  realtime last_core_rise = 0;
  realtime last_report_rise = 0;

  task start_clocks();
    disable core_clock;
    disable report_clock;
    core_clk = 1'b0;
    report_clk = 1'b0;
    #(CORE_PERIOD);
    fork
      begin : core_clock
        forever begin
          #(CORE_PERIOD / 2.0);
          core_clk = !core_clk;
        end
      end
      begin : report_clock
        #(report_phase);
        forever begin
          #(report_period / 2.0);
          report_clk = !report_clk;
        end
      end
    join_none
  endtask

  always @(posedge core_clk) last_core_rise = $realtime;
  always @(posedge report_clk) last_report_rise = $realtime;

  always @(negedge report_clk) m_axis_tready <= ready;

  // trial state
  int trial = 0;
  int trial_errors = 0;
  int printed = 0;
  int print_limit = 12;
  string trial_name = "";
  int slot_state [SLOTS];
  int slot_number [SLOTS];
  logic [FLAG_WIDTH-1:0] slot_flags [SLOTS];
  int issued = 0;
  int expected_number = 0;
  logic expected_dropped = 1'b0;

  task automatic fail(input string message);
    trial_errors++;
    if (printed < print_limit) begin
      printed++;
      $display("  FAIL %s: %s", trial_name, message);
    end
  endtask

  function automatic logic [BAND_POWER_WIDTH-1:0] beat_power(input int slot, input int rank);
    return BAND_POWER_WIDTH'((trial * SLOTS + slot) * RANKS + rank);
  endfunction

  function automatic logic [HYPOTHESIS_WIDTH-1:0] beat_hypothesis(input int slot, input int rank);
    return HYPOTHESIS_WIDTH'(trial * 5 + slot * 3 + rank);
  endfunction

  // watch the report stream
  bit monitor_on = 1'b0;
  bit beat_held = 1'b0;
  bit report_open = 1'b0;
  int open_slot = 0;
  int open_rank = 0;
  int report_reset_edges = 0;

  task automatic check_beat();
    int identity;
    int slot;
    int rank;
    rank = int'(m_axis_tdata[46:44]);
    identity = int'(m_axis_tdata[37:0] / RANKS);
    slot = identity - trial * SLOTS;
    if (slot < 0 || slot >= SLOTS || slot >= issued) begin
      fail($sformatf("beat of unknown report %0d (rank %0d, number %0d)", identity, rank, m_axis_tdata[63:50]));
      return;
    end
    if (m_axis_tdata[37:0] !== beat_power(slot, rank) || m_axis_tdata[43:38] !== beat_hypothesis(slot, rank)) begin
      fail($sformatf("report %0d rank %0d carries power %0d hypothesis %0d", slot, rank, m_axis_tdata[37:0],
                     m_axis_tdata[43:38]));
    end
    if (m_axis_tdata[63:50] !== NUMBER_WIDTH'(slot_number[slot]) || m_axis_tdata[49:47] !== slot_flags[slot]) begin
      fail($sformatf("report %0d sent with number %0d flags %b, handed over with number %0d flags %b", slot,
                     m_axis_tdata[63:50], m_axis_tdata[49:47], slot_number[slot], slot_flags[slot]));
    end
    if (m_axis_tlast !== (rank == RANKS - 1)) begin
      fail($sformatf("report %0d rank %0d has m_axis_tlast %b", slot, rank, m_axis_tlast));
    end
    if (rank == 0) begin
      if (report_open) begin
        fail($sformatf("report %0d started while report %0d is open", slot, open_slot));
      end
      case (slot_state[slot])
        HANDED: slot_state[slot] = STARTED;
        LOST: fail($sformatf("report %0d sent although a reset lost it", slot));
        DROPPED: fail($sformatf("report %0d sent although it was dropped", slot));
        default: fail($sformatf("report %0d sent again", slot));
      endcase
      report_open = 1'b1;
      open_slot = slot;
      open_rank = 0;
    end else if (!report_open || slot != open_slot || rank != open_rank + 1) begin
      fail($sformatf("report %0d beat of rank %0d out of order", slot, rank));
    end else begin
      open_rank = rank;
    end
  endtask

  always @(posedge report_clk) begin
    if (!monitor_on) begin
      beat_held = 1'b0;
    end else if (report_rst_n !== 1'b1) begin
      // Allow the first edge for the asynchronous assertion of the reset synchronizer.
      if (report_reset_edges > 0 && m_axis_tvalid !== 1'b0) begin
        fail("m_axis_tvalid high in the second cycle of a report reset");
      end
      if (report_reset_edges == 0 && report_open) begin
        slot_state[open_slot] = CUT;
        report_open = 1'b0;
      end
      report_reset_edges++;
      beat_held = 1'b0;
    end else begin
      report_reset_edges = 0;
      if (m_axis_tvalid === 1'b1 && !beat_held) begin
        check_beat();
      end
      if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1 && m_axis_tlast === 1'b1 && report_open) begin
        slot_state[open_slot] = DELIVERED;
        report_open = 1'b0;
      end
      beat_held = m_axis_tvalid === 1'b1 && m_axis_tready !== 1'b1;
    end
  end

  // request may rise only in a handover
  logic request_before = 1'b0;
  logic ranking_before = 1'b0;

  always @(posedge core_clk) begin
    request_before = request;
    ranking_before = ranking_done;
  end

  always @(negedge core_clk) begin
    if (request === 1'b1 && request_before !== 1'b1 && !ranking_before) begin
      fail("request set without a finished report");
    end
  end

  // finish one report at the core and check that it is handed over
  task automatic finish_report();
    int slot;
    slot = issued;
    issued++;
    @(negedge core_clk);
    for (int rank = 0; rank < RANKS; rank++) begin
      ranked_power[rank] = beat_power(slot, rank);
      ranked_hypothesis[rank] = beat_hypothesis(slot, rank);
    end
    ranking_done = 1'b1;
    @(negedge core_clk);
    ranking_done = 1'b0;
    slot_number[slot] = expected_number;
    slot_flags[slot] = {expected_dropped, 2'b00};
    expected_number = (expected_number + 1) % (1 << NUMBER_WIDTH);
    if (report_power !== ranked_power || report_hypothesis !== ranked_hypothesis) begin
      fail($sformatf("report %0d dropped with the handshake idle", slot));
      slot_state[slot] = DROPPED;
      expected_dropped = 1'b1;
      return;
    end
    slot_state[slot] = HANDED;
    expected_dropped = 1'b0;
    if (report_number !== NUMBER_WIDTH'(slot_number[slot]) || report_flags !== slot_flags[slot]) begin
      fail($sformatf("report %0d handed over with number %0d flags %b, expected %0d and %b", slot, report_number,
                     report_flags, slot_number[slot], slot_flags[slot]));
    end
  endtask

  task automatic wait_state(input int slot, input int state, input int report_cycles, input string what);
    for (int i = 0; i < report_cycles && slot_state[slot] != state; i++) begin
      @(posedge report_clk);
    end
    if (slot_state[slot] != state) begin
      fail($sformatf("report %0d not %s within %0d report cycles", slot, what, report_cycles));
    end
  endtask

  task automatic settle(input int core_cycles, input int report_cycles);
    fork
      repeat (core_cycles) @(posedge core_clk);
      repeat (report_cycles) @(posedge report_clk);
    join
  endtask

  // placement of the reset against the other clock
  int placed = 0;

  function automatic realtime next_rise(input realtime last, input real period, input realtime after);
    realtime edge_time;
    edge_time = last;
    while (edge_time <= after) begin
      edge_time += period;
    end
    return edge_time;
  endfunction

  function automatic int handovers_of(input int scenario);
    if (scenario % 2 == 1) begin
      return 2;
    end
    return (scenario % 4 >= 2) ? 3 : 1;
  endfunction

  function automatic string describe(input int scenario);
    string text;
    text = (scenario < 4) ? "core" : "report";
    text = {text, $sformatf(" reset after %0d handover", handovers_of(scenario))};
    if (handovers_of(scenario) > 1) begin
      text = {text, "s"};
    end
    if (scenario % 4 >= 2) begin
      text = {text, ", one waiting"};
    end
    return text;
  endfunction

  // run one trial
  task automatic run_trial(input int scenario, input bit long_reset, input real phase, input real skew);
    bit core_side;
    bit waiting;
    int handovers;
    int held;
    int cycles;
    realtime asserted;
    realtime first_edge;

    core_side = scenario < 4;
    waiting = scenario % 4 >= 2;
    handovers = handovers_of(scenario);
    held = handovers - 2;
    cycles = long_reset ? LONG_RESET_CYCLES : 1;
    trial_name = $sformatf("trial %0d, %s, %0d-cycle reset, phase %0.0f ps, skew %0.0f ps", trial,
                           describe(scenario), cycles, phase, skew);
    trial_errors = 0;

    // The later of the two wires is delayed by the skew, the other by the base delay.
    request_delay = BASE_DELAY;
    core_alive_delay = BASE_DELAY;
    acknowledge_delay = BASE_DELAY;
    report_alive_delay = BASE_DELAY;
    if (core_side) begin
      core_alive_delay += (skew > 0.0) ? skew : 0.0;
      request_delay += (skew < 0.0) ? -skew : 0.0;
    end else begin
      acknowledge_delay += (skew > 0.0) ? skew : 0.0;
      report_alive_delay += (skew < 0.0) ? -skew : 0.0;
    end

    // power up both domains
    monitor_on = 1'b0;
    core_rst_n = 1'b0;
    report_rst_n = 1'b0;
    ready = 1'b1;
    report_phase = phase;
    start_clocks();
    repeat (4) @(posedge report_clk);
    @(negedge report_clk);
    report_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_state[slot] = UNUSED;
    end
    issued = 0;
    expected_number = 0;
    expected_dropped = 1'b0;
    report_open = 1'b0;
    monitor_on = 1'b1;
    for (int i = 0; i < 400 && (core_alive !== 1'b1 || report_alive !== 1'b1); i++) begin
      @(posedge core_clk);
    end
    if (core_alive !== 1'b1 || report_alive !== 1'b1) begin
      fail("both sides not alive 400 core cycles after power-up");
    end
    settle(8, 8);

    // hand over the reports ahead of the reset
    for (int slot = 0; slot < handovers; slot++) begin
      if (waiting && slot == held) begin
        ready = 1'b0;
      end
      finish_report();
      if (waiting && slot == held) begin
        wait_state(slot, STARTED, 32, "started");
        settle(8, 2);
      end else if (!waiting || slot < held) begin
        wait_state(slot, DELIVERED, 32, "delivered");
        settle(4, 2);
      end
    end

    // Keep the reset away from the last handover and take, where either outcome is allowed.
    settle(24, 12);
    if (waiting) begin
      if (slot_state[handovers - 1] != HANDED) begin
        fail($sformatf("report %0d was taken before the reset, so none is waiting", handovers - 1));
      end
      slot_state[handovers - 1] = LOST;
    end

    if (core_side) begin
      // reset the core domain at a falling edge
      @(negedge core_clk);
      core_rst_n = 1'b0;
      @(posedge core_clk);
      first_edge = $realtime;
      if (request_delay < core_alive_delay &&
          next_rise(last_report_rise, report_period, first_edge + request_delay) <= first_edge + core_alive_delay) begin
        placed++;
      end
      @(negedge core_clk);
      repeat (cycles - 1) @(negedge core_clk);
      core_rst_n = 1'b1;
      expected_number = 0;
      expected_dropped = 1'b0;
      for (int slot = 0; slot < issued; slot++) begin
        if (slot_state[slot] == HANDED) begin
          slot_state[slot] = LOST;
        end
      end

      // no report may start through the core's dead time
      settle(80, 8);
      ready = 1'b1;
      if (waiting) begin
        wait_state(held, DELIVERED, 40, "finished after the core reset");
      end
    end else begin
      // reset the report domain just ahead of a report edge
      @(posedge report_clk);
      #(report_period - REPORT_RESET_LEAD);
      report_rst_n = 1'b0;
      asserted = $realtime;
      first_edge = asserted + REPORT_RESET_LEAD;
      if (next_rise(last_core_rise, CORE_PERIOD, asserted + report_alive_delay) >
          first_edge + acknowledge_delay) begin
        placed++;
      end
      #(cycles * report_period);
      report_rst_n = 1'b1;
      expected_dropped = waiting;
      settle(8, 16);
      if (waiting && slot_state[held] != CUT) begin
        fail($sformatf("held report %0d not cut by the report reset", held));
      end
      ready = 1'b1;
    end

    // a new measurement after the reset
    settle(8, 8);
    finish_report();
    wait_state(issued - 1, DELIVERED, 40, "delivered after the reset");
    settle(8, 16);
    for (int slot = 0; slot < issued; slot++) begin
      if (slot_state[slot] == HANDED || slot_state[slot] == STARTED) begin
        fail($sformatf("report %0d left %s", slot, slot_state[slot] == HANDED ? "waiting" : "unfinished"));
      end
    end
    trial++;
  endtask

  // sweep
  real report_mhz = 491.52;
  real step = 25.0;
  int phases = 4;
  string side = "both";
  int first_scenario = 0;
  int last_scenario = SCENARIOS - 1;
  int passed = 0;
  int failed = 0;

  initial begin
    void'($value$plusargs("report_mhz=%f", report_mhz));
    void'($value$plusargs("step_ps=%f", step));
    void'($value$plusargs("phases=%d", phases));
    void'($value$plusargs("print_limit=%d", print_limit));
    void'($value$plusargs("side=%s", side));
    if (side == "core") begin
      last_scenario = 3;
    end else if (side == "report") begin
      first_scenario = 4;
    end else if (side != "both") begin
      $display("unknown +side=%s", side);
      $finish;
    end
    report_period = 1.0e6 / report_mhz;
    $display("report_clk %0.2f MHz (%0.1f ps), core_clk %0.1f ps, %s resets, skew step %0.0f ps, %0d phases",
             report_mhz, report_period, CORE_PERIOD, side, step, phases);

    for (int scenario = first_scenario; scenario <= last_scenario; scenario++) begin
      for (int length = 0; length < 2; length++) begin
        int group_passed;
        int group_failed;
        group_passed = 0;
        group_failed = 0;
        placed = 0;
        for (int p = 0; p < phases; p++) begin
          for (int s = 0; s * step < 2.0 * report_period; s++) begin
            run_trial(scenario, length == 1, p * report_period / phases, s * step - report_period);
            if (trial_errors == 0) begin
              group_passed++;
            end else begin
              group_failed++;
            end
          end
        end
        $display("%0.2f MHz, %s, %0d-cycle reset: %0d passed, %0d failed, %0d placed in the race", report_mhz,
                 describe(scenario), length == 1 ? LONG_RESET_CYCLES : 1, group_passed, group_failed, placed);
        if (placed == 0) begin
          $display("  FAIL no trial of this group placed the reset in the race");
          group_failed++;
        end
        passed += group_passed;
        failed += group_failed;
        $fflush();
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
