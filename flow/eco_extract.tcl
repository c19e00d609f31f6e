# Parasitics of the routed database before the ECO, in a session of their
# own (flow/eco_parasitics.tcl)
set_thread_count $::env(THREADS)
read_db $::env(ECO_IN)
file mkdir $::env(REPORT_DIR)
source $::env(FLOW_DIR)/eco_parasitics.tcl
extract_rc_corners eco_before
