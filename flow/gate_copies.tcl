# copies of register-bank clock gates, one for each cluster of their registers
#
# a bank's registers go where their data lead, so one gate's registers can lie
# along a whole macro edge or across the block. the tree below such a gate is
# long, and routing made it 20 to 35 ps later than the estimate that the tree
# builder balanced it on. each gate whose registers span more than
# gate_copy_span (x and y ranges added) is copied, so that every copy drives
# registers within that span. a copy takes the same clock, enable and test
# enable as its original, so the registers load as before.

proc gate_register_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && ![[$inst getMaster] isBlock]
        && ![$inst isDoNotTouch]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc gate_pin_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc gate_span {pins} {
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [gate_pin_location $pin] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# halves along the wider side until each part lies within the span
proc gate_clusters {pins limit} {
  lassign [gate_span $pins] width height
  if {$width + $height <= $limit || [llength $pins] < 2} {
    return [list $pins]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach pin $pins {
    lappend keyed [list [lindex [gate_pin_location $pin] $axis] $pin]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set low [lmap entry [lrange $keyed 0 [expr {$half - 1}]] {lindex $entry 1}]
  set high [lmap entry [lrange $keyed $half end] {lindex $entry 1}]
  return [concat [gate_clusters $low $limit] [gate_clusters $high $limit]]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit [expr {round($gate_copy_span * $dbu)}]
set gates 0
set copies 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match ICG* [$master getName]]} {
    continue
  }
  set output [$inst findITerm GCLK]
  set net [$output getNet]
  if {$net eq "NULL"} {
    continue
  }
  set pins [gate_register_pins $net]
  if {[llength $pins] < 2} {
    continue
  }
  set clusters [gate_clusters $pins $limit]
  if {[llength $clusters] < 2} {
    continue
  }
  incr gates

  # the original keeps the first cluster, each other one gets a copy
  set index 0
  foreach cluster $clusters {
    set xs {}
    set ys {}
    foreach pin $cluster {
      lassign [gate_pin_location $pin] x y
      lappend xs $x
      lappend ys $y
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    if {$index == 0} {
      $inst setLocation $x $y
    } else {
      set name [$inst getName]_copy$index
      set copy [odb::dbInst_create $block $master $name]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set copy_net [odb::dbNet_create $block ${name}_gclk]
      $copy_net setSigType CLOCK
      [$copy findITerm GCLK] connect $copy_net
      foreach pin $cluster {
        $pin disconnect
        $pin connect $copy_net
      }
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      incr copies
    }
    incr index
  }
}
global_connect
detailed_placement
puts "gate copies: $copies copies of $gates gates whose registers spanned over $gate_copy_span um"
