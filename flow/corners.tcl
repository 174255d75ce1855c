# ----------------------------------------------------------------------
# corners.tcl    Corners, constraints behind the tree, clock reports
# ----------------------------------------------------------------------

# ======================================================================
# Libraries at both corners
# ======================================================================

proc read_corners {corners} {
  global corner_libs
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [dict get $corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# ======================================================================
# Constraints once the tree stands
# ======================================================================

proc sram_clock_pins {} {
  get_pins {*/A_CLK */B_CLK}
}

# Port budgets count from the tree's mean arrival, so the SDC is read
# again behind the tree. For repair the flow then leaves scan_en free,
# so that shift paths get their hold repaired with the functional ones,
# and asks more hold at the SRAM clock pins, where data and mask hold
# is long and grows most after extraction. Reports take the SDC alone.
proc read_constraints {sdc {repair 0}} {
  global sram_hold_uncertainty
  set ::clock_tree_built 1
  read_sdc $sdc
  if {$repair} {
    unset_case_analysis [get_ports scan_en]
    set_clock_uncertainty -hold $sram_hold_uncertainty [sram_clock_pins]
  } else {
    unset_clock_uncertainty -hold [sram_clock_pins]
  }
}

# ======================================================================
# Clock arrival
# ======================================================================

# Earliest early and latest late arrival of a rising edge at the
# register and SRAM clock pins, derates included
proc clock_spread {clock corner} {
  with_output_to_variable text {
    report_clock_latency -clock $clock -corner $corner -digits 4
  }
  if {![regexp {rise -> rise.*?\n\s*([-\d.]+)\s+([-\d.]+)\s+latency} $text -> early late]} {
    error "no latency reported for $clock at $corner"
  }
  list $early $late
}

proc report_clock_trees {file corners} {
  set report [open $file w]
  puts $report [format "%-8s %-6s %10s %10s %10s %10s" clock corner earliest latest skew mean]
  foreach clock {clk cfg_clk} {
    foreach corner $corners {
      lassign [clock_spread $clock $corner] early late
      puts $report [format "%-8s %-6s %10.3f %10.3f %10.3f %10.3f" $clock $corner \
        $early $late [expr {$late - $early}] [mean_clock_arrival $clock $corner]]
    }
  }
  close $report
}

# ======================================================================
# Slack summary
# ======================================================================

# Worst and total slack over the loaded corners, then the worst path of
# each corner
proc report_slack_summary {prefix corners} {
  global report_paths
  set report [open $prefix.txt w]
  foreach side {max min} {
    foreach command {report_worst_slack report_wns report_tns} {
      with_output_to_variable text { $command -$side -digits 3 }
      puts $report $text
    }
  }
  close $report
  foreach corner $corners {
    foreach {side name} {max setup min hold} {
      report_checks -path_delay $side -corner $corner -sort_by_slack -group_path_count $report_paths \
        -endpoint_path_count 1 -digits 3 -fields {slew capacitance fanout} > $prefix.${name}_paths_$corner.txt
    }
  }
}
