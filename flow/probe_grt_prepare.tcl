# Global routing of the router memory probe (make route-memory-probe-grt):
# the flow's own settings, then the probe's own.
source [file join [file dirname [info script]] grt_prepare.tcl]

# The floorplan stage stores the routing layers in the database, so
# MAX_ROUTING_LAYER alone does not reach a later stage.
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# With M6 on top and the flow's adjustments, global routing ended with 9
# overflows on two gcells of the delay unit, both vertical. M7 was the
# vertical layer for long nets; its share goes to M5 and M3, which get a
# lighter derate here.
if { $::env(MAX_ROUTING_LAYER) eq "M6" } {
  set_global_routing_layer_adjustment M3 0.45
  set_global_routing_layer_adjustment M5 0.1
}

# The probe measures the router's memory and nothing of the flow reads its
# routes, so every global routing call of the stage (the stage's own and the
# incremental ones after repair) is let through with overflow, which the
# congestion report still gives. The flow's own stage stops on overflow.
if { [info commands ::cnr_probe_global_route] eq "" } {
  rename ::global_route ::cnr_probe_global_route
  proc ::global_route { args } {
    if { [lsearch -exact $args -start_incremental] < 0 } {
      lappend args -allow_congestion
    }
    ::cnr_probe_global_route {*}$args
  }
}
