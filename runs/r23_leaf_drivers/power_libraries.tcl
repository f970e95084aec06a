namespace eval ::so {}
eval [exec grep {^set ::so::libs } $::env(LEAF_SIGNOFF)/power/power.tcl]
foreach lib $::so::libs {
    read_liberty $lib
}
