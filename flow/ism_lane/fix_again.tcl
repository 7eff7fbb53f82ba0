# Second timing round on the routed lane, from the first round's database and
# its extracted parasitics. Long nets first lose their far loads to a buffer
# of their own (flow/lib/eco_split.tcl), for the slew misses and then for the
# setup paths whose delay lies in one wire; the first round's setup, hold and
# setup passes follow, with its slew steps given a limit that nothing reaches
# (FIX_SLEW_MARGIN), since on the extracted route their sizing loads the nets
# ahead (seven BUFx24 in run lane-fixed-1, -105.8 ps in the second round on
# lane-fix-7). New cells are legalized without a move limit,
# since a buffer between a driver and its far loads may stand where the rows
# are full.
source [file dirname [info script]]/../lib/load.tcl
source [file dirname [info script]]/../lib/eco.tcl
source [file dirname [info script]]/../lib/eco_split.tcl
load_database $::env(FIX_DATABASE)
time_routed $::env(ISM_LANE_SDC) $::env(FIX_SPEF)
eco_report_paths "before the round"

remove_fillers
source [file dirname [info script]]/route.tcl
global_route -start_incremental

set masters [eco_masters]
set connections [eco_connections]
eco_split_far_slew $::env(FIX_FAR_SLEW_MARGIN) $::env(FIX_FAR_GAP) $::env(FIX_FAR_REACH)
eco_split_far_setup $::env(FIX_SETUP_MARGIN) 200 $::env(FIX_FAR_WIRE) $::env(FIX_FAR_GAP) $::env(FIX_FAR_REACH) \
    $::env(FIX_FAR_LOADS)
eco_report "after the far loads' buffers, estimated for the new nets"
eco_fix_timing $::env(FIX_SLEW_MARGIN) $::env(FIX_SETUP_MARGIN) $::env(FIX_HOLD_MARGIN)

eco_legalize_and_route [eco_changed $masters] [eco_reconnected $connections] $::env(FIX_OUT)/fix_drc.rpt \
    $::env(FIX_MAX_DISPLACEMENT)
write_db $::env(FIX_OUT)/5_route.odb
