# ----------------------------------------------------------------------
# setup.tcl: bejar_p2p design files and stage restore
# ----------------------------------------------------------------------

source flow/common.tcl

set design     bejar_p2p
set build      build/flow/bejar_p2p
set sdc        sdc/bejar_p2p.sdc
set port_views build/flow/bejar_port

# Register files (typical only) and the partition's view of this corner
read_liberty $lib_dir/fakeregfile_64x64.lib
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $port_views/bejar_port_$corner.lib

# The partition's mean register arrival at SS, from which the SDC's flow
# mode also times the root-port inputs once the tree is built
source $port_views/clock_means_slow.tcl

# Placement density of the top's logic, the utilization planned for the
# elbow, so that the logic gathers there and spills into the spines
set density 0.70

# Every stage after the floorplan starts from the database of the one before
proc restore {stage} {
  global build platform sdc
  read_db $build/$stage.odb
  source $platform/setRC.tcl
  read_sdc $sdc
}
