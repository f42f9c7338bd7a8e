# Spare cell table

proc stop {message} {
  puts "SPARE TABLE ERROR: $message"
  exit 1
}

foreach name {LEVEL DATABASE TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
if {![file isfile $::env(DATABASE)]} {
  stop "database $::env(DATABASE) is missing"
}
source flow/settings/$::env(LEVEL).tcl
source spare/spares.tcl

read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "Reading the spares of [$block getName] from $::env(DATABASE)"

proc microns {value} {
  format %.2f [expr {double($value) / $::dbu}]
}

# Pick the nearest of a list of instance names, ties by name
proc nearest {point names} {
  global block
  set best ""
  set best_distance 0
  foreach name [lsort -dictionary $names] {
    set distance [spare_distance $point [spare_center [$block findInst $name]]]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    return {none -}
  }
  list $best [microns $best_distance]
}

# Collect the spare cells
set spares [lsort -dictionary [lmap inst [$block getInsts] {
  if {[spare_group [$inst getName]] eq ""} continue
  $inst getName
}]]
if {![llength $spares]} {
  stop "[$block getName] holds no spare cell"
}
set flop_master [dict get $spare_kinds flop]

# Find the clk leaves and the inner tree buffers with room
# Inner inverters are left out, since a flop on one would take the inverted clock.
if {[$block findBTerm clk] eq "NULL"} {
  stop "no port clk"
}
set leaves [spare_clock_leaves $block clk]
set free_leaves [dict keys [spare_free_leaves $leaves]]
set inner {}
set nets [list [[$block findBTerm clk] getNet]]
for {set i 0} {$i < [llength $nets]} {incr i} {
  foreach iterm [[lindex $nets $i] getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![string match {sg13g2_buf_*} $master] && ![string match {sg13g2_inv_*} $master]} continue
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      set net [$output getNet]
      lappend nets $net
      set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      if {![dict exists $leaves [$inst getName]] && [string match {sg13g2_buf_*} $master]
          && $loads < $spare_max_fanout} {
        lappend inner [$inst getName]
      }
    }
  }
}
puts "clk: [dict size $leaves] ungated leaves, [llength $free_leaves] with room; [llength $inner] inner buffers with room"

# Find the reset buffers with a free load
set resets [dict keys [spare_reset_buffers $block [spare_leaf_registers $block $leaves]]]
puts "Reset buffers with a free load: [llength $resets]"

# Trace the clk chains from their scan inputs
# Links pass through buffers and delay cells, as in the final databases
proc linked_nets {net} {
  set nets [list $net]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![string match {sg13g2_buf_*} $master] && ![string match {sg13g2_dlygate*} $master]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ni $nets} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $nets
}
set chains {}
for {set index 0} {$index < [dict get $scan_chains clk]} {incr index} {
  set port "scan_in\[[expr {$scan_port_base + $index}]\]"
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    stop "no port $port"
  }
  set net [$bterm getNet]
  set flops {}
  set visited {}
  while {$net ne "NULL"} {
    set next {}
    foreach reached [linked_nets $net] {
      foreach iterm [$reached getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          lappend next [$iterm getInst]
        }
      }
    }
    if {![llength $next]} break
    if {[llength $next] > 1} {
      stop "chain $port forks into [llength $next] scan inputs on net [$net getName]"
    }
    set inst [lindex $next 0]
    if {[dict exists $visited [$inst getName]]} {
      stop "chain $port reaches [$inst getName] a second time"
    }
    dict set visited [$inst getName] 1
    lappend flops [$inst getName]
    set net [[$inst findITerm Q] getNet]
  }
  set scan_out [$block findBTerm "scan_out\[[expr {$scan_port_base + $index}]\]"]
  if {$net eq "NULL" || $scan_out eq "NULL" || [$scan_out getNet] ni [linked_nets $net]} {
    stop "chain $port breaks after [llength $flops] flops"
  }
  set xs [lmap name $flops { lindex [spare_center [$block findInst $name]] 0 }]
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  dict set chains $port [list $x0 $x1 $flops]
  puts "Chain $port: [llength $flops] flops, x [microns $x0] to [microns $x1] um"
}

# Name the nets that each used spare serves
# SPARE_TABLE_NETS adds a last column with every signal pin of a spare that is off its
# group's tie nets, as pin=net, so that a used spare shows its connections.
set with_nets [expr {[info exists ::env(SPARE_TABLE_NETS)] && $::env(SPARE_TABLE_NETS) ne ""}]
proc served_nets {inst} {
  set group [spare_group [$inst getName]]
  set served {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      if {![$iterm isOutputSignal]} {
        lappend served "[[$iterm getMTerm] getName]=unconnected"
      }
      continue
    }
    if {[spare_is_tie_net $net $group]} continue
    if {[$iterm isOutputSignal] && [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    lappend served "[[$iterm getMTerm] getName]=[$net getName]"
  }
  lsort -dictionary $served
}

# Write one row per spare cell, with a flop's clock, reset and chain
set columns {instance cell group x_um y_um state clock_leaf clock_leaf_um clock_buffer clock_buffer_um
  reset_buffer reset_buffer_um scan_chain scan_span_um scan_neighbour scan_neighbour_um}
if {$with_nets} {
  lappend columns nets
}
set rows [list [join $columns "\t"]]
set used {}
set groups {}
set flops 0
foreach name $spares {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  set group [spare_group $name]
  dict set groups $group 1
  lassign [$inst getLocation] x y
  if {$master eq $spare_tie_cell} {
    set state tie
  } else {
    set state [expr {[spare_is_unused $inst] ? "unused" : "used"}]
  }
  set row [list $name $master $group [microns $x] [microns $y] $state]
  set nets -
  if {$state eq "used"} {
    set nets [join [served_nets $inst] " "]
    dict set used $name [served_nets $inst]
  }
  if {$master ne $flop_master} {
    lappend rows [join [concat $row [lrepeat 10 -] [expr {$with_nets ? [list $nets] : {}}]] "\t"]
    continue
  }
  incr flops
  set point [spare_center $inst]
  lappend row {*}[nearest $point $free_leaves] {*}[nearest $point $inner] {*}[nearest $point $resets]

  # Take the chain whose span covers the flop, the one with the nearest flop if several do
  set chain {none - none -}
  set chain_distance 0
  dict for {port span} $chains {
    lassign $span x0 x1 chain_flops
    if {[lindex $point 0] < $x0 || [lindex $point 0] > $x1} continue
    lassign [nearest $point $chain_flops] neighbour distance
    if {[lindex $chain 0] eq "none" || $distance < $chain_distance} {
      set chain [list $port "[microns $x0]..[microns $x1]" $neighbour $distance]
      set chain_distance $distance
    }
  }
  lappend rows [join [concat $row $chain [expr {$with_nets ? [list $nets] : {}}]] "\t"]
}
if {$with_nets} {
  puts "Used spares: [dict size $used]"
  dict for {name served} $used {
    puts "  $name [[[$block findInst $name] getMaster] getName]: [join $served {, }]"
  }
}

# Compare the used spares with the change's own list
# USED_SPARES names a table with a header and the columns instance, cell, group, pin and net.
# Its rows on a tie net of the spare's group are left out, since the table above lists only
# the pins off the ties. Names are compared without their escapes, which either side may
# write.
if {[info exists ::env(USED_SPARES)] && $::env(USED_SPARES) ne ""} {
  if {[catch {open $::env(USED_SPARES)} file]} {
    stop "cannot read $::env(USED_SPARES)"
  }
  set lines [split [string trimright [read $file] "\n"] "\n"]
  close $file
  if {[lindex $lines 0] ne [join {instance cell group pin net} "\t"]} {
    stop "$::env(USED_SPARES) has the header '[lindex $lines 0]', not instance, cell, group, pin, net"
  }
  set listed {}
  set number 1
  foreach line [lrange $lines 1 end] {
    incr number
    set fields [split $line "\t"]
    if {[llength $fields] != 5} {
      stop "$::env(USED_SPARES) line $number: cannot read '$line'"
    }
    lassign $fields name cell group pin net_name
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $cell || [spare_group $name] ne $group} {
      stop "$::env(USED_SPARES) line $number: no spare $name, $cell of group $group in the database"
    }
    if {[spare_is_tie_net [$block findNet $net_name] $group]} continue
    dict lappend listed $name [string map {\\ {}} "$pin=$net_name"]
  }
  set differences {}
  foreach name [lsort -dictionary -unique [concat [dict keys $used] [dict keys $listed]]] {
    set found [expr {[dict exists $used $name] ? [lsort -dictionary [string map {\\ {}} [dict get $used $name]]] : {}}]
    set claimed [expr {[dict exists $listed $name] ? [lsort -dictionary [dict get $listed $name]] : {}}]
    if {$found ne $claimed} {
      lappend differences "$name: database [expr {[llength $found] ? [join $found {, }] : "unused"}];\
        list [expr {[llength $claimed] ? [join $claimed {, }] : "none"}]"
    }
  }
  if {[llength $differences]} {
    foreach difference $differences {
      puts "  $difference"
    }
    stop "[llength $differences] spares differ from $::env(USED_SPARES)"
  }
  puts "Used spares agree with $::env(USED_SPARES): [dict size $listed] spares"
}

# Write the table whole or not at all
set file [open $::env(TABLE).new w]
puts $file [join $rows "\n"]
close $file
file rename -force $::env(TABLE).new $::env(TABLE)
puts "Wrote $::env(TABLE): [llength $spares] spare cells in [dict size $groups] groups, $flops flops"
