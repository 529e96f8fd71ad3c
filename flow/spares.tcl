# spare groups, after global placement and tie repair, ahead of legalization.
# the sites come from the placed logic: a group at each cluster of the
# likeliest fixes, one in the channel beside each partition edge with pins,
# and as many more as cover every logic cell within spare_reach and every
# cell of a target within the target's own reach.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

proc spare_is_logic {inst} {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]] || [string match CORE_WELLTAP [$master getType]]} {
    return 0
  }
  if {[string match spare_* [$inst getName]] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    return 0
  }
  return 1
}

# the corner at the top: west of the east arm and south of the north arm
set region [$block getCoreArea]
set x_limit [$region xMax]
set y_limit [$region yMax]
set blocked {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {![info exists partition_master] || [$master getName] ne $partition_master} {
    continue
  }
  if {[$box xMin] > [$box xMax] - [$box xMin]} {
    set x_limit [expr {min($x_limit, [$box xMin])}]
  }
  if {[$box yMin] > [$box yMax] - [$box yMin]} {
    set y_limit [expr {min($y_limit, [$box yMin])}]
  }
}
set corner_only [expr {[info exists spare_corner_only] && $spare_corner_only}]

proc spare_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# logic to cover, and the clusters of the likeliest fixes
set cells_file [open $build_dir/spare_cells.tsv w]
set focus_file [open $build_dir/spare_focus.tsv w]
foreach inst [$block getInsts] {
  if {![spare_is_logic $inst]} {
    continue
  }
  lassign [spare_center $inst] x y
  if {$corner_only && ($x >= $x_limit || $y >= $y_limit)} {
    continue
  }
  set name [$inst getName]
  set x_um [expr {double($x) / $dbu}]
  set y_um [expr {double($y) / $dbu}]
  puts $cells_file "$name\t$x_um\t$y_um"
  foreach pattern $spare_focus {
    if {[regexp $pattern $name -> cluster]} {
      puts $focus_file "$cluster\t$x_um\t$y_um"
      break
    }
  }
}
close $cells_file
close $focus_file

# cells that a change's timing needs spares beside: the registers whose D
# cone starts at some input ports, or the last stage ahead of some registers'
# D pins, past buffers and delay cells
proc spare_is_register {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK" && [$mterm getIoType] eq "INPUT"} {
      return 1
    }
  }
  return 0
}

proc spare_cone_registers {block pattern} {
  set nets {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [string match $pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} {
      lappend nets [$bterm getNet]
    }
  }
  set seen [dict create]
  set found [dict create]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![[$inst getMaster] isCore]} {
        continue
      }
      if {[spare_is_register [$inst getMaster]]} {
        if {[[$iterm getMTerm] getName] eq "D"} {
          dict set found [$inst getName] $inst
        }
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return [dict values $found]
}

proc spare_last_stages {block patterns} {
  set found [dict create]
  foreach inst [$block getInsts] {
    set listed 0
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        set listed 1
      }
    }
    if {!$listed || ![spare_is_register [$inst getMaster]] || [$inst findITerm D] eq "NULL"} {
      continue
    }
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL"} {
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL"} {
        break
      }
      if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
        dict set found [$driver getName] $driver
        break
      }
      set net NULL
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
    }
  }
  return [dict values $found]
}

set targets {}
if {[info exists spare_targets]} {
  set targets_file [open $build_dir/spare_targets.tsv w]
  foreach target $spare_targets {
    lassign $target name kind patterns target_reach
    switch $kind {
      cone { set insts [spare_cone_registers $block $patterns] }
      drivers { set insts [spare_last_stages $block $patterns] }
      default { error "spares: unknown target kind $kind" }
    }
    if {![llength $insts]} {
      error "spares: no cells found for target $name ($kind $patterns)"
    }
    foreach inst $insts {
      lassign [spare_center $inst] x y
      puts $targets_file [format "%s\t%s\t%.3f\t%.3f" $name [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    puts "spares: target $name, [llength $insts] cells to lie within $target_reach um of a group"
    lappend targets --target-reach $name=$target_reach
  }
  close $targets_file
  lappend targets --targets $build_dir/spare_targets.tsv
}

# the channels beside each partition edge that has pins, half a channel out
set forced_file [open $build_dir/spare_channels.tsv w]
foreach inst [$block getInsts] {
  if {![info exists partition_master] || [[$inst getMaster] getName] ne $partition_master} {
    continue
  }
  set box [$inst getBBox]
  set south {}
  set north {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {$y - [$box yMin] < [$box yMax] - $y} {
      lappend south $x
    } else {
      lappend north $x
    }
  }
  set offset [expr {round($channel / 2 * $dbu)}]
  foreach side {south north} y [list [expr {[$box yMin] - $offset}] [expr {[$box yMax] + $offset}]] {
    set xs [set $side]
    if {[llength $xs] == 0} {
      continue
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    if {$x <= [$region xMin] || $x >= [$region xMax] || $y <= [$region yMin] || $y >= [$region yMax]} {
      continue
    }
    set inside 0
    foreach box_blocked $blocked {
      lassign $box_blocked x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set inside 1
      }
    }
    if {!$inside} {
      puts $forced_file "[$inst getName]_$side\t[expr {double($x) / $dbu}]\t[expr {double($y) / $dbu}]"
    }
  }
}
close $forced_file

# no group in the band along an edge with ports, where the port registers
# and buffers crowd
set die [$block getDieArea]
set sides {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set box [$bterm getBBox]
  foreach side {west south east north} distance [list [expr {[$box xMin] - [$die xMin]}] \
      [expr {[$box yMin] - [$die yMin]}] [expr {[$die xMax] - [$box xMax]}] [expr {[$die yMax] - [$box yMax]}]] {
    if {$distance < $dbu && $side ni $sides} {
      lappend sides $side
    }
  }
}
set band [expr {round($spare_edge_band * $dbu)}]
set x0 [$region xMin]
set y0 [$region yMin]
set x1 [$region xMax]
set y1 [$region yMax]
set keepouts {}
foreach side $sides {
  switch $side {
    west {set box [list $x0 $y0 [expr {$x0 + $band}] $y1]}
    south {set box [list $x0 $y0 $x1 [expr {$y0 + $band}]]}
    east {set box [list [expr {$x1 - $band}] $y0 $x1 $y1]}
    north {set box [list $x0 [expr {$y1 - $band}] $x1 $y1]}
  }
  set microns {}
  foreach value $box {
    lappend microns [expr {double($value) / $dbu}]
  }
  lappend keepouts --keepout [join $microns ,]
}
puts "spares: no groups within $spare_edge_band um of the [join $sides {, }] edges"

# points on the rows, one a 3 um bin, where repair may add cells later
set area {}
if {[info exists spare_area_reach]} {
  set step [expr {3 * $dbu}]
  set points [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$corner_only && $y >= $y_limit} {
      continue
    }
    set x_end [expr {$corner_only ? min([$box xMax], $x_limit) : [$box xMax]}]
    for {set x [$box xMin]} {$x < $x_end} {incr x $step} {
      dict set points [expr {$x / $step}],[expr {$y / $step}] 1
    }
  }
  set area_file [open $build_dir/spare_area.tsv w]
  foreach key [dict keys $points] {
    lassign [split $key ,] i j
    puts $area_file "row\t[expr {($i + 0.5) * 3.0}]\t[expr {($j + 0.5) * 3.0}]"
  }
  close $area_file
  set area [list --area $build_dir/spare_area.tsv --area-reach $spare_area_reach]
}

exec python3 $flow_dir/../scripts/spare_sites.py --cells $build_dir/spare_cells.tsv \
  --focus $build_dir/spare_focus.tsv --forced $build_dir/spare_channels.tsv \
  --reach $spare_reach {*}$targets {*}$area {*}$keepouts -o $build_dir/spare_sites.tsv >@ stdout

# one group a site, laid out over three rows and legalized with the rest.
# inputs go to the group's own tie cells, outputs stay open; the flops are
# clocked from a tie too, so no tree reaches them until a change joins one.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set tied_high {nor2 oai21 oai22 ao22}
set group 0
set sites [open $build_dir/spare_sites.tsv]
set spare_cells 0
while {[gets $sites line] >= 0} {
  lassign [split $line "\t"] reason x_um y_um
  set prefix [format "spare_%03d" $group]
  set x0 [expr {round(($x_um - 1.4) * $dbu)}]
  set y0 [expr {round($y_um * $dbu) - $row_height}]
  set low [odb::dbNet_create $block ${prefix}_low]
  set high [odb::dbNet_create $block ${prefix}_high]
  set members {}
  foreach {function cell count} [concat $spare_mix $spare_timing_mix] {
    for {set k 0} {$k < $count} {incr k} {
      lappend members $function ${function}_$k $cell
    }
  }
  lappend members tielo tielo TIELOx1_ASAP7_75t_L tiehi tiehi TIEHIx1_ASAP7_75t_L
  set x $x0
  set row 0
  foreach {function suffix cell} $members {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
      error "spares: no master $cell"
    }
    set inst [odb::dbInst_create $block $master ${prefix}_$suffix]
    if {$x - $x0 > round(3.2 * $dbu)} {
      set x $x0
      incr row
    }
    $inst setLocation [expr {$x - $x % $site_width}] [expr {$y0 + $row * $row_height}]
    $inst setPlacementStatus PLACED
    set x [expr {$x + [$master getWidth]}]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set iterm [$inst findITerm [$mterm getName]]
      if {$function eq "tielo" && [$mterm getIoType] eq "OUTPUT"} {
        $iterm connect $low
      } elseif {$function eq "tiehi" && [$mterm getIoType] eq "OUTPUT"} {
        $iterm connect $high
      } elseif {[$mterm getIoType] eq "INPUT"} {
        $iterm connect [expr {$function in $tied_high ? $high : $low}]
      }
    }
    # a dont_touch flop stops the tree builder
    if {$function ne "dff"} {
      $inst setDoNotTouch 1
    }
    incr spare_cells
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
  incr group
}
close $sites
puts "spares: $group groups, $spare_cells cells"
