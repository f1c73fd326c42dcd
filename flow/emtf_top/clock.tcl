# -----------------------------------------------------------------------------
# clock.tcl : emtf_top clock tree balanced to one insertion delay, then repair
# -----------------------------------------------------------------------------
# The tree builder runs with -no_insertion_delay and balances each net on its
# own. Every sink class is then brought to one target arrival per clock: the
# median arrival of the flops behind unit gates. Ungated flops and SRAM clock
# pins get delay buffers ahead of them, up to the middle of the gated flops'
# range where that is later, a unit gate far off the target moves to a
# nearby net that arrives its subtree delay before it, and each tile root
# gate to the net that puts the tile's flops on the target. Method and
# figures are in the specification's clocking section.

set ::block [ord::get_db_block]
set block $::block
set ::dbu  [$block getDbUnitsPerMicron]
set dbu $::dbu

# Centre of a box in database units
proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_repeater {master} {
  return [regexp {^(BUF|INV|CKINV)} [$master getName]]
}

# Delay buffers of this stage. insert_buffer puts a new buffer in the
# hierarchy of the pins that it drives, so the name is matched at its end.
proc is_delay_buffer {inst} {
  return [regexp {(^|/)emtf_clock_delay_\d+$} [$inst getName]]
}

# Timer pin of a database pin. The database names carry escapes that a
# pattern would not match, so cells are looked up through the timer's own list.
proc timer_pin {iterm} {
  set name [[$iterm getInst] getName]
  if {![dict exists $::timer_cells $name]} {
    dict set ::timer_cells $name [get_cells $name]
  }
  set cell [dict get $::timer_cells $name]
  set pin_name [[$iterm getMTerm] getName]
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq $pin_name} {
      return $pin
    }
  }
  utl::error FLW 919 "no timer pin for $name/$pin_name"
}

proc arrival {iterm} {
  set value [get_property [timer_pin $iterm] arrival_max_rise]
  if {![string is double -strict $value]} {
    utl::error FLW 923 "no arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $value
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Ungated nets of a clock's tree, from the port through buffers and inverters
proc tree_nets {root} {
  set nets {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_repeater [[$iterm getInst] getMaster]]} {
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      }
    }
  }
  return $nets
}

# Flop clock pins below a net, through repeaters and gates
proc flop_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[is_repeater $master] || [string match ICG* [$master getName]]} {
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend pins {*}[flop_pins [$out getNet]]
        }
      }
    } elseif {[$master isSequential] && [$master getType] ne "BLOCK"} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Unit gates, ungated flop groups and candidate nets of one clock
proc survey {clock} {
  set nets [tree_nets [[$::block findBTerm $clock] getNet]]
  set gates {}
  set groups {}
  set candidates {}
  foreach net $nets {
    set flops {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match ICG* [$master getName]]} {
        if {![regexp {^u_root_gate_\d} [$inst getName]]} {
          lappend gates $inst
        }
      } elseif {([$master isSequential] && [$master getName] ne "emtf_tile") || [string match fake* [$master getName]]} {
        lappend flops $iterm
      }
    }
    if {[llength $flops]} {
      lappend groups [list $net $flops]
    }
    set source [driver $net]
    if {$source ne "" && [is_repeater [[$source getInst] getMaster]]
        && ![is_delay_buffer [$source getInst]]} {
      lappend candidates [list $net [arrival $source] [centre [[$source getInst] getBBox]]]
    }
  }
  return [list $gates $groups $candidates]
}

# Subtree delay of a gate: mean arrival of its flops less its clock arrival
proc gate_delay {gate} {
  set arrivals {}
  foreach pin [flop_pins [[$gate findITerm GCLK] getNet]] {
    lappend arrivals [arrival $pin]
  }
  if {![llength $arrivals]} {
    return ""
  }
  return [list [expr {[mean $arrivals] - [arrival [$gate findITerm CLK]]}] $arrivals]
}

# Arrivals of every flop behind a unit gate of one clock
proc gated_arrivals {clock} {
  lassign [survey $clock] gates groups candidates
  set arrivals {}
  foreach gate $gates {
    set measured [gate_delay $gate]
    if {$measured ne ""} {
      lappend arrivals {*}[lindex $measured 1]
    }
  }
  return $arrivals
}

# Net whose driver arrival is nearest the wanted one, the closest such net
# within the tolerance first
proc pick_net {candidates wanted location tolerance} {
  lassign $location x y
  set best ""
  foreach candidate $candidates {
    lassign $candidate net time place
    set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
    set miss [expr {abs($time - $wanted)}]
    set score [expr {$miss <= $tolerance ? $distance : 1e12 + $miss}]
    if {$best eq "" || $score < $best_score} {
      set best $candidate
      set best_score $score
    }
  }
  return $best
}

proc move_pin {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# -----------------------------------------------------------------------------
# Measured positions of moved gates
# -----------------------------------------------------------------------------
# A move is judged in the next round, once the tree has been loaded and
# repaired again. Every unit gate keeps the net on which it was measured
# nearest its wanted time. A gate that has moved and lands more than 5 ps
# further off than there goes back to that net and moves no more, and no
# gate takes more than three new nets. In the last round moved gates may
# only go back, so no move is left unmeasured. Root gates sit on nets that
# the clock net repair rebuilds in every round, so a net measured earlier is
# not the same place later, and they keep no record.
set ::gate_best       [dict create]
set ::gate_moves      [dict create]
set ::gate_move_limit 3
set ::gate_moves_open 1

proc record_position {inst clock_pin error} {
  set name [$inst getName]
  if {![dict exists $::gate_best $name] || abs($error) < abs([lindex [dict get $::gate_best $name] 1])} {
    dict set ::gate_best $name [list [[$clock_pin getNet] getName] $error]
  }
}

# 1: the gate went back to its best net; 0: it may move; -1: it stays
proc settle {inst clock_pin error} {
  set name [$inst getName]
  if {![dict exists $::gate_moves $name]} {
    return [expr {$::gate_moves_open ? 0 : -1}]
  }
  lassign [dict get $::gate_best $name] best_name best_error
  set best_net [$::block findNet $best_name]
  if {abs($error) > abs($best_error) + 5.0 && $best_net ne "NULL" && $best_net ne [$clock_pin getNet]} {
    utl::info FLW 952 [format "%s %.1f ps off after %d moves: back to %s, measured %.1f ps off there" \
      $name $error [dict get $::gate_moves $name] $best_name $best_error]
    move_pin $clock_pin $best_net
    dict set ::gate_moves $name $::gate_move_limit
    return 1
  }
  if {!$::gate_moves_open || [dict get $::gate_moves $name] >= $::gate_move_limit} {
    return -1
  }
  return 0
}

proc count_move {inst} {
  dict incr ::gate_moves [$inst getName]
}

# -----------------------------------------------------------------------------
# Tile insertion delay
# -----------------------------------------------------------------------------
# The tile's flops are clocked between the slow view's min and max
# clock-tree paths; the root gate aims the middle of that range at the target.
if {$::env(EMTF_TILE_LATENCY) ne ""} {
  set tile_latency $::env(EMTF_TILE_LATENCY)
} else {
  set view [open $::env(EMTF_TILE_VIEWS)/emtf_tile_slow.lib]
  set text [read $view]
  close $view
  set paths {}
  if {[regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"} $text -> value]} {
    lappend paths $value
  }
  if {[regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"} $text -> value]} {
    lappend paths $value
  }
  if {[llength $paths] != 2} {
    utl::error FLW 917 "no min and max clock-tree paths in the tile's slow view"
  }
  set tile_latency [mean $paths]
}
if {$tile_latency <= 0 || $tile_latency >= 831.6} {
  utl::error FLW 920 "tile insertion delay of $tile_latency ps is no tree's"
}

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::timer_cells [dict create]
foreach cell [get_cells *] {
  dict set ::timer_cells [[sta::sta_to_db_inst $cell] getName] $cell
}

set clocks {core_clk link_clk}
set target [dict create]
set ungated_target [dict create]
set ::delay_count 0
foreach clock $clocks {
  lassign [survey $clock] gates groups candidates
  set gated [gated_arrivals $clock]
  dict set target $clock [median $gated]
  utl::info FLW 930 [format "%s: %d unit gates, %d gated flops, target %.1f ps" \
    $clock [llength $gates] [llength $gated] [dict get $target $clock]]
}

# -----------------------------------------------------------------------------
# Unit gates
# -----------------------------------------------------------------------------
# A gate whose flops miss the target by more than 45 ps moves to a net whose
# driver lies within 40 um and arrives at the target less the gate's subtree
# delay, within 10 ps, or to the net nearest that time if it halves the miss.
# Gates move only locally: a move onto a far net of the trunk adds its wire
# and load to every branch below that net. A net takes at most four gates in
# one pass, since its arrival was measured without them and dozens of gates
# within 40 um can pick the same net. Delay buffers never take a gate: a
# BUFx2 with eleven gates on it gives them about 180 ps of clock slew and
# puts their flops about 90 ps after the target. Each round of the delay steps
# below moves the gates whose flops are more than 15 ps late in the same way,
# once the delay buffers and root gates have loaded the tree; early gates
# get delay buffers instead.
proc place_gates {clocks target {limit 45.0} {late_only 0}} {
  set moved 0
  set taken [dict create]
  foreach clock $clocks {
    lassign [survey $clock] gates groups candidates
    foreach gate $gates {
      set measured [gate_delay $gate]
      if {$measured eq ""} {
        continue
      }
      set delay [lindex $measured 0]
      set clock_pin [$gate findITerm CLK]
      set wanted [expr {[dict get $target $clock] - $delay}]
      set error [expr {[arrival $clock_pin] - $wanted}]
      record_position $gate $clock_pin $error
      if {abs($error) <= $limit || ($late_only && $error < 0)} {
        continue
      }
      set state [settle $gate $clock_pin $error]
      if {$state > 0} {
        incr moved
      }
      if {$state} {
        continue
      }
      # A pin on a net arrives a few ps after the net's driver.
      set location [centre [$gate getBBox]]
      set near {}
      foreach candidate $candidates {
        set place [lindex $candidate 2]
        if {[dict exists $taken [lindex $candidate 0]] && [dict get $taken [lindex $candidate 0]] >= 4} {
          continue
        }
        if {abs([lindex $place 0] - [lindex $location 0]) + abs([lindex $place 1] - [lindex $location 1]) <= 40 * $::dbu} {
          lappend near $candidate
        }
      }
      # The net nearest in time serves if it lands within 10 ps or halves
      # the miss: in release run 2 the slot gates' clock pins arrived 47 to
      # 50 ps late, and the nearest net in time was 15 ps short of the window.
      set best [pick_net $near [expr {$wanted - 5.0}] $location 10.0]
      if {$best eq "" || [lindex $best 0] eq [$clock_pin getNet]} {
        continue
      }
      set miss [expr {[lindex $best 1] + 5.0 - $wanted}]
      if {abs($miss) > 10.0 && abs($miss) > abs($error) / 2.0} {
        utl::info FLW 945 [format "%s %.1f ps off, %d flops: stays, nearest net in time at %.1f ps" \
          [$gate getName] $error [llength [lindex $measured 1]] [lindex $best 1]]
        continue
      }
      utl::info FLW 950 [format "%s %.1f ps off, %d flops, subtree %.1f ps: to a net at %.1f ps" \
        [$gate getName] $error [llength [lindex $measured 1]] $delay [lindex $best 1]]
      move_pin $clock_pin [lindex $best 0]
      count_move $gate
      dict incr taken [lindex $best 0]
      incr moved
    }
  }
  return $moved
}

# -----------------------------------------------------------------------------
# Tile root gates and SRAM clock pins
# -----------------------------------------------------------------------------
# A tile pin returns to its root gate. The root gate's own delay is measured
# once it drives the tile again. An ICGx1 takes about 85 ps to drive a tile's
# clock pin, which puts the end tiles' root gates ahead of any net of the
# trunk there, so root gates are four times stronger.
set strong_gate [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
foreach inst [$block getInsts] {
  if {[regexp {^u_root_gate_\d} [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $strong_gate
  }
}
foreach entry $::held_clock_pins {
  lassign $entry iterm root
  if {[[[$iterm getInst] getMaster] getName] eq "emtf_tile"} {
    move_pin $iterm $root
  }
}
estimate_parasitics -placement

proc place_root_gates {target tile_latency} {
  lassign [survey core_clk] gates groups candidates
  set moved 0
  foreach inst [$::block getInsts] {
    if {![regexp {^u_root_gate_\d} [$inst getName]] || ![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    set tile_pin ""
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "emtf_tile"} {
        set tile_pin $iterm
      }
    }
    if {$tile_pin eq ""} {
      utl::error FLW 932 "[$inst getName] drives no tile"
    }
    set gate_delay [expr {[arrival $tile_pin] - [arrival $clock_pin]}]
    set wanted [expr {[dict get $target core_clk] - $tile_latency - $gate_delay}]
    set error [expr {[arrival $clock_pin] - $wanted}]
    if {abs($error) <= 15.0 || !$::gate_moves_open} {
      continue
    }
    # Only nets within 60 um serve: a far net of the trunk brings its wire
    # and the buffers that repair puts on it, which slow every branch below.
    set location [centre [$inst getBBox]]
    set near {}
    foreach candidate $candidates {
      set place [lindex $candidate 2]
      if {abs([lindex $place 0] - [lindex $location 0]) + abs([lindex $place 1] - [lindex $location 1]) <= 60 * $::dbu} {
        lappend near $candidate
      }
    }
    set name [$inst getName]
    set best [pick_net $near [expr {$wanted - 5.0}] $location 10.0]
    # Where every net nearby arrives too late, as at the ends of the spine,
    # the gate takes the clock port's own net, which repair then buffers.
    if {$best eq "" || [lindex $best 1] > $wanted + 20.0} {
      set best [list [[$::block findBTerm core_clk] getNet] 0.0]
    }
    if {[lindex $best 0] ne [$clock_pin getNet]} {
      move_pin $clock_pin [lindex $best 0]
      incr moved
      utl::info FLW 916 [format "%s at %.1f ps, wanted %.1f ps, to a net at %.1f ps" $name \
        [expr {$wanted + $error}] $wanted [lindex $best 1]]
    }
  }
  return $moved
}

# An SRAM has its own enable, so its clock pin joins the nearest ungated leaf
# net of its clock, and is delayed to the target with the ungated flops.
foreach entry $::held_clock_pins {
  lassign $entry iterm root
  if {[[[$iterm getInst] getMaster] getName] eq "emtf_tile"} {
    continue
  }
  set clock [$root getName]
  lassign [survey $clock] gates groups candidates
  lassign [centre [$iterm getBBox]] x y
  set best ""
  foreach group $groups {
    set source [driver [lindex $group 0]]
    lassign [centre [[$source getInst] getBBox]] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [lindex $group 0]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 914 "no leaf net of $clock for [[$iterm getInst] getName]"
  }
  move_pin $iterm $best
}

estimate_parasitics -placement
set moved [place_root_gates $target $tile_latency]
incr moved [place_gates $clocks $target]
utl::info FLW 933 "$moved gate clock pins moved"
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Ungated flops
# -----------------------------------------------------------------------------
# Each group of ungated flops on a leaf net gets buffers ahead of it, one a
# round, until its mean arrival is within 12 ps of the target. In run 6 a
# single BUFx2 driving a lane receiver's 64 flops overshot the target by
# 140 ps, so the steps are taken where one buffer drives one input.

# Place of a sink: an SRAM's clock pin sits on its left edge, far from the
# macro's centre, so it counts at the pin itself
proc sink_place {pin} {
  if {[is_sram_pin $pin]} {
    return [centre [$pin getBBox]]
  }
  return [centre [[$pin getInst] getBBox]]
}

proc is_sram_pin {pin} {
  return [string match fake* [[[$pin getInst] getMaster] getName]]
}

# Sinks within 40 um of each other, chained
proc clusters {pins} {
  set places {}
  foreach pin $pins {
    lappend places [sink_place $pin]
  }
  set limit [expr {40 * $::dbu}]
  set count [llength $pins]
  set label {}
  for {set i 0} {$i < $count} {incr i} {
    lappend label -1
  }
  set result {}
  for {set seed 0} {$seed < $count} {incr seed} {
    if {[lindex $label $seed] >= 0} {
      continue
    }
    set cluster [llength $result]
    lset label $seed $cluster
    set members [list $seed]
    for {set next 0} {$next < [llength $members]} {incr next} {
      lassign [lindex $places [lindex $members $next]] x y
      for {set other 0} {$other < $count} {incr other} {
        if {[lindex $label $other] >= 0} {
          continue
        }
        lassign [lindex $places $other] other_x other_y
        if {abs($other_x - $x) + abs($other_y - $y) <= $limit} {
          lset label $other $cluster
          lappend members $other
        }
      }
    }
    set cluster_pins {}
    foreach member $members {
      lappend cluster_pins [lindex $pins $member]
    }
    lappend result $cluster_pins
  }
  return $result
}

# Driver of a delay group. An SRAM clock pin is 25 fF, about forty flop clock
# pins, and in run 8 a BUFx2 that drove one with six flops gave 145 ps of
# clock slew at TT, so a group with an SRAM pin gets a leaf-sized buffer.
proc delay_driver {pins} {
  foreach pin $pins {
    if {[is_sram_pin $pin]} {
      return BUFx12_ASAP7_75t_L
    }
  }
  return [expr {[llength $pins] > 8 ? "BUFx6f_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L"}]
}

# Parts of a delay group, each of which gets a driver: each SRAM clock pin
# alone, then the flops of each 40 um cluster. In run 9 two BUFx12 drivers
# each took the clock pins of two image SRAMs (u_image_0 and u_image_1, 50 fF)
# with 14 flops, and the flops beside the driver read 80.6 ps of clock slew
# at TT (sign-off run top.b11).
proc delay_parts {pins} {
  set parts {}
  set flops {}
  foreach pin $pins {
    if {[is_sram_pin $pin]} {
      lappend parts [list $pin]
    } else {
      lappend flops $pin
    }
  }
  if {[llength $flops]} {
    lappend parts {*}[clusters $flops]
  }
  return $parts
}

proc delay_ungated {clocks target} {
  set added 0
  for {set round 0} {$round < 12} {incr round} {
    set inserted 0
    foreach clock $clocks {
      lassign [survey $clock] gates groups candidates
      foreach group $groups {
        lassign $group net flops

        set arrivals {}
        set xs {}
        set ys {}
        foreach pin $flops {
          lappend arrivals [arrival $pin]
          lassign [sink_place $pin] x y
          lappend xs $x
          lappend ys $y
        }
        if {[dict get $target $clock] - [mean $arrivals] <= 12.0} {
          continue
        }
        set index [incr ::delay_count]
        set names [list -buffer_name emtf_clock_delay_$index -net_name emtf_clock_delay_net_$index]

        # A net that clocks only this group is delayed ahead of its driver,
        # where each delay buffer drives one input and adds a small, even step.
        set source [driver $net]
        set others [expr {[llength [$net getITerms]] - [llength $flops] - 1}]
        if {$source ne "" && $others == 0 && [is_repeater [[$source getInst] getMaster]]} {
          set input [[$source getInst] findITerm A]
          lassign [centre [[$source getInst] getBBox]] x y
          insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list [timer_pin $input]] \
            -location [list [expr {$x / $::dbu}] [expr {$y / $::dbu}]] {*}$names
        } elseif {[llength [set parts [delay_parts $flops]]] > 1} {
          # A group spread over the die gets a driver for each cluster, and
          # each SRAM clock pin one of its own. In run 7 one delay buffer
          # between the weight SRAM's clock pin and a flop 100 um away gave
          # 157 ps of clock slew at TT.
          foreach part $parts {
            set loads {}
            set xs {}
            set ys {}
            foreach pin $part {
              lappend loads [timer_pin $pin]
              lassign [sink_place $pin] x y
              lappend xs $x
              lappend ys $y
            }
            if {[llength $loads] > 1} {
              set net_option [list -net [get_nets -of_objects [lindex $loads 0]]]
            } else {
              set net_option {}
            }
            set cell [delay_driver $part]
            set location [list [expr {[mean $xs] / $::dbu}] [expr {[mean $ys] / $::dbu}]]
            insert_buffer -buffer_cell $cell {*}$net_option -load_pins $loads -location $location \
              -buffer_name emtf_clock_delay_$index -net_name emtf_clock_delay_net_$index
            set index [incr ::delay_count]
          }
        } else {
          # Otherwise the group first gets a driver of its own, sized for its load.
          set loads {}
          foreach pin $flops {
            lappend loads [timer_pin $pin]
          }
          if {[llength $loads] > 1} {
            set net_option [list -net [get_nets -of_objects [lindex $loads 0]]]
          } else {
            set net_option {}
          }
          set cell [delay_driver $flops]
          set location [list [expr {[mean $xs] / $::dbu}] [expr {[mean $ys] / $::dbu}]]
          insert_buffer -buffer_cell $cell {*}$net_option -load_pins $loads -location $location {*}$names
        }
        incr added
        incr inserted
      }
    }
    estimate_parasitics -placement
    if {!$inserted} {
      break
    }
  }
  return $added
}

# -----------------------------------------------------------------------------
# Early unit gates
# -----------------------------------------------------------------------------
# A gate whose flops arrive more than 12 ps before the target gets delay
# buffers ahead of its clock pin, one a round, since no net of the trunk
# arrives later than the leaf level. In run 7 the gated flops spread from
# 444 to 554 ps, and a readback address gate whose flops came about 100 ps
# early captured from a slot register delayed to the target.
proc delay_gates {clocks target} {
  set added 0
  for {set round 0} {$round < 12} {incr round} {
    set inserted 0
    foreach clock $clocks {
      lassign [survey $clock] gates groups candidates
      foreach gate $gates {
        set measured [gate_delay $gate]
        if {$measured eq ""} {
          continue
        }
        if {[dict get $target $clock] - [mean [lindex $measured 1]] <= 12.0} {
          continue
        }
        set index [incr ::delay_count]
        set clock_pin [$gate findITerm CLK]
        lassign [centre [$gate getBBox]] x y
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list [timer_pin $clock_pin]] \
          -location [list [expr {$x / $::dbu}] [expr {$y / $::dbu}]] \
          -buffer_name emtf_clock_delay_$index -net_name emtf_clock_delay_net_$index
        incr added
        incr inserted
      }
    }
    estimate_parasitics -placement
    if {!$inserted} {
      break
    }
  }
  return $added
}

# -----------------------------------------------------------------------------
# Track output gate
# -----------------------------------------------------------------------------
# The trk_data registers sit behind the output gate and two buffer levels of
# their own, about 120 ps, and are port registers of link_clk. In run 7 they
# were clocked 109 ps after the other link port registers, and one level up
# the tree they were still 80 ps late. The gate therefore takes the link
# port's own net, as the end tiles' root gates do, and the early-gate step
# delays it to the target.
set gate [$block findInst u_track_tx/u_out_gate/u_icg]
if {$gate eq "NULL"} {
  utl::error FLW 944 "no track output gate"
}
set clock_pin [$gate findITerm CLK]
set port_net [[$block findBTerm link_clk] getNet]
utl::info FLW 946 "u_track_tx/u_out_gate moves from [[$clock_pin getNet] getName] to [$port_net getName]"
move_pin $clock_pin $port_net
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Far flops of the builder's leaf nets
# -----------------------------------------------------------------------------
# The tree builder clusters a clock's sinks by count. In run 11 it hung the
# link_clk synchronizer flop u_ring_ctl/u_release_sync/meta[0] on a leaf
# whose driver and other sinks sat 127 um east of it, and sign-off read
# 71.8 ps of clock slew at TT on that pin (limit 60 ps). A flop more than
# 40 um from its leaf's driver and from every other sink of that leaf moves
# to the leaf net of the same tree with the nearest pin, before the delay
# rounds below balance the groups again.
proc leaf_root {inst} {
  if {[regexp {^clkbuf_leaf_\d+_(.+)$} [$inst getName] -> root]} {
    return $root
  }
  return ""
}

proc move_far_flops {} {
  set limit [expr {40 * $::dbu}]
  set leaves [dict create]
  foreach inst [$::block getInsts] {
    set root [leaf_root $inst]
    if {$root ne ""} {
      dict lappend leaves $root [[$inst findITerm Y] getNet]
    }
  }
  set moved 0
  dict for {root nets} $leaves {
    foreach net $nets {
      lassign [centre [[[driver $net] getInst] getBBox]] driver_x driver_y
      set sinks {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend sinks [list $iterm [centre [[$iterm getInst] getBBox]]]
        }
      }
      foreach sink $sinks {
        lassign $sink iterm place
        lassign $place x y
        set master [[$iterm getInst] getMaster]
        if {![$master isSequential] || [$master getType] eq "BLOCK"
            || [string match ICG* [$master getName]]} {
          continue
        }
        set nearest [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        foreach other $sinks {
          lassign $other other_iterm other_place
          if {$other_iterm ne $iterm} {
            set distance [expr {abs([lindex $other_place 0] - $x) + abs([lindex $other_place 1] - $y)}]
            set nearest [expr {min($nearest, $distance)}]
          }
        }
        if {$nearest <= $limit} {
          continue
        }
        set best ""
        foreach candidate $nets {
          if {$candidate eq $net} {
            continue
          }
          foreach pin [$candidate getITerms] {
            lassign [centre [[$pin getInst] getBBox]] pin_x pin_y
            set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
              set best $candidate
              set best_distance $distance
            }
          }
        }
        if {$best eq "" || $best_distance >= $nearest} {
          utl::warn FLW 938 [format "%s/%s stays on %s, %.1f um from its next pin, with no nearer leaf" \
            [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName] [expr {$nearest / double($::dbu)}]]
          continue
        }
        utl::info FLW 937 [format "%s/%s moves from %s (%.1f um from its next pin) to %s (%.1f um)" \
          [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName] \
          [expr {$nearest / double($::dbu)}] [$best getName] [expr {$best_distance / double($::dbu)}]]
        move_pin $iterm $best
        incr moved
      }
    }
  }
  return $moved
}

utl::info FLW 939 "[move_far_flops] far flops moved to a nearer leaf"
estimate_parasitics -placement

# The delay buffers and moved root gates load the tree, which moves the gated
# flops' median, so the target is measured again and the steps repeated.
# A gate that moves leaves the delay buffers ahead of its old clock pin
# without a load. They are removed before each measurement.
proc remove_idle_delays {} {
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$::block getInsts] {
      if {![is_delay_buffer $inst]} {
        continue
      }
      set net [[$inst findITerm Y] getNet]
      set loads 0
      if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} {
            incr loads
          }
        }
      }
      if {$loads} {
        continue
      }
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set found 1
    }
  }
  return $removed
}

# The last round only returns moved gates to their best nets, so every move
# of a gate to a new net is measured in a later round.
set rounds 6
for {set round 0} {$round < $rounds} {incr round} {
  set ::gate_moves_open [expr {$round < $rounds - 1}]
  set idle [remove_idle_delays]
  if {$idle} {
    utl::info FLW 955 "round $round: $idle delay buffers without a load removed"
    estimate_parasitics -placement
  }
  # Ungated flops and SRAM clock pins aim at the middle of the gated flops'
  # range where that is later than their median. The candidate merge's slot
  # gates, whose subtrees take about 165 ps, stay 30 to 40 ps after the
  # median, and every gated flop is to be within 50 ps of every ungated one.
  foreach clock $clocks {
    set gated [gated_arrivals $clock]
    dict set target $clock [median $gated]
    set middle [expr {([tcl::mathfunc::min {*}$gated] + [tcl::mathfunc::max {*}$gated]) / 2.0}]
    dict set ungated_target $clock [expr {max($middle, [dict get $target $clock])}]
  }
  set added [delay_ungated $clocks $ungated_target]
  set delayed [delay_gates $clocks $target]
  set moved [place_root_gates $target $tile_latency]
  estimate_parasitics -placement
  repair_clock_nets
  estimate_parasitics -placement
  # Late gates again, once the delays and root gates have loaded the tree
  set late [place_gates $clocks $target 15.0 1]
  if {$late} {
    incr moved $late
    estimate_parasitics -placement
    repair_clock_nets
    estimate_parasitics -placement
  }
  utl::info FLW 931 [format "round %d: targets %.1f and %.1f ps (ungated %.1f and %.1f ps), %d delay buffers at flops, %d at gates, %d root and unit gates moved" \
    $round [dict get $target core_clk] [dict get $target link_clk] \
    [dict get $ungated_target core_clk] [dict get $ungated_target link_clk] $added $delayed $moved]
  if {!$added && !$delayed && !$moved} {
    break
  }
}
if {$round == $rounds} {
  set added [delay_ungated $clocks $ungated_target]
  set delayed [delay_gates $clocks $target]
  utl::info FLW 931 [format "closing: %d delay buffers at flops, %d at gates" $added $delayed]
}
set idle [remove_idle_delays]
utl::info FLW 955 "closing: $idle delay buffers without a load removed"

# -----------------------------------------------------------------------------
# Tree figures
# -----------------------------------------------------------------------------
estimate_parasitics -placement
foreach clock $clocks {
  lassign [survey $clock] gates groups candidates
  set ungated {}
  foreach group $groups {
    foreach pin [lindex $group 1] {
      lappend ungated [arrival $pin]
    }
  }
  set gated [gated_arrivals $clock]
  foreach {name values} [list ungated $ungated gated $gated] {
    if {[llength $values]} {
      utl::info FLW 934 [format "%s %s flops: %d, %.1f to %.1f ps, median %.1f ps" $clock $name \
        [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [median $values]]
    }
  }
}
foreach clock $clocks {
  lassign [survey $clock] gates groups candidates
  foreach gate $gates {
    set measured [gate_delay $gate]
    if {$measured eq ""} {
      continue
    }
    set error [expr {[mean [lindex $measured 1]] - [dict get $target $clock]}]
    if {abs($error) > 25.0} {
      set name [$gate getName]
      set moves [expr {[dict exists $::gate_moves $name] ? [dict get $::gate_moves $name] : 0}]
      utl::info FLW 954 [format "%s flops %.1f ps off the target after %d moves, clock pin on %s" \
        $name $error $moves [[[$gate findITerm CLK] getNet] getName]]
    }
  }
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "emtf_tile"} {
    set iterm [$inst findITerm core_clk]
    utl::info FLW 935 [format "%s flops at about %.1f ps" [$inst getName] [expr {[arrival $iterm] + $tile_latency}]]
  } elseif {[string match fake* $master]} {
    foreach iterm [$inst getITerms] {
      if {[regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} {
        utl::info FLW 936 [format "%s/%s at %.1f ps" [$inst getName] [[$iterm getMTerm] getName] [arrival $iterm]]
      }
    }
  }
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# Port budgets move to the mean clock arrival once the tree is built.
set ::clock_tree_built 1
source $::env(EMTF_SDC)
source $::env(EMTF_MODEL_MARGINS)

# The kit's hold buffers HB3xp67 and HB4xp67 are off the platform's list of
# cells to use, with every other fractional-drive cell. Trial B on run 10's
# placement (runs/emtf_top_10_trials.rst) repaired hold with 919 buffers with
# them and a 6 ps margin, against 4,357 with BUFx2 and 15 ps.
unset_dont_use [get_lib_cells {*/HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]

estimate_parasitics -placement
if {$::env(EMTF_CTS_REPAIR)} {
  repair_design_helper
  repair_timing_helper
} else {
  utl::warn FLW 922 "no timing repair after the tree (EMTF_CTS_REPAIR = 0)"
}
detailed_placement
check_placement

# Supplies of the cells that repair and the delay buffers added
global_connect
