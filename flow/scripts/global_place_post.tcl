# After global placement: stitch the scan chains, then add the spare cells, which join no chain

source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
source $::env(FLOW_SCRIPTS)/spares.tcl
