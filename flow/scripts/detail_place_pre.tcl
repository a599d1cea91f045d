# Before legalisation

# join repair and clock buffers to the multiplier region before each legalisation
source $::env(FLOW_SCRIPTS)/legalize_prepare.tcl
