# Clock gate held open in shift

read_liberty $::env(CASE_SEQ_LIB)
read_verilog tests/cases/clock_gate/shift.v
link_design clock_gate_shift

# hold the test enable as mode shift does
create_clock -name clk -period 10000 [get_ports clk]
set_case_analysis 1 [get_ports scan_en]
set_input_delay 0 -clock clk [get_ports {enable data}]

# count the registers behind the gate
source scripts/clocked_registers.tcl
set unclocked [unclocked_registers]
puts "clock_gate_case: [llength $unclocked] of [llength [all_registers -clock_pins]] registers unclocked at their active edge"
if {[llength $unclocked]} {
  puts "clock_gate_case: no clock at [join $unclocked {, }]"
  exit 1
}
puts "clock_gate_case: PASS"
