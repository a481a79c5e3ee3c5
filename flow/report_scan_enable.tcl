# ============================================================================
# report_scan_enable.tcl  Scan enable tree and its delays
# ============================================================================

# The tree is counted from the scan_en pin through buffers and inverters to
# its loads, and each delay runs from the pin to a load's SE pin or to
# scan_en_out, without the input delay. Shift mode times the net, so the
# caller reads its constraints.
set block [ord::get_db_block]

proc tree_walk {net level} {
  upvar counts counts
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    set inst   [$pin getInst]
    set master [[$inst getMaster] getName]
    if {([string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]
        || [string match sg13g2_dlygate* $master])} {
      dict incr counts cells
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal]} {
          tree_walk [$out getNet] [expr {$level + 1}]
        }
      }
    } else {
      dict incr counts loads
      dict lappend counts levels $level
    }
  }
  if {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getIoType] eq "OUTPUT"} {
    dict set counts out_level $level
  }
}

set counts {cells 0 loads 0 levels {} out_level 0}
tree_walk [[$block findBTerm scan_en] getNet] 0
set levels [dict get $counts levels]

# Pin to pin delay of the paths from scan_en, latest or earliest
proc pin_delays {delay} {
  set found {}
  foreach path [find_timing_paths -from [get_ports scan_en] -path_delay $delay \
      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set points [get_property $path points]
    set start  [get_property [lindex $points 0] arrival]
    set end    [get_property [lindex $points end] arrival]
    set name   [get_full_name [get_property $path endpoint]]
    if {![dict exists $found $name]} {
      dict set found $name [expr {$end - $start}]
    }
  }
  return $found
}

set late  [pin_delays max]
set early [pin_delays min]
set se_late  {}
set se_early {}
dict for {name time} $late {
  if {$name ne "scan_en_out"} {
    lappend se_late $time
  }
}
dict for {name time} $early {
  if {$name ne "scan_en_out"} {
    lappend se_early $time
  }
}
if {![llength $se_late] || ![dict exists $late scan_en_out] || ![dict exists $early scan_en_out]} {
  error "SCAN_EN no timed path from scan_en in mode $mode"
}

set line [format "SCAN_EN %-4s %d loads, %d cells, %d to %d cells deep, scan_en_out %d deep; SE %.3f to %.3f ns, scan_en_out %.3f to %.3f ns" \
  $corner [dict get $counts loads] [dict get $counts cells] \
  [tcl::mathfunc::min {*}$levels] [tcl::mathfunc::max {*}$levels] [dict get $counts out_level] \
  [tcl::mathfunc::min {*}$se_early] [tcl::mathfunc::max {*}$se_late] \
  [dict get $early scan_en_out] [dict get $late scan_en_out]]
set file [open $reports/${stage}_scan_enable.rpt w]
puts $file $line
close $file
puts $line
