# Pin corridors of the base, in the fill stage's session (PRE_FILLCELL_TCL)
# The detailed-route stage's router has run before its repair rounds, and in
# such a session it did not keep new obstructions (run 53's base: three
# rounds changed nothing). The fill stage opens the routed database in a
# session of its own, where the router starts fresh, as in the ECO's
# measuring session (eco/eco.tcl), so the base's port nets that join their
# cells above the pin's layer are routed again in their corridors here
# (flow/pin_corridors.tcl), before the fill cells go in.
source $::env(FLOW_DIR)/port_hold.tcl
source $::env(FLOW_DIR)/route_view.tcl
prd_pin_corridors base $::env(PRD_PIN_CORRIDOR_ROUNDS)
