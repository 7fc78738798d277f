# ============================================================================
# scan_enable.sdc  scan enable mode constraints
# ============================================================================

source constraints/tester.sdc

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Test mode with scan_en left free, so that its paths to the scan enables of
# the flops and the test enables of the clock gates are timed. Every other
# path is that of shift and capture together.
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------
# The tester changes scan_en 0 to 4 ns into a 10 ns period in which it gives
# no clock pulse (specification, section 7.1), so it is budgeted like any
# other tester input. Setup at the next edge is exact, because that edge is
# the first pulse after the change. Hold is checked at the edge that gives no
# pulse, a full period later than the last real one, and keeps that period
# as margin.
set_input_delay {*}$core_outside   -max $port_budget             [get_ports scan_en]
set_input_delay {*}$core_outside   -min 0                        [get_ports scan_en]

# One waveform drives both clock pins, so each tree's mean is a reference.
set_input_delay {*}$fabric_outside -max $port_budget -add_delay  [get_ports scan_en]
set_input_delay {*}$fabric_outside -min 0            -add_delay  [get_ports scan_en]
