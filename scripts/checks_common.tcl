# ============================================================================
# checks_common.tcl    Libraries, parasitics and verdicts of the own checks
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Per-corner views are named by a template in which CORNER stands for the
# kit's corner name (SS, TT or FF).
proc corner_file {template corner} {
  set path [string map [list CORNER $corner] $template]
  if {![file exists $path]} {
    error "$path does not exist"
  }
  return $path
}

proc existing {path} {
  if {![file exists $path]} {
    error "$path does not exist"
  }
  return $path
}

# ----------------------------------------------------------------------------
# Libraries of one corner
# ----------------------------------------------------------------------------

# The same files as the flow's, at any kit corner. The SRAMs have a typical
# view only, so it serves every corner.
proc read_corner_liberty {corner} {
  suppress_msg 1212
  set lib_dir $::platform_dir/lib/NLDM
  foreach vt $::env(ASAP7_USE_VT) {
    foreach file [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                       OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                       SEQ_${vt}_${corner}_nldm_220123.lib] {
      read_liberty [existing $lib_dir/asap7sc7p5t_$file]
    }
  }
  foreach macro $::env(MACROS) {
    read_liberty [existing $lib_dir/$macro.lib]
  }
}

# ----------------------------------------------------------------------------
# Block ports
# ----------------------------------------------------------------------------

# Name to {direction width} from the module header of the block's netlist,
# with width 0 for a single bit. Linking the block just to list its ports
# would leave later SPEF paths of a relinked design unresolved.
proc netlist_ports {netlist} {
  set file [open $netlist]
  set header [read $file 200000]
  close $file
  set ports [dict create]
  foreach {line direction msb name} [regexp -all -inline -line {^\s*(input|output)\s+(?:\[(\d+):0\]\s+)?(\w+)\s*;} $header] {
    dict set ports $name [list $direction [expr {$msb eq "" ? 0 : $msb + 1}]]
  }
  if {![dict exists $ports s_hclk] || ![dict exists $ports cclk]} {
    error "no block ports found in the header of $netlist"
  }
  return $ports
}

# Verilog declaration of a port or wire of that width
proc declaration {kind width name} {
  if {$width == 0} {
    return "  $kind $name;"
  }
  return "  $kind \[[expr {$width - 1}]:0\] $name;"
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# PARASITICS=estimate times a placed database from placement estimates.
# Only the routed block with its SPEF counts for sign-off, so the verdict
# line says which was used.
proc read_parasitics {corner} {
  if {[setting PARASITICS spef] eq "estimate"} {
    source $::platform_dir/setRC.tcl
    estimate_parasitics -placement
    return "estimated parasitics"
  }
  set spef [corner_file [setting SPEF build/pangani_wpc/views/pangani_wpc_CORNER.spef] $corner]
  read_spef $spef
  check_annotation
  return [file tail $spef]
}

# A SPEF of another database leaves most nets bare and timing optimistic.
# Outputs that drive nothing (dummy clock loads) have nothing to annotate.
# Two abutted instances split each net that crosses between them over two
# SPEF files, so with across_edges set a load in another instance than its
# driver may be missing.
proc check_annotation {{across_edges 0}} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  if {![regexp {Found \d+ unannotated drivers} $report] || ![regexp {Found \d+ partially unannotated} $report]} {
    error "could not read the parasitic annotation report"
  }

  set bare {}
  set partial {}
  set section ""
  foreach line [split $report \n] {
    if {[string match "Found * partially *" $line]} {
      set section partial
    } elseif {[string match "Found * unannotated *" $line]} {
      set section bare
    } elseif {[regexp {^ (\S+)$} $line -> driver]} {
      if {$section eq "bare" && [load_count $driver] > 0} {
        lappend bare $driver
      }
    } elseif {[regexp {^  (\S+)$} $line -> load]} {
      set crossing [expr {[lindex [split $driver /] 0] ne [lindex [split $load /] 0]}]
      if {!($across_edges && $crossing) && $driver ni $partial} {
        lappend partial $driver
      }
    }
  }
  if {[llength $bare] + [llength $partial] > 0} {
    error "[llength $bare] drivers have no parasitics and [llength $partial] lack some loads in the SPEF\
      ([join [lrange [concat $bare $partial] 0 4] {, }])"
  }
}

proc load_count {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    return 0
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 0 || $net eq "NULL"} {
    return 0
  }
  return [expr {[llength [get_pins -of_objects $net]] - 1}]
}

# ----------------------------------------------------------------------------
# One session for each corner
# ----------------------------------------------------------------------------

set openroad_session [list openroad -exit -no_init -no_splash -threads [setting THREADS 4]]
set sta_session      [list sta -exit -no_init -no_splash -threads [setting THREADS 4]]

# With several corners loaded, OpenSTA has mixed clock latencies between
# them, so every corner gets a fresh session. The script runs again with
# CHECK_CORNER set and reports "figure NAME VALUE" lines. Its whole output
# is kept in the scratch folder, and only its warnings are counted here.
# Returns a dict of corner to {status figures}.
proc corner_sessions {session script corners {label ""}} {
  set folder [setting CHECKS_DIR build/checks]/sessions
  file mkdir $folder
  set results [dict create]
  foreach corner $corners {
    set ::env(CHECK_CORNER) $corner
    set status [catch {exec timeout [setting SESSION_TIMEOUT 3600] {*}$session $script 2>@1} output]
    unset ::env(CHECK_CORNER)

    set log $folder/[file rootname [file tail $script]]_$corner$label.log
    set file [open $log w]
    puts $file $output
    close $file

    set figures [dict create]
    set warnings 0
    foreach line [split $output \n] {
      if {[regexp {^figure (\S+) (\S+)$} $line -> key value]} {
        dict set figures $key $value
      } elseif {[regexp {^\[?(Warning|WARNING)} $line]} {
        incr warnings
      } elseif {![string match {\[INFO*} $line] && [string trim $line] ne ""} {
        puts "$corner  $line"
      }
    }
    if {$warnings > 0} {
      puts "$corner  $warnings warnings, listed in $log"
    }
    if {$status == 0 && [dict size $figures] == 0} {
      error "the $corner session reported no figures"
    }
    dict set results $corner [list $status $figures]
  }
  return $results
}

proc figure {name value} {
  puts "figure $name $value"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

# A check that stops on an error fails, whatever it had measured.
proc run_check {name body} {
  if {[catch {uplevel #0 $body} message]} {
    puts "FAIL $name: could not run: $message"
    exit 1
  }
}

proc verdict {name failures figure} {
  if {$failures > 0} {
    puts "FAIL $name: $figure"
    exit 1
  }
  puts "PASS $name: $figure"
  exit 0
}

proc ps {value} {
  return [format %.1f $value]
}
