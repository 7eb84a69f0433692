# ============================================================================
# constraints.tcl : parasitics, constraints and cell choices of each stage
# ============================================================================

# Wire parasitics
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Functional constraints
read_sdc constraints/func.sdc

# The flow times scan shift and the reset bypass together with the functional
# paths, so that hold repair covers the chains. The sign-off modes hold both
# ports by case analysis.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Cells kept out of repair
# Clock gates come from the RTL alone. The bus holder and the double-drive
# reset flop are never chosen by sizing or buffering.
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Setup slack kept by hold repair and sizing for power
# The specification's setup target of release 1.1. Run RL1's final flow
# report and its sign-off agreed within 1 ps, so no gap is added.
set ::setup_keep 0.45
