# the routed database against what CI may not let pass: unrouted signal nets,
# supply nets in pieces, router DRC markers and negative slack that
# signoff/pending does not list
set level $::env(LEVEL)
# the name under which signoff/pending lists the layout's open items
set pending_name [expr {[info exists ::env(PENDING_NAME)] ? $::env(PENDING_NAME) : $level}]
set build_dir $::env(BUILD_DIR)
# the routed stage, or for a level with an ECO stage the finished database
set stage [expr {[info exists ::env(ROUTE_STAGE)] ? $::env(ROUTE_STAGE) : "route"}]
read_db $build_dir/$stage.odb

# open items
set pending {}
set pending_file [file join [file dirname $::env(FLOW_DIR)] signoff pending]
if {[file exists $pending_file]} {
  set file [open $pending_file]
  foreach line [split [read $file] "\n"] {
    set key [lindex [split [string trim $line]] 0]
    if {$key ne "" && ![string match "#*" $key]} {
      lappend pending $key
    }
  }
  close $file
}
proc listed {key} {
  global pending
  foreach pattern $pending {
    if {[string match $pattern $key]} {
      return 1
    }
  }
  return 0
}

set misses {}

# every signal net with two or more pins carries wires
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "unrouted_nets $unrouted"
if {$unrouted > 0} {
  lappend misses "$unrouted signal nets have no wires"
}

# supply nets in one piece
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend misses "supply $net: $message"
  }
}

# router DRC markers
set markers 0
# a metal-only ECO's database keeps its base's routing, whose report lies
# with the base
set route_dir [expr {[info exists ::env(ROUTE_BASE_DIR)] && $::env(ROUTE_BASE_DIR) ne "" ? $::env(ROUTE_BASE_DIR) : $build_dir}]
set drc_files [list $route_dir/route.drc.rpt]
if {$stage ne "route" && [file exists $build_dir/eco.drc.rpt]} {
  lappend drc_files $build_dir/eco.drc.rpt
}
foreach drc_file $drc_files {
  if {![file exists $drc_file]} {
    lappend misses "no router DRC report [file tail $drc_file]"
    continue
  }
  set file [open $drc_file]
  foreach line [split [read $file] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $file
}
puts "router_violations $markers"
if {$markers > 0 && ![listed "$pending_name:routing"]} {
  lappend misses "$markers router DRC markers"
}

# slack of the flow's own analysis after routing
set report_file $build_dir/$stage.rpt
if {![file exists $report_file]} {
  lappend misses "no $stage report"
} else {
  set file [open $report_file]
  set figures [dict create]
  foreach line [split [read $file] "\n"] {
    if {[llength $line] >= 2} {
      dict set figures [lindex $line 0] [lindex $line 1]
    }
  }
  close $file
  foreach name {wns_slow_setup wns_slow_hold wns_fast_setup wns_fast_hold} {
    if {![dict exists $figures $name]} {
      lappend misses "route report has no $name"
    } elseif {[dict get $figures $name] < 0 && ![listed "$pending_name:slack"]} {
      lappend misses "$name [dict get $figures $name] ps"
    }
  }
}

foreach miss $misses {
  puts "check_route: $miss"
}
if {[llength $misses]} {
  exit 1
}
puts "check_route: pass"
