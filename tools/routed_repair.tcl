# ----------------------------------------------------------------------
# routed_repair.tcl: laypnr repair of a routed layout, sourced by eco.tcl
# ----------------------------------------------------------------------

# Rounds of repair on fresh extraction, each routed again and kept only
# if it gains; hold keeps the flow's margin
repair_routed_timing -rounds 2 -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $platform/rcx_patterns.rules]
