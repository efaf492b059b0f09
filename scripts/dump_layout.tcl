# Writes the floorplan facts of a database as JSON for scripts/check_floorplan.py.
# Usage: openroad -no_init -exit scripts/dump_layout.tcl with env LAYOUT_ODB and LAYOUT_JSON.

read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    global dbu
    return [format %.3f [expr {double($value) / $dbu}]]
}

proc box_json {box} {
    return "\[[um [$box xMin]], [um [$box yMin]], [um [$box xMax]], [um [$box yMax]]\]"
}

# OUTLINES
set die [$block getDieArea]
set core [$block getCoreArea]
set out {}
lappend out "\"design\": \"[$block getName]\""
lappend out "\"die\": [box_json $die]"
lappend out "\"core\": [box_json $core]"

# INSTANCES
set macros {}
set cell_area 0.0
set tap_area 0.0
set flops 0
set scan_flops 0
set placed 0
set open_supplies 0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set box [$inst getBBox]
        lappend macros "{\"name\": \"[$inst getName]\", \"master\": \"[$master getName]\", \"orient\": \"[$inst getOrient]\", \"box\": [box_json $box], \"status\": \"[$inst getPlacementStatus]\"}"
        continue
    }
    set name [$master getName]
    if {[string match "*tapvpwrvgnd*" $name]} {
        set tap_area [expr {$tap_area + $area}]
    } elseif {![string match "*fill*" $name] && ![string match "*decap*" $name]} {
        set cell_area [expr {$cell_area + $area}]
    }
    if {[regexp {^sky130_fd_sc_hd__s(e)?df} $name]} {
        incr scan_flops
        incr flops
    } elseif {[regexp {^sky130_fd_sc_hd__(e)?df} $name]} {
        incr flops
    }
    if {[$inst isPlaced]} { incr placed } else { incr unplaced }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
        }
    }
}
lappend out "\"macros\": \[[join $macros {, }]\]"
lappend out "\"cell_area\": [format %.1f $cell_area]"
lappend out "\"tap_area\": [format %.1f $tap_area]"
lappend out "\"flops\": $flops"
lappend out "\"scan_flops\": $scan_flops"
lappend out "\"placed\": $placed"
lappend out "\"unplaced\": $unplaced"
lappend out "\"open_supplies\": $open_supplies"

# PINS
set pins {}
foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes "{\"layer\": \"[[$box getTechLayer] getName]\", \"box\": [box_json $box]}"
        }
    }
    lappend pins "{\"name\": \"[$bterm getName]\", \"signal\": \"[$bterm getSigType]\", \"shapes\": \[[join $shapes {, }]\]}"
}
lappend out "\"pins\": \[[join $pins {, }]\]"

# BLOCKAGES
set blockages {}
foreach blockage [$block getBlockages] {
    lappend blockages "{\"soft\": [expr {[$blockage isSoft] ? "true" : "false"}], \"box\": [box_json [$blockage getBBox]]}"
}
lappend out "\"blockages\": \[[join $blockages {, }]\]"

set rows {}
foreach row [$block getRows] {
    lappend rows [box_json [$row getBBox]]
}
lappend out "\"rows\": \[[join $rows {, }]\]"

# FENCES
# Each bank fence of the floorplan plan, the cells that carry it as their
# property, and the other cells that stand in it.
set fences {}
if {[info exists ::env(LAYOUT_PLAN)]} {
    package require json
    set channel [open $::env(LAYOUT_PLAN)]
    set plan [json::json2dict [read $channel]]
    close $channel
    foreach entry [dict get $plan fences] {
        set name [dict get $entry name]
        set boxes [dict get $entry boxes]
        set members 0
        set foreign 0
        set sram_cells [dict create]
        set sram [$block findInst "u_bank_[dict get $entry bank]/u_sram"]
        if {$sram ne "NULL"} {
            foreach iterm [$sram getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
                    continue
                }
                foreach other [$net getITerms] {
                    dict set sram_cells [$other getInst] 1
                }
            }
        }
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
                continue
            }
            set property [odb::dbStringProperty_find $inst bank_fence]
            if {$property ne "NULL" && [$property getValue] eq $name} {
                incr members
                continue
            }
            # The bank's own wrapper cells and the buffers on its SRAM's nets
            # are no other logic.
            if {[string match "u_bank_[dict get $entry bank]/*" [$inst getName]] || [dict exists $sram_cells $inst]} {
                continue
            }
            if {[regexp {tapvpwrvgnd|fill|decap|diode} [[$inst getMaster] getName]]} {
                continue
            }
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            foreach fence_box $boxes {
                lassign $fence_box x0 y0 x1 y1
                if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
                    incr foreign
                    break
                }
            }
        }
        set box_text [lmap fence_box $boxes { format {[%s]} [join $fence_box {, }] }]
        lappend fences "{\"name\": \"$name\", \"members\": $members, \"foreign\": $foreign, \"boxes\": \[[join $box_text {, }]\]}"
    }
}
lappend out "\"fences\": \[[join $fences {, }]\]"

# SCAN CHAINS
set chains {}
set dft [$block getDft]
if {$dft ne "NULL"} {
    foreach chain [$dft getScanChains] {
        set length 0
        foreach partition [$chain getScanPartitions] {
            foreach list [$partition getScanLists] {
                incr length [llength [$list getScanInsts]]
            }
        }
        lappend chains "{\"name\": \"[$chain getName]\", \"flops\": $length}"
    }
}
lappend out "\"chains\": \[[join $chains {, }]\]"

set file [open $::env(LAYOUT_JSON) w]
puts $file "\{\n  [join $out ",\n  "]\n\}"
close $file
