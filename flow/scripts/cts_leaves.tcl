# Far clock sinks onto a nearer leaf of the same tree
#
# The tree builder's sink clustering left two flops of the top 130 um apart on
# one leaf net, with the leaf buffer between them (clknet_leaf_25_clk_regs:
# u_ingress/port_length[0] and u_pwrctl/count[1]). Sign-off read 125 ps of
# clock slew at TT there, against its 60 ps limit; every other register sink
# lay within 40 um of its leaf buffer. Such a sink moves to the nearest leaf
# buffer of the same tree, whose arrival is within the tree's skew of its own.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(FRE_CLOCK_LEAF_REACH) * $dbu}]

proc leaf_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

proc manhattan {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Leaf nets by the tree they belong to: clknet_leaf_<n>_<root>. A register
# can also hang on a branch net (clknet_<level>_<n>_..._<root>): one sat
# 114 um from its branch buffer in one layout, with 103 ps of clock slew at
# TT, so branch sinks are checked the same way.
set leaves {}
set branches {}
foreach net [$block getNets] {
    if {[regexp {^clknet_leaf_[0-9]+_(.+)$} [$net getName] -> root]} {
        set kind leaves
    } elseif {[regexp {^clknet_[0-9]+(?:_[0-9]+)*_(.+)$} [$net getName] -> root]} {
        set kind branches
    } else {
        continue
    }
    set driver [leaf_driver $net]
    if {$driver eq ""} continue
    dict lappend $kind $root [list $net $driver]
}

set moved 0
dict for {root nets} $leaves {
    set sources $nets
    if {[dict exists $branches $root]} {
        lappend sources {*}[dict get $branches $root]
    }
    foreach pair $sources {
        lassign $pair net driver
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set sink [$iterm getInst]
            if {![string match SDFH* [[$sink getMaster] getName]]} continue
            if {[manhattan $sink $driver] <= $reach} continue
            set best ""
            set best_distance inf
            foreach other $nets {
                lassign $other other_net other_driver
                if {$other_net eq $net} continue
                set distance [manhattan $sink $other_driver]
                if {$distance < $best_distance} {
                    set best $other_net
                    set best_distance $distance
                }
            }
            if {$best eq "" || $best_distance > $reach} {
                puts [format "cts_leaves: %s stays on %s, %.0f um from its buffer, no leaf of %s nearer than %.0f um" \
                    [$sink getName] [$net getName] [expr {[manhattan $sink $driver] / double($dbu)}] $root \
                    [expr {$best_distance / double($dbu)}]]
                continue
            }
            puts [format "cts_leaves: %s from %s (%.0f um) to %s (%.0f um)" [$sink getName] [$net getName] \
                [expr {[manhattan $sink $driver] / double($dbu)}] [$best getName] [expr {$best_distance / double($dbu)}]]
            $iterm disconnect
            $iterm connect $best
            incr moved
        }
    }
}
puts "cts_leaves: $moved clock sinks moved to a nearer leaf"
