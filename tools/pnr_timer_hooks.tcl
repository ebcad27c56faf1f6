# the router's timer takes the inputs of a gate that carry one signal as switching together, and the sign-off's
# timer takes them one at a time
proc timer_model_signoff {} {
  set_joint_inputs 0
}

proc timer_model_router {} {
  set_joint_inputs 1
}
