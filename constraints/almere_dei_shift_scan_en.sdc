# Scan shift at sign-off: scan_en is held, so only the chains are timed
# Shift only: every scan flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
