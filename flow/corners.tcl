# CORNERS
# Each corner gets the kit's cells and the three macros. The kit carries two
# FF views of the RVT simple cells; only the first of each library group is
# read, which is the older one that the stock platform lists.
proc read_corner_libraries {corners} {
    suppress_message STA 1212
    # Every corner reads the same macro views, under one library name
    suppress_message STA 1140
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set groups {}
        foreach lib [lsort [corner_libs $corner]] {
            set group [file rootname [file tail $lib]]
            regexp {^(.*)_nldm_} [file tail $lib] -> group
            if {[dict exists $groups $group]} {
                continue
            }
            dict set groups $group 1
            if {[llength $corners] > 1} {
                read_liberty -corner $corner $lib
            } else {
                read_liberty $lib
            }
        }
    }
}

proc load_stage_corners {name corners} {
    global stage_dir
    read_corner_libraries $corners
    read_db $stage_dir/$name.odb
}
