# ----------------------------------------------------------------------
# clock_head.tcl
# Head of a clock net behind its tree buffers
# ----------------------------------------------------------------------

# Driver at the head of a clock net's chain of tree buffers, or "gated"
# when a clock gate stands in the chain
proc clock_head {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver {}
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            }
        }
        if {$driver eq {}} {
            return {}
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return gated
        }
        if {![string match BUF* $master] && ![string match CLKBUF* $master]} {
            return [$inst getName]
        }
        set net [[$inst findITerm A] getNet]
    }
    return {}
}

# Head of a clock net as above, passing clock gates, and whether a gate
# stands in the chain
proc clock_branch {net} {
    set gated 0
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver {}
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            }
        }
        if {$driver eq {}} {
            return {}
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set gated 1
            set net [[$inst findITerm CLK] getNet]
            continue
        }
        if {![string match BUF* $master] && ![string match CLKBUF* $master]} {
            return [list [$inst getName] $gated]
        }
        set net [[$inst findITerm A] getNet]
    }
    return {}
}
