# Net names apart from instance names

# Verilog and SPEF give nets and instances one namespace, and insert_buffer numbers the buffers and the
# nets that it makes from one counter, so a net can take the name of another buffer (the clock pads:
# net clock_pad10492 beside buffer clock_pad10492). Read back, such a net's SPEF nodes name a pin of
# that buffer and its parasitics are lost. Each such net is renamed with the suffix _net, before any
# timing, SPEF or netlist.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} {
    continue
  }
  set new ${name}_net
  while {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
    append new _
  }
  if {![$net rename $new]} {
    error "net_names: net $name could not be renamed to $new"
  }
  incr renamed
}
puts "net_names: $renamed nets renamed apart from instances"
