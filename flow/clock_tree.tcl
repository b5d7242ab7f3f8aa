# Clock distribution along the channels between the macros

proc rdc_is_clock_buffer {inst} {
  regexp {^sky130_fd_sc_hd__clkbuf_[0-9]+$} [[$inst getMaster] getName]
}

proc rdc_pin_capacitance {iterm} {
  global rdc_pin_caps
  set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
  if {![info exists rdc_pin_caps($key)]} {
    set pins [get_lib_pins -quiet */$key]
    if {![llength $pins]} { utl::error FLW 969 "No Liberty pin for $key, so its load is unknown." }
    set rdc_pin_caps($key) [get_property [lindex $pins 0] capacitance]
  }
  return $rdc_pin_caps($key)
}

proc rdc_master_capacitance {master_name pin} {
  get_property [lindex [get_lib_pins */$master_name/$pin] 0] capacitance
}

# Free strips of the core along one axis: the intervals that no macro with
# its halo covers, from MIN_UM wide
proc rdc_channels {block axis min_um} {
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {round($rdc::halo * $dbu)}]
  set core [$block getCoreArea]
  if {$axis eq "x"} {
    set low [$core xMin]
    set high [$core xMax]
  } else {
    set low [$core yMin]
    set high [$core yMax]
  }
  set covered {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$axis eq "x"} {
      lappend covered [list [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}]]
    } else {
      lappend covered [list [expr {[$box yMin] - $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  set free {}
  set at $low
  foreach span [lsort -integer -index 0 $covered] {
    lassign $span start end
    if {$start - $at >= $min_um * $dbu} { lappend free [list $at $start] }
    set at [expr {max($at, $end)}]
  }
  if {$high - $at >= $min_um * $dbu} { lappend free [list $at $high] }
  return $free
}

# A point outside every macro and its halo, moved to the nearest edge, and
# kept 20 um inside the core's east edge and 3 um inside its north edge so
# that a clock buffer placed there lies in the core
proc rdc_free_point {block x y} {
  set halo [expr {round(($rdc::halo + 2.0) * [$block getDbUnitsPerMicron])}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
      [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
    lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
  }
  set core [$block getCoreArea]
  list [expr {min(max($x, [$core xMin]), [$core xMax] - 20000)}] [expr {min(max($y, [$core yMin]), [$core yMax] - 3000)}]
}

# The point of the channel lines nearest to X Y: on the line of the strip
# that holds it, or else on the nearest line
proc rdc_project {x y verticals horizontals} {
  foreach span $horizontals {
    lassign $span low high
    if {$y >= $low && $y <= $high} { return [list $x [expr {($low + $high) / 2}]] }
  }
  foreach span $verticals {
    lassign $span low high
    if {$x >= $low && $x <= $high} { return [list [expr {($low + $high) / 2}] $y] }
  }
  set best {}
  set best_distance inf
  foreach span $horizontals {
    set line [expr {([lindex $span 0] + [lindex $span 1]) / 2}]
    if {abs($y - $line) < $best_distance} { set best_distance [expr {abs($y - $line)}]; set best [list $x $line] }
  }
  foreach span $verticals {
    set line [expr {([lindex $span 0] + [lindex $span 1]) / 2}]
    if {abs($x - $line) < $best_distance} { set best_distance [expr {abs($x - $line)}]; set best [list $line $y] }
  }
  return $best
}

# The tree builder's tree of one clock port, ahead of the clock gates:
# buffers that drive other buffers (upper), buffers that drive only sinks
# (leaves), and sinks hung directly on the upper nets
proc rdc_clock_levels {block port} {
  set upper {}
  set leaves {}
  set stray {}
  set pending [list [[$block findBTerm $port] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set buffers {}
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {[rdc_is_clock_buffer [$iterm getInst]]} { lappend buffers [$iterm getInst] } else { lappend sinks $iterm }
    }
    lappend stray {*}$sinks
    foreach buffer $buffers {
      set out [[$buffer findITerm X] getNet]
      if {$out eq "NULL"} continue
      set drives_buffer 0
      foreach iterm [$out getITerms] {
        if {![$iterm isOutputSignal] && [rdc_is_clock_buffer [$iterm getInst]]} { set drives_buffer 1 }
      }
      if {$drives_buffer} {
        lappend upper $buffer
        lappend pending $out
      } else {
        lappend leaves $buffer
      }
    }
  }
  list $upper $leaves $stray
}

# Each leaf buffer takes the smallest cell of SIZES whose output transition
# stays within LIMIT ns on the session's parasitics.
proc rdc_size_clock_leaves {leaves sizes limit} {
  set db [ord::get_db]
  set counts {}
  foreach inst $leaves {
    set chosen [[$inst getMaster] getName]
    foreach size $sizes {
      $inst swapMaster [$db findMaster $size]
      set slew [get_property [get_pins [[$inst findITerm X] getName]] slew_max]
      if {$slew <= $limit} { set chosen $size; break }
    }
    $inst swapMaster [$db findMaster $chosen]
    dict incr counts $chosen
  }
  return $counts
}

proc rdc_new_clock_buffer {block master name x y} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc rdc_new_clock_net {block name} {
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

# Corner points of the shortest path along the channel lines from P to Q,
# both of them on a line. Every line spans the core, so one or two turns do.
proc rdc_channel_path {p q v_lines h_lines} {
  lassign $p px py
  lassign $q qx qy
  if {$px == $qx && $py == $qy} { return [list $p] }
  set p_h [expr {$py in $h_lines}]
  set p_v [expr {$px in $v_lines}]
  set q_h [expr {$qy in $h_lines}]
  set q_v [expr {$qx in $v_lines}]
  if {($p_h && $q_h && $py == $qy) || ($p_v && $q_v && $px == $qx)} { return [list $p $q] }
  if {$p_h && $q_v} { return [list $p [list $qx $py] $q] }
  if {$p_v && $q_h} { return [list $p [list $px $qy] $q] }
  if {$p_h && $q_h} {
    set best [lindex [lsort -integer -index 1 [lmap x $v_lines { list $x [expr {abs($px - $x) + abs($x - $qx)}] }]] 0 0]
    return [list $p [list $best $py] [list $best $qy] $q]
  }
  set best [lindex [lsort -integer -index 1 [lmap y $h_lines { list $y [expr {abs($py - $y) + abs($y - $qy)}] }]] 0 0]
  return [list $p [list $px $best] [list $qx $best] $q]
}

proc rdc_path_length {path} {
  set length 0
  for {set i 1} {$i < [llength $path]} {incr i} {
    lassign [lindex $path [expr {$i - 1}]] x0 y0
    lassign [lindex $path $i] x1 y1
    incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $length
}

proc rdc_point_along {path distance} {
  set distance [expr {round($distance)}]
  for {set i 1} {$i < [llength $path]} {incr i} {
    lassign [lindex $path [expr {$i - 1}]] x0 y0
    lassign [lindex $path $i] x1 y1
    set step [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $step} {
      if {$x1 != $x0} { return [list [expr {$x0 + ($x1 > $x0 ? $distance : -$distance)}] $y0] }
      return [list $x0 [expr {$y0 + ($y1 > $y0 ? $distance : -$distance)}]]
    }
    set distance [expr {$distance - $step}]
  }
  return [lindex $path end]
}

# A clock buffer at X Y with a new clock net on its output
proc rdc_clock_node {role x y} {
  upvar #0 rdc_tree tree
  dict incr tree count
  set name [dict get $tree prefix]_${role}_[dict get $tree count]
  set inst [odb::dbInst_create [dict get $tree block] [[ord::get_db] findMaster [dict get $tree master]] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create [dict get $tree block] ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  dict incr tree $role
  return $inst
}

proc rdc_drive {driver inst} {
  [$inst findITerm A] connect [[$driver findITerm X] getNet]
}

# Load in pF that a driver at ROOT sees from LOADS on one net, the wire taken
# as 1.2 times the half perimeter for the branches of a Steiner tree
proc rdc_net_load {loads root} {
  upvar #0 rdc_tree tree
  lassign $root x0 y0
  set xs [concat [list $x0] [lmap load $loads { lindex $load 1 }]]
  set ys [concat [list $y0] [lmap load $loads { lindex $load 2 }]]
  set cap 0.0
  foreach load $loads { set cap [expr {$cap + [lindex $load 3]}] }
  expr {$cap + 1.2 * [dict get $tree wire_cap] * ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}
}

# Two groups of loads, cut across X or Y where the halves' spans add up
# least, so that a cut tends to fall between channels. Neither half may hold
# less than 35 % of the loads: on the rebuild's placement a quarter gave 20
# stages and 112 repeaters, 35 % 17 stages and 89 repeaters, and 45 % 17
# stages and 118 repeaters.
proc rdc_split_loads {loads} {
  set count [llength $loads]
  set low [expr {max(1, int($count * 0.35))}]
  set high [expr {max($low, $count - $low)}]
  set best ""
  set best_cost inf
  foreach axis {1 2} {
    set sorted [lsort -integer -index $axis $loads]
    set spans {}
    set x0 inf; set x1 -inf; set y0 inf; set y1 -inf
    foreach load $sorted {
      lassign $load pin x y
      set x0 [expr {min($x0, $x)}]; set x1 [expr {max($x1, $x)}]
      set y0 [expr {min($y0, $y)}]; set y1 [expr {max($y1, $y)}]
      lappend spans [expr {$x1 - $x0 + $y1 - $y0}]
    }
    set x0 inf; set x1 -inf; set y0 inf; set y1 -inf
    set back {}
    foreach load [lreverse $sorted] {
      lassign $load pin x y
      set x0 [expr {min($x0, $x)}]; set x1 [expr {max($x1, $x)}]
      set y0 [expr {min($y0, $y)}]; set y1 [expr {max($y1, $y)}]
      set back [linsert $back 0 [expr {$x1 - $x0 + $y1 - $y0}]]
    }
    for {set cut $low} {$cut <= $high && $cut < $count} {incr cut} {
      set cost [expr {[lindex $spans [expr {$cut - 1}]] + [lindex $back $cut]}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]]
      }
    }
  }
  return $best
}

# Paths along the lines from ROOT to the centre of each group, or nothing
# for a single group whose centre is ROOT itself
proc rdc_group_paths {groups root} {
  upvar #0 rdc_tree tree
  set paths {}
  foreach group $groups {
    set centre [rdc_centre $group $root]
    if {[llength $groups] == 1 && $centre eq $root} { return {} }
    lappend paths [rdc_channel_path $root $centre [dict get $tree v_lines] [dict get $tree h_lines]]
  }
  return $paths
}

# Load on a driver of PATHS with REPEATERS on each: its first segments and
# the inputs at their ends
proc rdc_first_segments {paths repeaters} {
  upvar #0 rdc_tree tree
  set load [expr {[llength $paths] * [dict get $tree input_cap]}]
  foreach path $paths { set load [expr {$load + [dict get $tree wire_cap] * [rdc_path_length $path] / ($repeaters + 1)}] }
  return $load
}

# Head of a group: the point of the channel lines, among those nearest its
# loads and its centroid, that puts the group's farthest load nearest ROOT
# along the lines. The centroid alone can fall on the far one of two
# parallel channels that the group straddles.
proc rdc_centre {loads root} {
  upvar #0 rdc_tree tree
  set verticals [dict get $tree verticals]
  set horizontals [dict get $tree horizontals]
  set v_lines [dict get $tree v_lines]
  set h_lines [dict get $tree h_lines]
  set sx 0
  set sy 0
  set points {}
  foreach load $loads {
    incr sx [lindex $load 1]
    incr sy [lindex $load 2]
    dict set points [rdc_project [lindex $load 1] [lindex $load 2] $verticals $horizontals] 1
  }
  set points [dict keys $points]
  set candidates [list [rdc_project [expr {$sx / [llength $loads]}] [expr {$sy / [llength $loads]}] $verticals $horizontals]]
  set step [expr {max(1, [llength $points] / 24)}]
  for {set i 0} {$i < [llength $points]} {incr i $step} { lappend candidates [lindex $points $i] }
  set best ""
  set best_score inf
  foreach candidate $candidates {
    set reach 0
    foreach point $points {
      set reach [expr {max($reach, [rdc_path_length [rdc_channel_path $candidate $point $v_lines $h_lines]])}]
    }
    set score [expr {[rdc_path_length [rdc_channel_path $root $candidate $v_lines $h_lines]] + $reach}]
    if {$score < $best_score} { set best $candidate; set best_score $score }
  }
  return $best
}

# The subtree of a group of leaf buffers, driven from ROOT on a channel line:
# one driver for the whole group where its load allows, otherwise two to
# four parts, each reached along the lines from ROOT. Returns the driver and
# the stages from it to the leaf buffers.
proc rdc_clock_subtree {loads root} {
  upvar #0 rdc_tree tree
  lassign $root rx ry
  set driver [rdc_clock_node node $rx $ry]
  set budget [dict get $tree budget]
  set input_cap [dict get $tree input_cap]
  set wire_cap [dict get $tree wire_cap]
  if {[llength $loads] <= [dict get $tree fanout] && [rdc_net_load $loads $root] <= $budget} {
    foreach load $loads { [lindex $load 0] connect [[$driver findITerm X] getNet] }
    return [list $driver 1]
  }
  if {[llength $loads] == 1} {
    set halves [list $loads]
  } else {
    set halves [rdc_split_loads $loads]
  }
  set paths [rdc_group_paths $halves $root]
  if {$paths eq ""} {
    # a lone far load that is already at the root's line point
    foreach load $loads { [lindex $load 0] connect [[$driver findITerm X] getNet] }
    return [list $driver 1]
  }

  # Up to four groups on one driver while their wires need no repeater
  while {[llength $halves] < 4 && [rdc_first_segments $paths 0] <= $budget} {
    set largest [lindex [lsort -integer -decreasing -index 1 [lmap group $halves { list $group [llength $group] }]] 0 0]
    if {[llength $largest] < 2} break
    set index [lsearch -exact $halves $largest]
    set trial [lreplace $halves $index $index {*}[rdc_split_loads $largest]]
    set trial_paths [rdc_group_paths $trial $root]
    if {$trial_paths eq "" || [rdc_first_segments $trial_paths 0] > $budget} break
    set halves $trial
    set paths $trial_paths
  }

  # Subtrees first, then the repeaters on each path: every path gets as
  # many as make it end at the same depth as the deepest, so that no pads
  # are needed, and that depth is the least at which each segment and the
  # driver's first segments keep within the budget. Where branch buffers of
  # their own at the split reach a smaller depth, the paths get those.
  set built {}
  foreach group $halves path $paths {
    lassign [rdc_clock_subtree $group [lindex $path end]] child height
    lappend built [list $child $height $path [rdc_path_length $path]]
  }
  set tallest [tcl::mathfunc::max {*}[lmap entry $built { lindex $entry 1 }]]
  set count [llength $built]
  for {set shared $tallest} {$shared < $tallest + 64} {incr shared} {
    set first [expr {$count * $input_cap}]
    set fits 1
    foreach entry $built {
      lassign $entry child height path length
      set segment [expr {$wire_cap * $length / ($shared - $height + 1)}]
      set first [expr {$first + $segment}]
      if {$segment + $input_cap > $budget} { set fits 0 }
    }
    if {$fits && $first <= $budget} break
  }
  for {set own $tallest} {$own < $tallest + 64} {incr own} {
    set fits 1
    foreach entry $built {
      lassign $entry child height path length
      if {$wire_cap * $length / ($own - $height + 1) + $input_cap > $budget} { set fits 0 }
    }
    if {$fits} break
  }
  set branch [expr {$count > 1 && $own + 1 < $shared && $count * $input_cap <= $budget}]
  set depth [expr {$branch ? $own : $shared}]

  foreach entry $built {
    lassign $entry child height path length
    set head $driver
    if {$branch} {
      lassign [rdc_point_along $path [expr {min($length, 5000)}]] x y
      set head [rdc_clock_node branch $x $y]
      rdc_drive $driver $head
    }
    set repeaters [expr {$depth - $height}]
    for {set step 1} {$step <= $repeaters} {incr step} {
      lassign [rdc_point_along $path [expr {double($length) * $step / ($repeaters + 1)}]] x y
      set repeater [rdc_clock_node repeater $x $y]
      rdc_drive $head $repeater
      set head $repeater
    }
    rdc_drive $head $child
  }
  list $driver [expr {1 + $branch + $depth}]
}

# Latest leaf-buffer input under a cell of the distribution
proc rdc_latest_leaf {name children_name latest_name} {
  upvar $children_name children $latest_name latest
  if {[dict exists $latest $name]} { return [dict get $latest $name] }
  set value -inf
  foreach iterm [dict get $children $name] {
    set child [[$iterm getInst] getName]
    if {[dict exists $children $child]} {
      set value [expr {max($value, [rdc_latest_leaf $child children latest])}]
    } else {
      set value [expr {max($value, [rdc_arrival $iterm])}]
    }
  }
  dict set latest $name $value
  return $value
}

# Earliest and latest leaf-buffer input of the distribution
proc rdc_leaf_spread {block prefix} {
  set arrivals {}
  foreach inst [$block getInsts] {
    if {[string match ${prefix}* [$inst getName]]} continue
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL" || ![string match ${prefix}* [[$input getNet] getName]]} continue
    lappend arrivals [rdc_arrival $input]
  }
  list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]
}

# Delay balance
#
# The same number of stages does not give the same delay: a repeater on a
# short path drives little wire and is faster than one on a long one (0.21
# against 0.35 ns at ss), and the leaf buffers of the rebuild's placement
# came 0.70 ns apart. From the leaves up, every branch of a driver is brought
# to the latest leaf-buffer input among its siblings with stages at its head,
# each counted at the delay of the lightest stage in the tree, read at the
# slow corner on the session's parasitics. A second round on fresh estimates
# takes up what the first one's count left.
proc rdc_balance_clock_distribution {block prefix rounds} {
  set added 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set nodes {}
    foreach inst [$block getInsts] {
      if {[string match ${prefix}* [$inst getName]] && ![string match ${prefix}macro_leaf_* [$inst getName]]} { lappend nodes $inst }
    }
    set children {}
    set lightest inf
    foreach inst $nodes {
      dict set children [$inst getName] [lmap iterm [[[$inst findITerm X] getNet] getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
      set lightest [expr {min($lightest, [rdc_arrival [$inst findITerm X]] - [rdc_arrival [$inst findITerm A]])}]
    }
    set latest {}
    set count 0
    foreach inst $nodes {
      set branches [lmap iterm [dict get $children [$inst getName]] { expr {[dict exists $children [[$iterm getInst] getName]] ? $iterm : [continue]} }]
      if {[llength $branches] < 2} continue
      set values [lmap iterm $branches { rdc_latest_leaf [[$iterm getInst] getName] children latest }]
      set target [tcl::mathfunc::max {*}$values]
      foreach iterm $branches value $values {
        set stages [expr {int(round(($target - $value) / $lightest))}]
        if {$stages < 1} continue
        lassign [[$iterm getInst] getLocation] x y
        set head [[$inst findITerm X] getNet]
        for {set stage 0} {$stage < $stages} {incr stage} {
          set filler [rdc_clock_node balance $x $y]
          [$filler findITerm A] connect $head
          set head [[$filler findITerm X] getNet]
        }
        $iterm disconnect
        $iterm connect $head
        incr count $stages
      }
    }
    incr added $count
    rdc_refresh
    if {!$count} break
  }
  return $added
}

# The distribution of one clock port
#
# The tree builder's levels above its leaf buffers come out, and a tree laid
# on the channel lines (the centre lines of the strips between and around the
# macros) takes their place. Every wire runs along those lines, so no
# repeater lands on a macro, and every leaf buffer sits the same number of
# stages below the port before the delay balance.
#
# MASTER is the cell of every driver and repeater, BUDGET the load in pF
# that one of them may drive and FANOUT the most leaf buffers on one driver.
# Leaf buffers take the smallest of LEAF_SIZES that keeps their output within
# LEAF_LIMIT ns. SRAM clock pins get a leaf buffer of their own beside the
# pin, so that the macro is clocked at the same stage as the registers.
proc rdc_build_clock_distribution {block port master leaf_sizes leaf_limit budget fanout} {
  global rdc_tree
  set dbu [$block getDbUnitsPerMicron]
  lassign [rdc_clock_levels $block $port] upper leaves stray
  set prefix clock_[regsub -all {[^A-Za-z0-9_]} $port _]

  # Sinks on the upper nets join the nearest leaf; SRAM clock pins get a
  # leaf buffer of their own.
  set sram_pins {}
  foreach leaf $leaves {
    foreach iterm [[[$leaf findITerm X] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} { lappend sram_pins $iterm }
    }
  }
  set leaf_points [lmap leaf $leaves { concat [list $leaf] [[$leaf findITerm A] getAvgXY] }]
  foreach iterm $stray {
    if {[[[$iterm getInst] getMaster] isBlock]} { lappend sram_pins $iterm; continue }
    lassign [$iterm getAvgXY] found px py
    set best ""
    set best_distance inf
    foreach point $leaf_points {
      lassign $point leaf found x y
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$distance < $best_distance} { set best $leaf; set best_distance $distance }
    }
    $iterm disconnect
    $iterm connect [[$best findITerm X] getNet]
  }
  set count 0
  foreach iterm $sram_pins {
    lassign [$iterm getAvgXY] found px py
    lassign [rdc_free_point $block $px $py] x y
    set name ${prefix}_macro_leaf_$count
    set inst [rdc_new_clock_buffer $block [lindex $leaf_sizes 0] $name $x $y]
    set net [rdc_new_clock_net $block ${name}_net]
    $iterm disconnect
    $iterm connect $net
    [$inst findITerm X] connect $net
    lappend leaves $inst
    incr count
  }

  # Leaf buffers as small as their loads allow, then the old upper levels out
  rdc_refresh
  set sizes [rdc_size_clock_leaves $leaves $leaf_sizes $leaf_limit]
  foreach inst $upper {
    set out [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
  }

  # Channel lines
  set verticals [rdc_channels $block x 10]
  set horizontals [rdc_channels $block y 10]
  set v_lines [lmap span $verticals { expr {([lindex $span 0] + [lindex $span 1]) / 2} }]
  set h_lines [lmap span $horizontals { expr {([lindex $span 0] + [lindex $span 1]) / 2} }]

  # pF per database unit
  set wire_cap [expr {[est::wire_clk_capacitance [sta::cmd_scene]] * 1e12 * 1e-6 / $dbu}]
  set input_cap [rdc_master_capacitance $master A]
  set rdc_tree [dict create block $block prefix $prefix master $master budget $budget fanout $fanout \
    input_cap $input_cap wire_cap $wire_cap verticals $verticals horizontals $horizontals \
    v_lines $v_lines h_lines $h_lines count 0 node 0 branch 0 repeater 0 feeder 0 balance 0]

  # Subtree from its head near the port, and a feeder to it
  set loads {}
  foreach leaf $leaves {
    set input [$leaf findITerm A]
    if {[$input getNet] ne "NULL"} { $input disconnect }
    lassign [$input getAvgXY] found x y
    lappend loads [list $input $x $y [rdc_pin_capacitance $input]]
  }
  set box [[$block findBTerm $port] getBBox]
  lassign [rdc_free_point $block [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] x y
  set root [rdc_project $x $y $verticals $horizontals]
  set centre [rdc_centre $loads $root]
  lassign [rdc_clock_subtree $loads $centre] top depth

  set path [rdc_channel_path $root $centre $v_lines $h_lines]
  set length [rdc_path_length $path]
  set segments [expr {max(1, int(ceil($wire_cap * $length / ($budget - $input_cap))))}]
  set head $top
  for {set step [expr {$segments - 1}]} {$step >= 0} {incr step -1} {
    lassign [rdc_point_along $path [expr {double($length) * $step / $segments}]] x y
    set feeder [rdc_clock_node feeder $x $y]
    rdc_drive $feeder $head
    set head $feeder
  }
  [$head findITerm A] connect [[$block findBTerm $port] getNet]
  incr depth $segments

  utl::info FLW 963 [format "%s: %d leaf buffers (%s) on %d vertical and %d horizontal channels; %d feeder stages, %d drivers, %d branch buffers and %d repeaters, %d stages from the port to every leaf buffer; %d SRAM clock pins on leaf buffers of their own; %d tree-builder buffers removed." \
    $port [llength $leaves] $sizes [llength $v_lines] [llength $h_lines] [dict get $rdc_tree feeder] [dict get $rdc_tree node] \
    [dict get $rdc_tree branch] [dict get $rdc_tree repeater] $depth [llength $sram_pins] [llength $upper]]
  rdc_refresh

  lassign [rdc_leaf_spread $block ${prefix}_] early late
  set added [rdc_balance_clock_distribution $block ${prefix}_ 2]
  lassign [rdc_leaf_spread $block ${prefix}_] balanced_early balanced_late
  utl::info FLW 964 [format "%s: leaf buffers from %.3f to %.3f ns at the slow corner; %d balance stages; then from %.3f to %.3f ns." \
    $port $early $late $added $balanced_early $balanced_late]
}

# Clock delay cells and small clock buffers that drive a single clock buffer
# or delay cell go back beside it where legalization left them more than
# MAX_UM away. On the rebuild's placement a delay cell ahead of a
# port-schedule buffer ended 80 um from it, 0.333 ns at ss, and the session's
# timer still read it within the margin after the move, so the distance is
# checked and not the transition.
proc rdc_join_clock_pairs {block max_um} {
  set limit [expr {$max_um * [$block getDbUnitsPerMicron]}]
  set joined 0
  foreach inst [$block getInsts] {
    if {![regexp {^sky130_fd_sc_hd__(clkdlybuf4s[0-9]+_[12]|clkbuf_[124])$} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
    if {[llength $loads] != 1} continue
    set load [[lindex $loads 0] getInst]
    if {![rdc_is_clock_buffer $load] && ![string match sky130_fd_sc_hd__clkdlybuf4s* [[$load getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lassign [$load getLocation] lx ly
    if {abs($x - $lx) + abs($y - $ly) <= $limit} continue
    $inst setLocation $lx $ly
    incr joined
  }
  return $joined
}

# A clock delay cell that legalization still leaves more than MAX_UM from the
# one buffer it drives becomes MASTER, a clock buffer that carries the wire.
# The delay cells are 3.68 um wide and a clkbuf_4 2.76 um, so the cell keeps
# its legal place. The registers behind it then come earlier by the delay
# cell's own delay, which the port-skew report after it shows.
proc rdc_strengthen_far_delay_cells {block max_um master} {
  set limit [expr {$max_um * [$block getDbUnitsPerMicron]}]
  set changed {}
  foreach inst [$block getInsts] {
    if {![regexp {^sky130_fd_sc_hd__clkdlybuf4s[0-9]+_[12]$} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
    if {[llength $loads] != 1 || [[[[lindex $loads 0] getInst] getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    lassign [[[lindex $loads 0] getInst] getLocation] lx ly
    if {abs($x - $lx) + abs($y - $ly) <= $limit} continue
    $inst swapMaster [[ord::get_db] findMaster $master]
    lappend changed [$inst getName]
  }
  utl::info FLW 968 "[llength $changed] clock delay cells left far from their buffer made $master: $changed"
  rdc_refresh
  return [llength $changed]
}

# Clock nets over LIMIT ns on the session's parasitics get a stronger driver:
# a faster clock delay cell, or the next clock buffer up, in rounds, since a
# stronger cell loads the net ahead of it more. The port schedule picks the
# delay cell ahead of a buffer before it picks the buffer again, and the
# larger buffer's input then loads the delay cell past the limit (0.268 ns at
# ss on the rebuild's placement).
proc rdc_mend_clock_slews {block limit rounds} {
  set db [ord::get_db]
  set ladders {
    {clkdlybuf4s50_1 clkdlybuf4s25_1 clkdlybuf4s18_1 clkdlybuf4s15_1 clkbuf_1 clkbuf_2 clkbuf_4 clkbuf_8 clkbuf_16}
    {clkdlybuf4s50_2 clkdlybuf4s25_2 clkdlybuf4s18_2 clkdlybuf4s15_2 clkbuf_2 clkbuf_4 clkbuf_8 clkbuf_16}
    {clkbuf_1 clkbuf_2 clkbuf_4 clkbuf_8 clkbuf_16}
  }
  set twin_limit [rdc_clock_slew_limit]
  set mended {}
  for {set round 1} {$round <= $rounds} {incr round} {
    set count 0
    foreach entry [rdc_clock_nets_over $block $limit] {
      set net [lindex $entry 0]
      set driver ""
      foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
      if {$driver eq ""} continue
      set cell [regsub {^sky130_fd_sc_hd__} [[$driver getMaster] getName] {}]
      if {$cell eq "clkbuf_16"} {
        if {[lindex $entry 1] > $twin_limit && [rdc_twin_clock_driver $block $driver $net]} {
          lappend mended "[$driver getName] twinned"
          incr count
        }
        continue
      }
      foreach ladder $ladders {
        set at [lsearch -exact $ladder $cell]
        if {$at < 0 || $at == [llength $ladder] - 1} continue
        foreach stronger [lrange $ladder [expr {$at + 1}] end] {
          $driver swapMaster [$db findMaster sky130_fd_sc_hd__$stronger]
          set worst 0.0
          foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} { set worst [expr {max($worst, [get_property [get_pins [$iterm getName]] slew_max])}] }
          }
          if {$worst <= $limit} break
        }
        lappend mended "[$driver getName] $cell>$stronger"
        incr count
        break
      }
    }
    rdc_refresh
    if {!$count} break
  }
  utl::info FLW 965 [format "%d clock-net drivers made stronger for %.3f ns: %s" [llength $mended] $limit $mended]
  return [llength $mended]
}

# A clkbuf_16 whose net is over the clock-path limit gets a twin on the same
# input, beside it, which takes the half of its loads on one side. The tree
# builder's root of hclk drove all eight of its next buffers at 0.203 ns at
# ss, with no stronger cell to take.
proc rdc_twin_clock_driver {block driver net} {
  set input [[$driver findITerm A] getNet]
  if {$input eq "NULL"} { return 0 }

  # A port drives its net through the SDC's driving cell, which took two
  # clkbuf_16 inputs to 0.213 ns: the pair then goes behind a port buffer.
  if {[llength [$input getBTerms]]} {
    set bterm [lindex [$input getBTerms] 0]
    set master [$driver getMaster]
    set port_name [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
    set buffer [odb::dbInst_create $block $master clock_port_buffer_$port_name]
    set port_net [odb::dbNet_create $block clock_port_$port_name]
    $port_net setSigType CLOCK
    foreach iterm [$input getITerms] {
      $iterm disconnect
      $iterm connect $port_net
    }
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $port_net
    set box [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set input $port_net
  }

  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $iterm $x $y]
  }
  if {[llength $sinks] < 2} { return 0 }
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set name [regsub -all {[^A-Za-z0-9_]} [$driver getName] _]
  set twin [odb::dbInst_create $block [$driver getMaster] ${name}_twin]
  set out [odb::dbNet_create $block ${name}_twin_net]
  $out setSigType CLOCK
  foreach sink [lrange $sorted [expr {[llength $sorted] / 2}] end] {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $out
  }
  [$twin findITerm A] connect $input
  [$twin findITerm X] connect $out
  lassign [$driver getLocation] x y
  $twin setLocation $x $y
  $twin setPlacementStatus PLACED
  return 1
}

# Pins of the clock nets over LIMIT ns on the session's parasitics. The nets
# are taken from the database: the timer's own clock network leaves out pins
# of cells made through the database until it is built again, and so missed
# a delay cell at 0.333 ns at ss.
proc rdc_clock_pins_over {block limit} {
  set over 0
  set worst 0.0
  set worst_pin ""
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      set slew [get_property [get_pins [$iterm getName]] slew_max]
      if {$slew > $worst} { set worst $slew; set worst_pin [$iterm getName] }
      if {$slew > $limit} { incr over }
    }
  }
  list $over $worst $worst_pin
}

# Mean clock arrival at the slow corner over the pins LOADS
proc rdc_loads_mean {loads} {
  set sum 0.0
  foreach iterm $loads { set sum [expr {$sum + [rdc_arrival $iterm]}] }
  expr {$sum / max(1, [llength $loads])}
}

# Clock cells ahead of DRIVER, each placed beside it, until the mean arrival
# of LOADS is within TOLERANCE ns of MEAN, at most MOST of them. Each cell is
# picked as the port schedule picks its delay cells (rdc_pick_cell), with the
# transition at every pin that it drives within SLEW ns. The delay cells are
# the double-strength ones: the global router takes even a 5 um net between
# clock cells up to met3 and met4, and a clkdlybuf4s50_1 beside an SRAM leaf
# buffer then reached 0.292 ns at ss on a 70 um detour.
proc rdc_delay_ahead {block driver loads mean tolerance slew most} {
  set ladder {clkbuf_1 clkbuf_2 clkdlybuf4s15_2 clkdlybuf4s18_2 clkdlybuf4s25_2 clkdlybuf4s50_2}
  lassign [$driver getLocation] x y
  set head $driver
  set added {}
  set offset [expr {[rdc_loads_mean $loads] - $mean}]
  while {$offset < -$tolerance && [llength $added] < $most} {
    set index 0
    while {[$block findInst [$driver getName]_delay_$index] ne "NULL"} { incr index }
    set input [$head findITerm A]
    set cell [rdc_clock_buffer $block sky130_fd_sc_hd__clkdlybuf4s25_1 [$driver getName]_delay_$index \
      [$input getNet] [list $input] $x $y]
    rdc_refresh
    set offset [rdc_pick_cell $cell $loads $mean $ladder $slew]
    lappend added $cell
    set head $cell
  }
  return $added
}

# SRAM leaves ahead of the mean register arrival
#
# An SRAM leaf buffer stands at the same depth as the register leaf buffers,
# but most registers sit behind a clock gate or a port-schedule buffer, so
# the macros were clocked 0.55 to 0.95 ns before the mean at ss. The port
# budgets count from that mean, and an input port path into csb0 then missed
# setup by 0.30 ns on the global route. Each SRAM leaf buffer therefore
# becomes the cell, from clkbuf_8 to clkdlybuf4s50_2, that brings its clock
# pins nearest LEAD ns ahead of the mean, and only a leaf still more than
# TOLERANCE ns early gets one clock cell ahead of it. Cells ahead of a leaf buffer were tried first: the
# global router takes even a 5 um net between clock cells up to met3 and
# met4, and such nets beside the macros came out up to 70 um long, which
# gave a clkdlybuf4s50_1 0.292 ns at ss and a chain of two 0.3 ns more delay
# than on placement estimates.
proc rdc_delay_macro_leaves {block port lead tolerance slew} {
  set ladder {clkbuf_8 clkbuf_4 clkbuf_2 clkbuf_1 clkdlybuf4s15_2 clkdlybuf4s18_2 clkdlybuf4s25_2 clkdlybuf4s50_2}
  set mean [rdc_mean_arrival [rdc_clock_sinks $block $port]]
  set target [expr {$mean - $lead}]
  set cells 0
  set offsets {}
  set masters {}
  foreach inst [$block getInsts] {
    if {![rdc_is_clock_buffer $inst]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} continue
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
    if {![llength $loads]} continue
    set macro 1
    foreach iterm $loads {
      if {![[[$iterm getInst] getMaster] isBlock] || [rdc::clock_port $iterm] ne $port} { set macro 0 }
    }
    if {!$macro} continue
    rdc_pick_cell $inst $loads $target $ladder $slew
    incr cells [llength [rdc_delay_ahead $block $inst $loads $target $tolerance $slew 1]]
    lappend offsets [expr {[rdc_loads_mean $loads] - $mean}]
    dict incr masters [regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {}]
  }
  if {![llength $offsets]} { utl::error FLW 959 "No SRAM leaf buffer on $port." }
  utl::info FLW 955 [format "%s: %d SRAM leaf buffers (%s), %d clock cells ahead of them; SRAM clock pins from %+.3f to %+.3f ns of the mean %.3f ns at the slow corner (target %+.3f ns)." \
    $port [llength $offsets] $masters $cells [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $mean [expr {-$lead}]]
  return $cells
}

# Early port registers, once more
#
# A delay buffer that the slew mend made stronger runs its registers early
# again (three registers 0.53 ns early at ss on the rebuild's placement).
# Every clock net whose loads are all port registers, with some of them more
# than WINDOW ns early, gets clock cells ahead of its driver.
proc rdc_trim_early_registers {block port window tolerance slew} {
  set mean [rdc_mean_arrival [rdc_clock_sinks $block $port]]
  set port_pins {}
  foreach clk [rdc_port_clock_pins $block $port] { dict set port_pins [$clk getName] 1 }
  set nets {}
  foreach clk [rdc_port_clock_pins $block $port] {
    if {[rdc_arrival $clk] - $mean < -$window} { dict set nets [[$clk getNet] getName] 1 }
  }
  set trimmed {}
  foreach name [dict keys $nets] {
    set net [$block findNet $name]
    set driver ""
    set loads {}
    set foreign 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; continue }
      lappend loads $iterm
      if {![dict exists $port_pins [$iterm getName]]} { incr foreign }
    }
    if {$driver eq "" || $foreign || [$driver findITerm A] eq "NULL" || [$driver findITerm X] eq "NULL"} {
      utl::warn FLW 956 "Early port registers on $name left as they are: its driver is no buffer or it clocks other registers too."
      continue
    }
    set before [expr {[rdc_loads_mean $loads] - $mean}]
    set added [rdc_delay_ahead $block $driver $loads $mean $tolerance $slew 2]
    lappend trimmed [format "%s %+.3f>%+.3f ns (%d)" [$driver getName] $before [expr {[rdc_loads_mean $loads] - $mean}] [llength $added]]
  }
  utl::info FLW 957 "[llength $trimmed] port-register clock nets given later clocks: $trimmed"
  return [llength $trimmed]
}
