# Power grid

# supply nets
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# Rails on M1 and M2, straps on M5 and M6. The block's supply pins are the
# M6 straps, which the top reaches from M7. The M5 straps stand at half the
# M6 pitch, because at 2.7 um the rail ends beside the SRAMs dropped 0.47%.
define_pdn_grid -name {slice} -voltage_domains {CORE} -pins {M6}
add_pdn_stripe -grid {slice} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {slice} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {slice} -layer {M5} -width {0.12} -spacing {0.072} -pitch {1.35} -offset {0.3}
add_pdn_stripe -grid {slice} -layer {M6} -width {0.288} -spacing {0.096} -pitch {2.7} -offset {0.513}
add_pdn_connect -grid {slice} -layers {M1 M2}
add_pdn_connect -grid {slice} -layers {M2 M5}
add_pdn_connect -grid {slice} -layers {M5 M6}

# The SRAMs' supply pins are M4 rails across the whole macro. The M5 straps
# of the core grid cross them, and this grid adds the M4 to M5 vias.
define_pdn_grid -name {sram} -voltage_domains {CORE} -macro -cells {fakeram_256x128 fakeram_256x64} \
  -orient {R0 MY} -halo {1.08 1.08 1.08 1.08} -grid_over_boundary
add_pdn_connect -grid {sram} -layers {M4 M5}
