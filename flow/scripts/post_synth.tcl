source $::env(FLOW_SCRIPTS)/scan_swap.tcl

# A swapped flop is a new instance under the old name, which the
# exceptions read with the netlist no longer hold. The constraints are
# read again, so the stage's SDC names the scan flops.
sta::clear_sta
read_sdc $::env(SDC_FILE)
