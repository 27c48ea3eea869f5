# ----------------------------------------------------------------------
# abstract.tcl: bejar_port LEF and timing view for the top
# ----------------------------------------------------------------------

# One corner a session, since with several loaded every view takes the
# slow clock-to-output. The SDC leaves out its input drivers here, and the
# clocks are propagated through the routed trees, so that each arc holds
# the partition's own insertion delay.
set block_views 1
set ::clock_tree_built 1

source flow/bejar_port/setup.tcl
restore 6_final
read_spef $build/6_final.spef

write_timing_model -library_name bejar_port_$corner -cell_name bejar_port $build/bejar_port_$corner.lib

# The outline, pins and blockages do not change with the corner
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/bejar_port.lef
}
