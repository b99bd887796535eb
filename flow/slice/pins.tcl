# ----------------------------------------------------------------------------
# pins.tcl  slice ports on the south edge, grouped by interface
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]

# Ports of a group, by pattern and then by bit, LSB first
proc slice_ports {block patterns} {
  set entries {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set bit 0
        regexp {\[(\d+)\]$} $name -> bit
        lappend entries [list [lsearch -exact $patterns $pattern] $bit $name]
        break
      }
    }
  }
  set entries [lsort -integer -index 1 $entries]
  set names {}
  foreach entry [lsort -integer -index 0 $entries] {
    lappend names [lindex $entry 2]
  }
  return $names
}

# ============================================================================
# Pin grid
# ============================================================================

# Pins stand on every second M5 track, upright on the south die edge.
set track_offset 0.012
set track_pitch  0.048
set pin_pitch    [expr {2 * $track_pitch}]
set pin_size     {0.024 0.240}

proc slice_place_group {names first_x} {
  upvar pin_pitch pitch track_offset offset track_pitch track pin_size size
  set steps [expr {int(ceil(($first_x - $offset) / $track))}]
  set x [expr {$offset + $steps * $track}]
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list $x 0] -pin_size $size \
      -force_to_die_boundary -placed_status
    set x [expr {$x + $pitch}]
  }
  return $x
}

# ============================================================================
# Groups
# ============================================================================

# Ingress at the west end under the ingress FIFO, egress at the east end
# under the egress register, release, register bus, clock, reset and scan
# centred between them.
set ingress [slice_ports $block {in_data* in_hdr* in_valid in_credit}]
set control [slice_ports $block {rel_request* rel_grant reg_req reg_write reg_addr* reg_wdata*
                                 core_rst_n core_clk scan_en scan_in* scan_out*
                                 reg_ack reg_err reg_rdata*}]
set egress  [slice_ports $block {eg_valid eg_meta* eg_addr* eg_data*}]

set ingress_end [slice_place_group $ingress [expr {$core_lx + 1.0}]]
set egress_x    [expr {$core_ux - 1.0 - [llength $egress] * $pin_pitch}]
set middle      [expr {($ingress_end + $egress_x) / 2.0}]
slice_place_group $control [expr {$middle - [llength $control] * $pin_pitch / 2.0}]
slice_place_group $egress $egress_x

# FIRM keeps the flow's own pin placer, which runs after global placement,
# from moving them.
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    $pin setPlacementStatus FIRM
  }
}

set placed [expr {[llength $ingress] + [llength $control] + [llength $egress]}]
set ports  0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr ports
  }
}
if {$placed != $ports} {
  utl::error FLW 902 "Pin groups hold $placed of $ports signal ports."
}
utl::report "Slice pins: ingress [llength $ingress], control [llength $control], egress [llength $egress]"
