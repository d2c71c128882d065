source flow/settings.tcl
read_libraries
read_db $::env(DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set expected [open $::env(EXPECTED) w]

# Shapes of a wire as {segment layer x0 y0 x1 y1}, {via name x y} and
# {patch layer x y dx0 dy0 dx1 dy1}. A patch's offsets are read from the
# wire's operands (opcode 14 and the three after it).
proc wire_items {wire} {
    set items {}
    set offsets {}
    for {set index 0} {$index < [$wire length]} {incr index} {
        if {([$wire getOpcode $index] & 31) == 14} {
            lappend offsets [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]
        }
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set have_point 0
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
            break
        }
        switch -- $opcode \
            $::odb::dbWireDecoder_PATH - \
            $::odb::dbWireDecoder_JUNCTION - \
            $::odb::dbWireDecoder_SHORT - \
            $::odb::dbWireDecoder_VWIRE {
                set layer [[$decoder getLayer] getName]
                set have_point 0
            } \
            $::odb::dbWireDecoder_POINT - \
            $::odb::dbWireDecoder_POINT_EXT {
                lassign [expr {$opcode == $::odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] x y
                if {$have_point && ($x != $last_x || $y != $last_y)} {
                    lappend items [list segment $layer $last_x $last_y $x $y]
                }
                set last_x $x
                set last_y $y
                set have_point 1
            } \
            $::odb::dbWireDecoder_TECH_VIA {
                set via [$decoder getTechVia]
                lappend items [list via [$via getName] $last_x $last_y]
                set layer [expr {[[$via getBottomLayer] getName] eq $layer ? [[$via getTopLayer] getName] : [[$via getBottomLayer] getName]}]
            } \
            $::odb::dbWireDecoder_RECT {
                lappend items [list patch $layer $last_x $last_y {*}[lindex $offsets 0]]
                set offsets [lrange $offsets 1 end]
            } \
            $::odb::dbWireDecoder_VIA {
                error "block via in [[$wire getNet] getName]"
            }
    }
    return $items
}

# Each shape as a path of its own
proc write_items {wire items} {
    global tech
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach item $items {
        if {[lindex $item 0] eq "segment"} {
            lassign $item kind layer x0 y0 x1 y1
            $encoder newPath [$tech findLayer $layer] ROUTED
            $encoder addPoint $x0 $y0
            $encoder addPoint $x1 $y1
        } elseif {[lindex $item 0] eq "patch"} {
            lassign $item kind layer x y dx0 dy0 dx1 dy1
            $encoder newPath [$tech findLayer $layer] ROUTED
            $encoder addPoint $x $y
            $encoder addRect $dx0 $dy0 $dx1 $dy1
        } else {
            lassign $item kind name x y
            set via [$tech findVia $name]
            $encoder newPath [$via getBottomLayer] ROUTED
            $encoder addPoint $x $y
            $encoder addTechVia $via
        }
    }
    $encoder end
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

# TRUNK SEGMENT ON M3
# The longest M5 segment of a trunk net that stays 2 um from its pins
lassign [clock_network_nets $block] trunks leaves
set best {}
set best_length 0
foreach net $trunks {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set pins [lmap iterm [$net getITerms] {$iterm getBBox}]
    foreach item [wire_items $wire] {
        lassign $item kind layer x0 y0 x1 y1
        if {$kind ne "segment" || $layer ne "M5"} {
            continue
        }
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        set near 0
        foreach box $pins {
            if {min($x0, $x1) < [$box xMax] + 2000 && max($x0, $x1) > [$box xMin] - 2000 &&
                min($y0, $y1) < [$box yMax] + 2000 && max($y0, $y1) > [$box yMin] - 2000} {
                set near 1
            }
        }
        if {!$near && $length > $best_length} {
            set best [list $net $item]
            set best_length $length
        }
    }
}
lassign $best net moved
set items {}
foreach item [wire_items [$net getWire]] {
    lappend items [expr {$item eq $moved ? [lreplace $item 1 1 M3] : $item}]
}
write_items [$net getWire] $items
puts "trunk: [plain [$net getName]] segment $moved moved to M3"
puts $expected "trunk [plain [$net getName]] [expr {$best_length / 1000.0}]"

# NEIGHBOUR IN THE PADDING
# The right neighbour of a padded cell moved against it
set rows {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
        continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set moved_pair {}
dict for {y members} $rows {
    set members [lsort -integer -index 0 $members]
    for {set index 0} {$index < [llength $members] - 1} {incr index} {
        lassign [lindex $members $index] x0 x1 inst
        lassign [lindex $members [expr {$index + 1}]] next_x0 next_x1 neighbour
        set lib_cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
        if {![llength $lib_cell] || [[$neighbour getMaster] getType] ne "CORE" || [$neighbour getPlacementStatus] ne "PLACED" || $next_x0 <= $x1} {
            continue
        }
        set signal_pins [llength [lsearch -all -inline -not [lmap pin [get_lib_pins -of_objects $lib_cell] {get_property $pin direction}] internal]]
        if {$signal_pins >= 5} {
            lassign [$neighbour getLocation] location_x location_y
            $neighbour setLocation [expr {$location_x - ($next_x0 - $x1)}] $location_y
            set moved_pair [list $inst $neighbour]
            break
        }
    }
    if {[llength $moved_pair]} {
        break
    }
}
lassign $moved_pair inst neighbour
puts "padding: [plain [$neighbour getName]] moved against [plain [$inst getName]]"
puts $expected "padding [plain [$inst getName]]"

# WIRE ON A RESERVED TRACK
# A 2 um M6 wire on the reserved track nearest the first pin of a routed
# signal net
set tracks_file [open $platform_dir/openRoad/make_tracks.tcl]
regexp {make_tracks M6 [^\n]*-y_offset ([0-9.]+) -y_pitch ([0-9.]+)} [read $tracks_file] -> offset pitch
close $tracks_file
set first [ord::microns_to_dbu [expr {$offset + ($reserved_every - 1) * $pitch}]]
set group [ord::microns_to_dbu [expr {$reserved_every * $pitch}]]
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" && [llength [$net getITerms]] >= 2 && ![string match *\\\\* [$net getName]]} {
        break
    }
}
set box [[lindex [$net getITerms] 0] getBBox]
set y [expr {$first + round(double([$box yMin] - $first) / $group) * $group}]
set items [wire_items [$net getWire]]
lappend items [list segment M6 [$box xMin] $y [expr {[$box xMin] + 2000}] $y]
write_items [$net getWire] $items
puts "reserved track: [$net getName] on M6 at y [ord::dbu_to_microns $y]"
puts $expected "reserved [$net getName]"

# SLVT SHARE
# Cells swapped to their SLVT flavour until 40% of the cells are SLVT
set cells 0
set slvt 0
set candidates {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    } else {
        lappend candidates $inst
    }
}
foreach inst $candidates {
    if {$slvt >= 0.4 * $cells} {
        break
    }
    set other [[ord::get_db] findMaster [regsub {_(L|R)$} [[$inst getMaster] getName] _SL]]
    if {$other ne "NULL" && [$inst swapMaster $other]} {
        incr slvt
    }
}
puts [format "slvt: %d of %d cells" $slvt $cells]
puts $expected "slvt SLVT"

# SUPPLY STRAPS
# The VSS straps on M8 removed
set removed 0
foreach swire [[$block findNet VSS] getSWires] {
    foreach sbox [$swire getWires] {
        if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M8"} {
            odb::dbSBox_destroy $sbox
            incr removed
        }
    }
}
puts "supply: $removed VSS straps on M8 removed"
puts $expected "supply VSS"

close $expected
write_db $::env(BAD_DB)
