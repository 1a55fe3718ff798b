# ======================================================================
# fill.tcl  Row fill kept clear of the padded cells
# ======================================================================

# Decap first, plain fill in what is left. Both keep to li1 and the met1
# rails, which the router left free. The padding keeps logic a site away
# from the tie cells and and2_0, but fill takes that site, and a decap
# beside a mirrored and2_0 breaks the kit's npc.2 spacing like a logic
# cell does. Each decap that abuts a padded cell is therefore swapped for
# plain fill of its width, which has no npc layer.
proc fill_rows {} {
    filler_placement [concat $::decap_cells $::fill_cells]
    set block [ord::get_db_block]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

    set decaps {}
    set padded {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[lsearch -exact $::decap_cells $master] >= 0} {
            set box [$inst getBBox]
            dict set decaps [$box yMin],[$box xMin] [$inst getName]
            dict set decaps [$box yMin],[$box xMax] [$inst getName]
        } elseif {[lsearch -exact $::padded_cells $master] >= 0} {
            lappend padded $inst
        }
    }

    set swapped {}
    foreach inst $padded {
        set box [$inst getBBox]
        foreach key [list [$box yMin],[$box xMin] [$box yMin],[$box xMax]] {
            if {![dict exists $decaps $key]} {
                continue
            }
            set name [dict get $decaps $key]
            if {[dict exists $swapped $name]} {
                continue
            }
            dict set swapped $name 1
            set decap [$block findInst $name]
            set decap_box [$decap getBBox]
            set x [$decap_box xMin]
            set y [$decap_box yMin]
            set sites [expr {([$decap_box xMax] - $x) / $site_width}]
            set orient [$decap getOrient]
            odb::dbInst_destroy $decap
            set part 0
            foreach width {8 4 2 1} {
                while {$sites >= $width} {
                    set fill [odb::dbInst_create $block \
                        [[ord::get_db] findMaster sky130_fd_sc_hd__fill_$width] ${name}_plain_[incr part]]
                    $fill setOrient $orient
                    $fill setLocation $x $y
                    $fill setPlacementStatus PLACED
                    set x [expr {$x + $width * $site_width}]
                    set sites [expr {$sites - $width}]
                }
            }
        }
    }
    puts "fill: [dict size $swapped] decaps beside padded cells swapped for plain fill"
}
