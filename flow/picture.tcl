# Layout picture of a stage database, without the supply nets so that the
# cells show. Batch mode takes display options only through save_image.
read_db $::env(DB)
save_image -resolution 0.2 \
    -display_option [list Nets/Power false] \
    -display_option [list Nets/Ground false] \
    $::env(PICTURE)
