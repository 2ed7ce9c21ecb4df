# ============================================================================
# pair_abutment.tcl    Two abutted instances: pin coincidence and AHB timing
# ============================================================================

source scripts/checks_common.tcl

set script  [info script]
set corners {SS FF}
set scratch [setting CHECKS_DIR build/checks]/pair

# SoC budgets of the pair at the south pins of the lower instance, against
# the mean hclk arrival at its registers (ps).
set period       2500
set request_max  1100
set request_min  0
set response_max 1000
set response_min 0
set setup_margin 75
set hold_margin  8

# ----------------------------------------------------------------------------
# One corner, flat in sta
# ----------------------------------------------------------------------------

proc under {instance pins} {
  return [lmap pin $pins {expr {[string match $instance/* [get_full_name $pin]] ? $pin : [continue]}}]
}

proc worst_slack {delay args} {
  set ends [find_timing_paths {*}$args -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    error "no timed path [join $args]"
  }
  set worst ""
  foreach end $ends {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
  }
  return $worst
}

if {[info exists ::env(CHECK_CORNER)]} {
  set corner $::env(CHECK_CORNER)
  read_corner_liberty $corner
  set netlist [existing [setting NETLIST build/pangani_wpc/views/pangani_wpc.v]]
  read_verilog $netlist

  # The SoC drives the south pins of the lower instance. Every north pin of
  # the lower instance meets its south twin of the upper one. The upper
  # instance's north pins and both instances' compute and scan ports stay
  # open, which leaves their paths untimed.
  set top_ports {lower_id_strap upper_id_strap test_mode scan_en}
  set lines {}
  set lower {}
  set upper {}
  dict for {name entry} [netlist_ports $netlist] {
    lassign $entry direction width
    if {[string match s_* $name]} {
      lappend top_ports $name
      lappend lines [declaration $direction $width $name]
      lappend lines [declaration wire $width north_[string range $name 2 end]]
      lappend lower ".$name\($name\)"
      lappend upper ".$name\(north_[string range $name 2 end]\)"
    } elseif {[string match n_* $name]} {
      lappend lower ".$name\(north_[string range $name 2 end]\)"
    }
  }
  file mkdir $::scratch
  set file [open $::scratch/pangani_wpc_pair_$corner.v w]
  puts $file "module pangani_wpc_pair ([join $top_ports {, }]);"
  puts $file "  input lower_id_strap;\n  input upper_id_strap;\n  input test_mode;\n  input scan_en;"
  puts $file [join $lines \n]
  foreach {instance pins strap} [list u_lower $lower lower_id_strap u_upper $upper upper_id_strap] {
    puts $file "  pangani_wpc $instance ([join [concat $pins .id_strap($strap) .test_mode(test_mode) .scan_en(scan_en)] {, }]);"
  }
  puts $file "endmodule"
  close $file

  read_verilog $::scratch/pangani_wpc_pair_$corner.v
  link_design pangani_wpc_pair
  set spef [corner_file [setting SPEF build/pangani_wpc/views/pangani_wpc_CORNER.spef] $corner]
  read_spef -path u_lower $spef
  read_spef -path u_upper $spef
  check_annotation 1

  # ----------------------------------------------------------------------------
  # SoC constraints of the pair
  # ----------------------------------------------------------------------------

  create_clock -name hclk -period $period [get_ports s_hclk]
  set_propagated_clock [all_clocks]
  set_clock_uncertainty -setup $setup_margin [get_clocks hclk]
  set_clock_uncertainty -hold  $hold_margin  [get_clocks hclk]
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late  1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late  1.05 -net_delay

  set_case_analysis 0 [get_ports {test_mode scan_en lower_id_strap}]
  set_case_analysis 1 [get_ports upper_id_strap]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
  set_load 5 [all_outputs]

  # Port delays count from the clock's source, so the budgets get the mean
  # hclk arrival at the lower instance's registers added, as the block's
  # own constraints do.
  set arrivals {}
  foreach pin [under u_lower [all_registers -clock_pins]] {
    set seen [get_property $pin clocks]
    if {[llength $seen] != 1 || $seen eq "NULL" || [get_name $seen] ne "hclk"} continue
    lappend arrivals [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
  }
  if {[llength $arrivals] == 0} {
    error "hclk reaches no register of the lower instance"
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "mean hclk arrival at the lower instance's %d registers: %.1f ps" [llength $arrivals] $mean]

  set requests  [get_ports -filter "direction == input" s_h*]
  set requests  [lmap port $requests {expr {[get_name $port] eq "s_hclk" ? [continue] : $port}}]
  set responses [get_ports -filter "direction == output" s_*]
  set_input_delay  -clock hclk -max [expr {$request_max + $mean}]   $requests
  set_input_delay  -clock hclk -min [expr {$request_min + $mean}]   $requests
  set_output_delay -clock hclk -max [expr {$response_max - $mean}]  $responses
  set_output_delay -clock hclk -min [expr {$response_min - $mean}]  $responses

  # ----------------------------------------------------------------------------
  # Worst slack of each instance's requests and responses
  # ----------------------------------------------------------------------------

  foreach instance {u_upper u_lower} {
    set data_pins  [under $instance [all_registers -data_pins]]
    set clock_pins [under $instance [all_registers -clock_pins]]
    foreach delay {max min} {
      set into [worst_slack $delay -from $requests -to $data_pins]
      set out  [worst_slack $delay -from $clock_pins -to $responses]
      foreach {way worst} [list requests $into responses $out] {
        lassign $worst slack from to
        puts [format "%-8s %-9s %-5s %8.1f ps  %s to %s" $instance $way [dict get {max setup min hold} $delay] $slack $from $to]
        figure $instance,$way,$delay [ps $slack]
      }
    }
  }
  exit 0
}

# ----------------------------------------------------------------------------
# Pin coincidence
# ----------------------------------------------------------------------------

run_check pair_abutment {
  read_db [existing [setting ODB build/pangani_wpc/6_final.odb]]
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set failures 0

  # The upper instance is placed at y = die height, so its south edge lies
  # on the north edge of the lower one.
  set north [dict create]
  set south [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set shape [list [$box xMin] [$box xMax] [[$box getTechLayer] getName]]
        if {[$box yMax] == [$die yMax]} {
          dict lappend north [$bterm getName] $shape
        }
        if {[$box yMin] == [$die yMin]} {
          dict lappend south [$bterm getName] $shape
        }
      }
    }
  }
  if {[dict size $north] == 0} {
    error "no pin touches the north edge"
  }

  set met 0
  dict for {name shapes} $north {
    set twin s_[string range $name 2 end]
    if {![string match n_* $name] || ![dict exists $south $twin]} {
      puts "$name on the north edge has no south twin"
      incr failures
      continue
    }
    if {[lsort $shapes] ne [lsort [dict get $south $twin]]} {
      puts "$name {$shapes} does not meet $twin {[dict get $south $twin]}"
      incr failures
      continue
    }
    incr met
  }
  dict for {name shapes} $south {
    if {![dict exists $north n_[string range $name 2 end]]} {
      puts "$name on the south edge meets no north pin of the lower instance"
      incr failures
    }
  }
  puts "$met north pins meet their south twins, [dict size $south] pins on the south edge"

  # ----------------------------------------------------------------------------
  # Flat AHB timing at each corner
  # ----------------------------------------------------------------------------

  set summary {}
  dict for {corner result} [corner_sessions $sta_session $script $corners] {
    lassign $result status figures
    if {$status != 0} {
      puts "the $corner session failed"
      incr failures
      continue
    }
    foreach delay {max min} {
      set worst ""
      foreach instance {u_upper u_lower} {
        foreach way {requests responses} {
          set slack [dict get $figures $instance,$way,$delay]
          if {$slack < 0} {
            incr failures
          }
          if {$worst eq "" || $slack < $worst} {
            set worst $slack
          }
        }
      }
      lappend summary "[dict get {max setup min hold} $delay] [ps $worst] ps at $corner"
    }
  }
  verdict pair_abutment $failures "$met of [dict size $north] north pins meet their twins, worst AHB [join $summary {, }]"
}
