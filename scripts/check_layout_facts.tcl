# Layout facts for the view checks

proc stop {message} {
  puts "FACTS ERROR: $message"
  exit 1
}

foreach name {DATABASE FACTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
if {![file isfile $::env(DATABASE)]} {
  stop "database $::env(DATABASE) is missing"
}

read_db $::env(DATABASE)
set block [ord::get_db_block]
set facts [open $::env(FACTS) w]
puts "Reading the facts of [$block getName] from $::env(DATABASE)"

# Write the outline
# Every figure is in database units
puts $facts "DESIGN [$block getName]"
puts $facts "DBU [$block getDbUnitsPerMicron]"
set die [$block getDieArea]
puts $facts "DIE [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set bbox [$block getBBox]
puts $facts "BBOX [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]"

# Write the keep-out
# The floorplan closes it with one obstruction on every routing and cut layer
set keepouts {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {$rect ni $keepouts} {
    lappend keepouts $rect
  }
}
foreach rect $keepouts {
  puts $facts "KEEPOUT $rect"
}

# Write the pins
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  puts $facts "PIN $name [$bterm getIoType] [$bterm getSigType]"
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $facts "BOX $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}

# Write the instances
set instances 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  lassign [$inst getOrigin] x y
  puts $facts "INST [$inst getName] [$master getName] $x $y [$inst getOrient]"
  set masters([$master getName]) $master
  incr instances
}
puts "  [array size masters] masters, $instances instances, [llength [$block getBTerms]] pins"

# Find the layers that hold shapes
# Cell and macro views, supply straps and signal wires each count
proc mark {layer source} {
  if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
    dict set ::used [$layer getName] $source 1
  }
}
set used {}
foreach name [array names masters] {
  foreach box [$masters($name) getObstructions] {
    mark [$box getTechLayer] master
  }
  foreach mterm [$masters($name) getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        mark [$box getTechLayer] master
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        mark [$via getBottomLayer] strap
        mark [$via getTopLayer] strap
      } else {
        mark [$box getTechLayer] strap
      }
    }
  }
}
set decoder [odb::dbWireDecoder]
set paths [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $decoder begin $wire
  while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$step == $odb::dbWireDecoder_TECH_VIA || $step == $odb::dbWireDecoder_VIA} {
      set via [expr {$step == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      mark [$via getBottomLayer] wire
      mark [$via getTopLayer] wire
    } elseif {$step in $paths} {
      mark [$decoder getLayer] wire
    }
  }
}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set name [$layer getName]
  set sources [expr {[dict exists $used $name] ? [dict keys [dict get $used $name]] : "-"}]
  puts $facts "LAYER $name [expr {[dict exists $used $name]}] [join $sources ,]"
}
close $facts
puts "Wrote $::env(FACTS): [dict size $used] routing layers hold shapes"
