# After global placement: stitch the scan chains, then clock the spare flip-flops, which join no chain

source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
source $::env(FLOW_SCRIPTS)/spare_clocks.tcl
