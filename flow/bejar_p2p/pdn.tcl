# ----------------------------------------------------------------------
# pdn.tcl: bejar_p2p power grid, M1 rails to M7 pins
# ----------------------------------------------------------------------

source flow/bejar_p2p/setup.tcl
restore 1_floorplan

# ======================================================================
# Supplies
# ======================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# ======================================================================
# Core grid
# ======================================================================

# Supply pins on the M7 straps, where the chip feeds the top
define_pdn_grid -name core -pins M7

# Cell rails, M2 doubling M1
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# M5 as in the partition and a strap of each rail every 4 um on M6. On M7
# a strap of each rail every 5 um: the chip feeds them at via points 20 um
# apart, which land on one strap of each net in four, and that strap is
# 1.6 um wide, the others 0.544 um (specification, section 12). The repair
# stage splits each wide strap into three that the deck allows. Denser or
# wider M6 straps overflow the elbow's horizontal tracks over the register
# files at global routing.
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 1.712 -pitch 4.0 -offset 1.000
foreach {net offset width} {
  VSS  1.000 0.544
  VDD  3.500 0.544
  VSS  6.000 0.544
  VDD  8.500 1.600
  VSS 11.000 1.600
  VDD 13.500 0.544
  VSS 16.000 0.544
  VDD 18.500 0.544
} {
  add_pdn_stripe -grid core -layer M7 -width $width -pitch 20.0 -offset $offset -nets $net
}

# pdngen puts V6 cuts 34 nm apart where the deck wants 45, so the M6 to M7
# arrays get a cut pitch of their own.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# ======================================================================
# Register files
# ======================================================================

# M5 straps every 1 um over the M4 supply lines, up to the core's M6. The
# core's M5 stops 0.5 um short of a macro, inside its 1 um halo, so that it
# still reaches the first rail beyond it.
define_pdn_grid -name memories -macro -cells {fakeregfile_128x64 fakeregfile_64x64} \
  -grid_over_boundary -halo 0.5
add_pdn_stripe -grid memories -layer M5 -width 0.120 -spacing 0.380 -pitch 1.0 -offset 0.500
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

# ======================================================================
# Partitions
# ======================================================================

# Their M6 pins meet the core's M7 straps
define_pdn_grid -name partitions -macro -cells bejar_port
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

write_db $build/2_pdn.odb
