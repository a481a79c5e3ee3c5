# ============================================================================
# floorplan.tcl  Outline, SRAM sandwiches, keep-outs and pins
# ============================================================================

source flow/setup.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_verilog $::env(STAGE_IN)
link_design $::env(TOP)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline from the measured cell area
# ----------------------------------------------------------------------------

# Every flop becomes its scan twin later (sg13g2_dfrbpq_1 of 49 um2 becomes
# sg13g2_sdfrbpq_1 of 64 um2), so each is counted at the twin's size.
set db [ord::get_db]
proc area_of {master} {
  expr {double([$master getWidth]) * [$master getHeight]}
}

set cell_area  0.0
set scan_area  0.0
set sram_area  0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + [area_of $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [area_of $master]}]
  if {[string match sg13g2_dfrbp* $name]} {
    set twin [$db findMaster "sg13g2_s[string range $name 7 end]"]
    set scan_area [expr {$scan_area + [area_of $twin] - [area_of $master]}]
    incr flop_count
  }
}
set um2 [expr {double($dbu) * $dbu}]

set utilization 0.62
set aspect      1.5
set row_height  3.78
set site_width  0.48

# CORE_SIZE fixes the outline once it is frozen; until then the core is sized
# from the netlist at the starting utilization.
if {$::env(CORE_SIZE) ne ""} {
  lassign $::env(CORE_SIZE) core_width core_height
} else {
  set core_area   [expr {($cell_area + $scan_area + $sram_area) / $um2 / $utilization}]
  set core_height [expr {sqrt($core_area / $aspect)}]
  set core_width  [expr {$core_height * $aspect}]
}
set core_height [expr {round($core_height / $row_height) * $row_height}]
set core_width  [expr {round($core_width / $site_width) * $site_width}]

puts [format "FLOORPLAN cells %.0f um2, scan growth %.0f um2 (%d flops), SRAMs %.0f um2" \
  [expr {$cell_area / $um2}] [expr {$scan_area / $um2}] $flop_count [expr {$sram_area / $um2}]]
puts [format "FLOORPLAN core %.2f x %.2f um, utilization %.1f %%" $core_width $core_height \
  [expr {100.0 * ($cell_area + $scan_area + $sram_area) / $um2 / ($core_width * $core_height)}]]

# The margins keep the core on the site grid (24 x 0.48 um) and the rows on
# theirs (3 x 3.78 um), so that the tracks below fit both.
set margin_x   11.52
set margin_y   11.34
set die_width  [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

source flow/tracks.tcl

# ----------------------------------------------------------------------------
# SRAM sandwiches
# ----------------------------------------------------------------------------

# Each beam's two banks face a shared channel: bank 1 upright on top and
# bank 0 mirrored below, so that both pin edges open into it. The three
# sandwiches stand a, c, b from north to south in the SRAM block, 40 um
# apart and centred, with one region above and one below them.
set sram_master  RM_IHPSG13_1P_256x64_c2_bm_bist
set block_west   180.0
set block_east   1000.0
set channel      120.0
set sram_width   [expr {[[$db findMaster $sram_master] getWidth] / double($dbu)}]
set sram_height  [expr {[[$db findMaster $sram_master] getHeight] / double($dbu)}]
set sandwich     [expr {2 * $sram_height + $channel}]
set gap          40.0
set outer        [expr {($core_height - 3 * $sandwich - 2 * $gap) / 2}]
set sram_x       [expr {$margin_x + round(($block_west + ($block_east - $block_west - $sram_width) / 2) / $site_width) * $site_width}]

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams [$inst getName]
  }
}
if {[llength $srams] != 6} {
  error "FLOORPLAN expected six SRAMs, found [llength $srams]"
}

# Each sandwich's bottom lies on a row, at least the gap above the one below.
set bottoms [list [expr {$margin_y + floor($outer / $row_height) * $row_height}]]
foreach beam {c a} {
  lappend bottoms [expr {$margin_y + ceil(([lindex $bottoms end] - $margin_y + $sandwich + $gap) / $row_height) * $row_height}]
}

set slot 0
foreach beam {b c a} {
  set bottom [lindex $bottoms $slot]
  set top    [expr {$bottom + $sram_height + $channel}]
  foreach name $srams {
    if {![regexp "delay_${beam}\[^a-z\].*bank_?(\[01\])" $name -> bank]} {
      continue
    }
    if {$bank == 1} {
      place_macro -macro_name $name -location [list $sram_x $top] -orientation R0 -exact
    } else {
      place_macro -macro_name $name -location [list $sram_x $bottom] -orientation MX -exact
    }
    [$block findInst $name] setPlacementStatus FIRM
  }
  incr slot
}
foreach name $srams {
  if {[[$block findInst $name] getPlacementStatus] ne "FIRM"} {
    error "FLOORPLAN no beam and bank found in the SRAM name $name"
  }
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Rows stop 10 um short of every SRAM, which leaves the channel 100 um of
# cells. Its mouths get soft blockages of 30 um, so that the wires of the
# channel have room where they leave it.
set halo  10.0
set mouth 30.0
set halo_dbu [expr {round($halo * $dbu)}]
foreach name $srams {
  odb::dbBox_create [$block findInst $name] $halo_dbu $halo_dbu $halo_dbu $halo_dbu
}
cut_rows -halo_width_x $halo -halo_width_y $halo

set slot 0
foreach beam {b c a} {
  set bottom [lindex $bottoms $slot]
  set low    [expr {round(($bottom + $sram_height) * $dbu)}]
  set high   [expr {round(($bottom + $sram_height + $channel) * $dbu)}]
  set west   [expr {round($sram_x * $dbu)}]
  set east   [expr {round(($sram_x + $sram_width) * $dbu)}]
  foreach {x1 x2} [list [expr {$west - $halo_dbu}] [expr {$west + round($mouth * $dbu)}] \
                        [expr {$east - round($mouth * $dbu)}] [expr {$east + $halo_dbu}]] {
    set blockage [odb::dbBlockage_create $block $x1 $low $x2 $high]
    $blockage setSoft
  }

  # The strip between two sandwiches is kept free of logic, so that its
  # rows serve as a routing channel past the SRAMs.
  if {$slot > 0} {
    set blockage [odb::dbBlockage_create $block [expr {$west - $halo_dbu}] $previous_top [expr {$east + $halo_dbu}] [expr {round($bottom * $dbu)}]]
    $blockage setSoft
  }
  set previous_top [expr {round(($bottom + $sandwich) * $dbu)}]
  incr slot
}

# The regions above and below the sandwiches are kept free of logic too.
# Logic there would share nets with the channels beyond the SRAMs, whose
# wires can cross the SRAMs on TopMetal1 alone.
set block_west [expr {round($sram_x * $dbu) - $halo_dbu}]
set block_east [expr {round(($sram_x + $sram_width) * $dbu) + $halo_dbu}]
set core_box   [$block getCoreArea]
foreach {low high} [list [$core_box yMin] [expr {round([lindex $bottoms 0] * $dbu)}] \
                         $previous_top [$core_box yMax]] {
  set blockage [odb::dbBlockage_create $block $block_west $low $block_east $high]
  $blockage setSoft
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Every signal pin stands where release 1.0 put it, which is the map that the
# chip was floorplanned on. The sample clock enters at the southwest corner,
# the front end and the frequency word on the west edge, the detected bits
# and the APB on the east edge, and the sync bus and scan pairs on south and
# north, each north pin at the x and on the layer of its south partner.
set map_file flow/pin_map.csv
set map [open $map_file]
set placed {}
while {[gets $map line] >= 0} {
  if {[string match {#*} $line] || [string match {pin,*} $line] || $line eq ""} {
    continue
  }
  lassign [split $line ,] pin edge layer x y width height
  if {[$block findBTerm $pin] eq "NULL"} {
    error "FLOORPLAN $map_file names $pin, which the netlist does not have"
  }
  place_pin -pin_name $pin -layer $layer -location [list $x $y] -pin_size [list $width $height]
  dict set placed $pin 1
}
close $map

set missing {}
foreach port [$block getBTerms] {
  if {[[$port getNet] getSigType] ni {POWER GROUND} && ![dict exists $placed [$port getName]]} {
    lappend missing [$port getName]
  }
}
if {[llength $missing] > 0} {
  error "FLOORPLAN pins missing from $map_file: $missing"
}
puts "FLOORPLAN [dict size $placed] pins placed from $map_file"

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_db  $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
