# ============================================================================
# slvt_share.tcl    Share of SLVT cells among the standard cells
# ============================================================================

source scripts/checks_common.tcl

set limit_pct 25.0

run_check slvt_share {
  read_db [existing [setting ODB build/pangani_wpc/6_final.odb]]

  # Logic, sequential, clock and tie cells count. Fill and decap (CORE
  # SPACER), taps (CORE WELLTAP) and the SRAMs do not.
  set counts [dict create L 0 R 0 SL 0 SRAM 0]
  set skipped 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
      incr skipped
      continue
    }
    if {![regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour] || ![dict exists $counts $flavour]} {
      error "[$inst getName] is a [$master getName], of no known threshold voltage"
    }
    dict incr counts $flavour
  }

  set cells [tcl::mathop::+ {*}[dict values $counts]]
  if {$cells == 0} {
    error "the database holds no standard cells"
  }
  foreach {flavour label} {L LVT R RVT SL SLVT SRAM SRAM} {
    puts [format "%-5s %7d  %5.1f%%" $label [dict get $counts $flavour] [expr {100.0 * [dict get $counts $flavour] / $cells}]]
  }
  puts [format "%-5s %7d  (fill, decap, taps and macros left out: %d)" total $cells $skipped]

  set share [expr {100.0 * [dict get $counts SL] / $cells}]
  verdict slvt_share [expr {$share > $limit_pct}] \
    [format "%.1f%% SLVT (%d of %d standard cells), limit %.0f%%" $share [dict get $counts SL] $cells $limit_pct]
}
