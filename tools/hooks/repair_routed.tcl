# ============================================================================
# repair_routed.tcl
# Timing repair on the routed design, laypnr's own
# ============================================================================

# Detailed routing can take a net far round the SRAMs: at the top one
# address net of a context bank came out 1.27 mm long, behind an
# sg13g2_o21ai_1, and missed setup by 0.46 ns on extracted parasitics
# after the global-route repair had met it. laypnr repairs such nets on
# extraction, routes the change and extracts again, and undoes a round that
# loses.
# The level's setup and capacitance margins carry over, since sign-off
# extracts the slow corner with 12% more capacitance than this nominal
# extraction.
set setup_margin [expr {[info exists ::env(SETUP_SLACK_MARGIN)] ? $::env(SETUP_SLACK_MARGIN) : 0.0}]
set design_args [expr {[info exists ::env(CAP_MARGIN)] ? [list -cap_margin $::env(CAP_MARGIN)] : {}}]
repair_routed_timing -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -setup_margin $setup_margin -hold_margin 0.05 -design_args $design_args
