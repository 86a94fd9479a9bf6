source $::env(GBX_ROOT)/flow/open.tcl
read_db $::env(FLOW_DIR)/2_1_floorplan.odb

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails on the rows, M5 and M6 straps, and M7 straps that are the
# block's supply pins, where the chip's grid lands.
lassign $::env(STRAP_M5) m5_width m5_spacing m5_pitch m5_offset
lassign $::env(STRAP_M6) m6_width m6_spacing m6_pitch m6_offset
lassign $::env(STRAP_M7) m7_width m7_spacing m7_pitch m7_offset
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via array between M6 and M7 breaks the deck's cut spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# MACRO GRID
# The macros' supply pins are M4 lines across their full width. The core's M5
# straps pass over every macro and take them down.
define_pdn_grid -name replay_buffer -voltage_domains CORE -macro -cells fakeram_256x64 \
  -halo [list $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO)]
add_pdn_connect -grid replay_buffer -layers {M4 M5}

pdngen

# Every supply pin must be on its net, and every macro must reach the grid.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      stop "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} result]} {
    stop "power grid check of $net: $result"
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set vias 0
    set box [$inst getBBox]
    foreach swire [[$iterm getNet] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia]} {
          continue
        }
        set via [$wire getBlockVia]
        if {$via eq "NULL"} {
          set via [$wire getTechVia]
        }
        if {[[$via getBottomLayer] getName] eq "M4"
            && [$wire xMin] >= [$box xMin] && [$wire xMax] <= [$box xMax]
            && [$wire yMin] >= [$box yMin] && [$wire yMax] <= [$box yMax]} {
          incr vias
        }
      }
    }
    if {$vias == 0} {
      stop "[$inst getName]/[[$iterm getMTerm] getName] has no via to the M5 straps"
    }
  }
}

write_db $::env(FLOW_DIR)/2_2_pdn.odb
