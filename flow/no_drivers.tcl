# Views are written without the SDC's port drivers, because
# write_timing_model counts the driving cell into every arc.
foreach command {::set_driving_cell ::sta::set_driving_cell} {
    rename $command {}
    proc $command {args} {}
}
