// Scan shift check

`timescale 1ns / 1ps

module scan_shift_check #(
  parameter int CHAINS = 4
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  // Compare at least this many bits past each chain's length.
  localparam int TAIL = 256;

  // Give every chain its own maximal-length polynomial. Seeds on one
  // polynomial would only shift one sequence, and a crossed pair of chains
  // could then match at some latency.
  localparam logic [15:0] TAPS [8] = '{16'hB400, 16'hD008, 16'hCA00, 16'hC801,
                                       16'hA840, 16'h9C00, 16'h8A04, 16'h8580};

  int lengths [CHAINS];
  int inversions [CHAINS];
  int cycles = 0;
  logic [15:0] lfsr [CHAINS];
  logic [15:0] seeds [CHAINS];

  // Keep one word per shift cycle with a bit for every chain. In Verilator
  // 5.046 an array of queues indexed by a loop variable gets its pushes in
  // the wrong queues.
  logic [CHAINS-1:0] in_words [$];
  logic [CHAINS-1:0] out_words [$];

  // Read the traced chains. A missing length counts as no chain, so that the
  // chain fails rather than passes unchecked.
  initial begin
    int value;
    int found;
    scan_in = '0;
    for (int c = 0; c < CHAINS; c++) begin
      found = $value$plusargs($sformatf("length%0d=%%d", c), value);
      lengths[c] = found != 0 ? value : 0;
      found = $value$plusargs($sformatf("inverted%0d=%%d", c), value);
      inversions[c] = found != 0 ? value : 0;
      if (lengths[c] + TAIL > cycles) begin
        cycles = lengths[c] + TAIL;
      end
      seeds[c] = 16'hACE1 ^ 16'(c * 16'h1357);
      lfsr[c] = seeds[c];
    end
    $display("[scan] shifting %0d cycles through %0d chains", cycles, CHAINS);
  end

  // shift a pseudo-random pattern in and record what comes out
  initial begin
    logic [CHAINS-1:0] word;
    @(negedge clk);
    for (int m = 0; m <= cycles; m++) begin
      @(negedge clk);
      if (m > 0) begin
        out_words.push_back(scan_out);
      end
      for (int c = 0; c < CHAINS; c++) begin
        word[c] = lfsr[c][0];
        lfsr[c] = next_state(lfsr[c], TAPS[c % 8]);
      end
      in_words.push_back(word);
      scan_in = word;
      if (m % 2000 == 0) begin
        $display("[scan] cycle %0d of %0d", m, cycles);
      end
    end
    judge();
    $finish;
  end

  function automatic logic [15:0] next_state(input logic [15:0] state, input logic [15:0] taps);
    return {state[14:0], ^(state & taps)};
  endfunction

  // Regenerate every chain's pattern from its seed and compare it with the
  // record, so that a broken record fails instead of passing.
  function automatic int record_errors();
    int errors = 0;
    if (in_words.size() != cycles + 1 || out_words.size() != cycles) begin
      $display("record: %0d input and %0d output words for %0d cycles", in_words.size(), out_words.size(), cycles);
      return 1;
    end
    for (int c = 0; c < CHAINS; c++) begin
      logic [15:0] state = seeds[c];
      for (int m = 0; m <= cycles; m++) begin
        if (in_words[m][c] != state[0]) begin
          errors++;
        end
        state = next_state(state, TAPS[c % 8]);
      end
    end
    if (errors > 0) begin
      $display("record: %0d input bits differ from the pattern", errors);
    end
    return errors;
  endfunction

  // The latency at which the output repeats the input over the last TAIL
  // bits, or -1 for none.
  function automatic int seen_length(input int c, output int inverted);
    for (int n = 1; n + TAIL <= cycles; n++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit match = 1'b1;
        for (int m = cycles - TAIL; m < cycles && match; m++) begin
          match = out_words[m][c] == (in_words[m-n+1][c] ^ polarity[0]);
        end
        if (match) begin
          inverted = polarity;
          return n;
        end
      end
    end
    inverted = 0;
    return -1;
  endfunction

  function automatic int ones(input int c);
    int count = 0;
    for (int m = cycles - TAIL; m < cycles; m++) begin
      count += int'(out_words[m][c]);
    end
    return count;
  endfunction

  task automatic judge();
    int passed = 0;
    int failed = 0;
    bit record_good = record_errors() == 0;
    for (int c = 0; c < CHAINS; c++) begin
      int mismatches = 0;
      int checked = 0;
      int seen_inverted;
      int seen;
      int high;
      string polarity = "";
      if (lengths[c] > 0 && record_good) begin
        for (int m = lengths[c] - 1; m < cycles; m++) begin
          checked++;
          if (out_words[m][c] != (in_words[m-lengths[c]+1][c] ^ inversions[c][0])) begin
            mismatches++;
          end
        end
      end
      if (inversions[c] != 0) begin
        polarity = " (inverted)";
      end
      if (!record_good) begin
        failed++;
        $display("chain %0d: FAIL, the bench's own record is wrong", c);
      end else if (lengths[c] > 0 && mismatches == 0 && checked >= TAIL) begin
        passed++;
        $display("chain %0d: PASS, %0d flops, %0d bits out as shifted in%s", c, lengths[c], checked, polarity);
      end else begin
        failed++;
        if (lengths[c] == 0) begin
          $display("chain %0d: FAIL, no chain traced from scan_in[%0d] to scan_out[%0d]", c, c, c);
        end else begin
          $display("chain %0d: FAIL, %0d flops expected%s, %0d of %0d bits wrong", c, lengths[c], polarity, mismatches,
                   checked);
        end
        seen = seen_length(c, seen_inverted);
        high = ones(c);
        if (seen > 0 && seen_inverted != 0) begin
          $display("  the output follows the input after %0d cycles, inverted", seen);
        end else if (seen > 0) begin
          $display("  the output follows the input after %0d cycles", seen);
        end else if (high == 0 || high == TAIL) begin
          $display("  the output stays at %0d", high == TAIL);
        end else begin
          $display("  the output follows the input at no latency");
        end
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
  endtask

endmodule
