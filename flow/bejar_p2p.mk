# ----------------------------------------------------------------------
# bejar_p2p.mk: floorplan, grid, scan, placement and picture of the top
# ----------------------------------------------------------------------

TOP_SCRIPTS := flow/common.tcl flow/bejar_p2p/setup.tcl sdc/bejar_p2p.sdc
PORT_VIEWS  := $(PORT_BUILD)/bejar_port.lef $(PORT_BUILD)/bejar_port_slow.lib $(PORT_BUILD)/clock_means_slow.tcl

.PHONY: floorplan-top place-top check-top picture-top cts-top route-top gds-top picture-final check-sources

# ======================================================================
# Stages
# ======================================================================

$(TOP_BUILD)/floorplan.stamp: $(TOP_BUILD)/synth.v $(PORT_VIEWS) $(TOP_SCRIPTS) flow/bejar_p2p/floorplan.tcl FORCE
	$(stamp)

$(TOP_BUILD)/1_floorplan.odb: $(TOP_BUILD)/floorplan.stamp
	$(call layout,flow/bejar_p2p/floorplan.tcl,$(@D)/1_floorplan.log)

$(TOP_BUILD)/pdn.stamp: $(TOP_BUILD)/1_floorplan.odb $(TOP_SCRIPTS) flow/bejar_p2p/pdn.tcl FORCE
	$(stamp)

$(TOP_BUILD)/2_pdn.odb: $(TOP_BUILD)/pdn.stamp
	$(call layout,flow/bejar_p2p/pdn.tcl,$(@D)/2_pdn.log)

$(TOP_BUILD)/scan.stamp: $(TOP_BUILD)/2_pdn.odb $(TOP_SCRIPTS) flow/scan.tcl flow/bejar_p2p/scan.tcl FORCE
	$(stamp)

$(TOP_BUILD)/3_scan.odb: $(TOP_BUILD)/scan.stamp
	$(call layout,flow/bejar_p2p/scan.tcl,$(@D)/3_scan.log)

$(TOP_BUILD)/place.stamp: $(TOP_BUILD)/3_scan.odb $(PORT_VIEWS) $(TOP_SCRIPTS) flow/bejar_p2p/place.tcl FORCE
	$(stamp)

$(TOP_BUILD)/4_place.odb $(TOP_BUILD)/4_place.def &: $(TOP_BUILD)/place.stamp
	$(call layout,flow/bejar_p2p/place.tcl,$(@D)/4_place.log)

floorplan-top: $(TOP_BUILD)/2_pdn.odb

place-top: $(TOP_BUILD)/4_place.odb $(TOP_BUILD)/4_place.png

# Partition pins on tracks, chains through the partitions, layers, at
# CHECK_STAGE as for the partition
check-top: $(TOP_BUILD)/$(CHECK_STAGE).def $(PORT_BUILD)/bejar_port.lef
	DEF=$< LEVEL=bejar_p2p \
	  openroad -threads $(THREADS) -no_splash -exit scripts/check_floorplan.tcl

# ======================================================================
# Picture
# ======================================================================

# Drawn large enough that the cells show, then scaled down
$(TOP_BUILD)/4_place.png: $(TOP_BUILD)/4_place.def $(PORT_BUILD)/bejar_port.lef flow/image.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ LEFS=$(PORT_BUILD)/bejar_port.lef WIDTH=4000 \
	  openroad -threads $(THREADS) -no_splash -exit flow/image.tcl > $(@D)/4_place_image.log 2>&1

runs/bejar_p2p_place.png: $(TOP_BUILD)/4_place.png
	magick $< -resize 800x -colors 32 PNG8:$@

# The README's picture: the placed top with its M6 straps, thin enough
# that the partitions, register-file columns and cells show through
$(TOP_BUILD)/4_place_straps.png: $(TOP_BUILD)/4_place.def $(PORT_BUILD)/bejar_port.lef flow/image.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ LEFS=$(PORT_BUILD)/bejar_port.lef WIDTH=4000 STRAP_LAYERS=M6 \
	  openroad -threads $(THREADS) -no_splash -exit flow/image.tcl > $(@D)/4_place_straps_image.log 2>&1

runs/bejar_p2p_straps.png: $(TOP_BUILD)/4_place_straps.png
	magick $< -resize 800x -colors 32 PNG8:$@

picture-top: runs/bejar_p2p_place.png runs/bejar_p2p_straps.png

# ======================================================================
# Clock trees, routing and GDS
# ======================================================================

PORT_FAST := $(PORT_BUILD)/bejar_port_fast.lib

$(TOP_BUILD)/cts.stamp: $(TOP_BUILD)/4_place.odb $(PORT_FAST) $(TOP_SCRIPTS) flow/corners.tcl \
                        flow/clock_arrivals.tcl flow/scan.tcl flow/bejar_p2p/cts.tcl FORCE
	$(stamp)

$(TOP_BUILD)/5_cts.odb $(TOP_BUILD)/5_cts.def &: $(TOP_BUILD)/cts.stamp
	$(call layout,flow/bejar_p2p/cts.tcl,$(@D)/5_cts.log)

cts-top: $(TOP_BUILD)/5_cts.odb

$(TOP_BUILD)/route.stamp: $(TOP_BUILD)/5_cts.odb $(PORT_FAST) $(TOP_SCRIPTS) flow/corners.tcl \
                          flow/clock_arrivals.tcl flow/bejar_p2p/route.tcl FORCE
	$(stamp)

$(TOP_BUILD)/6_route.odb $(TOP_BUILD)/6_route.spef &: $(TOP_BUILD)/route.stamp
	$(call layout_wide,flow/bejar_p2p/route.tcl,$(@D)/6_route.log)

# Repair on the extracted wires and routing of what it changed
$(TOP_BUILD)/eco.stamp: $(TOP_BUILD)/6_route.odb $(TOP_BUILD)/6_route.spef $(PORT_FAST) $(TOP_SCRIPTS)                         flow/corners.tcl flow/clock_arrivals.tcl flow/bejar_p2p/eco.tcl $(ROUTED_REPAIR) FORCE
	$(stamp)

$(TOP_BUILD)/6_final.odb $(TOP_BUILD)/final.def &: $(TOP_BUILD)/eco.stamp
	$(call layout_wide,flow/bejar_p2p/eco.tcl,$(@D)/6_eco.log)

route-top: $(TOP_BUILD)/final.def

$(TOP_BUILD)/gds.stamp: $(TOP_BUILD)/final.def $(PORT_BUILD)/final.gds $(PORT_BUILD)/bejar_port.lef \
                        flow/merge_gds.py FORCE
	$(stamp)

# The partitions from their own GDS; the register files have an abstract
# only, so they stay empty
$(TOP_BUILD)/final.gds: $(TOP_BUILD)/gds.stamp
	python3 flow/merge_gds.py $(@D)/final.def $@ \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef \
	  --lef $(PORT_BUILD)/bejar_port.lef --gds $(PORT_BUILD)/final.gds \
	  --allow-empty 'fakeregfile_.*' > $(@D)/final_gds.log 2>&1 || { tail -5 $(@D)/final_gds.log; false; }

gds-top: $(TOP_BUILD)/final.gds

# ======================================================================
# Routed pictures and the chip grid's via points
# ======================================================================

$(TOP_BUILD)/final.png: $(TOP_BUILD)/final.def $(PORT_BUILD)/bejar_port.lef flow/image.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ LEFS=$(PORT_BUILD)/bejar_port.lef WIDTH=4000 \
	  openroad -threads $(THREADS) -no_splash -exit flow/image.tcl > $(@D)/final_image.log 2>&1

$(PORT_BUILD)/final.png: $(PORT_BUILD)/final.def flow/image.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ WIDTH=2000 \
	  openroad -threads $(THREADS) -no_splash -exit flow/image.tcl > $(@D)/final_image.log 2>&1

runs/bejar_p2p_final.png: $(TOP_BUILD)/final.png
	magick $< -resize 800x -colors 32 PNG8:$@

runs/bejar_port_final.png: $(PORT_BUILD)/final.png
	magick $< -resize 600x -colors 32 PNG8:$@

picture-final: runs/bejar_p2p_final.png runs/bejar_port_final.png

# The committed sign-off sources must be those of the routed top
$(TOP_BUILD)/sources.toml: $(TOP_BUILD)/final.def scripts/power_sources.py
	python3 scripts/power_sources.py $< $@

check-sources: $(TOP_BUILD)/sources.toml
	cmp $< signoff/bejar_p2p.sources.toml || \
	  { echo "signoff/bejar_p2p.sources.toml differs from the routed top's: python3 scripts/power_sources.py $(TOP_BUILD)/final.def signoff/bejar_p2p.sources.toml"; false; }
