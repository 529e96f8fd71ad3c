source $::env(FLOW_DIR)/common.tcl

load_stage floorplan
set_dont_use $dont_use_cells
set_hold_only [get_lib_cells $hold_only_cells]

global_placement -timing_driven -density $place_density

# revision ties: each bit's pair side by side where placement put the one in
# use, and kept from repair, which merges ties and gives each load its own
if {[info exists revision_ties]} {
  set block [ord::get_db_block]
  set pairs [dict create]
  foreach inst [$block getInsts] {
    if {[string match $revision_ties [$inst getName]]} {
      dict lappend pairs [regsub {\.[^.]*$} [$inst getName] {}] $inst
    }
  }
  dict for {bit insts} $pairs {
    set used {}
    set open {}
    foreach inst $insts {
      set net NULL
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL"} {
          set net [$iterm getNet]
        }
      }
      if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
        lappend used $inst
        $net setDoNotTouch 1
      } else {
        lappend open $inst
      }
      $inst setDoNotTouch 1
    }
    if {[llength $used] != 1 || [llength $open] != 1} {
      error "place: revision bit $bit has [llength $used] ties in use and [llength $open] open"
    }
    set box [$used getBBox]
    $open setLocation [$box xMax] [$box yMin]
  }
  puts "place: [dict size $pairs] revision tie pairs"
}

# registers that must stay in the corner (plan, Top and Clocks): the north
# arm's fan-out stage belongs at the arm's mouth, and the top's local clock
# tree covers only the corner and the feed channel. a listed register that
# global placement put further north or east is moved to the nearest point
# of the corner, before the chains are stitched by location and the cells
# legalized.
if {[info exists corner_kept_cells]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set x_limit [$core xMax]
  set y_limit [$core yMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} {
      continue
    }
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    if {[$box xMin] > $width / 2} {
      set x_limit [expr {min($x_limit, [$box xMin])}]
    }
    if {[$box yMin] > $height / 2} {
      set y_limit [expr {min($y_limit, [$box yMin])}]
    }
  }
  set margin [expr {round(2.0 * $dbu)}]
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set listed 0
    foreach pattern $corner_kept_cells {
      if {[string match $pattern $name]} {
        set listed 1
      }
    }
    if {!$listed} {
      continue
    }
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    set x_max [expr {$x_limit - $margin - ([$box xMax] - $x)}]
    set y_max [expr {$y_limit - $margin - ([$box yMax] - $y)}]
    if {$x > $x_max || $y > $y_max} {
      puts [format "place: %s moved from (%.2f, %.2f) into the corner" $name \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      set x [expr {min($x, $x_max)}]
      set y [expr {min($y, $y_max)}]
      $inst setLocation $x $y
      incr moved

      # an inverter or buffer on the register's output was placed beside the
      # register's old place, and would take the net there and back
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach sink [[$iterm getNet] getITerms] {
          set follower [$sink getInst]
          if {![$sink isInputSignal] || ![regexp {^(INV|BUF)} [[$follower getMaster] getName]]} {
            continue
          }
          puts "place: [$follower getName] follows it"
          $follower setLocation $x $y
        }
      }
    }
  }
  puts "place: $moved listed registers moved into the corner"
}

source $flow_dir/scan_stitch.tcl
# again, for the exceptions that name the new lockup latches
read_constraints

estimate_parasitics -placement
buffer_ports -buffer_cell BUFx4_ASAP7_75t_L
# at the top, repair hung logic straight on four APB input ports, beside
# their buffers, which sign-off fails. there the nets between the ports and
# their buffers are kept as buffer_ports left them; the buffers may still
# be resized.
if {[info exists keep_port_buffers] && $keep_port_buffers} {
  set kept 0
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $port]]]
    if {$net ne "NULL"} {
      $net setDoNotTouch 1
      incr kept
    }
  }
  puts "place: $kept port nets kept"
}
repair_design -slew_margin $slew_margin

repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_L/H

source $flow_dir/spares.tcl
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
improve_placement
check_placement

report_stage place
save_stage place
