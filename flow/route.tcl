source $::env(FLOW_DIR)/common.tcl

load_stage cts
set_dont_use $dont_use_cells
set_hold_only [get_lib_cells $hold_only_cells]

# sign-off's extraction keeps a straight wire as one resistor with all of its
# coupling at the far end, and read up to 1.74 times the flow's slew on M7
# wires over a partition, where no buffer can stand. nets whose pins lie
# further apart than spaced_span get double spacing, which keeps that
# coupling small.
if {[info exists spaced_span]} {
  create_ndr -name double_spacing -spacing *2
  set block [ord::get_db_block]
  set span [expr {$spaced_span * [$block getDbUnitsPerMicron]}]
  set spaced 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getNonDefaultRule] ne "NULL"} {
      continue
    }
    set box ""
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        continue
      }
      if {$box eq ""} {
        set box [odb::Rect $x $y $x $y]
      } else {
        $box merge [odb::Rect $x $y $x $y]
      }
    }
    if {$box ne "" && ([$box dx] > $span || [$box dy] > $span)} {
      assign_ndr -ndr double_spacing -net [$net getName]
      incr spaced
    }
  }
  puts "route: $spaced nets spanning over $spaced_span um get double spacing"
}

# long nets below the register-bank gates take the tree's own rule, which
# the tree builder gives to the upper levels of the main tree alone. on
# PART13's layout such nets on the default rule routed to 1.21 times the
# estimate's wire delay, the ruled ones to 1.13 times.
if {[info exists clock_rule_span]} {
  set block [ord::get_db_block]
  set rule [[[$block findBTerm clk] getNet] getNonDefaultRule]
  if {$rule eq "NULL"} {
    error "route: the clock port's net has no rule for clock_rule_span to copy"
  }
  set span [expr {$clock_rule_span * [$block getDbUnitsPerMicron]}]
  set ruled 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] ne "NULL"} {
      continue
    }
    set box ""
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        continue
      }
      if {$box eq ""} {
        set box [odb::Rect $x $y $x $y]
      } else {
        $box merge [odb::Rect $x $y $x $y]
      }
    }
    if {$box ne "" && [$box dx] + [$box dy] > $span} {
      $net setNonDefaultRule $rule
      incr ruled
    }
  }
  puts "route: $ruled clock nets spanning over $clock_rule_span um take [$rule getName]"
}

dict for {layer adjustment} $grt_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build_dir/route.congestion.rpt -allow_congestion -verbose

estimate_parasitics -global_routing
# the top's clock trunk, aligned again on the global routes before repair
if {[info exists clock_trunk_master]} {
  source $::env(FLOW_DIR)/clock_align.tcl
  set report [open $build_dir/route.clock.rpt w]
  clock_align global_routing route $report
  close $report
  estimate_parasitics -global_routing
}
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -congestion_report_file $build_dir/route.congestion.rpt -verbose

# asap7 states no antenna rules, so this only confirms that none are broken
check_antennas -report_file $build_dir/route.antenna.rpt
set diodes [get_lib_cells -quiet *DIODE*]
if {[llength $diodes] && [ant::antenna_violation_count] > 0} {
  repair_antennas [get_name [lindex $diodes 0]]
}
estimate_parasitics -global_routing
report_stage global_route

detailed_route -output_drc $build_dir/route.drc.rpt -verbose 1
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
  -design_args [list -slew_margin $slew_margin] \
  -extract_args "-ext_model_file $platform/rcx_patterns.rules"
check_antennas -report_file $build_dir/route.antenna.rpt

# saved before extraction, which drops the router's patches
save_stage route
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage route
