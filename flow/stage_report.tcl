# ============================================================================
# stage_report.tcl    Stage figures and slew fixes shared by the back end
# ============================================================================

# Path groups as the SDC makes them: one for each clock, the set_max_delay
# paths and the asynchronous checks.
set report_groups {cclk hclk {path delay} asynchronous}

proc in_ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules, so every corner reads the same
# SPEF. Extraction drops the router's patches, so the database must be
# written before this.
proc extract_corners {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner [sta::scenes] {
    read_spef -corner $corner $spef
  }
}

# ----------------------------------------------------------------------------
# Slew by sizing
# ----------------------------------------------------------------------------

# The inverter or buffer that drives a pin over its slew limit is sized up
# to x4, or to x8 where x4 does not do, in up to four passes. A driver
# that is already as strong as a pass aims at takes the next stronger
# drive of its family and threshold voltage that is not barred, so that no
# pass ever makes a driver weaker. Other drivers are only reported.

# The drive of a buffer or inverter name as a number for ordering: x12f
# ranks above x12 and below x16f; p stands for a decimal point.
proc slew_drive {name} {
  if {![regexp {^(?:INV|BUF)x(p?\d+(?:p\d+)?)(f?)_} $name -> number fast]} {
    return ""
  }
  set value [string map {p .} $number]
  if {[string index $value 0] eq "."} {
    set value 0$value
  }
  return [expr {$value + ($fast eq "f" ? 0.5 : 0.0)}]
}

proc slew_barred {name} {
  foreach pattern $::env(DONT_USE) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# The master that a driver over the slew limit takes in a pass that aims
# at size: x<size> when that is stronger than the driver, otherwise the
# weakest unbarred master of the family and library stronger than the
# driver. Empty when there is none.
proc slew_target {master size} {
  if {![regexp {^(INV|BUF)x\w+?_(ASAP7_75t_\w+)$} $master -> family library]} {
    return ""
  }
  set drive [slew_drive $master]
  set aimed [[ord::get_db] findMaster ${family}x${size}_$library]
  if {$aimed ne "NULL" && [slew_drive [$aimed getName]] > $drive} {
    return $aimed
  }
  set best ""
  set best_drive 0
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      if {![regexp "^${family}x\\w+?_${library}\$" $name] || [slew_barred $name]} continue
      set value [slew_drive $name]
      if {$value eq "" || $value <= $drive} continue
      if {$best eq "" || $value < $best_drive} {
        set best $candidate
        set best_drive $value
      }
    }
  }
  return $best
}

proc size_slew_drivers {} {
  for {set pass 0} {$pass < 4} {incr pass} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set report [sta::redirect_string_end]

    set drivers [dict create]
    foreach line [split $report \n] {
      if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} continue
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || $pin eq ""} continue
      set load [sta::sta_to_db_pin $pin]
      if {$load eq "NULL" || [$load getNet] eq "NULL"} continue
      foreach iterm [[$load getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          dict set drivers [[$iterm getInst] getName] [$iterm getInst]
        }
      }
    }
    if {[dict size $drivers] == 0} {
      return
    }

    set size [expr {$pass == 0 ? 4 : 8}]
    dict for {name inst} $drivers {
      set master [[$inst getMaster] getName]
      set stronger [slew_target $master $size]
      if {$stronger ne ""} {
        utl::info FLW 1401 "slew: $name $master to [$stronger getName]"
        $inst swapMaster $stronger
      } else {
        utl::warn FLW 1402 "slew on a net driven by $name ($master) is left as it is"
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

# Worst slack, total negative slack and failing endpoints of one group at
# one corner, or an empty list where the group has no path there. A search
# frees the paths of the one before, so each result is read at once.
proc group_slack {group corner side} {
  set worst [find_timing_paths -path_group [list $group] -scenes $corner -path_delay $side -group_path_count 1]
  if {[llength $worst] == 0} {
    return {}
  }
  set worst [in_ps [[lindex $worst 0] slack]]
  set total 0.0
  set failing 0
  foreach path_end [find_timing_paths -path_group [list $group] -scenes $corner -path_delay $side \
                      -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [in_ps [$path_end slack]]}]
    incr failing
  }
  return [list $worst $total $failing]
}

# ----------------------------------------------------------------------------
# Clock arrival
# ----------------------------------------------------------------------------

# Arrival at every register clock pin, from the sign-off's own measure, as
# {clock {corner {min mean max}}} in ps.
proc clock_figures {} {
  set figures [dict create]
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set times [dict create]
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        dict lappend times $corner [in_ps $time]
      }
    }
    dict for {corner values} $times {
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      dict set figures $clock $corner [list [tcl::mathfunc::min {*}$values] $mean \
        [tcl::mathfunc::max {*}$values] [llength $values]]
    }
  }
  return $figures
}

# Arrival at the clock pins of the SRAMs, which the register measure leaves out.
proc macro_clock_arrivals {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal]} continue
      set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin eq "NULL" || $pin eq "" || ![sta::is_clock $pin]} continue
      set vertex [lindex [$pin vertices] 0]
      dict for {clock corners} [::clock_arrival::at_vertex $vertex rise 1] {
        dict for {corner time} $corners {
          lappend found [list [sta::get_full_name $pin] $clock $corner [in_ps $time]]
        }
      }
    }
  }
  return $found
}

# Register and SRAM clock arrival, into an open report.
proc report_clock_arrival {file} {
  puts $file "\nClock arrival at the register clock pins"
  puts $file [format "%-8s %-6s %8s %10s %10s %10s %10s" clock corner sinks min mean max skew]
  dict for {clock corners_of} [clock_figures] {
    dict for {corner values} $corners_of {
      lassign $values low mean high count
      puts $file [format "%-8s %-6s %8d %10.1f %10.1f %10.1f %10.1f" $clock $corner $count \
        $low $mean $high [expr {$high - $low}]]
    }
  }
  set macros [macro_clock_arrivals]
  if {[llength $macros] > 0} {
    puts $file "\nClock arrival at the SRAM clock pins"
    foreach entry $macros {
      lassign $entry pin clock corner time
      puts $file [format "%-56s %-6s %-6s %10.1f" $pin $clock $corner $time]
    }
  }
}

# ----------------------------------------------------------------------------
# Feedthrough
# ----------------------------------------------------------------------------

# Pin to pin delay of each south-north twin pair, measured on the worst
# path from one port to the other.
proc feedthrough_delays {corner} {
  set block [ord::get_db_block]
  set delays [dict create]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^([sn])_(.*)$} $name -> side base]} continue
    set twin [expr {$side eq "s" ? "n" : "s"}]_$base
    if {[$bterm getIoType] ne "INPUT" || [$block findBTerm $twin] eq "NULL"} continue
    set paths [find_timing_paths -from [get_ports $name] -to [get_ports $twin] \
                 -scenes $corner -path_delay max -group_path_count 1]
    if {[llength $paths] == 0} continue
    set path [[lindex $paths 0] path]
    set delay [in_ps [expr {[$path arrival] - [[$path start_path] arrival]}]]
    dict set delays $name [list $twin $delay]
  }
  return $delays
}

# ----------------------------------------------------------------------------
# Area
# ----------------------------------------------------------------------------

proc area_figures {} {
  set block [ord::get_db_block]
  set cells 0
  set slvt 0
  set cell_area 0.0
  set tap_area 0.0
  set macro_area 0.0
  set fill_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
      set tap_area [expr {$tap_area + $area}]
    } elseif {[$master isFiller] || [string match DECAP* [$master getName]]} {
      set fill_area [expr {$fill_area + $area}]
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
      if {[string match *_SL [$master getName]]} {
        incr slvt
      }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
  return [list $cells $cell_area $tap_area $macro_area $fill_area $utilization \
    [expr {100.0 * $slvt / max($cells, 1)}]]
}

# ----------------------------------------------------------------------------
# Stage report
# ----------------------------------------------------------------------------

# Writes REPORTS/STAGE_figures.rpt. Extra figures of the stage (overflow,
# router markers) come as a dict.
# The ten worst endpoints of each clock group, corner and check, with their
# start, the skew between capture and launch clock, the data path delay and
# the number of cells on the data path, written to <stage>_paths.rpt.
proc report_worst_paths {stage {count 10}} {
  set file [open $::env(REPORTS)/${stage}_paths.rpt w]
  puts $file "Stage $stage, worst $count endpoints per clock group, corner and check, times in ps"
  foreach side {max min} {
    foreach group {cclk hclk} {
      foreach corner [sta::scenes] {
        puts $file "\n[dict get {max setup min hold} $side] $group $corner"
        puts $file [format "%8s %8s %8s %5s  %s" slack skew data cells "startpoint -> endpoint"]
        foreach path_end [find_timing_paths -path_group [list $group] -scenes $corner -path_delay $side \
                            -group_path_count $count -endpoint_path_count 1] {
          set path  [$path_end path]
          set start [$path start_path]
          set start_pin [$start pin]
          set cells 0
          foreach pin [$path pins] {
            if {$pin eq $start_pin} break
            if {[get_property $pin direction] eq "output"} {
              incr cells
            }
          }
          puts $file [format "%8.1f %8.1f %8.1f %5d  %s -> %s" [in_ps [$path_end slack]] \
            [in_ps [$path_end clk_skew]] [in_ps [expr {[$path arrival] - [$start arrival]}]] \
            [expr {$cells + 1}] [get_full_name $start_pin] [get_full_name [$path pin]]]
        }
      }
    }
  }
  close $file
}

proc report_stage {stage {extra {}}} {
  set corners [sta::scenes]
  set file [open $::env(REPORTS)/${stage}_figures.rpt w]
  puts $file "Stage $stage, corners $corners, times in ps"

  puts $file "\nSlack by path group"
  puts $file [format "%-14s %-6s %10s %12s %8s %10s %12s %8s" group corner \
    setup_wns setup_tns failing hold_wns hold_tns failing]
  foreach group $::report_groups {
    foreach corner $corners {
      set setup [group_slack $group $corner max]
      set hold  [group_slack $group $corner min]
      if {$setup eq "" && $hold eq ""} continue
      if {$setup eq ""} {
        set setup {- - -}
      }
      if {$hold eq ""} {
        set hold {- - -}
      }
      lassign $setup setup_wns setup_tns setup_count
      lassign $hold hold_wns hold_tns hold_count
      puts $file [format "%-14s %-6s %10s %12s %8s %10s %12s %8s" $group $corner \
        [format_number $setup_wns] [format_number $setup_tns] $setup_count \
        [format_number $hold_wns] [format_number $hold_tns] $hold_count]
    }
  }

  set propagated 0
  foreach clock [all_clocks] {
    if {[get_property $clock is_propagated]} {
      set propagated 1
    }
  }
  if {$propagated} {
    report_clock_arrival $file
  } else {
    puts $file "\nClocks are ideal, so no arrival is reported"
  }

  puts $file "\nFeedthrough delay, port to port"
  set delays [dict create]
  foreach corner $corners {
    dict set delays $corner [feedthrough_delays $corner]
  }
  puts $file [format "%-16s %-16s %s" from to [join [lmap corner $corners {format %8s $corner}] " "]]
  dict for {name entry} [dict get $delays [lindex $corners 0]] {
    set values [lmap corner $corners {format %8.1f [lindex [dict get $delays $corner $name] 1]}]
    puts $file [format "%-16s %-16s %s" $name [lindex $entry 0] [join $values " "]]
  }
  foreach direction {northward southward} pattern {s_* n_*} {
    foreach corner $corners {
      set values {}
      dict for {name entry} [dict get $delays $corner] {
        if {[string match $pattern $name]} {
          lappend values [lindex $entry 1]
        }
      }
      if {[llength $values] == 0} continue
      set low  [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      puts $file [format "%-10s %-6s %8.1f to %8.1f, spread %6.1f" $direction $corner $low $high [expr {$high - $low}]]
    }
  }

  puts $file "\nElectrical limits"
  puts $file [format "%-24s %12d" "max slew violations" [sta::max_slew_violation_count]]
  puts $file [format "%-24s %12d" "max cap violations" [sta::max_capacitance_violation_count]]

  lassign [area_figures] cells cell_area tap_area macro_area fill_area utilization slvt_share
  puts $file "\nArea"
  puts $file [format "%-24s %12d" "standard cells" $cells]
  puts $file [format "%-24s %12.1f %%" "SLVT cells" $slvt_share]
  puts $file [format "%-24s %12.1f um2" "cell area" $cell_area]
  puts $file [format "%-24s %12.1f um2" "tap area" $tap_area]
  puts $file [format "%-24s %12.1f um2" "macro area" $macro_area]
  puts $file [format "%-24s %12.1f um2" "fill and decap area" $fill_area]
  puts $file [format "%-24s %12.1f %%" "utilization" $utilization]

  if {[dict size $extra] > 0} {
    puts $file "\nStage figures"
    dict for {key value} $extra {
      puts $file [format "%-24s %12s" $key $value]
    }
  }
  close $file
  report_worst_paths $stage
  puts [read [set file [open $::env(REPORTS)/${stage}_paths.rpt]]]
  puts [read [set file [open $::env(REPORTS)/${stage}_figures.rpt]]]
  close $file
}

proc format_number {value} {
  if {[string is double -strict $value]} {
    return [format %.1f $value]
  }
  return $value
}
