# ============================================================================
# flow.sdc
# Functional constraints with the shift paths timed
# ============================================================================

source $::env(CHACHANI_ROOT)/constraints/func.sdc

# Scan enable is left free in the flow, so that the shift paths into every
# scan input get hold repair. Sign-off times each mode with its own case
# analysis.
unset_case_analysis [get_ports scan_en]
