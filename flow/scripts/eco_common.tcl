# Procedures shared by the ECO stages (eco.tcl, eco_hold.tcl, vt_swap.tcl)

# The database without constraints, as the flow's load_design reads it. The
# flow's SDC is sourced only once the routed parasitics are in (read_flow_sdc),
# because every port delay counts from a register's clock arrival, and the
# SDC that each stage writes keeps the register chosen at the tree stage on
# placement estimates. On the seventh whole run that register's routed arrival
# at FF lay about 9 ps after the mean, so the first ECO round read +6.82 ps of
# hold where sign-off's timing of the same layout read -2.49 ps on 20 paths
# from s_axis_tdata; the flow's SDC sourced again on the routed parasitics
# read -2.45 ps (runs/seventh_pass.rst).
proc load_routed {design_file} {
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(RESULTS_DIR)/$design_file
  if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
    source $::env(PLATFORM_DIR)/derate.tcl
  }
  if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
    source $::env(LAYER_PARASITICS_FILE)
  } else {
    source $::env(PLATFORM_DIR)/setRC.tcl
  }
}

proc read_flow_sdc {} {
  set ::clock_tree_built 1
  uplevel #0 source $::env(CSUM_FLOW_SDC)
  set_propagated_clock [all_clocks]
}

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
