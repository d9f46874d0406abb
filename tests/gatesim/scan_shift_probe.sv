// Scan position probe

`timescale 1ns / 1ps

module scan_shift_probe #(
  parameter int CHAINS = 4,
  parameter int SOURCES = 6
) (
  input logic              clk,
  input logic [CHAINS-1:0] scan_in,
  input logic [CHAINS-1:0] scan_out
);

  // Match over this many of the last shifted bits.
  localparam int WINDOW = 128;

  logic [SOURCES-1:0]  source_words [$];
  logic [2*CHAINS-1:0] tap_words [$];
  longint clock_edges = 0;
  string name;

  initial name = $sformatf("%m");

  // Sample on the root clock ahead of its edge, so that a gated partition
  // clock that stops still leaves a record.
  always @(posedge scan_shift_top_tb.core_clk) begin
    source_words.push_back(scan_shift_top_tb.scan_in);
    tap_words.push_back({scan_out, scan_in});
  end

  // count the partition's clock edges
  always @(posedge clk) begin
    clock_edges++;
  end

  // Find the top scan input and the number of shift cycles that a tap
  // repeats over the last WINDOW samples.
  function automatic string position(input int tap);
    int samples = tap_words.size();
    int ones = 0;
    if (samples < 2 * WINDOW) begin
      return "too few samples";
    end
    for (int m = samples - WINDOW; m < samples; m++) begin
      ones += int'(tap_words[m][tap]);
    end
    if (ones == 0 || ones == WINDOW) begin
      return $sformatf("constant %0d", ones == WINDOW);
    end
    for (int s = 0; s < SOURCES; s++) begin
      for (int n = 0; n + WINDOW <= samples; n++) begin
        for (int polarity = 0; polarity < 2; polarity++) begin
          bit match = 1'b1;
          for (int m = samples - WINDOW; m < samples && match; m++) begin
            match = tap_words[m][tap] == (source_words[m-n][s] ^ polarity[0]);
          end
          if (match && polarity != 0) begin
            return $sformatf("scan_in[%0d] after %0d inverted", s, n);
          end
          if (match) begin
            return $sformatf("scan_in[%0d] after %0d", s, n);
          end
        end
      end
    end
    return $sformatf("no match, %0d of %0d ones", ones, WINDOW);
  endfunction

  // report where each chain stands at the partition's pins
  final begin
    for (int c = 0; c < CHAINS; c++) begin
      $display("probe %s chain %0d: %0d clocks, scan_in holds %s, scan_out holds %s", name, c, clock_edges,
               position(c), position(CHAINS + c));
    end
  end

endmodule
