# ----------------------------------------------------------------------
# targets.mk: own checks of targets that sign-off does not measure
# ----------------------------------------------------------------------

# Sign-off folders of the two levels. With TOP_OUT empty, flat timing
# and the clock trees are measured on the partition alone.
PORT_OUT ?= build/signoff/bejar_port
TOP_OUT  ?= build/signoff/bejar_p2p

TARGETS_BUILD := $(BUILD)/targets
STA           := sta -no_splash -threads 1 -exit
LAYOUT_DB     := openroad -no_splash -threads 1 -exit

.PHONY: targets flat-timing clock-trees offset-check offset-rows ir-spec-power slvt-share hold-buffers hold-buffers-stage scan-steps utilization

targets: flat-timing clock-trees offset-check ir-spec-power slvt-share hold-buffers utilization

# $(call own_target,LOG,ENVIRONMENT,COMMAND): the check's lines on the
# terminal and in LOG, and its exit status
own_target = @mkdir -p $(TARGETS_BUILD); \
             $(2) $(3) 2>&1 | tee $(TARGETS_BUILD)/$(1) | grep -v -E '^(\[INFO|Current instance)'; \
             exit $${PIPESTATUS[0]}

# ======================================================================
# Flat timing and clock trees, one corner a session
# ======================================================================

# Each session takes one mode and corner, so make -j 4 runs them side by side
FLAT_RUNS := func-SS func-FF shift-SS shift-FF
FLAT_ENV   = TOP_OUT=$(TOP_OUT) PORT_OUT=$(PORT_OUT) REPORTS=$(TARGETS_BUILD)

flat-timing: $(FLAT_RUNS:%=flat-timing-%)

flat-timing-%:
	$(call own_target,flat_$(subst -,_,$*).log,$(FLAT_ENV) SIGNOFF_MODE=$(word 1,$(subst -, ,$*)) \
	  CORNER=$(word 2,$(subst -, ,$*)),$(STA) scripts/flat_timing.tcl)

clock-trees: clock-trees-SS clock-trees-FF

clock-trees-%:
	$(call own_target,clock_trees_$*.log,$(FLAT_ENV) SIGNOFF_MODE=func CORNER=$*,$(STA) scripts/clock_trees.tcl)

# Scheduled offsets against the table of the offsets document
OFFSET_TABLE ?= doc/clock_offsets.rst

offset-check: offset-check-SS offset-check-FF

offset-check-%:
	$(call own_target,offset_check_$*.log,$(FLAT_ENV) SIGNOFF_MODE=func CORNER=$* TABLE=$(OFFSET_TABLE),$(STA) scripts/offset_check.tcl)

# ======================================================================
# Top IR drop at the specified register-file power
# ======================================================================

# Stands in for the sign-off's IR check, which takes the register files'
# Liberty power where the specification takes 3.0 and 2.0 mW for IR
ir-spec-power: ir-spec-power-VDD ir-spec-power-VSS

ir-spec-power-%:
	$(call own_target,ir_spec_power_$*.log,OUT=$(TOP_OUT) NET=$* REPORTS=$(TARGETS_BUILD),$(LAYOUT_DB) scripts/ir_spec_power.tcl)

# ======================================================================
# Cell mix and area by level
# ======================================================================

slvt-share: slvt-share-port slvt-share-top

slvt-share-port:
	$(call own_target,slvt_share_port.log,OUT=$(PORT_OUT),$(LAYOUT_DB) scripts/slvt_share.tcl)

slvt-share-top:
	$(call own_target,slvt_share_top.log,OUT=$(TOP_OUT),$(LAYOUT_DB) scripts/slvt_share.tcl)

hold-buffers: hold-buffers-port hold-buffers-top

hold-buffers-port:
	$(call own_target,hold_buffers_port.log,OUT=$(PORT_OUT),$(LAYOUT_DB) scripts/hold_buffers.tcl)

hold-buffers-top:
	$(call own_target,hold_buffers_top.log,OUT=$(TOP_OUT),$(LAYOUT_DB) scripts/hold_buffers.tcl)

# The same tally of both levels' databases at a layout stage, read by the
# router, since OpenROAD cannot read them
HOLD_STAGE ?= 5_cts

hold-buffers-stage:
	$(call own_target,hold_buffers_port_$(HOLD_STAGE).log,DATABASE=$(PORT_BUILD)/$(HOLD_STAGE).odb,$(PNR) -exit scripts/hold_buffers.tcl)
	$(call own_target,hold_buffers_top_$(HOLD_STAGE).log,DATABASE=$(TOP_BUILD)/$(HOLD_STAGE).odb,$(PNR) -exit scripts/hold_buffers.tcl)

utilization:
	$(call own_target,utilization.log,OUT=$(PORT_OUT),$(LAYOUT_DB) scripts/utilization.tcl)

# The endpoint rows of the offsets document, generated from the offset
# check's reports at SS and FF (run offset-check first; RUN names the run
# whose extraction they read)
offset-rows:
	@test -n "$(RUN)" || { echo "offset-rows: give RUN, the run whose extraction the reports read"; exit 1; }
	python3 scripts/offset_rows.py $(OFFSET_TABLE) $(TARGETS_BUILD) $(RUN)

# Scan chain steps by clock-tree class, with their hold cells, on a
# layout stage of each level (STEP_STAGE: 5_cts or 6_final)
STEP_STAGE ?= 6_final

scan-steps:
	$(call own_target,scan_steps_port_$(STEP_STAGE).log,DATABASE=$(PORT_BUILD)/$(STEP_STAGE).odb REPORT=$(TARGETS_BUILD)/scan_steps_port_$(STEP_STAGE).rpt,$(PNR) -exit scripts/scan_hold_steps.tcl)
	$(call own_target,scan_steps_top_$(STEP_STAGE).log,DATABASE=$(TOP_BUILD)/$(STEP_STAGE).odb REPORT=$(TARGETS_BUILD)/scan_steps_top_$(STEP_STAGE).rpt,$(PNR) -exit scripts/scan_hold_steps.tcl)
