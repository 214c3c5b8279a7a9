# Chebba-PID gated clock trees

# Merge the leaves of a gate with at most eight registers into one at their
# centre and size every gated leaf to its load, because the tree builder
# splits even a handful of registers into two leaves. The gates' root
# buffers stay, since bypassing them made the gated registers late.
set leaf_sink_limit 8

proc tree_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  return [lsort -command {apply {{a b} {string compare [[$a getInst] getName] [[$b getInst] getName]}}} $loads]
}

proc is_tree_buffer {iterm} {
  return [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]
}

proc tree_buffer_count {iterms} {
  return [llength [lmap iterm $iterms {expr {[is_tree_buffer $iterm] ? 1 : [continue]}}]]
}

proc move_loads {loads net} {
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
}

# half perimeter of the box round a net's pins, in microns
proc pin_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [expr {($width + $height) / double($::dbu)}]
}

# Return the Liberty capacitance of a list of input pins, in pF.
proc pin_load {iterms} {
  set load 0.0
  foreach iterm $iterms {
    set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
    if {![info exists ::pin_capacitance($key)]} {
      set ::pin_capacitance($key) [get_property [lindex [get_lib_pins -quiet */$key] 0] capacitance]
    }
    set load [expr {$load + $::pin_capacitance($key)}]
  }
  return $load
}

# the gated clock nets, by gate name
set gates {}
foreach inst [$block getInsts] {
  set net [$inst findITerm GCLK]
  if {[[$inst getMaster] getName] eq $gate_master_name && [$net getNet] ne "NULL"} {
    lappend gates [list [$inst getName] [$net getNet]]
  }
}
set gated_nets [lmap entry [lsort -index 0 $gates] {lindex $entry 1}]
set wire_capacitance [expr {1.2 * 1.44812E-04 * [dict get $::rc_scale slow]}]

set merged 0
foreach net $gated_nets {
  set top $net
  set loads [tree_loads $net]
  if {[llength $loads] == 1 && [is_tree_buffer [lindex $loads 0]]} {
    set top [[[[lindex $loads 0] getInst] findITerm X] getNet]
  }

  # merge the leaves of a small tree
  set leaves [tree_loads $top]
  if {[llength $leaves] >= 2 && [tree_buffer_count $leaves] == [llength $leaves]} {
    set sinks [concat {*}[lmap leaf $leaves {tree_loads [[[$leaf getInst] findITerm X] getNet]}]]
    if {![tree_buffer_count $sinks] && [llength $sinks] <= $leaf_sink_limit} {
      set keeper [[lindex $leaves 0] getInst]
      set keeper_net [[$keeper findITerm X] getNet]
      foreach leaf [lrange $leaves 1 end] {
        set buffer [$leaf getInst]
        set buffer_net [[$buffer findITerm X] getNet]
        move_loads [tree_loads $buffer_net] $keeper_net
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $buffer_net
        incr merged
      }
      set points [lmap sink $sinks {lrange [$sink getAvgXY] 1 2}]
      lassign [centroid $points 0] x y
      $keeper setLocation $x $y
    }
  }
}
puts "Gated trees: $merged leaves merged"

# gated leaf sizes
# The builder drives every gated leaf with sg13g2_buf_8, which it takes for
# the gates' own trees. A leaf takes the smallest buffer whose edge at the
# slow corner stays near 100 ps on its estimated load: sg13g2_buf_4 up to
# 50 fF, sg13g2_buf_8 up to 100 fF. The load is the pins' capacitance and
# the clock wire's capacitance per micron at slow on 1.2 times the half
# perimeter of the leaf's pins.
set leaf_masters {sg13g2_buf_4 0.050 sg13g2_buf_8 0.100 sg13g2_buf_16 1e9}
set resized 0
foreach net $gated_nets {
  set leaves [tree_loads $net]
  if {[llength $leaves] == 1 && [is_tree_buffer [lindex $leaves 0]]} {
    set below [tree_loads [[[[lindex $leaves 0] getInst] findITerm X] getNet]]
    if {[tree_buffer_count $below] == [llength $below]} {
      set leaves $below
    }
  }
  foreach leaf $leaves {
    if {![is_tree_buffer $leaf]} {
      continue
    }
    set buffer [$leaf getInst]
    set leaf_net [[$buffer findITerm X] getNet]
    set sinks [tree_loads $leaf_net]
    if {[tree_buffer_count $sinks]} {
      continue
    }
    set load [expr {[pin_load $sinks] + $wire_capacitance * [pin_span $leaf_net]}]
    foreach {master_name limit} $leaf_masters {
      if {$load <= $limit} {
        break
      }
    }
    if {[[$buffer getMaster] getName] ne $master_name} {
      $buffer swapMaster [[ord::get_db] findMaster $master_name]
      incr resized
    }
  }
}
puts "Gated leaves resized: $resized"

# clock fanout
# Cut a clock net with more than 8 loads behind a buffer by location into
# groups of at most 8, each driven by a copy of the buffer, because the
# builder can exceed Liberty's fanout of 8. Any other driver over the limit
# stops the stage.
proc split_wide_clock_nets {limit} {
  set block [ord::get_db_block]
  set split 0
  while {1} {
    set wide {}
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [llength [tree_loads $net]] <= $limit} {
        continue
      }
      lappend wide [list [$net getName] $net $driver]
    }
    if {![llength $wide]} {
      break
    }
    foreach entry [lsort -index 0 $wide] {
      lassign $entry name net driver
      set buffer [$driver getInst]
      if {![is_tree_buffer $driver]} {
        error "clock fanout: [$buffer getName] drives [llength [tree_loads $net]] clock pins, over $limit, and is no buffer"
      }
      set loads [tree_loads $net]
      set points {}
      foreach load $loads {
        lassign [$load getAvgXY] found x y
        lappend points [list $load [[$load getInst] getName] $x $y]
      }
      set xs [lmap point $points {lindex $point 2}]
      set ys [lmap point $points {lindex $point 3}]
      set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                      ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 2 : 3}]
      set points [lsort -integer -index $axis [lsort -index 1 $points]]
      set groups [expr {int(ceil([llength $points] / double($limit)))}]
      set input_net [[$buffer findITerm A] getNet]
      set start 0
      for {set group 0} {$group < $groups} {incr group} {
        set size [expr {[llength $points] / $groups + ($group < [llength $points] % $groups)}]
        set members [lrange $points $start [expr {$start + $size - 1}]]
        incr start $size
        lassign [centroid $members 2] x y
        if {$group == 0} {
          $buffer setLocation $x $y
          continue
        }
        set copy [odb::dbInst_create $block [$buffer getMaster] [free_name Inst [$buffer getName]_split $group]]
        set copy_net [odb::dbNet_create $block [free_name Net ${name}_split $group]]
        $copy_net setSigType CLOCK
        [$copy findITerm A] connect $input_net
        [$copy findITerm X] connect $copy_net
        move_loads [lmap member $members {lindex $member 0}] $copy_net
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        incr split
      }
    }
  }
  puts "Clock nets split to $limit loads: $split buffers added"
}
split_wide_clock_nets $leaf_sink_limit
