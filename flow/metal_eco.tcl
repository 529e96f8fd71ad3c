source $::env(FLOW_DIR)/common.tcl

set base_dir $::env(ECO_BASE_DIR)
set eco_name $::env(ECO_NAME)

# scan as signoff's inserted entry has it: compared in functional mode, with
# the chains' own outputs, lockups and the spares left out
set eco_held {scan_en=0}
set eco_ignored {scan_out* scan_lockup_*/* spare_*/*}

read_timing {slow typical fast}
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

# the change's gates come from the logic mix; the delay cells and the strong
# buffer serve the timing repair below alone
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
foreach {function cell count} $spare_timing_mix {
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
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  puts $places [format "%s PORT %.3f %.3f" [string map {\\ {}} [$bterm getName]] \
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
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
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
  lappend ::eco_log [list $iterm $old]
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

# the ports that the change taps: their paths into the base, before the edits
proc eco_port_slacks {} {
  set slacks [dict create]
  foreach port $::tapped_ports {
    foreach kind {max min} {
      foreach corner $::eco_corners {
        set ends [find_timing_paths -from [get_ports $port] -path_delay $kind -corner $corner -group_path_count 20]
        foreach end $ends {
          set endpoint [get_full_name [get_property $end endpoint]]
          if {[string match spare_* $endpoint]} {
            continue
          }
          set key [list $port $kind $corner]
          set slack [get_property $end slack]
          if {![dict exists $slacks $key] || $slack < [dict get $slacks $key]} {
            dict set slacks $key $slack
          }
        }
      }
    }
  }
  return $slacks
}
set tapped_ports {}
foreach gate $gates {
  if {[regexp {^port:(.+)$} [lindex $gate 3] -> port]} {
    lappend tapped_ports $port
  }
}
set tapped_ports [lsort -unique $tapped_ports]
set eco_corners {slow typical fast}
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set port_slacks_before [eco_port_slacks]

# the router follows the edits from here on
global_route -start_incremental
set eco_open 1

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

proc eco_hold_again {} {
  foreach object $::held_insts {
    $object setDoNotTouch 1
  }
  foreach object $::held_nets {
    $object setDoNotTouch 1
  }
  set ::held_insts {}
  set ::held_nets {}
}
eco_hold_again

# routing of the touched nets alone
set routed_before [dict create]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    dict set routed_before [$net getName] [$wire getLength]
  }
}
set rerouted {}
proc eco_route {} {
  global block build_dir touched rerouted
  set names [lsort -unique [lmap net $touched {$net getName}]]
  set touched {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set rerouted [lsort -unique [concat $rerouted $names]]
  global_route -end_incremental -congestion_report_file $build_dir/eco.congestion.rpt
  detailed_route -output_drc $build_dir/eco.drc.rpt -verbose 1
  set ::eco_open 0
}
eco_route

# the change's timing at every corner with the flow's own extraction. Long
# new nets take a spare buffer, and hold is padded from free spares at the
# point of the short path that has the most setup slack; a miss that no free
# spare mends stops the stage.
set eco_margin 5.0
set eco_rounds 40
# setup slack that a pin must keep to take one more spare of hold delay
set eco_pad_room 25
# a pad stands within reach of its pin
set eco_pad_reach $eco_reach
set eco_inverting {inv nand2 nor2 aoi21 oai21 aoi22 oai22}
set eco_buffering {buf ao22}
set eco_strong buf4
# delay cells and the hold miss (ps) from which the larger is tried first
set eco_delays {delay1 delay4}
set eco_large_delay_from 15
# an XOR2 or XNOR2 with one input tied passes the other, a slower pad
set eco_passing {xor2 0 xnor2 1}
set inserted [dict create]

# a new net may run the spares' reach for each step of its driver's drive
proc eco_net_bound {master} {
  switch -glob -- $master {
    BUFx4f_* { return [expr {8 * $::eco_reach}] }
    BUFx2_* { return [expr {4 * $::eco_reach}] }
    INVx1_* - AO22x1_* { return [expr {2 * $::eco_reach}] }
    default { return $::eco_reach }
  }
}

proc eco_change_insts {} {
  return [concat [dict values $::chosen] [lmap name [dict keys $::inserted] {[ord::get_db_block] findInst $name}]]
}

proc eco_is_change {inst} {
  return [expr {[lsearch -exact [eco_change_insts] $inst] >= 0}]
}

proc eco_pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc eco_worst {pin kind} {
  set worst {}
  foreach corner $::eco_corners {
    set ends [find_timing_paths -through [get_pins $pin] -path_delay $kind -corner $corner]
    foreach end $ends {
      set slack [get_property $end slack]
      if {$worst eq {} || $slack < [lindex $worst 0]} {
        set worst [list $slack $corner $end]
      }
    }
  }
  return $worst
}

# the nearest free spares of some functions within reach of a point, as many
# as asked for from one group, or none
proc eco_take {functions count where {reach {}}} {
  global free_spares block
  set taken [eco_change_insts]
  set groups [dict create]
  foreach function $functions {
    if {![dict exists $free_spares $function]} {
      continue
    }
    foreach inst [dict get $free_spares $function] {
      if {[lsearch -exact $taken $inst] >= 0} {
        continue
      }
      regexp {^(spare_\d{3})_} [$inst getName] -> group
      dict lappend groups $group $inst
    }
  }
  set best {}
  set best_distance {}
  dict for {group insts} $groups {
    if {[llength $insts] < $count} {
      continue
    }
    set insts [lsort -command [list eco_nearer $where] $insts]
    set distance [eco_distance [eco_center [lindex $insts 0]] $where]
    if {$distance > [expr {$reach eq {} ? $::eco_reach : $reach}] * [$block getDbUnitsPerMicron]} {
      continue
    }
    if {$best eq {} || $distance < $best_distance} {
      set best [lrange $insts 0 [expr {$count - 1}]]
      set best_distance $distance
    }
  }
  return $best
}

proc eco_nearer {where a b} {
  return [expr {[eco_distance [eco_center $a] $where] - [eco_distance [eco_center $b] $where]}]
}

# spares in a chain on a net, every input of each on the one net, so that
# some of the net's loads move to the chain's end
proc eco_insert {net loads insts purpose {where {}}} {
  global block eco_name inserted
  if {!$::eco_open} {
    global_route -start_incremental
    set ::eco_open 1
  }
  set ::eco_log {}
  set source $net
  set created {}
  foreach inst $insts {
    set index [dict size $inserted]
    set function [dict get $::spare_functions [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "SIGNAL" && [$iterm isInputSignal]} {
        if {[dict exists $::eco_passing $function] && [[$iterm getMTerm] getName] eq "B"} {
          eco_connect $iterm [eco_source tie:[dict get $::eco_passing $function] [eco_center $inst]]
        } else {
          eco_connect $iterm $source
        }
      }
    }
    set source [odb::dbNet_create $block eco_${eco_name}_r$index]
    lappend created $source
    eco_connect [eco_output $inst] $source
    dict set inserted [$inst getName] "r$index $purpose"
  }
  foreach iterm $loads {
    eco_connect $iterm $source
  }
  if {$where eq {}} {
    set where [expr {[llength $loads] == 1 ? "before [eco_pin_name [lindex $loads 0]]" : "on [$net getName]"}]
  }
  puts $::report "[join [lmap inst $insts {$inst getName}] { and }] $where: $purpose"
  return [list $where $insts $::eco_log $created]
}

# an insertion taken back: every pin to its old net, the chain's nets removed
proc eco_undo {insertion} {
  global inserted
  lassign $insertion where insts log created
  if {!$::eco_open} {
    global_route -start_incremental
    set ::eco_open 1
  }
  foreach entry [lreverse $log] {
    lassign $entry iterm old
    eco_connect $iterm $old
  }
  foreach net $created {
    if {[llength [$net getITerms]]} {
      error "metal_eco: [$net getName] keeps pins after its insertion was taken back"
    }
    set ::touched [lsearch -all -inline -not -exact $::touched $net]
    odb::dbNet_destroy $net
  }
  foreach inst $insts {
    dict unset inserted [$inst getName]
  }
  puts $::report "[join [lmap inst $insts {$inst getName}] { and }] $where taken back"
}

proc eco_fail {message} {
  write_db $::build_dir/eco_failed.odb
  error "metal_eco: $message"
}

proc eco_extract {} {
  extract_parasitics -for_timing -ext_model_file $::platform/rcx_patterns.rules
}

set gate_of [dict create]
set port_gates {}
foreach gate $gates {
  dict set gate_of [dict get $chosen [lindex $gate 0]] $gate
  if {[string match port:* [lindex $gate 3]]} {
    lappend port_gates [lindex $gate 3]
  }
}
set buffered {}
set stalled {}
set padded {}
set refused [dict create]
set round 0
while 1 {
  eco_extract
  incr round
  set edits 0

  # long nets after their drivers, hold pads aside
  foreach inst [eco_change_insts] {
    if {[string match "* hold of *" [expr {[dict exists $inserted [$inst getName]] ? [dict get $inserted [$inst getName]] : ""}]]} {
      continue
    }
    set output [eco_output $inst]
    set net [$output getNet]
    set wire [$net getWire]
    if {$wire eq "NULL" || [lsearch -exact $buffered [$net getName]] >= 0} {
      continue
    }
    set length [expr {double([$wire getLength]) / $dbu}]
    set bound [eco_net_bound [[$inst getMaster] getName]]
    if {$length <= $bound} {
      continue
    }
    set spares [eco_take $eco_strong 1 [eco_where $output]]
    if {$spares eq {}} {
      set spares [eco_take $eco_buffering 1 [eco_where $output]]
    }
    if {$spares eq {}} {
      eco_fail "[$net getName] runs [format %.1f $length] um from [eco_pin_name $output] (at most $bound),\
        and no free spare buffer lies within $eco_reach um"
    }
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    eco_insert $net $loads $spares [format "buffer of %s, %.1f um" [$net getName] $length]
    lappend buffered [[[eco_output [lindex $spares end]] getNet] getName]
    incr edits
  }

  # a hold pad that cost a path its setup margin is taken back, and its pin
  # takes only a pad that stands nearer than that one
  if {!$edits} {
    foreach insertion $padded {
      set output [eco_output [lindex $insertion 1 end]]
      set setup [eco_worst [eco_pin_name $output] max]
      if {$setup ne {} && [lindex $setup 0] < $eco_margin} {
        eco_undo $insertion
        dict set refused [lindex $insertion 0] [lindex $insertion 4]
        incr edits
      }
    }
    set padded {}
  }

  # hold, padded one spare at a time at the pin of the short path that keeps
  # the most setup slack
  if {!$edits} {
    set misses [dict create]
    foreach inst [eco_change_insts] {
      set worst [eco_worst [eco_pin_name [eco_output $inst]] min]
      if {$worst eq {} || [lindex $worst 0] >= $eco_margin} {
        continue
      }
      set endpoint [get_full_name [get_property [lindex $worst 2] endpoint]]
      if {![dict exists $misses $endpoint] || [lindex $worst 0] < [lindex [dict get $misses $endpoint] 0]} {
        dict set misses $endpoint $worst
      }
    }
    dict for {endpoint worst} $misses {
      # the short paths into the end point, worst first: a path that no pad
      # can serve leaves the next one its turn
      set paths {}
      foreach corner $eco_corners {
        foreach end [find_timing_paths -to [get_pins $endpoint] -path_delay min -corner $corner \
            -group_path_count 50 -endpoint_path_count 50] {
          if {[get_property $end slack] < $eco_margin} {
            lappend paths [list [get_property $end slack] $corner $end]
          }
        }
      }
      set paths [lsort -real -index 0 $paths]
      foreach path $paths {
        lassign $path slack corner end
        set best {}
        set candidates {}
        foreach point [get_property $end points] {
          set pin [get_property $point pin]
          set name [get_full_name $pin]
          if {[get_property $pin direction] ne "input" || [string first / $name] < 0 || [string match */CLK $name]
              || ([dict exists $refused "before $name"] && [dict get $refused "before $name"] <= 1.0)} {
            continue
          }
          set inst [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
          if {$inst eq "NULL" || [lsearch -exact [dict values $chosen] $inst] < 0} {
            continue
          }
          set setup [eco_worst $name max]
          set room [expr {$setup eq {} ? 1e9 : [lindex $setup 0] - $eco_margin}]
          lappend candidates [list $inst $room [$inst findITerm [string range $name [expr {[string last / $name] + 1}] end]]]
        }
        # first a port's own inverter or buffer, whose pad serves every path
        # from the port; then the pins within 10 ps of the most setup slack,
        # nearest the path's start first; then the rest by slack. A pad stands
        # within reach of the net's driver, or of the port that drives it.
        set order [lmap candidate $candidates {expr {[lindex [dict get $gate_of [lindex $candidate 0]] 3] in $port_gates
          ? $candidate : [continue]}}]
        if {[llength $candidates]} {
          set most [tcl::mathfunc::max {*}[lmap candidate $candidates {lindex $candidate 1}]]
          lappend order {*}[lmap candidate $candidates {expr {[lindex $candidate 1] >= $most - 10 ? $candidate : [continue]}}]
          foreach candidate [lsort -real -decreasing -index 1 $candidates] {
            if {[lsearch -exact $order $candidate] < 0} {
              lappend order $candidate
            }
          }
        }
        set spares {}
        set best {}
        foreach candidate $order {
          lassign $candidate inst room iterm
          if {$room < $eco_pad_room} {
            continue
          }
          # a port drives buffers alone, so a port's own spare is padded after
          # it, on every load
          set net [$iterm getNet]
          set loads [list $iterm]
          set key "before [eco_pin_name $iterm]"
          if {[llength [$net getBTerms]]} {
            set net [[eco_output $inst] getNet]
            set loads [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
            set key "on [$net getName]"
          }
          set where [expr {[llength $loads] == 1 ? [eco_where [lindex $loads 0]] : [eco_net_where $net]}]
          set reach $eco_pad_reach
          if {[dict exists $refused $key]} {
            set reach [expr {[dict get $refused $key] - 1.0}]
          }
          # a delay cell in reach first, the larger one for a large miss.
          # failing that, the nearer of a buffer and a pair of inverting
          # spares, since the detour to a pad is most of its delay
          set delays [expr {$eco_margin - $slack >= $eco_large_delay_from ? [lreverse $eco_delays] : $eco_delays}]
          set spares {}
          foreach delay $delays {
            set spares [eco_take $delay 1 $where $reach]
            if {$spares ne {}} {
              break
            }
          }
          if {$spares eq {}} {
            set single [eco_take [concat $eco_buffering [dict keys $eco_passing]] 1 $where $reach]
            set pair [eco_take $eco_inverting 2 $where $reach]
            set spares [expr {$single eq {} ? $pair : $single}]
            if {$single ne {} && $pair ne {} && [eco_distance [eco_center [lindex $pair 0]] $where] + 2000
                < [eco_distance [eco_center [lindex $single 0]] $where]} {
              set spares $pair
            }
          }
          if {$spares ne {}} {
            set best $candidate
            set pad_distance [expr {double([eco_distance [eco_center [lindex $spares 0]] $where]) / $dbu}]
            break
          }
        }
        if {$best eq {}} {
          continue
        }
        lappend padded [concat [eco_insert $net $loads $spares \
          [format "hold of %s, %.1f ps at %s" $endpoint $slack $corner] $key] $pad_distance]
        incr edits
        break
      }
      if {!$edits} {
        lassign [lindex $paths 0] slack corner
        set stalled [format "hold %.1f ps at %s (%s): no pin of the change on its short paths keeps %s ps of setup\
          slack with a free spare in reach" $slack $endpoint $corner $eco_pad_room]
        break
      }
    }
  }

  if {!$edits || $stalled ne {}} {
    break
  }
  if {$round >= $eco_rounds} {
    set stalled "the change's timing is not met after $eco_rounds rounds of repair"
    break
  }
  eco_hold_again
  eco_route
}
if {$eco_open} {
  eco_hold_again
  eco_route
  eco_extract
}

# every path of the change keeps the margins at every corner
set misses [expr {$stalled eq {} ? {} : [list $stalled]}]
foreach inst [eco_change_insts] {
  set pin [eco_pin_name [eco_output $inst]]
  foreach kind {max min} {
    set worst [eco_worst $pin $kind]
    if {$worst eq {}} {
      continue
    }
    lassign $worst slack corner end
    set text [format "%s %s slack %.1f ps at %s (%s) through %s" [expr {$kind eq "max" ? "setup" : "hold"}] \
      [get_full_name [get_property $end startpoint]] $slack [get_full_name [get_property $end endpoint]] $corner $pin]
    puts $report $text
    if {$slack < $eco_margin} {
      lappend misses $text
    }
  }
}
foreach inst [eco_change_insts] {
  set net [[eco_output $inst] getNet]
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0.0 : double([$wire getLength]) / $dbu}]
  set bound [eco_net_bound [[$inst getMaster] getName]]
  if {$length > $bound} {
    lappend misses [format "%s runs %.1f um from %s (at most %s)" [$net getName] $length [$inst getName] $bound]
  }
}
# the base's paths from the tapped ports keep their slack, or the margin
dict for {key slack} [eco_port_slacks] {
  lassign $key port kind corner
  set before [dict get $port_slacks_before $key]
  set text [format "%s from %s into the base %.1f ps (%s), %.1f ps before the change" \
    [expr {$kind eq "max" ? "setup" : "hold"}] $port $slack $corner $before]
  puts $report $text
  if {$slack < $eco_margin && $slack < $before - 1.0} {
    lappend misses $text
  }
}
foreach corner $eco_corners {
  puts $report [format "design %s setup %.1f ps hold %.1f ps" $corner [worst_slack -max -corner $corner] \
    [worst_slack -min -corner $corner]]
}
# a miss stops the stage, unless the pending list holds the stage's margins
# as open; the layout is then written with every miss in the report
if {[llength $misses] && $::env(ECO_SLACK_OPEN) ne "1"} {
  close $report
  eco_fail "the change misses its margins: [join [lsort -unique $misses] {; }]"
}
foreach miss [lsort -unique $misses] {
  puts $report "open: $miss"
  puts "metal_eco: open: $miss"
}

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
set stands_for $inserted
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

puts "metal_eco: [dict size $chosen] spares mapped, [dict size $inserted] added by the timing repair, [llength $drives] nets driven anew, [llength $moves] pins moved,\
  [llength $rerouted] nets rerouted, [llength $others] others changed"

if {[eco_places] ne $places_before} {
  error "metal_eco: a cell was added, removed, swapped or moved"
}

save_stage final
write_sdc $build_dir/final.sdc

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage final
