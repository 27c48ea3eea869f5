# ----------------------------------------------------------------------
# scan.mk: shift test of the placed chains at both levels
# ----------------------------------------------------------------------

# Tool commands, where the flow's include is not read
ifndef SIM
include tools/tools.mk
endif

export FLOW_HOME ?= /opt/orfs/flow

# The placed netlists in CI, the routed ones at sign-off. The chains are
# ordered again with the clock trees, so the stages from 5_cts on differ.
SCAN_STAGE ?= 4_place
SCAN_BUILD := build/scansim/$(SCAN_STAGE)

.PHONY: scan-port scan-top

# ======================================================================
# Placed netlists
# ======================================================================

# The netlist keeps its scan ports. The copy without them is not used.
$(SCAN_BUILD)/%/netlist.v: build/flow/%/$(SCAN_STAGE).odb tools/equiv_netlist.tcl
	@mkdir -p $(@D)
	DATABASE=$< NETLIST=$@ CHECKED_NETLIST=$(@D)/no_scan_ports.v \
	  $(call layout,tools/equiv_netlist.tcl,$(@D)/netlist.log)

# ======================================================================
# Shift
# ======================================================================

SCAN_SHIFT := tools/scan_shift.sh tb/scan_shift_tb.sv

scan-port: $(SCAN_BUILD)/bejar_port/netlist.v $(SCAN_SHIFT)
	SCAN_STAGE=$(SCAN_STAGE) tools/scan_shift.sh bejar_port $(SCAN_BUILD)/bejar_port/shift $<

# Each partition instance runs on the partition's own placed netlist
scan-top: $(SCAN_BUILD)/bejar_p2p/netlist.v $(SCAN_BUILD)/bejar_port/netlist.v $(SCAN_SHIFT)
	SCAN_STAGE=$(SCAN_STAGE) tools/scan_shift.sh bejar_p2p $(SCAN_BUILD)/bejar_p2p/shift $(wordlist 1,2,$^)
