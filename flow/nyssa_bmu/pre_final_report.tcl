# Before the final report

# Keep the notch's obstructions
# The die outline has a notch, for which OpenROAD keeps system obstructions on every layer. The stock
# final report deletes every obstruction before it writes the DEF and stops on these (ODB-1111), so
# the deletion skips them.
rename odb::dbObstruction_destroy ::nyssa_bmu_obstruction_destroy
proc odb::dbObstruction_destroy {obstruction} {
  if {![$obstruction isSystemReserved]} {
    ::nyssa_bmu_obstruction_destroy $obstruction
  }
}

# Keep net names apart from instance names
source [file join [file dirname [info script]] net_names.tcl]
