source [file dirname $::env(FLOW_SETUP)]/../lib/odb.tcl
source [file dirname $::env(FLOW_SETUP)]/../../scripts/sram_clock.tcl

sram_clock_hold $::buffer_master
