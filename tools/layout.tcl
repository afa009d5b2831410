# Layout tool hooks

# Options that laypnr adds to OpenROAD's commands. The values are the flow's settings in
# flow/LEVEL/config.tcl.
proc tool_options {command} {
  switch -- $command {
    clock_tree_synthesis {
      return [list -max_skew $::clock_skew_limit -max_slew $::clock_slew_limit]
    }
    repair_design {
      # buffer scan_en too, which case analysis holds constant in both modes
      return {-case_ports}
    }
    default {
      return {}
    }
  }
}

# Steps of laypnr's own, at fixed points of the stages.
proc tool_step {point} {
  switch -- $point {
    timing {
      # Time the inputs of a gate one at a time, as sign-off's timer does. Taken as switching
      # together, two inputs of one signal read hold through the multipliers' full adders up to
      # 16 ps worse at FF than sign-off.
      set_joint_inputs 0
    }
    clock_tree_extended {
      # even out the tree once the memories hang on it
      repair_clock_tree -max_skew $::clock_skew_limit -max_slew $::clock_slew_limit
    }
    routed {
      # repair setup, hold and limits on extracted wires, routing again after each round
      repair_routed_timing -setup_margin $::routed_setup_margin -hold_margin $::routed_hold_margin \
        -route_args [list -bottom_routing_layer [lindex [split $::signal_layers -] 0] \
                          -top_routing_layer [lindex [split $::signal_layers -] 1]]
    }
  }
}
