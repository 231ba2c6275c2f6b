# The router times the inputs of a gate that carry one signal as switching together,
# which the sign-off timer does not. The views are written as sign-off times the block,
# so that joint timing is turned off; plain OpenROAD has no such setting.
proc time_as_signoff {} {
  set_joint_inputs 0
}
