# The global route's repair leaves wire repeaters that drive nothing, and the
# detailed router stops on them (DRT-0222, wire24571/Y and others in run
# top-route-1). They are removed from the global route's database before the
# detailed route, as the lane does in its global route stage.
source [file dirname [info script]]/../../flow/lib/load.tcl
load_database $::env(ROUTE_CLEAN_DATABASE)
source [file dirname [info script]]/../../scripts/remove_dangling.tcl
write_db $::env(ROUTE_CLEAN_DATABASE)
