source $::env(FLOW_DIR)/common.tcl

set handoff_dir $::env(HANDOFF_OUT)
set step $::env(HANDOFF_STEP)
file mkdir $handoff_dir

# via resistance in ohms a cut, as sign-off extracts. the platform's RC
# script sets V1 to V8 alike but leaves out V9, whose value the extractor
# would otherwise guess from the cut's size.
set cut_resistances {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}

# parasitics and views of one corner
# the top's constraints drive its clock ports too, and write_timing_model
# would count that driver into every arc. the clock ports are left undriven
# here, as the partition's constraints do under ::tyr_views.
if {$step eq "corner"} {
  set corner $::env(HANDOFF_CORNER)
  set views [expr {[info exists ::env(HANDOFF_VIEWS)] && $::env(HANDOFF_VIEWS)}]
  if {$views} {
    set ::tyr_views 1
    rename set_driving_cell sdc_set_driving_cell
    proc set_driving_cell {args} {
      set unclocked [lmap port [all_inputs -no_clocks] {get_full_name $port}]
      set ports {}
      foreach port [lindex $args end] {
        if {[get_full_name $port] in $unclocked} {
          lappend ports $port
        }
      }
      sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
    }
  }
  load_stage final [list $corner]

  dict for {layer ohms} $cut_resistances {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  set spef $handoff_dir/${level}_$corner.spef
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef

  if {$views} {
    read_spef $spef
    write_timing_model -corner $corner -library_name ${level}_$corner $handoff_dir/${level}_$corner.lib
    # the writer draws the die's bounding box, notch included, so this draft
    # is cut to the die's outline before it enters the hand-off
    if {$corner eq "slow"} {
      write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_TRACE)/${level}_box.lef
    }
  }
}

# constraints of one mode, as sign-off reads them
# the reference pin of each port budget is the register whose clock arrival
# lies nearest the mean at both the slow and the fast corner, so that one
# file serves every corner.
if {$step eq "sdc"} {
  set mode $::env(HANDOFF_MODE)
  read_timing {slow fast}
  read_db $build_dir/final.odb
  read_spef $handoff_dir/${level}_slow.spef
  set ::clock_tree_built 1
  set ::tyr_mode $mode
  read_sdc $sdc_file

  set written $handoff_dir/${level}_$mode.sdc
  write_sdc $written.new
  set source [open $written.new]
  set text [read $source]
  close $source
  set sdc [open $written w]
  puts $sdc "# $level, mode $mode, from [file tail $sdc_file] on the routed database"
  puts $sdc "# times in ps, capacitances in fF"
  puts -nonewline $sdc $text
  close $sdc
  file delete $written.new
}
