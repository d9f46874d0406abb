library (gate_without_condition) {
  cell (ICG) {
    clock_gating_integrated_cell : "latch_posedge_precontrol";
    pin (CLK) {
      direction : input;
      clock : true;
    }
    pin (GCLK) {
      clock_gate_out_pin : true;
      direction : output;
      timing () {
        related_pin : "CLK";
        timing_sense : positive_unate;
        timing_type : combinational_fall;
        when : "(!ENA * !SE)";
      }
    }
  }
}
