# Hold margin of the scan inputs

# A scan input hop from a flop's QN to the next flop's SI on the same leaf
# meets hold by about 13 ps at FF with the constraints' 10 ps of uncertainty,
# which is less than the flow's hold margin of 15 ps. Left to that margin,
# repair put a hold buffer on nearly every hop. The scan inputs are therefore
# kept out of the main repair and repaired on their own with the smaller
# margin in SCAN_HOLD_SLACK_MARGIN, since their wires are short and their
# estimated delays close to the extracted ones.
proc scan_inputs {} {
  return [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == SI"]
}

# Keep the scan inputs out of the next hold repair
proc hold_scan_inputs_off {} {
  set_false_path -hold -to [scan_inputs]
}

# Time the scan inputs again and repair their hold at their own margin
proc repair_scan_hold {} {
  unset_path_exceptions -hold -to [scan_inputs]
  repair_timing -hold -hold_margin $::env(SCAN_HOLD_SLACK_MARGIN) -verbose
}
