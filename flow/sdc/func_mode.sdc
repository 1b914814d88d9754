# Functional mode case analysis, for sign-off only

# Scan shift is off in functional mode, so every scan flop takes its D input.
set_case_analysis 0 [get_ports scan_en]

# Test mode is off, so resets pass through their synchronizers.
set_case_analysis 0 [get_ports test_mode]
