source $::env(PROJECT_DIR)/scripts/pin_row.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      dict set found [$inst getName] $inst
    }
  }
  return [lmap name [lsort -dictionary [dict keys $found]] {dict get $found $name}]
}

set partitions [instances_of gf_chan]
set correlation [instances_of fakeram_256x64]
set accumulators [instances_of fakeram_256x128]
set hypotheses [llength $correlation]
if {[llength $partitions] != 4 || $hypotheses < 4 || $hypotheses > 12 || [llength $accumulators] != 6} {
  error "floorplan: expected 4 partitions, 4 to 12 correlation and 6 accumulator macros"
}

set partition [[lindex $partitions 0] getMaster]
set partition_width [um [$partition getWidth]]
set partition_height [um [$partition getHeight]]
set sram_width [um [[[lindex $accumulators 0] getMaster] getWidth]]
set accumulator_height [um [[[lindex $accumulators 0] getMaster] getHeight]]
set correlation_height [um [[[lindex $correlation 0] getMaster] getHeight]]

# outline
# The core is the larger of what the starting utilization gives at 2:1 and
# what the macros need: the partition row with two accumulator groups beside
# it, and the partition height with the lane buffer strip below it and the
# correlation row and a 40 um logic strip above it.
set partition_channel 12.0
# a pin channel must hold one VDD and VSS pair of the 5.4 um M5 straps
# between the 1 um halos, or pdngen leaves its M2 rails unconnected
set pin_channel 8.0
set margin 2.0
set logic_strip 40.0
# the lane ports' input buffers stand in a strip below the partition row,
# straight under the partitions' lane pins
set lane_strip 6.0
set row_width [expr {4 * $partition_width + 3 * $partition_channel}]
set side_width [expr {3 * ($sram_width + $pin_channel) + $margin}]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set needed [expr {max($row_width + 2 * $side_width + 2 * $margin,
  2 * ($lane_strip + $partition_height + $correlation_height + $logic_strip + 2 * $margin))}]
set site_width 0.054
set row_height 0.27
if {[info exists ::env(GF_DIE_WIDTH)]} {
  # the outline frozen with the RTL; the macros must fit it
  set width $::env(GF_DIE_WIDTH)
  if {$needed > $width} {
    error [format "floorplan: the macros need a die %.3f um wide, more than GF_DIE_WIDTH %.3f" $needed $width]
  }
} else {
  set width [expr {max($needed, sqrt(2 * $area / ($::env(CORE_UTILIZATION) / 100.0)))}]
  set width [expr {ceil($width / 4 / $site_width) * 4 * $site_width}]
}
set height [expr {ceil($width / 2 / $row_height) * $row_height}]
set core_margin [list [expr {20 * $site_width}] [expr {4 * $row_height}]]
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $width $height] \
  -core_area [list [lindex $core_margin 0] [lindex $core_margin 1] \
    [expr {$width - [lindex $core_margin 0]}] [expr {$height - [lindex $core_margin 1]}]]
source $::env(MAKE_TRACKS)
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]

# partitions along the south edge above the lane strip, west to east, with
# 12 um channels
set row_left [expr {($width - $row_width) / 2}]
foreach inst $partitions index {0 1 2 3} {
  set x [expr {$row_left + $index * ($partition_width + $partition_channel)}]
  place_macro -macro_name [$inst getName] -location [list $x [expr {$core_bottom + $lane_strip}]] -orientation R0
}

# accumulator macros stand beside u_chan0 (even words) and u_chan3 (odd
# words), top edge level with the partitions, pins toward the partitions
set stack_top [expr {$core_bottom + $lane_strip + $partition_height}]
set even {}
set odd {}
foreach inst $accumulators {
  if {[string match *even* [$inst getName]]} {lappend even $inst} else {lappend odd $inst}
}
foreach inst $even index {0 1 2} {
  set x [expr {$row_left - ($index + 1) * ($sram_width + $pin_channel)}]
  place_macro -macro_name [$inst getName] -location [list $x [expr {$stack_top - $accumulator_height}]] -orientation MY
}
set row_right [expr {$row_left + $row_width}]
foreach inst $odd index {0 1 2} {
  set x [expr {$row_right + $pin_channel + $index * ($sram_width + $pin_channel)}]
  place_macro -macro_name [$inst getName] -location [list $x [expr {$stack_top - $accumulator_height}]] -orientation R0
}

# correlation macros in one row along the north edge, back to back in pairs
# (R0 then MY), so that each channel between pairs serves two pin edges
set count [llength $correlation]
set correlation_channel 10.0
set correlation_width [expr {$count * $sram_width + ($count / 2 + 1) * $correlation_channel}]
set x [expr {($width - $correlation_width) / 2 + $correlation_channel}]
set y [expr {$core_top - $correlation_height}]
set index 0
foreach inst $correlation {
  set orientation [expr {$index % 2 ? "MY" : "R0"}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  set x [expr {$x + $sram_width + ($index % 2 ? $correlation_channel : 0)}]
  incr index
}

foreach inst [concat $partitions $correlation $accumulators] {
  $inst setPlacementStatus FIRM
}

# pin channels
# Soft blockages keep global placement out of the SRAMs' 8 um pin channels
# and of the partition channels, and leave them to the buffers that repair
# and hold fixing add at the SRAM pins.
proc soft_blockage {x0 y0 x1 y1} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setSoft
}
foreach inst [concat $correlation $accumulators] {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    soft_blockage [um [$box xMax]] [um [$box yMin]] [expr {[um [$box xMax]] + $pin_channel}] [um [$box yMax]]
  } else {
    soft_blockage [expr {[um [$box xMin]] - $pin_channel}] [um [$box yMin]] [um [$box xMin]] [um [$box yMax]]
  }
}
foreach left [lrange $partitions 0 2] right [lrange $partitions 1 3] {
  soft_blockage [um [[$left getBBox] xMax]] $core_bottom [um [[$right getBBox] xMin]] $stack_top
}

# M7 keeps a third of its tracks free for the chip's routes over the block:
# obstructions of 32 tracks in every 96, clear of the supply straps
set m7 [[ord::get_db_tech] findLayer M7]
set pitch [um [$m7 getPitch]]
set reserved [expr {32 * $pitch}]
set period [expr {96 * $pitch}]
for {set x [expr {$period - $reserved}]} {$x + $reserved <= $width} {set x [expr {$x + $period}]} {
  odb::dbObstruction_create $block $m7 [expr {round($x * $dbu)}] 0 \
    [expr {round(($x + $reserved) * $dbu)}] [expr {round($height * $dbu)}]
}

# lane pins south, each straight below the partition pin that it feeds
set lane_pins {}
foreach inst $partitions panel {0 1 2 3} {
  foreach local {0 1} {
    set lane [expr {2 * $panel + $local}]
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if {![string match lane${local}_* $name]} continue
      set x [um [[$iterm getBBox] xCenter]]
      set port [string map [list lane${local}_ lane${lane}_] $name]
      lappend lane_pins [list $x $port]
    }
  }
}
foreach entry [lsort -real -index 0 $lane_pins] {
  lassign $entry x port
  place_pin_row [list $port] south [expr {$x - 0.05}] [expr {$x + 0.05}] M5
}

# decoder pins north, east of the correlation row, beside the output stage
set row_end [expr {($width + $correlation_width) / 2}]
place_pin_row [ports_in_order {dec_valid dec_first dec_last dec_ready dec_data*}] north \
  [expr {$row_end + 2}] [expr {$width - 2}] M5

# AXI4-Lite, clocks, resets and test west, beside the registers in the
# north-west corner. core_clk and scan_clk stand side by side level with the
# partitions' north edge, where their trunks run east along the band above
# the partition row (doc/plan.rst, Clock trees); at 88.5 um the trunk first
# ran 87 um north, and with the pin at that level the tree step put every
# sink about 28.5 ps earlier (run record Clock gate clones)
set west [ports_in_order {rst_n cfg_rst_n cfg_clk_o axi_* scan_en scan_mode scan_in* scan_out*}]
set west_from [expr {$height / 3}]
set west_to [expr {$height - 2}]
set west_step [expr {($west_to - $west_from) / double([llength $west] + 2)}]
set clock_index [expr {max(0, round(($stack_top - $west_from) / $west_step - 0.5))}]
set west [linsert $west $clock_index core_clk scan_clk]
place_pin_row $west west $west_from $west_to M4

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "floorplan: no side for ports $unplaced"
}
