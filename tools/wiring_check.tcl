# ============================================================================
# wiring_check.tcl : opens and overlaps of the spliced wiring
# ============================================================================

# The tool's own check finds opens, dead ends and overlapping wires of one
# net, which the rule check does not mark.
proc wiring_faults {} {
    return [check_wiring -verbose]
}
