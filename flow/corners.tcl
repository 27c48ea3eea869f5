# ----------------------------------------------------------------------
# corners.tcl: slow and fast scenes in one session
# ----------------------------------------------------------------------

# The fast views are read after the slow ones that common.tcl loaded, so
# every cell keeps the slow view's pins and functions, and each scene
# names its own libraries for the delays.
set slow_libraries [lmap library [get_libs *] { get_name $library }]

foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_FF_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_FF_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_FF_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
}

# A level's own fast views, such as a partition's. Views with one corner
# only, such as the register files', were read with the slow ones and
# serve the fast scene too.
if {[info exists fast_views]} {
  foreach view $fast_views { read_liberty $view }
}
set all_libraries  [lmap library [get_libs *] { get_name $library }]
set fast_libraries [lrange $all_libraries [llength $slow_libraries] end]
if {[info exists shared_libraries]} {
  set fast_libraries [concat $fast_libraries $shared_libraries]
}

define_scene slow -liberty $slow_libraries
define_scene fast -liberty $fast_libraries

# Setup and hold slack by scene
proc report_scene_slack {} {
  foreach scene {slow fast} {
    foreach {check delay} {setup max hold min} {
      set paths [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 100000 \
                   -endpoint_path_count 1 -slack_max 0]
      set worst 0.0
      set total 0.0
      foreach path $paths {
        set slack [expr {[$path slack] * 1e12}]
        set worst [expr {min($worst, $slack)}]
        set total [expr {$total + $slack}]
      }
      puts [format "slack: %-4s %-5s worst %8.2f ps, total %10.2f ps, %d ends" \
        $scene $check $worst $total [llength $paths]]
    }
  }
}
