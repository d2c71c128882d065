# Layout picture of a stage database, without the supply nets so that the
# cells show. Batch mode takes display options only through save_image.
# With MAP set, the picture is the placement's estimated routing congestion
# (RUDY) over the bare layout instead.
read_db $::env(DB)
set options [list -display_option [list Nets/Power false] -display_option [list Nets/Ground false]]
if {[info exists ::env(MAP)]} {
    lappend options -display_option [list Nets/Signal false] -display_option [list Nets/Clock false] \
        -display_option [list "Heat Maps/Estimated Congestion (RUDY)" true]
}
save_image -resolution 0.2 {*}$options $::env(PICTURE)
