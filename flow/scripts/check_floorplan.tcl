# ----------------------------------------------------------------------------
# check_floorplan.tcl  Floorplan and scan rules on the placed design
# ----------------------------------------------------------------------------

# openroad -no_init -exit flow/scripts/check_floorplan.tcl, with
#   FLOORPLAN_CHECK_DB        placed database (.odb)
#   FLOORPLAN_CHECK_SYNTH     synthesized database (.odb), for the starting area
#   FLOORPLAN_CHECK_SETTINGS  flow settings as written by the flow's 'make vars' (vars.tcl)
# Every rule prints PASS or FAIL. Any FAIL, or a rule that cannot run, exits 1.

set failures 0

proc rule { name pass detail } {
  global failures
  if { $pass } {
    puts [format "PASS  %-18s %s" $name $detail]
  } else {
    puts [format "FAIL  %-18s %s" $name $detail]
    incr failures
  }
}

proc finish { } {
  global failures
  if { $failures > 0 } {
    puts "check_floorplan: $failures rule(s) failed"
    exit 1
  }
  puts "check_floorplan: all rules pass"
  exit 0
}

# ---------------------------------------------------------------- rules of the floorplan
set aspect_target       1.4
set aspect_tolerance    0.005
set utilization_target  52.0
set utilization_margin  1.0
set halo                2.0
set edge_space         14.0
set track_tolerance     0.048
set channel             8.0
set tap_distance       25.0
set scan_chains        16

# ---------------------------------------------------------------- inputs
foreach variable {FLOORPLAN_CHECK_DB FLOORPLAN_CHECK_SYNTH FLOORPLAN_CHECK_SETTINGS} {
  if { ![info exists ::env($variable)] || ![file readable $::env($variable)] } {
    rule inputs 0 "$variable is not set or not readable"
    finish
  }
}

set settings [dict create]
set handle [open $::env(FLOORPLAN_CHECK_SETTINGS)]
foreach line [split [read $handle] "\n"] {
  if { [regexp {^set env\((\w+)\) "(.*)"$} $line -> name value] } {
    dict set settings $name $value
  } elseif { [string trim $line] ne "" && ![string match "#*" $line] } {
    rule inputs 0 "unparsed settings line: $line"
    finish
  }
}
close $handle

read_db $::env(FLOORPLAN_CHECK_DB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $::env(FLOORPLAN_CHECK_SYNTH)
set synth_block [[$synth_db getChip] getBlock]

proc um { value } {
  global dbu
  return [expr { double($value) / $dbu }]
}

set core    [$block getCoreArea]
set die     [$block getDieArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]
set core_width  [expr { $core_ux - $core_lx }]
set core_height [expr { $core_uy - $core_ly }]
set die_lx [um [$die xMin]]
set die_ly [um [$die yMin]]
set die_ux [um [$die xMax]]
set die_uy [um [$die yMax]]

# ---------------------------------------------------------------- outline
set aspect [expr { $core_width / $core_height }]
rule core_aspect [expr { abs($aspect - $aspect_target) <= $aspect_tolerance * $aspect_target }] \
  [format "core %.3f x %.3f um, aspect %.4f, target %.1f +/- %.1f%%" \
    $core_width $core_height $aspect $aspect_target [expr { 100 * $aspect_tolerance }]]

set synth_area 0.0
foreach inst [$synth_block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    set synth_area [expr { $synth_area + [um [$master getWidth]] * [um [$master getHeight]] }]
  }
}

set macros {}
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
  if { [$master isBlock] } {
    lappend macros $inst
    set macro_area [expr { $macro_area + $area }]
  } elseif { ![$master isFiller] && [$master getType] ne "CORE_WELLTAP" } {
    set cell_area [expr { $cell_area + $area }]
  }
}

set core_area [expr { $core_width * $core_height }]
set start_utilization [expr { 100.0 * ($synth_area + $macro_area) / $core_area }]
set placed_utilization [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]
rule start_utilization [expr { $synth_area > 0 && abs($start_utilization - $utilization_target) <= $utilization_margin }] \
  [format "(%.1f synthesized + %.1f macro um2) / %.1f um2 = %.2f%%, target %.0f +/- %.1f%% (placed now %.2f%%)" \
    $synth_area $macro_area $core_area $start_utilization $utilization_target $utilization_margin $placed_utilization]

# ---------------------------------------------------------------- macro groups
# Same queries as the floorplan scripts: master and instance path
proc macro_group { master_name pattern } {
  global macros
  set group {}
  foreach inst $macros {
    if { [[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]] } {
      lappend group $inst
    }
  }
  return $group
}

set ring    [macro_group fakeram_256x128 {*u_staging_ring*}]
set reorder [macro_group fakeram_256x128 {*u_reorder_buffer*}]
set rings   [macro_group fakeram_256x64  {*u_descriptor_rings*}]
set token   [macro_group fakeram_32x46   {*u_token_store*}]
set counts  "[llength $ring] ring, [llength $reorder] reorder, [llength $rings] descriptor, [llength $token] token of [llength $macros]"
rule macro_groups [expr { [llength $ring] == 8 && [llength $reorder] == 2 && [llength $rings] == 2
                          && [llength $token] == 1 && [llength $macros] == 13 }] $counts

# ---------------------------------------------------------------- macro legality and keep-outs
set grid [$tech getManufacturingGrid]
set problems {}
foreach inst $macros {
  set box  [$inst getBBox]
  set name [$inst getName]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    lappend problems "$name not fixed ([$inst getPlacementStatus])"
  }
  if { [$box xMin] % $grid || [$box yMin] % $grid } {
    lappend problems "$name off the manufacturing grid"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
       || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend problems "$name outside the core"
  }
  set edges [list \
    west  [expr { [um [$box xMin]] - $core_lx }] \
    south [expr { [um [$box yMin]] - $core_ly }] \
    east  [expr { $core_ux - [um [$box xMax]] }] \
    north [expr { $core_uy - [um [$box yMax]] }]]
  foreach {edge distance} $edges {
    if { $distance > $track_tolerance && $distance < $edge_space - 0.001 } {
      lappend problems [format "%s %.3f um from the %s edge" $name $distance $edge]
    }
  }
}
foreach a $macros {
  foreach b $macros {
    set box_a [$a getBBox]
    set box_b [$b getBBox]
    if { $a ne $b && [$box_a xMin] < [$box_b xMax] && [$box_b xMin] < [$box_a xMax]
         && [$box_a yMin] < [$box_b yMax] && [$box_b yMin] < [$box_a yMax] } {
      lappend problems "[$a getName] overlaps [$b getName]"
    }
  }
}
rule macro_edges [expr { [llength $problems] == 0 }] \
  [expr { [llength $problems] ? [join [lrange $problems 0 4] "; "] : "13 macros fixed, on grid, flush or >= $edge_space um from each core edge" }]

# No row and no standard cell inside a macro's halo
set problems {}
set halo_dbu [expr { round($halo * $dbu) }]
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend keepouts [list [$inst getName] [expr { [$box xMin] - $halo_dbu }] [expr { [$box yMin] - $halo_dbu }] \
    [expr { [$box xMax] + $halo_dbu }] [expr { [$box yMax] + $halo_dbu }]]
}
proc inside_keepout { lx ly ux uy } {
  global keepouts
  foreach keepout $keepouts {
    lassign $keepout name klx kly kux kuy
    if { $lx < $kux && $klx < $ux && $ly < $kuy && $kly < $uy } {
      return $name
    }
  }
  return ""
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set hit [inside_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if { $hit ne "" } {
    lappend problems "row [$row getName] in the halo of $hit"
  }
}

# Cells are judged once they are legalized. After global placement alone they
# still overlap the halos, and only the rows are judged.
set row_sites [dict create]
foreach row [$block getRows] {
  dict set row_sites [[$row getBBox] yMin] [list [[$row getBBox] xMin] [[$row getSite] getWidth]]
}
set cells {}
set unplaced 0
set off_site 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    continue
  }
  if { ![$inst isPlaced] } {
    incr unplaced
    continue
  }
  set box [$inst getBBox]
  if { ![dict exists $row_sites [$box yMin]] } {
    incr off_site
  } else {
    lassign [dict get $row_sites [$box yMin]] row_x site_width
    if { ([$box xMin] - $row_x) % $site_width } {
      incr off_site
    }
  }
  lappend cells $inst
}
if { $unplaced } {
  lappend problems "$unplaced cells unplaced"
}
if { $off_site == 0 } {
  foreach inst $cells {
    set box [$inst getBBox]
    set hit [inside_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if { $hit ne "" } {
      lappend problems "[$inst getName] in the halo of $hit"
    }
  }
  set judged "no row or cell within $halo um of a macro"
} else {
  set judged "no row within $halo um of a macro; cells not legalized yet ($off_site off the row sites), not judged"
}
rule macro_halo [expr { [llength $problems] == 0 }] \
  [expr { [llength $problems] ? "[llength $problems]: [join [lrange $problems 0 4] {; }]" : $judged }]

# ---------------------------------------------------------------- macro orientation
# fakeram pins sit on the west edge in R0 and MX, on the east edge in MY and R180
proc pins_east { inst } {
  return [expr { [$inst getOrient] in {MY R180} }]
}
proc pins_west { inst } {
  return [expr { [$inst getOrient] in {R0 MX} }]
}

# Facing pairs: pins east, the channel, then pins west, on one baseline
proc facing_pairs { group } {
  global channel track_tolerance
  set pairs 0
  foreach a $group {
    foreach b $group {
      set box_a [$a getBBox]
      set box_b [$b getBBox]
      if { [pins_east $a] && [pins_west $b] && [$box_a yMin] == [$box_b yMin]
           && abs([um [$box_b xMin]] - [um [$box_a xMax]] - $channel) <= $track_tolerance } {
        incr pairs
      }
    }
  }
  return $pairs
}

proc flush { group edge } {
  global track_tolerance core_ly core_uy
  foreach inst $group {
    set box [$inst getBBox]
    if { $edge eq "south" && [um [$box yMin]] - $core_ly > $track_tolerance } {
      return 0
    }
    if { $edge eq "north" && $core_uy - [um [$box yMax]] > $track_tolerance } {
      return 0
    }
  }
  return 1
}

set problems {}
if { [facing_pairs $ring] != 4 || ![flush $ring south] } {
  lappend problems "staging ring: [facing_pairs $ring] of 4 facing pairs, south flush [flush $ring south]"
}
if { [facing_pairs $reorder] != 1 || ![flush $reorder north] } {
  lappend problems "reorder: [facing_pairs $reorder] of 1 facing pair, north flush [flush $reorder north]"
}
if { [facing_pairs $rings] != 1 || ![flush $rings north] } {
  lappend problems "descriptor rings: [facing_pairs $rings] of 1 facing pair, north flush [flush $rings north]"
}
foreach inst $token {
  if { ![pins_west $inst] || ![flush $token north] } {
    lappend problems "token SRAM: [$inst getOrient], pins not west or not flush north"
  }
}

# The reorder pair stands above the central gap of the ring row.
foreach inst $reorder {
  set box [$inst getBBox]
  foreach bank $ring {
    set bank_box [$bank getBBox]
    if { [$box xMin] < [$bank_box xMax] && [$bank_box xMin] < [$box xMax] } {
      lappend problems "[$inst getName] is above [$bank getName], not the central gap"
    }
  }
}
rule macro_orientation [expr { [llength $problems] == 0 }] \
  [expr { [llength $problems] ? [join [lrange $problems 0 4] "; "] : "6 facing pairs across $channel um channels, token pins west, reorder over the gap" }]

# ---------------------------------------------------------------- taps in every row segment
set tap_limit [expr { round($tap_distance * $dbu) }]
set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "CORE_WELLTAP" } {
    set box [$inst getBBox]
    dict lappend taps_by_row [$box yMin] [expr { ([$box xMin] + [$box xMax]) / 2 }]
  }
}
set problems {}
set channel_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_taps {}
  if { [dict exists $taps_by_row [$box yMin]] } {
    foreach x [dict get $taps_by_row [$box yMin]] {
      if { $x > [$box xMin] && $x < [$box xMax] } {
        lappend row_taps $x
      }
    }
  }
  if { [$box xMax] - [$box xMin] < $edge_space * $dbu } {
    incr channel_rows
  }
  # A site centre is uncovered when it lies more than the tap distance from
  # both neighbouring taps (or from the one tap and the segment end).
  set site_width [[$row getSite] getWidth]
  set first [expr { [$box xMin] + $site_width / 2 }]
  set last  [expr { [$box xMax] - $site_width / 2 }]
  set bounds [concat [expr { $first - $tap_limit - 1 }] [lsort -integer $row_taps] [expr { $last + $tap_limit + 1 }]]
  foreach left [lrange $bounds 0 end-1] right [lrange $bounds 1 end] {
    set low  [expr { max($first, $left + $tap_limit + 1) }]
    set high [expr { min($last, $right - $tap_limit - 1) }]
    set centre [expr { $first + (($low - $first + $site_width - 1) / $site_width) * $site_width }]
    if { $centre <= $high } {
      lappend problems [format "%s at x %.3f has no tap within %.0f um" [$row getName] [um $centre] $tap_distance]
      break
    }
  }
}
rule taps [expr { [llength $problems] == 0 }] \
  [expr { [llength $problems] ? "[llength $problems] row segments: [join [lrange $problems 0 4] {; }]" : "[llength [$block getRows]] row segments ($channel_rows shorter than $edge_space um) each with a tap within $tap_distance um" }]

# ---------------------------------------------------------------- pin sides and layers
proc pin_side { bterm } {
  global die_lx die_ly die_ux die_uy
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr { ([um [$box xMin]] + [um [$box xMax]]) / 2 }]
      set y [expr { ([um [$box yMin]] + [um [$box yMax]]) / 2 }]
      set layer [[$box getTechLayer] getName]
      foreach {side distance} [list west [expr { $x - $die_lx }] east [expr { $die_ux - $x }] \
                                    south [expr { $y - $die_ly }] north [expr { $die_uy - $y }]] {
        if { $distance < 0.5 } {
          return [list $side $x $y $layer]
        }
      }
      return [list inside $x $y $layer]
    }
  }
  return [list unplaced 0 0 none]
}

set die_cx [expr { ($die_lx + $die_ux) / 2 }]
set die_cy [expr { ($die_ly + $die_uy) / 2 }]

set reorder_lx $die_ux
set reorder_ux $die_lx
foreach inst $reorder {
  set reorder_lx [expr { min($reorder_lx, [um [[$inst getBBox] xMin]]) }]
  set reorder_ux [expr { max($reorder_ux, [um [[$inst getBBox] xMax]]) }]
}

# Side, along-edge window and layer for each group, first match wins
set pin_groups [list \
  clk                south [expr { $die_cx - 1.0 }] [expr { $die_cx + 1.0 }] M5 \
  axi_*              north [expr { $reorder_lx - 5.0 }] [expr { $reorder_ux + 5.0 }] M5 \
  cipher_out_*       east  $die_cy $die_uy M4 \
  cipher_in_*        east  $die_ly $die_cy M4 \
  encoder_*          south [expr { $die_cx - 25.0 }] [expr { $die_cx + 25.0 }] M5 \
  rst_n              south [expr { $die_cx - 25.0 }] [expr { $die_cx + 25.0 }] M5 \
  grant_*            west  $die_ly $die_uy M4 \
  descriptor_*       west  $die_ly $die_uy M4 \
  apb_*              west  $die_ly $die_uy M4 \
  scan_*             west  $die_ly $die_uy M4 \
  test_mode          west  $die_ly $die_uy M4 \
  presetn            west  $die_ly $die_uy M4 \
  pclk               west  $die_ly $die_uy M4]

set problems {}
set checked 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set group_found 0
  foreach {pattern side low high layer} $pin_groups {
    if { ![string match $pattern $name] } {
      continue
    }
    set group_found 1
    lassign [pin_side $bterm] actual x y actual_layer
    set along [expr { $side in {north south} ? $x : $y }]
    if { $actual ne $side || $along < $low || $along > $high || $actual_layer ne $layer } {
      lappend problems [format "%s on %s %s at %.2f, wanted %s %s %.1f-%.1f" \
        $name $actual $actual_layer $along $side $layer $low $high]
    }
    incr checked
    break
  }
  if { !$group_found } {
    lappend problems "$name belongs to no pin group"
  }
}
rule pin_sides [expr { [llength $problems] == 0 }] \
  [expr { [llength $problems] ? "[llength $problems] pins: [join [lrange $problems 0 4] {; }]" : "$checked pins on their edges and layers" }]

# ---------------------------------------------------------------- scan flops
# Every flip-flop is a scan flop but the two stages of each reset synchronizer.
set scan_flops {}
set sync_flops 0
set problems {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![regexp {^(DFF|SDF|ASYNC_DFF)} $master] } {
    continue
  }
  if { [string match {SDFH*} $master] } {
    lappend scan_flops $inst
  } elseif { [string match {*reset_sync*} [$inst getName]] } {
    incr sync_flops
  } else {
    lappend problems "[$inst getName] ($master)"
  }
}
rule scan_flops [expr { [llength $problems] == 0 && [llength $scan_flops] > 0 && $sync_flops == 4 }] \
  [expr { [llength $problems] ? "[llength $problems] flops without scan: [join [lrange $problems 0 4] {; }]" : "[llength $scan_flops] scan flops, $sync_flops reset synchronizer flops outside the chains" }]

# ---------------------------------------------------------------- scan chains
# Each chain runs from scan_in[k] through SI and QN pins to scan_out[k].
# Repair can put a buffer tree on a QN net that also feeds logic, so every
# buffer and inverter below the net is searched for the next SI pin. The
# last flop reaches its port through the test_mode gate.
proc next_hop { net } {
  set nets [list $net]
  set found {}
  while { [llength $nets] } {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      if { ![$iterm isInputSignal] } {
        continue
      }
      if { [string match {SDFH*} [$master getName]] && [$iterm getMTerm] eq [$master findMTerm SI] } {
        lappend found [list flop $inst [[$inst findITerm QN] getNet]]
      } elseif { [regexp {^(BUF|INV|HB)} [$master getName]] } {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif { [string match {scan_out_gate_*} [$inst getName]] && [[$iterm getMTerm] getName] eq "A" } {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "OUTPUT" && [string match {scan_out*} [$bterm getName]] } {
        lappend found [list port [$bterm getName] NULL]
      }
    }
  }
  if { [llength $found] == 1 } {
    return [lindex $found 0]
  }
  return [list end "[llength $found] next stages" NULL]
}

set problems {}
set lengths {}
set chained 0
for { set k 0 } { $k < $scan_chains } { incr k } {
  set bterm [$block findBTerm "scan_in\[$k\]"]
  if { $bterm eq "NULL" || [$bterm getNet] eq "NULL" } {
    lappend problems "scan_in\[$k\] missing or unconnected"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set ending ""
  while { $net ne "NULL" && $length <= [llength $scan_flops] } {
    lassign [next_hop $net] kind object net
    if { $kind eq "flop" } {
      incr length
    } elseif { $kind ne "buffer" } {
      set ending $object
      break
    }
  }
  if { $ending ne "scan_out\[$k\]" } {
    lappend problems "chain $k ends at '$ending' after $length flops"
  }
  lappend lengths $length
  incr chained $length
}
set longest  [expr { [llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0 }]
set shortest [expr { [llength $lengths] ? [tcl::mathfunc::min {*}$lengths] : 0 }]
if { $chained != [llength $scan_flops] } {
  lappend problems "$chained of [llength $scan_flops] scan flops in chains"
}
if { $longest - $shortest > 1 } {
  lappend problems "chain lengths $shortest to $longest"
}
rule scan_chains [expr { [llength $problems] == 0 }] \
  [expr { [llength $problems] ? [join [lrange $problems 0 4] "; "] : "$scan_chains chains of $shortest to $longest flops" }]

# ---------------------------------------------------------------- routing layers
set problems {}
foreach {name wanted} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7 IO_PLACER_H M4 IO_PLACER_V M5} {
  if { ![dict exists $settings $name] } {
    lappend problems "$name not set"
  } elseif { [dict get $settings $name] ne $wanted } {
    lappend problems "$name [dict get $settings $name], wanted $wanted"
  }
}
if { [dict exists $settings MIN_CLK_ROUTING_LAYER] } {
  set clock_layer [$tech findLayer [dict get $settings MIN_CLK_ROUTING_LAYER]]
  if { $clock_layer eq "NULL" || [$clock_layer getRoutingLevel] < 2 || [$clock_layer getRoutingLevel] > 7 } {
    lappend problems "MIN_CLK_ROUTING_LAYER [dict get $settings MIN_CLK_ROUTING_LAYER] outside M2-M7"
  }
}

# No signal special wire above M7, and supply straps on M8 and M9. Routed
# signal wires are left to the router's layer limits.
foreach net [$block getNets] {
  set supply [expr { [$net getSigType] in {POWER GROUND} }]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { $supply || [$box isVia] } {
        continue
      }
      set layer [$box getTechLayer]
      if { [$layer getRoutingLevel] > 7 } {
        lappend problems "[$net getName] has a special wire on [$layer getName]"
      }
    }
  }
}
foreach net {VDD VSS} {
  set strap_layers {}
  if { [$block findNet $net] ne "NULL" } {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if { ![$box isVia] } {
          lappend strap_layers [[$box getTechLayer] getName]
        }
      }
    }
  }
  foreach layer {M8 M9} {
    if { $layer ni $strap_layers } {
      lappend problems "$net has no strap on $layer"
    }
  }
}
rule routing_layers [expr { [llength $problems] == 0 }] \
  [expr { [llength $problems] ? [join [lrange $problems 0 4] "; "] : "signals M2-M7, pins M4/M5, VDD and VSS straps on M8 and M9" }]

# ---------------------------------------------------------------- flow hooks
# The outline script may be sourced by another PRE_FLOORPLAN_TCL script that
# names it in a setting of its own.
set problems {}
set outline_setting ""
dict for {name value} $settings {
  if { [string match "*/floorplan/floorplan.tcl" $value] } {
    set outline_setting $name
  }
}
if { $outline_setting eq "" || ![dict exists $settings PRE_FLOORPLAN_TCL] } {
  lappend problems "no PRE_FLOORPLAN_TCL reaching floorplan/floorplan.tcl"
}
foreach {name script} {
  MACRO_PLACEMENT_TCL  floorplan/macros.tcl
  TAPCELL_TCL          floorplan/tapcell.tcl
  PDN_TCL              floorplan/pdn.tcl
  PRE_IO_PLACEMENT_TCL floorplan/pins.tcl
} {
  if { ![dict exists $settings $name] || ![string match "*/$script" [dict get $settings $name]] } {
    lappend problems "$name is not $script"
  }
}
foreach name {CORE_UTILIZATION FLOORPLAN_DEF FOOTPRINT FOOTPRINT_TCL} {
  if { [dict exists $settings $name] && [dict get $settings $name] ne "" } {
    lappend problems "$name is set"
  }
}
rule flow_hooks [expr { [llength $problems] == 0 }] \
  [expr { [llength $problems] ? [join $problems "; "] : "outline ($outline_setting), macros, taps, power grid and pins come from the floorplan scripts" }]

finish
