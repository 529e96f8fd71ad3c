set level $::env(LEVEL)
set platform $::env(PLATFORM_DIR)
set top_lef $::env(FIT_TOP_LEF)
set partition_lef $::env(FIT_PARTITION_LEF)
set def_file $::env(FIT_DEF)
set work_dir $::env(FIT_DIR)
lassign $::env(FIT_SHIFT) shift_x shift_y
set halo 1.0
set margin 10.0
foreach file [list $top_lef $partition_lef $def_file] {
  if {![file isfile $file]} {
    error "check_abstract_fit: $file is missing"
  }
}
if {![string is double -strict $shift_x] || ![string is double -strict $shift_y]} {
  error "check_abstract_fit: cannot read the shift '$::env(FIT_SHIFT)'"
}

# die polygon of the top, from the DEF header
set input [open $def_file]
set units ""
set statement ""
while {[gets $input line] >= 0} {
  if {[regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> units]} {
    continue
  }
  if {[regexp {^\s*DIEAREA} $line] || $statement ne ""} {
    append statement $line
    if {[string first ";" $line] >= 0} {
      break
    }
  }
  if {[regexp {^\s*(COMPONENTS|ROW|TRACKS|PINS)\s} $line]} {
    break
  }
}
close $input
set die {}
foreach {- x y} [regexp -all -inline {\(\s*(-?\d+)\s+(-?\d+)\s*\)} $statement] {
  lappend die [expr {double($x) / $units}] [expr {double($y) / $units}]
}
if {$units eq "" || [llength $die] != 12} {
  error "check_abstract_fit: $def_file has no L-shaped DIEAREA"
}

# notch, from the L's one inner vertex to the one corner of its box that is
# no vertex
set xs [lmap {x y} $die {set x}]
set ys [lmap {x y} $die {set y}]
set die_left [tcl::mathfunc::min {*}$xs]
set die_right [tcl::mathfunc::max {*}$xs]
set die_bottom [tcl::mathfunc::min {*}$ys]
set die_top [tcl::mathfunc::max {*}$ys]
set inner {}
foreach {x y} $die {
  if {$x != $die_left && $x != $die_right && $y != $die_bottom && $y != $die_top} {
    lappend inner [list $x $y]
  }
}
set outer {}
foreach x [list $die_left $die_right] {
  foreach y [list $die_bottom $die_top] {
    set vertex 0
    foreach {vx vy} $die {
      if {$vx == $x && $vy == $y} {
        set vertex 1
      }
    }
    if {!$vertex} {
      lappend outer [list $x $y]
    }
  }
}
if {[llength $inner] != 1 || [llength $outer] != 1} {
  error "check_abstract_fit: the die of $def_file is not an L"
}
lassign [lindex $inner 0] inner_x inner_y
lassign [lindex $outer 0] outer_x outer_y
set notch_left [expr {min($inner_x, $outer_x) - $die_left}]
set notch_bottom [expr {min($inner_y, $outer_y) - $die_bottom}]
set notch_right [expr {max($inner_x, $outer_x) - $die_left}]
set notch_top [expr {max($inner_y, $outer_y) - $die_bottom}]

# the kit's technology LEF has its OVERLAP layer commented out, and the
# reader drops every obstruction on a layer that it lacks. a copy with the
# layer restored is read, so that the top's outline reaches the database as
# it does on a chip whose technology defines the layer.
set input [open $platform/lef/asap7_tech_1x_201209.lef]
set tech_text [read $input]
close $input
if {![regexp {\nLAYER\s+OVERLAP\s} $tech_text]} {
  if {![regsub {\n#LAYER OVERLAP\n#\s*TYPE OVERLAP ;\n#END OVERLAP\n} $tech_text \
        "\nLAYER OVERLAP\n  TYPE OVERLAP ;\nEND OVERLAP\n" tech_text]} {
    error "check_abstract_fit: no OVERLAP layer to restore in the technology LEF"
  }
}
file mkdir $work_dir
set tech_lef $work_dir/fit_tech.lef
set output [open $tech_lef w]
puts -nonewline $output $tech_text
close $output

read_lef $tech_lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $partition_lef
read_lef $top_lef

set tech [ord::get_db_tech]
set routing_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing_layers [$layer getName]
  }
}

# stand-in for the IFFT cluster: the notch less a halo, obstructed on every
# routing layer and on OVERLAP
set standin_width [expr {$notch_right - $notch_left - 2 * $halo}]
set standin_height [expr {$notch_top - $notch_bottom - 2 * $halo}]
set standin_lef $work_dir/fit_standin.lef
set output [open $standin_lef w]
puts $output "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $output "MACRO ifft_standin\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;"
puts $output [format "  SIZE %.3f BY %.3f ;\n  OBS" $standin_width $standin_height]
foreach layer [concat $routing_layers OVERLAP] {
  puts $output [format "    LAYER %s ;\n      RECT 0 0 %.3f %.3f ;" $layer $standin_width $standin_height]
}
puts $output "  END\nEND ifft_standin\n\nEND LIBRARY"
close $output
read_lef $standin_lef

# chip with the top and the stand-in
set netlist $work_dir/fit_chip.v
set output [open $netlist w]
puts $output "module fit_chip ();\n  $level u_top ();\n  ifft_standin u_ifft ();\nendmodule"
close $output
read_verilog $netlist
link_design fit_chip

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}
proc um {value} {
  return [expr {double($value) / $::dbu}]
}
set chip_width [expr {$die_right - $die_left + 2 * $margin}]
set chip_height [expr {$die_top - $die_bottom + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $chip_width $chip_height] \
  -core_area [list 0 0 $chip_width $chip_height]
set ifft_x [expr {$margin + $notch_left + $halo + $shift_x}]
set ifft_y [expr {$margin + $notch_bottom + $halo + $shift_y}]
place_macro -macro_name u_top -location [list $margin $margin] -orientation R0 -exact

# place_macro refuses a macro inside another's bounding box, the notch
# included, so the stand-in is placed through the database
set ifft_inst [$block findInst u_ifft]
$ifft_inst setOrient R0
$ifft_inst setLocation [dbu $ifft_x] [dbu $ifft_y]
$ifft_inst setPlacementStatus FIRM

# shapes of an instance by layer, in the chip's coordinates
proc instance_shapes {inst} {
  set transform [odb::dbTransform]
  $transform setOrient [$inst getOrient]
  lassign [$inst getLocation] x y
  $transform setOffset [odb::Point $x $y]
  set boxes {}
  foreach box [[$inst getMaster] getObstructions] {
    lappend boxes $box
  }
  foreach mterm [[$inst getMaster] getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes $box
      }
    }
  }
  set shapes {}
  foreach box $boxes {
    if {[$box isVia]} {
      continue
    }
    set rect [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    $transform apply $rect
    dict lappend shapes [[$box getTechLayer] getName] [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
  return $shapes
}
set top_inst [$block findInst u_top]
set top_shapes [instance_shapes $top_inst]
set ifft_shapes [instance_shapes $ifft_inst]

# the top must bring its outline and an obstruction on every routing layer
set failures 0
foreach layer [concat $routing_layers OVERLAP] {
  if {![dict exists $top_shapes $layer]} {
    puts "check_abstract_fit: $level brings no shape on $layer"
    incr failures
  }
}

# overlap of positive area between the two instances, layer by layer
set overlaps 0
dict for {layer boxes} $ifft_shapes {
  if {![dict exists $top_shapes $layer]} {
    continue
  }
  set count 0
  set area 0.0
  foreach box $boxes {
    lassign $box left bottom right top
    foreach shape [dict get $top_shapes $layer] {
      lassign $shape shape_left shape_bottom shape_right shape_top
      set width [expr {min($right, $shape_right) - max($left, $shape_left)}]
      set height [expr {min($top, $shape_top) - max($bottom, $shape_bottom)}]
      if {$width > 0 && $height > 0} {
        incr count
        set area [expr {$area + [um $width] * [um $height]}]
      }
    }
  }
  if {$count} {
    puts [format "check_abstract_fit: the stand-in overlaps %s on %s over %.3f um2 (%d shapes)" \
      $level $layer $area $count]
    incr overlaps
    incr failures
  }
}

write_def $work_dir/fit_chip.def
set shape_count 0
dict for {layer boxes} $top_shapes {
  incr shape_count [llength $boxes]
}
puts [format "check_abstract_fit: notch (%.3f, %.3f) to (%.3f, %.3f) from the DEF, stand-in of %.3f x %.3f um at (%.3f, %.3f)" \
  $notch_left $notch_bottom $notch_right $notch_top $standin_width $standin_height \
  [expr {$ifft_x - $margin}] [expr {$ifft_y - $margin}]]
puts [format "check_abstract_fit: %d shapes of %s on %d layers, %d layers overlapping the stand-in" \
  $shape_count $top_lef [dict size $top_shapes] $overlaps]
if {$failures} {
  puts "check_abstract_fit: FAIL ($failures faults)"
  exit 1
}
puts "check_abstract_fit: PASS"
exit 0
