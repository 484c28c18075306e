# echinus_a2a: the route stage's settings for an ECO round's global route
#
# The ECO round routes its changed nets with the layer and channel adjustments of the route stage
# (pre_global_route.tcl). That script also wraps the flow's repair helper for the hold prefix, which an
# ECO session neither has nor calls, so a stand-in is defined first for it to wrap.
if {[info commands ::repair_timing_helper] eq ""} {
    proc ::repair_timing_helper {args} {
        error "eco_route: the route stage's repair helper is not part of an ECO round"
    }
}
source [file join [file dirname [info script]] pre_global_route.tcl]
