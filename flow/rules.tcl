# The product's manufacturability rules, sourced by every stage from the
# floorplan on, since padding lives only in the session.
set rules_block [ord::get_db_block]
set rules_tech [[ord::get_db] getTech]

# RESERVED TRACKS
# One track in four on M6 and M7 is left to chip routing by taking it out of
# the track grid, which the router and the pin placer keep to. The reserved
# track is the last of each group of four counted from the kit's offset.
set reserved_layers {M6 {y 16 64} M7 {x 16 64}}
dict for {layer pattern} $reserved_layers {
    lassign $pattern axis offset pitch
    set tech_layer [$rules_tech findLayer $layer]
    set grid [$rules_block findTrackGrid $tech_layer]
    set die [$rules_block getDieArea]
    set span [expr {$axis eq "y" ? [$die dy] : [$die dx]}]
    set other {}
    if {$grid ne "NULL"} {
        set count [expr {$axis eq "y" ? [$grid getNumGridPatternsX] : [$grid getNumGridPatternsY]}]
        for {set index 0} {$index < $count} {incr index} {
            lappend other [expr {$axis eq "y" ? [$grid getGridPatternX $index] : [$grid getGridPatternY $index]}]
        }
        odb::dbTrackGrid_destroy $grid
    }
    set grid [odb::dbTrackGrid_create $rules_block $tech_layer]
    foreach pattern $other {
        lassign $pattern origin lines step
        if {$axis eq "y"} {
            $grid addGridPatternX $origin $lines $step
        } else {
            $grid addGridPatternY $origin $lines $step
        }
    }
    set group_pitch [expr {$reserved_every * $pitch}]
    for {set index 0} {$index < $reserved_every - 1} {incr index} {
        set origin [expr {$offset + $index * $pitch}]
        set lines [expr {($span - $origin) / $group_pitch + 1}]
        if {$axis eq "y"} {
            $grid addGridPatternY $origin $lines $group_pitch
        } else {
            $grid addGridPatternX $origin $lines $group_pitch
        }
    }
}

# PADDING
# One site on each side of every cell with five or more signal pins.
set padded_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] ne "CORE"} {
            continue
        }
        set signal_pins 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signal_pins
            }
        }
        if {$signal_pins >= 5} {
            lappend padded_masters [$master getName]
        }
    }
}
set_placement_padding -masters $padded_masters -left 1 -right 1

# CLOCK TRUNKS
# Every clock net but the leaf nets to register and macro clock pins is
# routed on these layers by the clock tree stage.
set clock_trunk_layers [join $trunk_layers -]
