# ============================================================================
# scan_enable.tcl  Buffer trees of the test controls
# ============================================================================

# A test control reaches its loads through a tree of buffers that is built
# from the placed loads, level by level: the loads are cut in halves along
# the longer side of their box until at most fanout remain in a group, and
# each group gets a buffer at its centre. The port buffer drives the top of
# the tree and, on a branch of its own, the buffer of the north pin, so that
# the feed-through to the stacked neighbor passes no part of the tree.

proc tree_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# Groups of at most limit loads, each load a list {x y pin}
proc tree_groups {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs [lmap load $loads { lindex $load 0 }]
  set ys [lmap load $loads { lindex $load 1 }]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $loads]
  set half   [expr {[llength $sorted] / 2}]
  concat [tree_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
         [tree_groups [lrange $sorted $half end] $limit]
}

# Buffer size by the half perimeter of the group's box, in um
proc tree_master {span} {
  foreach {limit master} {60 sg13g2_buf_2 200 sg13g2_buf_4 500 sg13g2_buf_8} {
    if {$span < $limit} {
      return $master
    }
  }
  return sg13g2_buf_16
}

proc tree_driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return ""
}

proc enable_tree {port out_port leaf_fanout fanout} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set dbu   [expr {double([$block getDbUnitsPerMicron])}]

  # Port buffers at both ends
  set port_net [[$block findBTerm $port] getNet]
  set input_buffer ""
  foreach pin [$port_net getITerms] {
    if {[string match sg13g2_buf_* [[[$pin getInst] getMaster] getName]]} {
      set input_buffer [$pin getInst]
    }
  }
  if {$input_buffer eq "" || [llength [$port_net getITerms]] != 1} {
    error "TREE $port does not drive its port buffer alone"
  }
  set root [[$input_buffer findITerm X] getNet]
  set out_net [[$block findBTerm $out_port] getNet]
  set output_buffer [[tree_driver $out_net] getInst]
  if {![string match sg13g2_buf_* [[$output_buffer getMaster] getName]]} {
    error "TREE $out_port has no port buffer"
  }

  # Loads of the old tree, whose buffers and inverter pairs go
  set loads   {}
  set old     {}
  set pending [list $root 0]
  while {[llength $pending]} {
    set pending [lassign $pending net inverted]
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set inst   [$pin getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master] && $inst ne $output_buffer} {
        lappend pending [[$inst findITerm X] getNet] $inverted
        lappend old $inst
      } elseif {[string match sg13g2_inv_* $master]} {
        lappend pending [[$inst findITerm Y] getNet] [expr {!$inverted}]
        lappend old $inst
      } elseif {$inverted} {
        error "TREE $port reaches [$inst getName] inverted"
      } elseif {$inst ne $output_buffer} {
        lappend loads [list {*}[tree_center $inst] $pin]
      }
    }
  }
  set removed [llength $old]
  foreach inst $old {
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal]} {
        set net [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
    if {[$net getBTerms] eq ""} {
      odb::dbNet_destroy $net
    }
  }
  foreach load $loads {
    [lindex $load 2] disconnect
  }
  [$output_buffer findITerm A] disconnect
  [$output_buffer findITerm A] connect $root

  # Levels from the loads up
  set level   0
  set count   0
  set buffers {}
  set limit $leaf_fanout
  while {[llength $loads] > $limit} {
    incr level
    set upper {}
    foreach group [tree_groups $loads $limit] {
      set xs [lmap load $group { lindex $load 0 }]
      set ys [lmap load $group { lindex $load 1 }]
      set x_low  [tcl::mathfunc::min {*}$xs]
      set y_low  [tcl::mathfunc::min {*}$ys]
      set x_high [tcl::mathfunc::max {*}$xs]
      set y_high [tcl::mathfunc::max {*}$ys]
      set x [expr {round(([tcl::mathop::+ {*}$xs]) / [llength $xs])}]
      set y [expr {round(([tcl::mathop::+ {*}$ys]) / [llength $ys])}]
      set span [expr {($x_high - $x_low + $y_high - $y_low) / $dbu}]

      set name ${port}_tree_${level}_[incr count]
      set buffer [odb::dbInst_create $block [$db findMaster [tree_master $span]] $name]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend buffers $buffer
      set net [odb::dbNet_create $block ${name}_net]
      [$buffer findITerm X] connect $net
      foreach load $group {
        [lindex $load 2] connect $net
      }
      lappend upper [list $x $y [$buffer findITerm A]]
    }
    puts "TREE $port level $level: [llength $upper] buffers"
    set loads $upper
    set limit $fanout
  }
  foreach load $loads {
    [lindex $load 2] connect $root
  }

  # Setup repair would take out the port buffers and the tree's own, and
  # build the net again as a chain, so they are sized here and kept.
  foreach inst [list $input_buffer $output_buffer] {
    $inst swapMaster [$db findMaster sg13g2_buf_4]
  }
  foreach inst [concat $buffers [list $input_buffer $output_buffer]] {
    $inst setDoNotTouch 1
  }
  $port_net setDoNotTouch 1
  $out_net setDoNotTouch 1
  puts "TREE $port: $count buffers in $level levels, $removed buffers removed, feed-through to $out_port from the port buffer"
}
