source $::env(FLOW_DIR)/common.tcl

set base_dir $::env(ECO_BASE_DIR)
set eco_name $::env(ECO_NAME)

# scan as signoff's inserted entry has it: compared in functional mode, with
# the chains' own outputs, lockups and the spares left out
set eco_held {scan_en=0}
set eco_ignored {scan_out* scan_lockup_*/* spare_*/*}

read_timing {slow fast}
read_db $base_dir/final.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wires
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer adjustment} $grt_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# every cell, fill and tap stays where it is
proc eco_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}
set places_before [eco_places]

# the change, from the resynthesized netlist against the base's own
write_verilog $build_dir/eco_base.v
set arguments [list --base $build_dir/eco_base.v --new $build_dir/synth.v \
  --plan $build_dir/eco_plan.tsv --report $build_dir/eco_patch.rpt]
foreach vt {LVT RVT SLVT} {
  lappend arguments --liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group {AO INVBUF OA SIMPLE} {
    lappend arguments --liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]] 0]
  }
}
foreach macro $macro_masters {
  lappend arguments --liberty $lib_dir/$macro.lib
}
lappend arguments --liberty $::env(PARTITION_LIB_SLOW)

set spare_functions [dict create]
foreach {function cell count} $spare_mix {
  set master [$db findMaster $cell]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
      lappend arguments --spare $function=$cell:[$mterm getName]
    }
  }
  dict set spare_functions $cell $function
}
foreach pattern $revision_ties {
  lappend arguments --named-ties $pattern
}
foreach hold $eco_held {
  lappend arguments --hold $hold
}
foreach pattern $eco_ignored {
  lappend arguments --ignore $pattern
}
lappend arguments --cone-synthesis $::env(ECO_CONE_SYNTHESIS)

# where every cell stands, so that the change's gates go to spares in reach
set eco_reach 40
set places [open $build_dir/eco_places.tsv w]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  puts $places [format "%s %s %.3f %.3f" [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName] \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
close $places
lappend arguments --places $build_dir/eco_places.tsv --reach $eco_reach
# the patch repeats exactly only with Python's string hashing fixed
set env(PYTHONHASHSEED) 0
exec python3 $flow_dir/../scripts/eco_patch.py {*}$arguments >@ stdout 2>@ stderr

# names as the netlist writes them; odb keeps the escapes of bus indices
proc eco_find {kind name} {
  set block [ord::get_db_block]
  set object [$block find$kind $name]
  if {$object eq "NULL"} {
    set object [$block find$kind [string map {[ \\[ ] \\]} $name]]
  }
  if {$object eq "NULL"} {
    error "metal_eco: no [string tolower $kind] $name in the base"
  }
  return $object
}

proc eco_name {iterm} {
  return [string map {\\[ [ \\] ]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
}

proc eco_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "metal_eco: [$inst getName] has no output"
}

proc eco_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_where {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {$found} {
    return [list $x $y]
  }
  return [eco_center [$iterm getInst]]
}

proc eco_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# a net's place is its driver's, or else the middle of its pins
proc eco_net_where {net} {
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [eco_where $iterm]
    }
    lappend points [eco_where $iterm]
  }
  if {![llength $points]} {
    return {0 0}
  }
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  return [list $x $y]
}

# dont_touch comes off the cells and nets that an edit reaches, and back on
# once every edit is made
set held_insts {}
set held_nets {}
proc eco_release {object kind} {
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend ::held_$kind $object
  }
}

set touched {}
proc eco_connect {iterm net} {
  eco_release [$iterm getInst] insts
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    eco_release $old nets
    $iterm disconnect
    lappend ::touched $old
  }
  if {$net ne "NULL"} {
    eco_release $net nets
    $iterm connect $net
    lappend ::touched $net
  }
}

# spares that are free: no load on the output
set free_spares [dict create]
set spare_ties [dict create 0 {} 1 {}]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_\d{3}_} $name]} {
    continue
  }
  set cell [[$inst getMaster] getName]
  if {[string match TIEHI* $cell]} {
    dict lappend spare_ties 1 $inst
  } elseif {[string match TIELO* $cell]} {
    dict lappend spare_ties 0 $inst
  } elseif {[dict exists $spare_functions $cell]} {
    set net [[eco_output $inst] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 1} {
      dict lappend free_spares [dict get $spare_functions $cell] $inst
    }
  }
}

# the plan: new gates, nets that take a new driver, and moved pins
set gates {}
set drives {}
set moves {}
set assigned [dict create]
set kept_nets [dict create]
set plan [open $build_dir/eco_plan.tsv]
while {[gets $plan line] >= 0} {
  set fields [split $line "\t"]
  switch -- [lindex $fields 0] {
    gate { lappend gates [lrange $fields 1 end] }
    drive { lappend drives [lrange $fields 1 end] }
    move { lappend moves [lrange $fields 1 end] }
    spare { dict set assigned [lindex $fields 1] [lrange $fields 2 3] }
    default { error "metal_eco: unread plan line $line" }
  }
}
close $plan

# the router follows the edits from here on
global_route -start_incremental

# each gate onto the spare that the plan chose by the cells' places: a free
# one of its function, nearest to what the gate feeds and reads
set chosen [dict create]
set outputs [dict create]
set report [open $build_dir/eco.rpt w]
foreach gate $gates {
  lassign $gate id function output_pin new_name
  if {![dict exists $assigned $id]} {
    error "metal_eco: the plan gives gate $id ($new_name) no spare"
  }
  lassign [dict get $assigned $id] spare_name spare_distance
  set best [$block findInst $spare_name]
  if {$best eq "NULL" || [lsearch -exact [expr {[dict exists $free_spares $function] ? [dict get $free_spares $function] : {}}] $best] < 0
      || [lsearch -exact [dict values $chosen] $best] >= 0} {
    error "metal_eco: spare $spare_name for gate $id ($new_name) is no free $function"
  }
  dict set chosen $id $best
  puts $report [format "spare %s %s for %s %s, %.1f um from its connections" [$best getName] $function $id $new_name \
    $spare_distance]
}

# a source named in the plan, as a net near a place
proc eco_source {source where} {
  global chosen outputs spare_ties block
  switch -glob -- $source {
    net:* {
      set best NULL
      foreach name [split [string range $source 4 end] ,] {
        set net [eco_find Net $name]
        if {$best eq "NULL" || [eco_distance [eco_net_where $net] $where] < [eco_distance [eco_net_where $best] $where]} {
          set best $net
        }
      }
      return $best
    }
    gate:* {
      return [dict get $outputs [string range $source 5 end]]
    }
    tie:* {
      set best ""
      foreach inst [dict get $spare_ties [string range $source 4 end]] {
        if {$best eq "" || [eco_distance [eco_center $inst] $where] < [eco_distance [eco_center $best] $where]} {
          set best $inst
        }
      }
      if {$best eq ""} {
        error "metal_eco: no spare tie for $source"
      }
      return [[eco_output $best] getNet]
    }
    old:* {
      # the old driver keeps its function on a net of its own
      set name [string range $source 4 end]
      if {![dict exists $::kept_nets $name]} {
        set net [eco_find Net $name]
        set driver ""
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver $iterm
          }
        }
        if {$driver eq ""} {
          error "metal_eco: net $name has no driver to keep"
        }
        set kept [odb::dbNet_create $block eco_${::eco_name}_old[dict size $::kept_nets]]
        eco_connect $driver $kept
        dict set ::kept_nets $name $kept
      }
      return [dict get $::kept_nets $name]
    }
    cell:* {
      lassign [split [string range $source 5 end] /] name pin
      set iterm [[eco_find Inst $name] findITerm $pin]
      if {[$iterm getNet] eq "NULL"} {
        eco_connect $iterm [odb::dbNet_create $block eco_${::eco_name}_[string map {. _ / _ [ _ ] _} $name]]
      }
      return [$iterm getNet]
    }
  }
  error "metal_eco: unread source $source"
}

# gate outputs: the net that the gate drives in place of another driver, or a
# net of its own
set driven [dict create]
foreach drive $drives {
  lassign $drive net_name source
  if {[string match gate:* $source]} {
    dict set driven [string range $source 5 end] [eco_find Net $net_name]
  }
}
foreach gate $gates {
  set id [lindex $gate 0]
  set output [[dict get $chosen $id] findITerm [lindex $gate 2]]
  if {[dict exists $driven $id]} {
    dict set outputs $id [dict get $driven $id]
  } else {
    set net [odb::dbNet_create $block eco_${eco_name}_$id]
    eco_connect $output $net
    dict set outputs $id $net
  }
}
foreach gate $gates {
  set inst [dict get $chosen [lindex $gate 0]]
  foreach input [lrange $gate 4 end] {
    regexp {^([^=]+)=(.+)$} $input -> pin source
    eco_connect [$inst findITerm $pin] [eco_source $source [eco_center $inst]]
  }
}

# a net that takes a new driver keeps its loads; a tie that hands over its
# net takes the open net of the tie that replaces it
foreach drive $drives {
  lassign $drive net_name source
  set net [eco_find Net $net_name]
  set old ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set old $iterm
    }
  }
  if {[string match gate:* $source]} {
    set new [[dict get $chosen [string range $source 5 end]] findITerm [lindex [lsearch -index 0 -inline $gates [string range $source 5 end]] 2]]
  } elseif {[string match cell:* $source]} {
    lassign [split [string range $source 5 end] /] name pin
    set new [[eco_find Inst $name] findITerm $pin]
  } else {
    error "metal_eco: unread driver $source"
  }
  set open [$new getNet]
  if {$old ne ""} {
    eco_connect $old NULL
  }
  eco_connect $new $net
  if {$old ne "" && $open ne "NULL" && [llength [$open getITerms]] == 0} {
    eco_connect $old $open
  }
  puts $report "driver of $net_name: [expr {$old eq {} ? {none} : [eco_name $old]}] to [eco_name $new]"
}

foreach move $moves {
  lassign $move name pin source
  set iterm [[eco_find Inst $name] findITerm $pin]
  set net [eco_source $source [eco_where $iterm]]
  puts $report "pin $name/$pin from [[$iterm getNet] getName] to [$net getName]"
  eco_connect $iterm $net
}

foreach object $held_insts {
  $object setDoNotTouch 1
}
foreach object $held_nets {
  $object setDoNotTouch 1
}

# routing of the touched nets alone
set rerouted [lsort -unique [lmap net $touched {$net getName}]]
set routed_before [dict create]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    dict set routed_before [$net getName] [$wire getLength]
  }
}
foreach name $rerouted {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $build_dir/eco.congestion.rpt
detailed_route -output_drc $build_dir/eco.drc.rpt -verbose 1

set others {}
foreach net [$block getNets] {
  set name [$net getName]
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? "" : [$wire getLength]}]
  set before [expr {[dict exists $routed_before $name] ? [dict get $routed_before $name] : ""}]
  if {$length ne $before && [lsearch -exact $rerouted $name] < 0} {
    lappend others $name
  }
}
foreach name $rerouted {
  set net [$block findNet $name]
  set wire [expr {$net eq "NULL" ? "NULL" : [$net getWire]}]
  puts $report [format "net %s rerouted, %.2f um" $name [expr {$wire eq "NULL" ? 0.0 : double([$wire getLength]) / $dbu}]]
}
puts $report "nets rerouted [llength $rerouted]"
puts $report "other nets whose wire length changed [llength $others]"
foreach name $others {
  puts $report "  $name"
}
close $report

# every spare, used or free, and each rerouted net's length
set stands_for [dict create]
foreach gate $gates {
  lassign $gate id function output_pin new_name
  dict set stands_for [[dict get $chosen $id] getName] "$id $new_name"
}
set table [open $build_dir/eco_spares.tsv w]
puts $table [join {instance function cell group x_um y_um state stands_for} "\t"]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_(\d{3})_} $name -> group]} {
    continue
  }
  set cell [[$inst getMaster] getName]
  set function [expr {[dict exists $spare_functions $cell] ? [dict get $spare_functions $cell] : \
    [string tolower [regsub {x\d.*$} $cell {}]]}]
  set state free
  if {[dict exists $stands_for $name]} {
    set state used
  } elseif {[string match TIE* $cell]} {
    set net [[eco_output $inst] getNet]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        set load [[$iterm getInst] getName]
        if {$load ne $name && (![string match spare_* $load] || [dict exists $stands_for $load])} {
          set state used
        }
      }
    }
  }
  lassign [eco_center $inst] x y
  puts $table [join [list $name $function $cell spare_$group [format %.3f [expr {double($x) / $dbu}]] \
    [format %.3f [expr {double($y) / $dbu}]] $state [expr {[dict exists $stands_for $name] ? [dict get $stands_for $name] : ($state eq "used" ? "constant" : "-")}]] "\t"]
}
close $table
set table [open $build_dir/eco_nets.tsv w]
puts $table [join {net length_um} "\t"]
foreach name $rerouted {
  set net [$block findNet $name]
  set wire [expr {$net eq "NULL" ? "NULL" : [$net getWire]}]
  puts $table [format "%s\t%.2f" $name [expr {$wire eq "NULL" ? 0.0 : double([$wire getLength]) / $dbu}]]
}
close $table

puts "metal_eco: [dict size $chosen] spares used, [llength $drives] nets driven anew, [llength $moves] pins moved,\
  [llength $rerouted] nets rerouted, [llength $others] others changed"

if {[eco_places] ne $places_before} {
  error "metal_eco: a cell was added, removed, swapped or moved"
}

save_stage final
write_sdc $build_dir/final.sdc

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage final
