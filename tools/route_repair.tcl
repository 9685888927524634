# Repair and finish on extracted routes

# Repair slew, capacitance, setup and hold on the extracted routes, then mend what the repair's routing left and
# return the count of markers that remain
proc repair_extracted_routes {platform_dir hold_margin} {
  repair_routed_timing -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] -hold_margin $hold_margin
  report_check_types -max_slew -max_capacitance -violators
  return [finish_route]
}
