// Nyssa-BMU system testbench

`timescale 1ns / 1ps

module nyssa_bmu_tb;

  import bmu_pkg::*;

  // stimulus opcodes
  localparam logic [3:0] OP_BEAT = 4'd0;
  localparam logic [3:0] OP_IDLE = 4'd1;
  localparam logic [3:0] OP_SYMBOL = 4'd2;
  localparam logic [3:0] OP_SWEEP = 4'd3;
  localparam logic [3:0] OP_CORE_RESET = 4'd4;
  localparam logic [3:0] OP_REPORT_RESET = 4'd5;
  localparam logic [3:0] OP_TREADY = 4'd6;
  localparam logic [3:0] OP_MARK = 4'd7;
  localparam logic [3:0] OP_RAMP = 4'd8;
  localparam logic [3:0] OP_NOTE = 4'd9;
  localparam logic [3:0] OP_REPORT_PULSE = 4'd10;
  localparam logic [3:0] OP_END = 4'd15;

  // m_axis_tready modes
  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_COUNTED = 3;

  // memory sizes
  localparam int STIMULUS_DEPTH = 2048;
  localparam int PILOT_DEPTH = 8192;
  localparam int EXPECTED_DEPTH = 1024;
  localparam int RAMP_DEPTH = SLICES * SUBCARRIERS;

  // Wait the specification's bound on sweep_cycles, 266,240 / LANES, so that every
  // legal sweep has finished and its report has been handed over.
  localparam int SWEEP_WAIT = 266240 / LANES + 64;
  localparam int WATCHDOG_CYCLES = 40 * SWEEP_WAIT + 200000;
  localparam int DRAIN_CYCLES = 20000;
  localparam int ERROR_LIMIT = 16;

  // report reset placement, in report cycles and ps
  localparam int PLACE_LIMIT = 2000;
  localparam int PLACE_TOLERANCE_PS = 2;

  // Run the report clock slightly off its nominal 2.0345 ns so that the two clocks
  // never settle into a fixed 2.5 ratio, and start it with a phase offset.
  localparam real REPORT_PERIOD_NS = 2.0417;
  localparam real REPORT_PHASE_NS = 0.291;

  logic core_clk = 1'b0;
  logic report_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic report_rst_n = 1'b0;
  logic [255:0] s_axis_tdata = '0;
  logic [1:0] s_axis_tuser = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic [63:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic m_axis_tready = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [5:0] scan_in = '0;
  logic [5:0] scan_out;

  nyssa_bmu dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .report_clk   (report_clk),
    .report_rst_n (report_rst_n),
    .s_axis_tdata (s_axis_tdata),
    .s_axis_tuser (s_axis_tuser),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast (s_axis_tlast),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast (m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // case files
  logic [263:0] stimulus [STIMULUS_DEPTH];
  logic [255:0] pilots [PILOT_DEPTH];
  logic [63:0] expected [EXPECTED_DEPTH];
  logic [127:0] ramp_words [RAMP_DEPTH];

  string test_name = "";
  real core_period_ns = 0.8138;
  int errors = 0;
  longint core_cycle = 0;

  // report monitor state
  int expected_reports = 0;
  int report_index = 0;
  int beat_index = 0;
  bit report_started = 1'b0;
  bit monitor_on = 1'b0;
  bit reset_seen = 1'b0;
  bit hold_pending = 1'b0;
  logic [63:0] held_tdata = '0;
  logic held_tlast = 1'b0;

  // tready control
  int ready_mode = READY_HIGH;
  int ready_credit = 0;

  // sweep figure
  bit mark_armed = 1'b0;
  longint mark_cycle = 0;
  longint sweep_cycles = 0;
  int marks_measured = 0;

  // core reset release
  bit release_pending = 1'b0;

  // clock edge times
  realtime last_core_rise = 0;
  realtime core_rise_gap = 0;
  realtime last_report_rise = 0;
  realtime report_rise_gap = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR [%0d] %s", core_cycle, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL %0d errors, stopped", errors);
      $finish;
    end
  endtask

  function automatic string describe(input logic [63:0] beat);
    return $sformatf("number %0d rd %0d mf %0d cd %0d rank %0d hyp %0d power 0x%010h",
                     beat[63:50], beat[49], beat[48], beat[47], beat[46:44], beat[43:38], beat[37:0]);
  endfunction

  // generate the clocks
  initial begin
    if ($value$plusargs("period_ns=%f", core_period_ns)) begin
      $display("core clock period %0.4f ns", core_period_ns);
    end
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #(REPORT_PHASE_NS);
    forever begin
      #(REPORT_PERIOD_NS / 2.0);
      report_clk = ~report_clk;
    end
  end

  // count core cycles, stop a hung run and time the sweep
  always @(posedge core_clk) begin
    core_cycle = core_cycle + 1;
    core_rise_gap = $realtime - last_core_rise;
    last_core_rise = $realtime;
    if (core_cycle > WATCHDOG_CYCLES) begin
      $display("BENCH FAIL watchdog after %0d core cycles", core_cycle);
      $finish;
    end
    if (mark_armed && m_axis_tvalid === 1'b1) begin
      mark_armed = 1'b0;
      marks_measured++;
      $display("[%0d] first report beat %0d cycles after the last captured beat", core_cycle,
               core_cycle - mark_cycle);
      if (core_cycle - mark_cycle > sweep_cycles) begin
        sweep_cycles = core_cycle - mark_cycle;
      end
    end
  end

  always @(posedge report_clk) begin
    report_rise_gap = $realtime - last_report_rise;
    last_report_rise = $realtime;
  end

  // drive m_axis_tready
  always @(negedge report_clk) begin
    case (ready_mode)
      READY_HIGH: m_axis_tready <= 1'b1;
      READY_LOW: m_axis_tready <= 1'b0;
      READY_RANDOM: m_axis_tready <= ($urandom_range(0, 2) != 0);
      default: m_axis_tready <= (ready_credit > 0);
    endcase
  end

  // check the report stream
  always @(posedge report_clk) begin
    if (monitor_on) begin
      if (!report_rst_n) begin
        // Allow the first edge of a report reset for the synchronizer's asynchronous assertion.
        if (reset_seen && m_axis_tvalid !== 1'b0) begin
          fail("m_axis_tvalid not low during report reset");
        end
        if (!reset_seen && report_started) begin
          if (report_index >= expected_reports || !expected[1 + 9 * report_index][0]) begin
            fail($sformatf("report %0d cut by the report reset after %0d beats", report_index, beat_index));
          end else begin
            $display("[%0d] report %0d cut after %0d beats as expected", core_cycle, report_index, beat_index);
          end
          report_index++;
          beat_index = 0;
          report_started = 1'b0;
        end
        reset_seen = 1'b1;
        hold_pending = 1'b0;
      end else begin
        reset_seen = 1'b0;
        if (m_axis_tvalid !== 1'b0 && m_axis_tvalid !== 1'b1) begin
          fail("m_axis_tvalid unknown");
        end

        // check the hold rule under backpressure
        if (hold_pending) begin
          if (m_axis_tvalid !== 1'b1) begin
            fail("m_axis_tvalid dropped before its beat was taken");
          end else if (m_axis_tdata !== held_tdata || m_axis_tlast !== held_tlast) begin
            fail("m_axis beat changed while m_axis_tready was low");
          end
        end
        hold_pending = m_axis_tvalid === 1'b1 && m_axis_tready !== 1'b1;
        held_tdata = m_axis_tdata;
        held_tlast = m_axis_tlast;

        if (m_axis_tvalid === 1'b1) begin
          if (report_index >= expected_reports) begin
            if (!report_started) begin
              fail($sformatf("unexpected report: %s", describe(m_axis_tdata)));
            end
            report_started = 1'b1;
          end else begin
            report_started = 1'b1;
            if (m_axis_tready === 1'b1) begin
              check_beat();
            end
          end
        end
      end
    end
    if (report_rst_n && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1 && ready_credit > 0) begin
      ready_credit--;
    end
  end

  task automatic check_beat();
    logic [63:0] want;
    want = expected[2 + 9 * report_index + beat_index];
    if (m_axis_tdata !== want) begin
      fail($sformatf("report %0d beat %0d\n  expected %s\n  seen     %s", report_index, beat_index,
                     describe(want), describe(m_axis_tdata)));
    end
    if (m_axis_tlast !== (beat_index == 7)) begin
      fail($sformatf("report %0d beat %0d has m_axis_tlast %b", report_index, beat_index, m_axis_tlast));
    end
    if (beat_index == 0) begin
      $display("[%0d] report %0d: %s", core_cycle, report_index, describe(m_axis_tdata));
    end
    beat_index++;
    if (beat_index == 8) begin
      if (expected[1 + 9 * report_index][0]) begin
        fail($sformatf("report %0d finished although a report reset should have cut it", report_index));
      end
      report_index++;
      beat_index = 0;
      report_started = 1'b0;
    end
  endtask

  // drive one stream cycle
  task automatic drive(input logic valid, input logic last, input logic [1:0] user,
                       input logic [255:0] data);
    @(negedge core_clk);
    if (release_pending) begin
      core_rst_n = 1'b1;
      release_pending = 1'b0;
    end
    s_axis_tvalid = valid;
    s_axis_tlast = last;
    s_axis_tuser = user;
    s_axis_tdata = data;
  endtask

  function automatic string note_text(input logic [255:0] args);
    string text = "";
    for (int i = 31; i >= 0; i--) begin
      if (args[8*i+:8] != 8'd0) begin
        text = {text, string'(args[8*i+:8])};
      end
    end
    return text;
  endfunction

  function automatic logic [255:0] random_word();
    logic [255:0] word;
    for (int i = 0; i < 8; i++) begin
      word[32*i+:32] = $urandom;
    end
    return word;
  endfunction

  task automatic idle(input int cycles, input bit scramble);
    for (int i = 0; i < cycles; i++) begin
      if (scramble) begin
        drive(1'b0, 1'($urandom_range(0, 1)), 2'($urandom_range(0, 3)), random_word());
      end else begin
        drive(1'b0, 1'b0, 2'b00, '0);
      end
    end
  endtask

  task automatic send_symbol(input logic [255:0] args, input logic last, input logic [1:0] user);
    int start;
    int count;
    int gap_period;
    int gap_length;
    start = int'(args[31:0]);
    count = int'(args[63:32]);
    gap_period = int'(args[95:64]);
    gap_length = int'(args[127:96]);
    for (int i = 0; i < count; i++) begin
      drive(1'b1, last && (i == count - 1), user, pilots[start+i]);
      if (gap_period != 0 && (i + 1) % gap_period == 0 && i != count - 1) begin
        idle(gap_length, 1'b1);
      end
    end
  endtask

  task automatic load_ramp(input int slice);
    logic [255:0] word;
    for (int i = 0; i < SUBCARRIERS; i++) begin
      word = '0;
      word[127:0] = ramp_words[SUBCARRIERS*slice+i];
      word[135:128] = 8'(i);
      word[143:136] = 8'(slice);
      drive(1'b1, i == SUBCARRIERS - 1, 2'b01, word);
    end
  endtask

  // Wait until the clocks' slip brings a report_clk edge to the requested distance after a core_clk edge.
  // The report reset then falls between the two, so the first report edge of the reset comes before the
  // next core edge.
  task automatic report_reset_pulse(input int after_core_ps, input int before_report_ps, input int hold_ps);
    realtime report_edge;
    realtime fall;
    realtime core_edge;
    int offset_ps;
    bit found;
    @(negedge core_clk);
    s_axis_tvalid = 1'b0;
    found = 1'b0;

    // find the report edge
    for (int i = 0; i < PLACE_LIMIT && !found; i++) begin
      @(posedge report_clk);
      report_edge = $realtime + report_rise_gap;
      fall = report_edge - before_report_ps / 1000.0;
      core_edge = last_core_rise;
      while (core_edge + core_rise_gap <= fall) begin
        core_edge += core_rise_gap;
      end
      offset_ps = int'((fall - core_edge) * 1000.0);
      found = offset_ps >= after_core_ps - PLACE_TOLERANCE_PS && offset_ps <= after_core_ps + PLACE_TOLERANCE_PS;
    end
    if (!found) begin
      fail($sformatf("no report_clk edge %0d ps after a core_clk edge in %0d report cycles", before_report_ps + after_core_ps,
                     PLACE_LIMIT));
      return;
    end

    // assert, check the order of the next two edges and release
    #(fall - $realtime);
    report_rst_n = 1'b0;
    $display("[%0d] report reset asserted %0d ps after core_clk and %0d ps before report_clk, for %0d ps", core_cycle,
             offset_ps, before_report_ps, hold_ps);
    @(posedge report_clk);
    if (last_core_rise > fall) begin
      fail("a core_clk edge came between the report reset and the first report_clk edge");
    end
    #(fall + hold_ps / 1000.0 - $realtime);
    report_rst_n = 1'b1;
    $display("[%0d] report reset released", core_cycle);
  endtask

  task automatic run_stimulus();
    logic [263:0] command;
    logic [3:0] opcode;
    logic [255:0] args;
    int cycles;
    for (int pc = 0; pc < STIMULUS_DEPTH; pc++) begin
      command = stimulus[pc];
      opcode = command[263:260];
      args = command[255:0];
      case (opcode)
        OP_BEAT: begin
          drive(command[259], command[258], command[257:256], args);
        end
        OP_IDLE: begin
          idle(int'(args[31:0]), args[32]);
        end
        OP_SYMBOL: begin
          send_symbol(args, command[258], command[257:256]);
        end
        OP_SWEEP: begin
          cycles = int'((longint'(SWEEP_WAIT) * longint'(args[31:0])) / longint'(args[63:32])) + int'(args[95:64]);
          idle(cycles, 1'b0);
        end
        OP_CORE_RESET: begin
          @(negedge core_clk);
          core_rst_n = 1'b0;
          s_axis_tvalid = 1'b0;
          $display("[%0d] core reset for %0d cycles", core_cycle, args[31:0]);
          repeat (int'(args[31:0]) - 1) @(negedge core_clk);
          release_pending = 1'b1;
        end
        OP_REPORT_RESET: begin
          @(negedge core_clk);
          s_axis_tvalid = 1'b0;
          report_rst_n = args[0];
          $display("[%0d] report reset %s", core_cycle, args[0] ? "released" : "asserted");
        end
        OP_TREADY: begin
          ready_credit = int'(args[63:32]);
          ready_mode = int'(args[1:0]);
        end
        OP_MARK: begin
          mark_cycle = core_cycle;
          mark_armed = 1'b1;
        end
        OP_RAMP: begin
          $display("[%0d] ramp table load, slice %0d", core_cycle, args[3:0]);
          load_ramp(int'(args[3:0]));
        end
        OP_NOTE: begin
          $display("[%0d] %s", core_cycle, note_text(args));
        end
        OP_REPORT_PULSE: begin
          report_reset_pulse(int'(args[31:0]), int'(args[63:32]), int'(args[95:64]));
        end
        OP_END: begin
          return;
        end
        default: begin
          fail($sformatf("unknown opcode %0d at stimulus line %0d", opcode, pc));
          return;
        end
      endcase
    end
    fail("stimulus has no end");
  endtask

  // run the case
  string case_files[4] = '{"", "", "", ""};
  int file = 0;

  initial begin
    // Judge the RTL assertions only once reset has reached every register, since a netlist run starts
    // from random state and the partitions' resets are registered at the top.
    $assertoff;
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL no +test= given");
      $finish;
    end
    $display("test %s, LANES %0d, sweep wait %0d cycles", test_name, LANES, SWEEP_WAIT);
    case_files[0] = "tests/cases/ramp_tables.hex";
    case_files[1] = {"tests/cases/", test_name, "_stimulus.hex"};
    case_files[2] = {"tests/cases/", test_name, "_pilots.hex"};
    case_files[3] = {"tests/cases/", test_name, "_expected.hex"};
    foreach (case_files[i]) begin
      file = $fopen(case_files[i], "r");
      if (file == 0) begin
        $display("BENCH FAIL cannot read %s", case_files[i]);
        $finish;
      end
      $fclose(file);
    end
    $readmemh(case_files[0], ramp_words);
    $readmemh(case_files[1], stimulus);
    $readmemh(case_files[2], pilots);
    $readmemh(case_files[3], expected);
    expected_reports = int'(expected[0]);
    if (expected_reports < 0 || 1 + 9 * expected_reports > EXPECTED_DEPTH) begin
      $display("BENCH FAIL expected report count %0d out of range", expected_reports);
      $finish;
    end
    $display("%0d reports expected", expected_reports);

    // Hold both resets from time zero so that no output is judged before reset acts.
    repeat (16) @(negedge core_clk);
    $asserton;
    monitor_on = 1'b1;
    ready_mode = READY_HIGH;
    @(negedge report_clk);
    report_rst_n = 1'b1;
    repeat (3) @(negedge core_clk);
    release_pending = 1'b1;

    run_stimulus();

    // wait for the last reports
    for (int i = 0; i < DRAIN_CYCLES && report_index < expected_reports; i++) begin
      @(negedge core_clk);
    end
    repeat (200) @(negedge core_clk);

    if (report_index != expected_reports) begin
      fail($sformatf("%0d of %0d reports received", report_index, expected_reports));
    end
    if (report_started) begin
      fail("a report is left unfinished");
    end
    if (mark_armed) begin
      fail("no report followed the marked capture");
    end
    if (marks_measured > 0) begin
      $display("FIGURE sweep_cycles %0d", sweep_cycles);
      $display("FIGURE lanes %0d", LANES);
    end
    $display("%0d core cycles, %0d reports, %0d errors", core_cycle, report_index, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
