source $::env(FLOW_SETUP)
source [file dirname [info script]]/../lib/odb.tcl
source [file dirname [info script]]/../../scripts/sram_clock.tcl

sram_clock_hold $::sram_master
