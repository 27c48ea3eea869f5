# ----------------------------------------------------------------------
# equiv.mk: eqcheck proof of the placed partition against RTL
# ----------------------------------------------------------------------

# Tool commands, where the flow's include is not read
ifndef EQUIV
include tools/tools.mk
endif

export FLOW_HOME ?= /opt/orfs/flow

# The placed partition in CI. EQUIV_PORT_STAGE=5_cts or 6_final proves a
# later stage's netlist, in a folder of its own.
EQUIV_PORT_STAGE ?= 4_place
EQUIV_PLACED     := build/flow/bejar_port
EQUIV_PORT       := build/equiv/bejar_port/$(EQUIV_PORT_STAGE)
EQUIV_INPUTS     := $(EQUIV_PORT)/inputs

.PHONY: equiv-port

# ======================================================================
# Reference
# ======================================================================

# Slow corner libraries as synthesis reads them, RVT first
EQUIV_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBERTY := $(foreach vt,RVT LVT SLVT, \
                   $(EQUIV_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                   $(EQUIV_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                   $(EQUIV_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                   $(EQUIV_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                   $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

# Findings other than the names in use are shown, since an x or a latch
# of the RTL changes what the proof means.
$(EQUIV_INPUTS)/reference.v $(EQUIV_INPUTS)/reference.v.boxes &: rtl/bejar_pkg.sv \
                                                              $(wildcard rtl/lib/*.sv rtl/port/*.sv)
	@mkdir -p $(@D)
	$(SYNTH) ref --top bejar_port $(addprefix --lib ,$(EQUIV_LIBERTY)) --remove-port scan_out \
	  --threads $(THREADS) --findings $(@D)/reference.findings -o $(@D)/reference.v $^ \
	  > $(EQUIV_PORT)/reference.log 2>&1 || { tail -20 $(EQUIV_PORT)/reference.log; false; }
	@grep -Ev '^(wire|memory|module|file|box) ' $(@D)/reference.findings || true

# ======================================================================
# Netlist
# ======================================================================

$(EQUIV_PORT)/bejar_port.v $(EQUIV_INPUTS)/netlist.v &: $(EQUIV_PLACED)/$(EQUIV_PORT_STAGE).odb tools/equiv_netlist.tcl
	@mkdir -p $(EQUIV_INPUTS)
	DATABASE=$< NETLIST=$(EQUIV_PORT)/bejar_port.v CHECKED_NETLIST=$(EQUIV_INPUTS)/netlist.v \
	  $(call layout,tools/equiv_netlist.tcl,$(EQUIV_PORT)/netlist.log)

# ======================================================================
# Job
# ======================================================================

# eqcheck refuses any path through a symbolic link, and build is one.
$(EQUIV_PORT)/job.yaml: tools/equiv_port.yaml tools/equiv.mk | $(EQUIV_PLACED)/$(EQUIV_PORT_STAGE).odb
	@mkdir -p $(@D)
	liberty=$$(realpath -e $(EQUIV_LIBERTY) | sed "s/.*/'&'/" | paste -sd, -) && \
	hints=$$(realpath -e $(EQUIV_PLACED)/stages) && \
	sed -e "s|@LIBERTY@|$$liberty|" -e "s|@HINTS@|$$hints|" -e "s|@THREADS@|$(THREADS)|" $< > $@

# ======================================================================
# Proof
# ======================================================================

# eqcheck runs in the real folder, which holds its inputs one level down.
# Exit 0 alone passes. The job's budget ends a long search with exit 2,
# and the outer limit catches a run that hangs past it.
EQUIV_LIMIT := 900

equiv-port: $(EQUIV_PORT)/job.yaml $(EQUIV_INPUTS)/reference.v $(EQUIV_INPUTS)/netlist.v
	@rm -f $(EQUIV_PORT)/report.json
	@( cd -P $(EQUIV_PORT) && exec timeout $(EQUIV_LIMIT) $(EQUIV) --config job.yaml ) \
	  > $(EQUIV_PORT)/eqcheck.log 2>&1; \
	status=$$?; \
	verdict=$$(sed -n 's/.*\] Verdict: /Verdict: /p' $(EQUIV_PORT)/eqcheck.log); \
	if [ $$status -ne 0 ] || [ -z "$$verdict" ]; then tail -20 $(EQUIV_PORT)/eqcheck.log; fi; \
	echo "equiv-port: $${verdict:-no verdict}"; \
	echo "equiv-port: exit $$status, log $(EQUIV_PORT)/eqcheck.log"; \
	[ $$status -eq 0 ] && [ -n "$$verdict" ]

# ======================================================================
# Routed top
# ======================================================================

# The routed top at sign-off, or the stage that EQUIV_TOP_STAGE names
EQUIV_TOP_STAGE  ?= 6_final
EQUIV_ROUTED     := build/flow/bejar_p2p
EQUIV_TOP        := build/equiv/bejar_p2p/$(EQUIV_TOP_STAGE)
EQUIV_TOP_INPUTS := $(EQUIV_TOP)/inputs

.PHONY: equiv-top

# The register files come last, after the cells that set the units
EQUIV_MACROS := $(EQUIV_LIB_DIR)/fakeregfile_64x64.lib $(EQUIV_LIB_DIR)/fakeregfile_128x64.lib

# The partition is a box of its own, proved by equiv-port
$(EQUIV_TOP_INPUTS)/reference.v $(EQUIV_TOP_INPUTS)/reference.v.boxes &: rtl/bejar_pkg.sv \
                                                                      $(wildcard rtl/lib/*.sv rtl/top/*.sv) \
                                                                      rtl/port/bejar_port.sv
	@mkdir -p $(@D)
	$(SYNTH) ref --top bejar_p2p $(addprefix --lib ,$(EQUIV_LIBERTY) $(EQUIV_MACROS)) \
	  --blackbox bejar_port --remove-port scan_out \
	  --threads $(THREADS) --findings $(@D)/reference.findings -o $(@D)/reference.v $^ \
	  > $(EQUIV_TOP)/reference.log 2>&1 || { tail -20 $(EQUIV_TOP)/reference.log; false; }
	@grep -Ev '^(wire|memory|module|file|box) ' $(@D)/reference.findings || true

$(EQUIV_TOP)/bejar_p2p.v $(EQUIV_TOP_INPUTS)/netlist.v &: $(EQUIV_ROUTED)/$(EQUIV_TOP_STAGE).odb tools/equiv_netlist.tcl
	@mkdir -p $(EQUIV_TOP_INPUTS)
	DATABASE=$< NETLIST=$(EQUIV_TOP)/bejar_p2p.v CHECKED_NETLIST=$(EQUIV_TOP_INPUTS)/netlist.v \
	  $(call layout,tools/equiv_netlist.tcl,$(EQUIV_TOP)/netlist.log)

# The search stops itself at EQUIV_TOP_BUDGET seconds or EQUIV_TOP_MEMORY
# gigabytes, and both end in exit 2.
EQUIV_TOP_BUDGET := 900
EQUIV_TOP_MEMORY := 11

$(EQUIV_TOP)/job.yaml: tools/equiv_top.yaml tools/equiv.mk | $(EQUIV_ROUTED)/$(EQUIV_TOP_STAGE).odb
	@mkdir -p $(@D)
	liberty=$$(realpath -e $(EQUIV_LIBERTY) $(EQUIV_MACROS) | sed "s/.*/'&'/" | paste -sd, -) && \
	hints=$$(realpath -e $(EQUIV_ROUTED)/stages) && \
	sed -e "s|@LIBERTY@|$$liberty|" -e "s|@HINTS@|$$hints|" -e "s|@THREADS@|$(THREADS)|" \
	    -e "s|@BUDGET@|$(EQUIV_TOP_BUDGET)|" -e "s|@MEMORY@|$(EQUIV_TOP_MEMORY)|" $< > $@

EQUIV_TOP_LIMIT := 1200

equiv-top: $(EQUIV_TOP)/job.yaml $(EQUIV_TOP_INPUTS)/reference.v $(EQUIV_TOP_INPUTS)/netlist.v
	@rm -f $(EQUIV_TOP)/report.json
	@( cd -P $(EQUIV_TOP) && exec timeout $(EQUIV_TOP_LIMIT) $(EQUIV) --config job.yaml ) \
	  > $(EQUIV_TOP)/eqcheck.log 2>&1; \
	status=$$?; \
	verdict=$$(sed -n 's/.*\] Verdict: /Verdict: /p' $(EQUIV_TOP)/eqcheck.log); \
	if [ $$status -ne 0 ] || [ -z "$$verdict" ]; then tail -20 $(EQUIV_TOP)/eqcheck.log; fi; \
	echo "equiv-top: $${verdict:-no verdict}"; \
	echo "equiv-top: exit $$status, log $(EQUIV_TOP)/eqcheck.log"; \
	[ $$status -eq 0 ] && [ -n "$$verdict" ]
