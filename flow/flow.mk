# ----------------------------------------------------------------------
# flow.mk: synthesis, layout and views of the partition and the top
# ----------------------------------------------------------------------

include tools/tools.mk

export FLOW_HOME ?= /opt/orfs/flow

PORT_BUILD := build/flow/bejar_port
TOP_BUILD  := build/flow/bejar_p2p

.PHONY: synth-port place-port picture-port abstract-port cts-port route-port gds-port synth-top check-port ci-flow
.DELETE_ON_ERROR:

FORCE:

# ======================================================================
# Stamps
# ======================================================================

# A stage runs again when the content of its inputs changes, not their
# dates. Its stamp holds the inputs' hashes and is rewritten only when
# they differ, and the stage depends on the stamp alone.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

PORT_SCRIPTS := flow/common.tcl flow/bejar_port/setup.tcl sdc/bejar_port.sdc

# ======================================================================
# Partition
# ======================================================================

synth-port: $(PORT_BUILD)/synth.v

$(PORT_BUILD)/synth.stamp: rtl/bejar_pkg.sv $(wildcard rtl/lib/*.sv rtl/port/*.sv) \
                           sdc/bejar_port.sdc tools/synth.tcl FORCE
	$(stamp)

$(PORT_BUILD)/synth.v: $(PORT_BUILD)/synth.stamp
	$(call synthesize,bejar_port,$(@D))

$(PORT_BUILD)/floorplan.stamp: $(PORT_BUILD)/synth.v $(PORT_SCRIPTS) flow/bejar_port/floorplan.tcl FORCE
	$(stamp)

$(PORT_BUILD)/1_floorplan.odb: $(PORT_BUILD)/floorplan.stamp
	$(call layout,flow/bejar_port/floorplan.tcl,$(@D)/1_floorplan.log)

$(PORT_BUILD)/pdn.stamp: $(PORT_BUILD)/1_floorplan.odb $(PORT_SCRIPTS) flow/bejar_port/pdn.tcl FORCE
	$(stamp)

$(PORT_BUILD)/2_pdn.odb: $(PORT_BUILD)/pdn.stamp
	$(call layout,flow/bejar_port/pdn.tcl,$(@D)/2_pdn.log)

$(PORT_BUILD)/scan.stamp: $(PORT_BUILD)/2_pdn.odb $(PORT_SCRIPTS) flow/scan.tcl flow/bejar_port/scan.tcl FORCE
	$(stamp)

$(PORT_BUILD)/3_scan.odb: $(PORT_BUILD)/scan.stamp
	$(call layout,flow/bejar_port/scan.tcl,$(@D)/3_scan.log)

$(PORT_BUILD)/place.stamp: $(PORT_BUILD)/3_scan.odb $(PORT_SCRIPTS) flow/bejar_port/place.tcl FORCE
	$(stamp)

$(PORT_BUILD)/4_place.odb $(PORT_BUILD)/4_place.def &: $(PORT_BUILD)/place.stamp
	$(call layout,flow/bejar_port/place.tcl,$(@D)/4_place.log)

# Pictures are drawn by OpenROAD itself from the DEF
$(PORT_BUILD)/4_place.png: $(PORT_BUILD)/4_place.def flow/image.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ \
	  openroad -threads $(THREADS) -no_splash -exit flow/image.tcl > $(@D)/4_place_image.log 2>&1

place-port: $(PORT_BUILD)/4_place.odb $(PORT_BUILD)/4_place.png

# Small copy of the picture kept under runs/
runs/bejar_port_place.png: $(PORT_BUILD)/4_place.png
	magick $< -resize 600x -colors 32 PNG8:$@

picture-port: runs/bejar_port_place.png

# ======================================================================
# Partition clock trees, routing and GDS
# ======================================================================

$(PORT_BUILD)/cts.stamp: $(PORT_BUILD)/4_place.odb $(PORT_SCRIPTS) flow/corners.tcl flow/scan.tcl flow/bejar_port/cts.tcl FORCE
	$(stamp)

$(PORT_BUILD)/5_cts.odb $(PORT_BUILD)/5_cts.def &: $(PORT_BUILD)/cts.stamp
	$(call layout,flow/bejar_port/cts.tcl,$(@D)/5_cts.log)

cts-port: $(PORT_BUILD)/5_cts.odb

$(PORT_BUILD)/route.stamp: $(PORT_BUILD)/5_cts.odb $(PORT_SCRIPTS) flow/corners.tcl flow/bejar_port/route.tcl FORCE
	$(stamp)

$(PORT_BUILD)/6_final.odb $(PORT_BUILD)/final.def &: $(PORT_BUILD)/route.stamp
	$(call layout,flow/bejar_port/route.tcl,$(@D)/6_route.log)

route-port: $(PORT_BUILD)/final.def

$(PORT_BUILD)/gds.stamp: $(PORT_BUILD)/final.def flow/merge_gds.py FORCE
	$(stamp)

# GDS merged by KLayout
$(PORT_BUILD)/final.gds: $(PORT_BUILD)/gds.stamp
	python3 flow/merge_gds.py $(@D)/final.def $@ > $(@D)/final_gds.log 2>&1 || { tail -5 $(@D)/final_gds.log; false; }

gds-port: $(PORT_BUILD)/final.gds

# ======================================================================
# Floorplan and chain check
# ======================================================================

# The placed partition by default. CHECK_STAGE=5_cts checks the chains as
# the clock tree stage ordered them, with their lock-up latches.
CHECK_STAGE ?= 4_place

check-port: $(PORT_BUILD)/$(CHECK_STAGE).def
	DEF=$< LEVEL=bejar_port \
	  openroad -threads $(THREADS) -no_splash -exit scripts/check_floorplan.tcl

# ======================================================================
# Partition views for the top
# ======================================================================

$(PORT_BUILD)/abstract.stamp: $(PORT_BUILD)/6_final.odb $(PORT_SCRIPTS) flow/bejar_port/abstract.tcl FORCE
	$(stamp)

$(PORT_BUILD)/bejar_port_slow.lib $(PORT_BUILD)/bejar_port.lef &: $(PORT_BUILD)/abstract.stamp
	CORNER=slow $(call layout,flow/bejar_port/abstract.tcl,$(@D)/abstract_slow.log)

$(PORT_BUILD)/bejar_port_typical.lib: $(PORT_BUILD)/abstract.stamp
	CORNER=typical $(call layout,flow/bejar_port/abstract.tcl,$(@D)/abstract_typical.log)

$(PORT_BUILD)/bejar_port_fast.lib: $(PORT_BUILD)/abstract.stamp
	CORNER=fast $(call layout,flow/bejar_port/abstract.tcl,$(@D)/abstract_fast.log)

# Mean register arrival of the partition's clocks at SS, for the top's flow
$(PORT_BUILD)/clock_means.stamp: $(PORT_BUILD)/6_final.odb $(PORT_SCRIPTS) flow/bejar_port/clock_means.tcl FORCE
	$(stamp)

$(PORT_BUILD)/clock_means_slow.tcl: $(PORT_BUILD)/clock_means.stamp
	CORNER=slow $(call layout,flow/bejar_port/clock_means.tcl,$(@D)/clock_means_slow.log)

abstract-port: $(PORT_BUILD)/bejar_port.lef $(PORT_BUILD)/bejar_port_slow.lib $(PORT_BUILD)/clock_means_slow.tcl \
               $(PORT_BUILD)/bejar_port_typical.lib $(PORT_BUILD)/bejar_port_fast.lib

# ======================================================================
# Top
# ======================================================================

synth-top: $(TOP_BUILD)/synth.v

$(TOP_BUILD)/synth.stamp: rtl/bejar_pkg.sv $(wildcard rtl/lib/*.sv rtl/top/*.sv) rtl/port/bejar_port.sv \
                          sdc/bejar_p2p.sdc tools/synth.tcl FORCE
	$(stamp)

$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.stamp
	$(call synthesize,bejar_p2p,$(@D))

# ======================================================================
# Continuous integration
# ======================================================================

# Synthesis, floorplan, scan and placement of the partition, then the
# strict check of constraints, macros and supplies, then the floorplan's
# own targets
ci-flow: $(PORT_BUILD)/4_place.odb
	$(call layout_check,flow/bejar_port/check.tcl,$(PORT_BUILD)/check.log)
	DEF=$(PORT_BUILD)/4_place.def LEVEL=bejar_port \
	  openroad -threads $(THREADS) -no_splash -exit scripts/check_floorplan.tcl
