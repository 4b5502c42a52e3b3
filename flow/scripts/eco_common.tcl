# Procedures shared by the ECO stages (eco.tcl, eco_hold.tcl)

# The extraction rules are typical only, so one SPEF serves both corners.
# Each corner reads it, because the flow's final report read it once and
# then timed the fast corner on the slow corner's parasitics.
proc read_routed_parasitics {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}

proc eco_report {label} {
  puts "eco: $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  puts "eco: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
}

# Redraws every signal wire along the current guides, then places the
# fillers again. report names the router's violation report.
proc eco_reroute {report} {
  set block [ord::get_db_block]
  # The detailed router cannot take the old wires of the nets left alone
  # beside new guides (it stopped on a broken net, then crashed), so every
  # signal wire is removed and the design is routed again along its guides,
  # which the global route has just brought up to date.
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }

  # detailed route, with the flow's settings
  set route_args [list -output_drc $::env(REPORTS_DIR)/$report -verbose 1]
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  detailed_route {*}$route_args
  if {![design_is_routed]} {
    error "eco: the design has unrouted nets"
  }

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
}
