# ============================================================================
# spare_cells.tcl  Spare cells for metal-only fixes
# ============================================================================

# ----------------------------------------------------------------------------
# Mix and count
# ----------------------------------------------------------------------------

# One group serves a small fix in the logic around it: a gate or an inverted
# select in the control, a sign or carry bit in a filter's adder tree, a
# stronger driver, a multiplexer for a bypass, and a register to retime or
# hold a bit. Every input is tied low, so that no spare toggles, and the tie
# high cell gives a fix a constant one.
#
# The registers are scan flops like the design's own. A fix that uses one
# must also join its scan input to a neighbour on a chain and its scan
# enable to the scan_en tree, in the same metal layers, or the scan check
# fails on it.
set spare_mix {
  sg13g2_nand2_2   2
  sg13g2_nor2_2    2
  sg13g2_inv_4     2
  sg13g2_buf_4     1
  sg13g2_mux2_2    1
  sg13g2_xor2_1    1
  sg13g2_a21oi_2   1
  sg13g2_o21ai_1   1
  sg13g2_sdfrbpq_1 2
  sg13g2_tiehi     1
}

# Groups for each unit, about one for every 16,000 um2 of the unit's cells
# in the release 1.2 placement (make units), and two at least, so that the
# small units keep a spare within their own area.
set spare_groups {
  u_canceller.u_neighbor_a  25
  u_canceller.u_neighbor_b  25
  u_canceller                2
  u_equalizer               16
  u_viterbi                 15
  u_delay_a                  4
  u_delay_b                  4
  u_delay_c                  4
  u_timing_loop              2
  u_adapt                    2
  u_lock_detect              2
  u_gain_a                   2
  u_gain_b                   2
  u_gain_c                   2
  u_cfg_cdc                  2
  u_regs                     2
}

# ----------------------------------------------------------------------------
# Group places
# ----------------------------------------------------------------------------

# Register places of a unit, which carry the RTL's instance path
proc unit_register_places {block unit} {
  set places {}
  set pattern [string map {[ \\[ ] \\]} $unit].*
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    if {![string match sg13g2_*df* [[$inst getMaster] getName]]} {
      continue
    }
    if {$unit eq "u_canceller" && [string match u_canceller.u_neighbor_* [$inst getName]]} {
      continue
    }
    lappend places [$inst getLocation]
  }
  return $places
}

# Centers of count clusters of the places, by ten rounds of k-means from
# places spread along the list
proc cluster_centers {places count} {
  set total [llength $places]
  set places [lsort -integer -index 0 [lsort -integer -index 1 $places]]
  set centers {}
  for {set k 0} {$k < $count} {incr k} {
    lappend centers [lindex $places [expr {($k * $total) / $count + $total / (2 * $count)}]]
  }
  for {set round 0} {$round < 10} {incr round} {
    set sums [lrepeat $count {0 0 0}]
    foreach place $places {
      lassign $place x y
      set best 0
      set best_distance inf
      for {set k 0} {$k < $count} {incr k} {
        lassign [lindex $centers $k] cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $best_distance} {
          set best $k
          set best_distance $distance
        }
      }
      lassign [lindex $sums $best] sx sy n
      lset sums $best [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$n + 1}]]
    }
    for {set k 0} {$k < $count} {incr k} {
      lassign [lindex $sums $k] sx sy n
      if {$n > 0} {
        lset centers $k [list [expr {$sx / $n}] [expr {$sy / $n}]]
      }
    }
  }
  return $centers
}

# ----------------------------------------------------------------------------
# Insertion
# ----------------------------------------------------------------------------

# Each group is created at its center, and the placer then moves only the
# new cells into free sites nearby, with every other cell locked. Inputs go
# to tie low cells, eight to each as the library's fanout limit allows, and
# outputs stay open.
proc insert_spare_cells {block} {
  set db [ord::get_db]
  set tie_low [$db findMaster sg13g2_tielo]

  # The coupling bound counts a tie net as an aggressor like any other. On
  # the release 1.3 layout the spares and their tie nets took up to 64 ps
  # from the accumulator paths beside them, so the tie nets keep three
  # times the spacing.
  set quiet [$block findNonDefaultRule quiet]
  if {$quiet eq "NULL"} {
    error "SPARE no quiet rule for the tie nets"
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [$inst getPlacementStatus] ne "LOCKED"} {
      lappend locked [list $inst [$inst getPlacementStatus]]
      $inst setPlacementStatus LOCKED
    }
  }

  set created 0
  set groups 0
  dict for {unit count} $::spare_groups {
    set places [unit_register_places $block $unit]
    if {[llength $places] < $count} {
      error "SPARE unit $unit has [llength $places] registers for $count groups"
    }
    set index 0
    foreach center [cluster_centers $places $count] {
      lassign $center x y
      set prefix spare_[string map {. _} $unit]_$index
      set inputs {}
      dict for {cell number} $::spare_mix {
        set master [$db findMaster $cell]
        if {$master eq "NULL"} {
          error "SPARE no cell $cell in the library"
        }
        for {set copy 0} {$copy < $number} {incr copy} {
          set inst [odb::dbInst_create $block $master ${prefix}_${cell}_$copy]
          $inst setLocation $x $y
          $inst setPlacementStatus PLACED
          foreach pin [$inst getITerms] {
            if {[$pin isInputSignal]} {
              lappend inputs $pin
            }
          }
          incr created
        }
      }
      for {set first 0; set tie_index 0} {$first < [llength $inputs]} {incr first 8; incr tie_index} {
        set tie [odb::dbInst_create $block $tie_low ${prefix}_tielo_$tie_index]
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        set net [odb::dbNet_create $block ${prefix}_low_$tie_index]
        [$tie findITerm L_LO] connect $net
        $net setNonDefaultRule $quiet
        foreach pin [lrange $inputs $first [expr {$first + 7}]] {
          $pin connect $net
        }
        incr created
      }
      incr index
      incr groups
    }
  }

  detailed_placement
  foreach entry $locked {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }
  global_connect
  return [list $groups $created]
}
