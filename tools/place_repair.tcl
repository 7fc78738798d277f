# ============================================================================
# place_repair.tcl  laypnr design repair after placement
# ============================================================================
# laypnr leaves the nets of ports under case analysis unbuffered unless told;
# scan_en and test_mode reach every scan flop and reset bypass.
repair_design -case_ports
