# After global placement: the registers that place_anchor.tcl held under the
# lanes are free again for legalization and repair, then the scan chains are
# stitched by location.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && [string match *DF* [[$inst getMaster] getName]]} {
        $inst setPlacementStatus PLACED
        incr released
    }
}
utl::info FLW 1023 "$released held registers released after global placement"
source [file dirname [info script]]/scan_stitch.tcl
