add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# strip: rails, M5 and M6 straps, M7 over everything with the supply pins
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.32 -pitch 10.8 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# the default V6 array puts cuts 34 nm apart, and the rules want 45 nm
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}

# lanes: their M6 supply pins meet the M7 straps
define_pdn_grid -macro -cells $::lane_master -name lane -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid lane -layers {M6 M7} -cut_pitch {0.078 0.078}

# output buffers: their supply pins are east-west M4 bars under the M5 straps
define_pdn_grid -macro -cells $::buffer_master -name buffer -voltage_domains CORE \
    -halo {2 2 2 2}
add_pdn_connect -grid buffer -layers {M4 M5}
