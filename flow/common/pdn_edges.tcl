# ROW-END STRAPS
# The M1 and M2 rails are 18 nm wide, about 35 ohm/um for the pair, and take
# current from the grid only where a strap of their net crosses them with a
# via. Inside a row the straps of each net keep every cell within half a
# pitch of a via. At a row end, the core's edge or a macro's halo, the
# pattern of the straps falls where it falls, and the cells between the end
# and the last strap are fed along the rail from one side: the east strip of
# the tile (VDD's last M5 strap 5.4 um from the edge) and the channel rows
# beside the SRAMs at the top (first strap 1.4 to 1.8 um in) are the worst
# points of the virus IR maps of release 1.1. These procedures find each
# such row end by query of the rows and the straps that the grid has drawn,
# and give a strap of the missing net just inside it.

# Boxes of the straps of a net on a layer, in DBU: {xMin yMin xMax yMax}.
proc pdn_strap_boxes {net layer} {
    set boxes {}
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    foreach wire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $tech_layer} {
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $boxes
}

# The ends of the rows on one axis. For a vertical strap layer these are the
# west and east ends of each row, with the row's span in y; for a horizontal
# one, the lowest and highest edges of each column of rows are the core's.
# Each end is {position inward span_lo span_hi}, inward +1 or -1.
proc pdn_row_ends {direction} {
    set block [ord::get_db_block]
    set ends {}
    if {$direction eq "vertical"} {
        foreach row [$block getRows] {
            set box [$row getBBox]
            lappend ends [list [$box xMin] 1 [$box yMin] [$box yMax]]
            lappend ends [list [$box xMax] -1 [$box yMin] [$box yMax]]
        }
    } else {
        set core [$block getCoreArea]
        set low {}
        set high {}
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {[$box yMin] == [$core yMin]} { lappend low [list [$box xMin] [$box xMax]] }
            if {[$box yMax] == [$core yMax]} { lappend high [list [$box xMin] [$box xMax]] }
        }
        foreach span $low { lappend ends [list [$core yMin] 1 {*}$span] }
        foreach span $high { lappend ends [list [$core yMax] -1 {*}$span] }
    }
    return [lsort -unique $ends]
}

# Straps to add on a layer: a list of {net centre_um}, for every row end whose
# nearest strap of the net, among those that reach the row, has its
# centre more than limit_um inside the end. The new strap lies just inside the
# end, moved further in past any strap that it would touch or come within
# clearance_um of. In a trial on the tile's floorplan pdngen left out a strap
# 0.072 um from the other net's strap (the pair spacing), and drew it at 0.2 um.
proc pdn_row_end_straps {layer direction nets width_um clearance_um limit_um} {
    set width [ord::microns_to_dbu $width_um]
    set spacing [ord::microns_to_dbu $clearance_um]
    set limit [ord::microns_to_dbu $limit_um]
    # A strap's centre sits on the manufacturing grid, and a new one a rail
    # pitch's tenth inside the end.
    set inset [expr {$width / 2 + [ord::microns_to_dbu 0.054]}]
    set axis [expr {$direction eq "vertical" ? 0 : 1}]
    foreach net $nets {
        set boxes($net) [pdn_strap_boxes $net $layer]
    }
    set added {}
    foreach end [pdn_row_ends $direction] {
        lassign $end position inward span_lo span_hi
        foreach net $nets {
            set nearest {}
            foreach box $boxes($net) {
                set lo [lindex $box $axis]
                set hi [lindex $box [expr {$axis + 2}]]
                set along_lo [lindex $box [expr {1 - $axis}]]
                set along_hi [lindex $box [expr {3 - $axis}]]
                # A strap that reaches the row's span, its edge rails included,
                # feeds the row.
                if {$along_hi < $span_lo || $along_lo > $span_hi} continue
                set depth [expr {$inward * (($lo + $hi) / 2 - $position)}]
                if {$depth < 0} continue
                if {$nearest eq "" || $depth < $nearest} { set nearest $depth }
            }
            if {$nearest ne "" && $nearest <= $limit} continue
            set centre [expr {$position + $inward * $inset}]
            set moved 1
            while {$moved} {
                set moved 0
                foreach other_net $nets {
                    foreach box $boxes($other_net) {
                        set lo [lindex $box $axis]
                        set hi [lindex $box [expr {$axis + 2}]]
                        set along_lo [lindex $box [expr {1 - $axis}]]
                        set along_hi [lindex $box [expr {3 - $axis}]]
                        if {$along_hi < $span_lo || $along_lo > $span_hi} continue
                        if {$centre + $width / 2 + $spacing > $lo && $centre - $width / 2 - $spacing < $hi} {
                            set centre [expr {$inward > 0 ? $hi + $spacing + $width / 2 : $lo - $spacing - $width / 2}]
                            set moved 1
                        }
                    }
                }
            }
            # A strap pushed as deep as the net's nearest one would feed nothing new.
            if {$nearest ne "" && $inward * ($centre - $position) >= $nearest} continue
            set key [list $net $centre]
            if {$key in $added} continue
            lappend added $key
            # The grid draws the strap across the core, so the ends of the
            # rows after this one see it.
            set core [[ord::get_db_block] getCoreArea]
            if {$axis == 0} {
                lappend boxes($net) [list [expr {$centre - $width / 2}] [$core yMin] [expr {$centre + $width / 2}] [$core yMax]]
            } else {
                lappend boxes($net) [list [$core xMin] [expr {$centre - $width / 2}] [$core xMax] [expr {$centre + $width / 2}]]
            }
        }
    }
    set result {}
    foreach key $added {
        lassign $key net centre
        lappend result [list $net [ord::dbu_to_microns $centre]]
    }
    return $result
}
