# ROUTED REPAIR
# Setup and hold are mended once more on extracted wires, with the platform's extraction rules,
# which sign-off uses as well. The step routes and extracts the nets that it changes again.
repair_routed_timing -hold_margin $::env(HIF_ROUTED_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
