source flow/settings.tcl
source flow/corners.tcl

# Largest difference between a view value and flat timing
set tolerance_ps 3.0

# INPUTS
if {![info exists ::env(REPORT)] || [catch {open $::env(REPORT) w} report]} {
    puts "FAIL liberty view: no report file to write in REPORT"
    exit 1
}
set failures 0
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]

proc line {text} {
    global report
    puts $text
    puts $report $text
}

proc result {ok what} {
    global failures
    if {$ok} {
        line "PASS $what"
    } else {
        line "FAIL $what"
        incr failures
    }
}

proc examples {names {count 5}} {
    if {![llength $names]} {
        return ""
    }
    return ": [join [lrange $names 0 [expr {$count - 1}]] {, }]"
}

proc listing {label names} {
    global report
    if {[llength $names]} {
        puts $report "    $label: [join $names]"
    }
}

proc finish {} {
    global failures corner report
    if {$failures} {
        line "liberty view $corner: $failures failed"
    } else {
        line "liberty view $corner: all items passed"
    }
    close $report
    exit [expr {$failures ? 1 : 0}]
}

if {$corner ni {SS TT FF}} {
    result 0 "CORNER must be SS, TT or FF, not '$corner'"
    finish
}
foreach {name what} {DB database LIBERTY_EARLY "early Liberty" LIBERTY_LATE "late Liberty" SPEF parasitics} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        result 0 "no readable $what in $name"
        finish
    }
}

# LIBERTY VIEWS
# Read strictly, line by line, as the flow writes them: a line or an
# attribute that this reader does not know fails the check, and so does a
# table on another variable than the output load.
set groups {
    library {lu_table_template type cell}
    cell {pin bus}
    bus {pin}
    pin {timing}
    timing {cell_rise cell_fall rise_transition fall_transition rise_constraint fall_constraint}
}
set attributes {
    library {comment delay_model simulation capacitive_load_unit leakage_power_unit current_unit
        pulling_resistance_unit time_unit voltage_unit library_features input_threshold_pct_rise
        input_threshold_pct_fall output_threshold_pct_rise output_threshold_pct_fall
        slew_lower_threshold_pct_rise slew_lower_threshold_pct_fall slew_upper_threshold_pct_rise
        slew_upper_threshold_pct_fall slew_derate_from_library nom_process nom_temperature nom_voltage}
    lu_table_template {variable_1 index_1}
    type {base_type data_type bit_width bit_from bit_to}
    cell {area is_macro_cell}
    bus {bus_type direction capacitance}
    pin {direction capacitance clock}
    timing {related_pin timing_type timing_sense}
    table {index_1 values}
}
set tables {cell_rise cell_fall rise_transition fall_transition rise_constraint fall_constraint}

proc numbers {text} {
    return [split [string map {{ } {}} $text] ,]
}

# A view as {library templates pins arcs unread}
proc read_view {path name} {
    global groups attributes tables
    set library ""
    set units {}
    set templates {}
    set pins {}
    set arcs {}
    set unread {}
    set stack {}
    set number 0
    set source [open $path]
    while {[gets $source text] >= 0} {
        incr number
        set text [string trim $text]
        set context [lindex $stack end 0]
        if {$text eq ""} {
            continue
        } elseif {$text eq "\}"} {
            if {![llength $stack]} {
                lappend unread "$number: $text"
                continue
            }
            lassign [lindex $stack end] kind group_name body
            set stack [lrange $stack 0 end-1]
            switch -- $kind {
                lu_table_template {
                    dict set templates $group_name $body
                }
                pin {
                    dict set pins $group_name [dict merge {direction "" clock false capacitance 0.0} $body]
                }
                timing {
                    foreach arc [dict get $body arcs] {
                        lappend arcs [dict merge [dict remove $body arcs] [list pin [lindex $stack end 1]] $arc]
                    }
                }
                default {
                    if {$kind in $tables} {
                        set timing [lindex $stack end 2]
                        dict lappend timing arcs [list table $kind template $group_name body $body]
                        lset stack end 2 $timing
                    }
                }
            }
        } elseif {[regexp {^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$} $text -> kind group_name]} {
            set allowed [expr {$context eq "" ? {library} : ([dict exists $groups $context] ? [dict get $groups $context] : {})}]
            if {$kind ni $allowed} {
                lappend unread "$number: $text"
                lappend stack [list unknown $group_name {}]
                continue
            }
            if {$kind eq "library"} {
                set library $group_name
            }
            lappend stack [list $kind $group_name [expr {$kind eq "timing" ? {arcs {}} : {}}]]
        } elseif {[regexp {^(\w+)\s*:\s*"?([^";]*?)"?\s*;?$} $text -> key value] ||
                  [regexp {^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*;$} $text -> key value]} {
            set kind [expr {$context in $tables ? "table" : $context}]
            if {![dict exists $attributes $kind] || $key ni [dict get $attributes $kind]} {
                lappend unread "$number: $text"
                continue
            }
            if {$kind eq "library" && $key in {time_unit capacitive_load_unit}} {
                dict set units $key [string map {{ } {}} $value]
            }
            set body [lindex $stack end 2]
            dict set body $key $value
            lset stack end 2 $body
        } else {
            lappend unread "$number: $text"
        }
    }
    close $source
    if {[llength $stack]} {
        lappend unread "end of file inside [lindex $stack end 0] [lindex $stack end 1]"
    }
    if {[dict exists $units time_unit] && [dict get $units time_unit] ne "1ps"} {
        lappend unread "time unit [dict get $units time_unit], not 1ps"
    }
    if {[dict exists $units capacitive_load_unit] && [dict get $units capacitive_load_unit] ne "1,fF"} {
        lappend unread "load unit [dict get $units capacitive_load_unit], not 1 fF"
    }
    if {[dict size $units] != 2} {
        lappend unread "no time or load unit"
    }
    if {$library ne $name} {
        lappend unread "library $library, not $name"
    }
    foreach {pin body} $pins {
        if {![string is double -strict [dict get $body capacitance]]} {
            lappend unread "pin $pin with capacitance [dict get $body capacitance]"
        }
    }

    foreach arc $arcs {
        set template [dict get $arc template]
        set body [dict get $arc body]
        set what "[dict get $arc pin] [dict get $arc table]"
        if {![dict exists $body values]} {
            lappend unread "$what without values"
            continue
        }
        set values [numbers [dict get $body values]]
        set index {0}
        if {$template ne "scalar"} {
            if {![dict exists $templates $template] || [dict get $templates $template variable_1] ne "total_output_net_capacitance"} {
                lappend unread "$what on template $template"
                continue
            }
            set index [numbers [dict get $templates $template index_1]]
            if {[dict exists $body index_1]} {
                set index [numbers [dict get $body index_1]]
            }
        }
        set bad {}
        foreach number [concat $index $values] {
            if {![string is double -strict $number]} {
                lappend bad $number
            }
        }
        if {[llength $bad]} {
            lappend unread "$what with [join $bad] for a number"
        } elseif {[llength $values] != [llength $index] || ($template ne "scalar" && [llength $index] < 2)} {
            lappend unread "$what with [llength $values] values on [llength $index] loads"
        }
    }
    return [dict create library $library templates $templates pins $pins arcs $arcs unread $unread]
}

set views {}
foreach side {early late} {
    set path $::env(LIBERTY_[string toupper $side])
    set view [read_view $path ${top}_${corner}_$side]
    set unread [dict get $view unread]
    listing "unread lines of the $side view" $unread
    if {[llength $unread]} {
        result 0 "$side view $path read, [llength $unread] lines not understood[examples $unread 3]"
        finish
    }
    result 1 "$side view $path read: [dict size [dict get $view pins]] pins, [llength [dict get $view arcs]] tables"
    dict set views $side $view
}

# Value of a table at an output load in fF, interpolated as the timer does
# and extended linearly beyond the index
proc table_value {templates arc load} {
    set body [dict get $arc body]
    set values [numbers [dict get $body values]]
    if {[dict get $arc template] eq "scalar"} {
        return [lindex $values 0]
    }
    set index [numbers [dict get $templates [dict get $arc template] index_1]]
    if {[dict exists $body index_1]} {
        set index [numbers [dict get $body index_1]]
    }
    set last [expr {[llength $index] - 2}]
    set low 0
    while {$low < $last && $load > [lindex $index [expr {$low + 1}]]} {
        incr low
    }
    set x0 [lindex $index $low]
    set x1 [lindex $index [expr {$low + 1}]]
    set y0 [lindex $values $low]
    set y1 [lindex $values [expr {$low + 1}]]
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# FLAT TIMING
# The routed tile as the view was written from it: this corner's Liberty and
# SPEF, and the functional SDC without the port drivers.
read_corner_libraries $corner
read_db $::env(DB)
read_spef $::env(SPEF)
source flow/no_drivers.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
# Pin arrivals read after read_spef are stale until timing is updated.
sta::find_timing_cmd 1

set clock_ports {}
set clock_sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set clock_ports [get_full_name $source] [get_name $clock]
        dict set clock_sources [get_name $clock] [get_full_name $source]
    }
}
set inputs {}
foreach port [all_inputs] {
    if {![dict exists $clock_ports [get_full_name $port]]} {
        dict set inputs [get_full_name $port] $port
    }
}

# PORTS
set ports {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    dict set ports $name [get_property $port direction]
}
# write_timing_model writes no supply pins, so VDD and VSS stand in the views
# as inputs, which must carry no arc.
dict for {side view} $views {
    set pins [dict get $view pins]
    set missing {}
    set extra {}
    set direction_differs {}
    set supply_arcs {}
    foreach arc [dict get $view arcs] {
        if {[dict exists $ports [dict get $arc pin]] && [dict get $ports [dict get $arc pin]] in {power ground}} {
            lappend supply_arcs [dict get $arc pin]
        }
    }
    dict for {name direction} $ports {
        if {$direction in {power ground} && [dict exists $pins $name] && [dict get $pins $name direction] eq "input"} {
            continue
        }
        if {![dict exists $pins $name]} {
            lappend missing $name
        } elseif {[dict get $pins $name direction] ne $direction} {
            lappend direction_differs "$name ([dict get $pins $name direction], design $direction)"
        }
    }
    dict for {name body} $pins {
        if {![dict exists $ports $name]} {
            lappend extra $name
        }
    }
    result [expr {![llength $missing]}] "$side view: [llength $missing] of [dict size $ports] ports missing[examples $missing]"
    result [expr {![llength $extra]}] "$side view: [llength $extra] pins not in the design[examples $extra]"
    result [expr {![llength $direction_differs]}] "$side view: [llength $direction_differs] pins with another direction than in the design[examples $direction_differs]"
    result [expr {![llength $supply_arcs]}] "$side view: [llength $supply_arcs] arcs on supply pins[examples [lsort -unique $supply_arcs]]"
    listing "pins missing from the $side view" $missing
    listing "extra pins of the $side view" $extra
}

# Flat values by arc, in ps: {pin related type table} to {late early}, where a
# check or a clock tree arc has one side only. The late view is held to the
# late values and the early view to the early ones.
set flat {}

proc keep {key side value} {
    global flat
    set index [expr {$side eq "max" ? 0 : 1}]
    set old [expr {[dict exists $flat $key] ? [dict get $flat $key] : {{} {}}}]
    set current [lindex $old $index]
    if {$current eq "" || ($side eq "max" ? $value > $current : $value < $current)} {
        lset old $index $value
        dict set flat $key $old
    }
}

proc edge_name {mark} {
    return [expr {$mark eq "^" ? "rising" : "falling"}]
}

proc rise_fall {mark} {
    return [expr {$mark eq "^" ? "rise" : "fall"}]
}

# Inputs: setup and hold to each capturing clock edge, from the data delay
# of the port, the capture clock's latency and the check's own time. The
# view holds the late setup and the early hold, as a timer checks them.
dict for {name port} $inputs {
    foreach rf {rise fall} {
        foreach end [find_timing_paths -${rf}_from $port -path_delay min_max -group_path_count 1000000 -endpoint_path_count 8] {
            set edge [$end target_clk_edge]
            if {$edge eq "NULL" || [$end is_output_delay]} {
                continue
            }
            set path [$end path]
            set delay [expr {[$path arrival] - [[$path start_path] arrival]}]
            set latency [$end target_clk_delay]
            set margin [$end margin]
            if {[$end min_max] eq "max"} {
                set value [expr {($delay - $latency + $margin) * 1e12}]
                set type setup
            } else {
                set value [expr {($latency - $delay + $margin) * 1e12}]
                set type hold
            }
            set related [dict get $clock_sources [get_name [$edge clock]]]
            keep [list $name $related ${type}_[edge_name [$edge transition]] ${rf}_constraint] max $value
        }
    }
}

# Outputs: clock to output from each launching clock edge, counted from that
# edge at the clock port, and combinational delays from input ports.
set outputs [all_outputs]
set slews {}
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    foreach launch {rise fall} {
        set edge_time [$clock time $launch]
        foreach side {max min} {
            foreach end [find_timing_paths -${launch}_from $clock -to $outputs -path_delay $side -group_path_count 1000000 -endpoint_path_count 8] {
                set path [$end path]
                set name [get_full_name [$path pin]]
                set start [get_full_name [[$path start_path] pin]]
                set rf [rise_fall [$path edge]]
                if {[dict exists $inputs $start]} {
                    set key [list $name $start combinational cell_$rf]
                    set value [expr {([$path arrival] - [[$path start_path] arrival]) * 1e12}]
                } else {
                    set key [list $name [dict get $clock_sources $clock_name] [string map {ing ing_edge} [edge_name [expr {$launch eq "rise" ? "^" : "v"}]]] cell_$rf]
                    set value [expr {([$path arrival] - $edge_time) * 1e12}]
                }
                keep $key $side $value
                dict set slews [lreplace $key 3 3 ${rf}_transition] $name
            }
        }
    }
}
dict for {key name} $slews {
    set vertex [lindex [[sta::get_port_pin_error port [get_ports $name]] vertices] 0]
    set rf [lindex [split [lindex $key 3] _] 0]
    foreach side {max min} {
        keep $key $side [expr {[$vertex slew $rf $side] * 1e12}]
    }
}

# A false path removes the hold check of the scan outputs, and with it their
# early paths. Their early clock-to-output is the port's earliest arrival
# from the launching edge.
dict for {key values} $flat {
    lassign $key name related type table
    if {[lindex $values 1] ne "" || ![regexp {^(rising|falling)_edge$} $type -> edge] || ![string match cell_* $table]} {
        continue
    }
    set clock [sta::find_clock [dict get $clock_ports $related]]
    set rf [string range $table 5 end]
    set arrival [get_property [sta::get_port_pin_error port [get_ports $name]] arrival_min_$rf]
    if {![string is double -strict $arrival] || abs($arrival) >= 1e29} {
        continue
    }
    set edge_time [$clock time [expr {$edge eq "rising" ? "rise" : "fall"}]]
    keep $key min [expr {$arrival - $edge_time * 1e12}]
}

# Clock ports: the earliest and latest arrival of each clock edge over the
# clock's register and macro clock pins.
dict for {name clock_name} $clock_ports {
    set clock [sta::find_clock $clock_name]
    foreach rf {rise fall} {
        set edge_time [$clock time $rf]
        foreach pin [all_registers -clock $clock_name -clock_pins] {
            foreach side {max min} {
                set arrival [get_property $pin arrival_${side}_$rf]
                if {[string is double -strict $arrival] && abs($arrival) < 1e29} {
                    keep [list $name "" ${side}_clock_tree_path cell_$rf] $side [expr {$arrival - $edge_time * 1e12}]
                }
            }
        }
    }
}

# VIEWS AGAINST FLAT TIMING
# As the chip's analysis reads them: a table at the pin's own capacitance
# plus the external load, and the delay arcs, but neither the checks nor the
# clock tree arcs, multiplied by the chip's derate for the view's side.
set chip_derate {early 0.95 late 1.05}
set compared 0
set over {}
set unmatched {}
set missing_arcs {}
dict for {side view} $views {
    set pins [dict get $view pins]
    set templates [dict get $view templates]
    set seen {}
    foreach arc [dict get $view arcs] {
        set pin [dict get $arc pin]
        if {![dict exists $ports $pin]} {
            continue
        }
        set related [expr {[dict exists $arc related_pin] ? [dict get $arc related_pin] : ""}]
        set type [dict get $arc timing_type]
        set key [list $pin $related $type [dict get $arc table]]
        dict set seen $key 1
        if {![dict exists $flat $key]} {
            lappend unmatched "$side [join $key /]"
            continue
        }
        set load 0.0
        if {[dict get $ports $pin] eq "output"} {
            set port [get_ports $pin]
            set load [expr {[dict get $pins $pin capacitance] + ([sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]) * 1e15}]
        }
        set view_value [table_value $templates $arc $load]
        lassign [dict get $flat $key] late early
        if {[regexp {^(setup|hold)|clock_tree} $type]} {
            set value [expr {$late ne "" ? $late : $early}]
        } else {
            set value [expr {$side eq "late" ? $late : $early}]
            if {[string match cell_* [dict get $arc table]]} {
                set view_value [expr {$view_value * [dict get $chip_derate $side]}]
            }
        }
        if {$value eq ""} {
            lappend unmatched "$side [join $key /]"
            continue
        }
        incr compared
        set difference [expr {$view_value - $value}]
        set flag [expr {abs($difference) > $tolerance_ps ? "over" : ""}]
        if {$flag ne ""} {
            lappend over [list $difference [join $key /] $side]
        }
        puts $report [format "    %-22s %-10s %-20s %-16s %-5s view %9.3f flat %9.3f difference %8.3f %s" \
            {*}$key $side $view_value $value $difference $flag]
    }
    dict for {key values} $flat {
        if {![dict exists $seen $key]} {
            lappend missing_arcs "$side [join $key /]"
        }
    }
}
result [expr {![llength $missing_arcs]}] "[llength $missing_arcs] arcs of flat timing missing from the views[examples $missing_arcs]"
result [expr {![llength $unmatched]}] "[llength $unmatched] view arcs without flat timing[examples $unmatched]"
listing "arcs missing from the views" $missing_arcs
listing "view arcs without flat timing" $unmatched
set worst ""
foreach item $over {
    if {$worst eq "" || abs([lindex $item 0]) > abs([lindex $worst 0])} {
        set worst $item
    }
}
result [expr {$compared > 0 && ![llength $over]}] [format "%d of %d view values differ from flat timing by more than %.1f ps%s" \
    [llength $over] $compared $tolerance_ps \
    [expr {$worst eq "" ? "" : [string trimright [format ", worst %.3f ps at %s in the %s view" {*}$worst]]}]]
finish
