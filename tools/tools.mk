# ----------------------------------------------------------------------
# tools.mk: commands of the synthesis, layout and check tools
# ----------------------------------------------------------------------

# Four threads for every job, so that runs repeat, and eight for the
# top's routing, the longest stage
THREADS       := 4
ROUTE_THREADS := 8

SYNTH := gatesyn
PNR   := laypnr -threads $(THREADS) -no_splash
SIM   := poppy sim
EQUIV := eqcheck

# ======================================================================
# Recipe lines
# ======================================================================

# $(call synthesize,LEVEL,FOLDER): netlist, reports and stages of a level
synthesize = $(SYNTH) tools/synth.tcl $(1) $(2) > $(2)/synth.log 2>&1 \
             || { tail -20 $(2)/synth.log; false; }

# $(call layout,SCRIPT,LOG): one stage of the layout
layout = $(PNR) -exit $(1) > $(2) 2>&1 || { tail -20 $(2); false; }

# The router's own repair of a routed layout, sourced by the top's repair stage
export ROUTED_REPAIR := tools/routed_repair.tcl

# $(call layout_wide,SCRIPT,LOG): a layout stage on ROUTE_THREADS threads
layout_wide = laypnr -threads $(ROUTE_THREADS) -no_splash -exit $(1) > $(2) 2>&1 || { tail -20 $(2); false; }

# $(call layout_check,SCRIPT,LOG): a check stage that must neither drop
# nor guess, so that a constraint which names nothing stops it. The check
# judges unconstrained endpoints itself (STA-9764).
layout_check = LAYOUT_SCRIPT=$(1) $(PNR) --no-guess --allow STA-9764 -exit tools/strict.tcl > $(2) 2>&1 \
               || { tail -20 $(2); false; }
