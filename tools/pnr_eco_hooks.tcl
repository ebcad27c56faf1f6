# options that only laypnr has, for the ECO stage on a routed database

# the router loads the wiring in the design and may move it to make way. Nets routed first give way last, and a
# route without timing does not move wires by slack
proc held_route_options {nets} {
  list -first_nets $nets -no_timing
}
