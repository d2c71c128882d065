source flow/settings.tcl
source flow/corners.tcl
set corner $::env(CORNER)
load_stage_corners final $corner
set view_dir $build/views

# FLAT TIMING
# One corner in the session, since with several the fast view took the
# slow clock-to-output.
read_spef $view_dir/${top}_$corner.spef
source flow/no_drivers.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
sta::find_timing_cmd 1

# TIMING MODEL
# write_timing_model gives the view's pins, buses and arcs. Its values are
# not used: it drops the derates, keeps one clock-to-output for early and
# late analysis, counts the SDC's output load twice in its load tables and
# leaves the port net out of its transitions. Every value is taken from the
# flat timing below instead, in a late view and an early view.
set model_raw $view_dir/${top}_$corner.lib.raw
write_timing_model -library_name ${top}_$corner -cell_name $top $model_raw

# The chip's analysis derates every cell's delay arcs, this view's too, but
# neither its checks nor its clock tree arcs.
set chip_derate {early 0.95 late 1.05}
set analysis {early min late max}

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set clock_ports [get_name $clock] [get_full_name $source]
    }
}

# INPUT CHECKS
# Setup is the late data delay from the port less the capture clock's early
# latency plus the setup time, and hold the late latency less the early data
# delay plus the hold time, each the largest over the port's endpoints.
set values {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in [dict values $clock_ports]} {
        continue
    }
    foreach rf {rise fall} {
        foreach end [find_timing_paths -${rf}_from $port -path_delay min_max -group_path_count 1000000 -endpoint_path_count 8] {
            set edge [$end target_clk_edge]
            if {$edge eq "NULL" || [$end is_output_delay]} {
                continue
            }
            set path [$end path]
            set delay [expr {[$path arrival] - [[$path start_path] arrival]}]
            set latency [$end target_clk_delay]
            if {[$end min_max] eq "max"} {
                set type setup
                set value [expr {($delay - $latency + [$end margin]) * 1e12}]
            } else {
                set type hold
                set value [expr {($latency - $delay + [$end margin]) * 1e12}]
            }
            set clock_edge [expr {[$edge transition] eq "^" ? "rising" : "falling"}]
            set key [list $name [dict get $clock_ports [get_name [$edge clock]]] ${type}_$clock_edge ${rf}_constraint]
            if {![dict exists $values $key] || $value > [dict get $values $key]} {
                dict set values $key $value
            }
        }
    }
}
foreach key [dict keys $values] {
    dict set values $key [dict create early [dict get $values $key] late [dict get $values $key]]
}

# CLOCK TREE
# The earliest and latest arrival of each clock edge over the clock's
# register and macro clock pins
dict for {clock_name port_name} $clock_ports {
    set clock [sta::find_clock $clock_name]
    foreach rf {rise fall} {
        set edge_time [expr {[$clock time $rf] * 1e12}]
        set earliest ""
        set latest ""
        foreach pin [all_registers -clock $clock_name -clock_pins] {
            set early [get_property $pin arrival_min_$rf]
            set late [get_property $pin arrival_max_$rf]
            if {[string is double -strict $early] && abs($early) < 1e29} {
                set earliest [expr {$earliest eq "" ? $early : min($earliest, $early)}]
            }
            if {[string is double -strict $late] && abs($late) < 1e29} {
                set latest [expr {$latest eq "" ? $late : max($latest, $late)}]
            }
        }
        if {$earliest ne ""} {
            set value [expr {$earliest - $edge_time}]
            dict set values [list $port_name "" min_clock_tree_path cell_$rf] [dict create early $value late $value]
            set value [expr {$latest - $edge_time}]
            dict set values [list $port_name "" max_clock_tree_path cell_$rf] [dict create early $value late $value]
        }
    }
}

# OUTPUTS
# Each output's launching clock, from the model's arcs
set launch {}
set model [open $model_raw]
while {[gets $model text] >= 0} {
    if {[regexp {^\s*pin\("([^"]+)"\)} $text -> pin_name]} {
        set related ""
    } elseif {[regexp {related_pin\s*:\s*"([^"]+)"} $text -> related]} {
    } elseif {[regexp {timing_type\s*:\s*(\w+)_edge\s*;} $text -> edge_name]} {
        if {[dict exists $launch $pin_name]} {
            error "$pin_name has more than one clock-to-output arc, which this view does not carry"
        }
        dict set launch $pin_name [list $related $edge_name]
    }
}
close $model
set clock_names [dict create {*}[lreverse $clock_ports]]

# The tile's outputs are timed at each external load of the view's tables.
# A delay counts from the launching clock edge at the clock port and is
# written divided by the chip's derate for its side, since the chip's
# analysis multiplies it in again. A transition is written as it is.
# OpenSTA keeps a net's reduced parasitics when the port's load changes, so
# the parasitics are read again after each set_load.
set external_loads {1.44 2.88 5.76 11.52 23.04 46.08 92.16}
set outputs [all_outputs]
set tables {}
foreach load $external_loads {
    set_load $load $outputs
    read_spef $view_dir/${top}_$corner.spef
    sta::find_timing_cmd 1
    dict for {name arc} $launch {
        lassign $arc related edge_name
        set clock [sta::find_clock [dict get $clock_names $related]]
        set edge_time [expr {[$clock time [expr {$edge_name eq "rising" ? "rise" : "fall"}]] * 1e12}]
        set pin [sta::get_port_pin_error port [get_ports $name]]
        set vertex [lindex [$pin vertices] 0]
        foreach rf {rise fall} {
            dict for {side min_max} $analysis {
                set arrival [get_property $pin arrival_${min_max}_$rf]
                set delay [expr {($arrival - $edge_time) / [dict get $chip_derate $side]}]
                dict lappend tables [list $side $name cell_$rf] $delay
                dict lappend tables [list $side $name ${rf}_transition] [expr {[$vertex slew $rf $min_max] * 1e12}]
            }
        }
    }
}

# VIEWS
# The model with each value replaced, and each output table indexed by the
# pin's own net capacitance plus the external load, as the chip's timer adds
# the two.
proc number_list {numbers} {
    return [join [lmap number $numbers {format %.5f $number}] {, }]
}

foreach side {early late} {
    set model [open $model_raw]
    set view [open $view_dir/${top}_${corner}_$side.lib.part w]
    set pin_name ""
    set capacitance 0.0
    set related ""
    set timing_type ""
    set table ""
    while {[gets $model text] >= 0} {
        if {[regexp {^(\s*library\s*\()([^)]*)(\).*)$} $text -> before name after]} {
            set text "$before${name}_$side$after"
        } elseif {[regexp {^\s*pin\("([^"]+)"\)} $text -> pin_name]} {
            set capacitance 0.0
            set related ""
        } elseif {[regexp {^\s*capacitance\s*:\s*([-0-9.eE]+)} $text -> capacitance]} {
        } elseif {[regexp {related_pin\s*:\s*"([^"]+)"} $text -> related]} {
        } elseif {[regexp {timing_type\s*:\s*(\w+)\s*;} $text -> timing_type]} {
        } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\s*\(} $text -> table]} {
        } elseif {$table ne "" && [regexp {^(\s*)index_1\(} $text -> indent]} {
            set text "${indent}index_1(\"[number_list [lmap load $external_loads {expr {$capacitance + $load}}]]\");"
        } elseif {$table ne "" && [regexp {^(\s*)values\(} $text -> indent]} {
            set key [list $pin_name $related $timing_type $table]
            if {[dict exists $values $key]} {
                set numbers [list [dict get $values $key $side]]
            } elseif {[dict exists $tables [list $side $pin_name $table]]} {
                set numbers [dict get $tables [list $side $pin_name $table]]
            } else {
                error "no flat timing for [join $key /] in the $side view"
            }
            set text "${indent}values(\"[number_list $numbers]\");"
            set table ""
        }
        puts $view $text
    }
    close $model
    close $view
}

file delete $model_raw
foreach side {early late} {
    file rename -force $view_dir/${top}_${corner}_$side.lib.part $view_dir/${top}_${corner}_$side.lib
}
