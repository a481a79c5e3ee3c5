# ============================================================================
# path_classes.tcl  Unit class of a timing path
# ============================================================================

# The first class whose rule matches a path takes it. Reset rules come
# first, so that a recovery check into the canceller counts as reset tree.
# The SRAM class holds the macro pins and the capture registers, whose worst
# path may start at the bank select rather than at the read data.
set classes {
  reset_tree    "reset tree"
  crossing      "crossings"
  scan          "scan chain links"
  port          "port paths"
  sram          "SRAM access, two-cycle read"
  coefficient   "coefficient broadcast and update"
  canceller     "canceller adder trees"
  equalizer     "equalizer"
  viterbi_acs   "Viterbi ACS"
  other         "other"
}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc class_of {path} {
  set start [get_full_name [get_property $path startpoint]]
  set end   [get_full_name [get_property $path endpoint]]
  set role  [$path check_role]
  set start_clock [get_property $path startpoint_clock]
  set end_clock   [get_property $path endpoint_clock]
  if {$role in {recovery removal} || [matches $start {u_clk_reset.* u_pclk_reset.* rst_n presetn}]} {
    return reset_tree
  }
  if {($start_clock ne "NULL" && $end_clock ne "NULL" && [get_full_name $start_clock] ne [get_full_name $end_clock])
      || [matches $start {u_clk_reset_seen.* u_pclk_reset_seen.*}]} {
    return crossing
  }
  if {[matches $end {*/SCD scan_out*}] || [matches $start {scan_in*}]} {
    return scan
  }
  if {[string first / $start] < 0 || [string first / $end] < 0} {
    return port
  }
  if {[matches $start {u_delay_?.u_bank?.u_macro/*}] || [matches $end {u_delay_?.capture_word* u_delay_?.u_bank?.u_macro/*}]} {
    return sram
  }
  if {[matches $end {*.g_coef*.u_acc.* u_canceller.u_neighbor_?.sign* u_canceller.u_neighbor_?.update*
                     u_equalizer.sign* u_equalizer.update*}]} {
    return coefficient
  }
  if {[matches $end {u_canceller.*}]} {
    return canceller
  }
  if {[matches $end {u_equalizer.*}]} {
    return equalizer
  }
  if {[matches $end {u_viterbi.path_metric* u_viterbi.survivor*}]} {
    return viterbi_acs
  }
  return other
}
