# ----------------------------------------------------------------------
# supplies.tcl    Supply pin connections and their check
# ----------------------------------------------------------------------

# ======================================================================
# Connection rules
# ======================================================================

# The SRAM's array supply shares VDD with its periphery.
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$}       -power
  add_global_connection -net VDD -pin_pattern {^VDD!$}
  add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
  add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
  add_global_connection -net VSS -pin_pattern {^VSS!$}
  global_connect
}

# ======================================================================
# Every supply pin on a net
# ======================================================================

proc check_supplies {} {
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
}
