# Flow checks on the placed database
source flow/common.tcl
read_views
read_db $out/4_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc verdict {name problems} {
  global failures
  if {[llength $problems]} {
    incr failures
    puts "FAIL $name: [llength $problems] problems"
    foreach problem [lrange $problems 0 19] {
      puts "  $problem"
    }
  } else {
    puts "PASS $name"
  }
}

# Constraints that match nothing, in both modes
# The modes are read in turn, the flow's own last, and the tool's warnings are captured
set unmatched {}
foreach mode {shift func} {
  set files [set sdc_$mode]
  utl::teeStringBegin
  foreach file $files {
    read_sdc $file
  }
  set text [utl::teeStringEnd]
  foreach line [split $text "\n"] {
    if {[regexp {STA-\d+.*(not found|no valid objects|matches no)} $line]} {
      lappend unmatched "$mode: $line"
    }
  }
}
verdict "constraints match" $unmatched

# Unconstrained endpoints, with the flow's constraints
read_flow_sdc
source flow/rc.tcl
estimate_parasitics -placement
set report $out/reports/check_unconstrained.txt
check_setup -verbose -unconstrained_endpoints > $report
# Scan data and enable pins stay open until the chains are stitched, and are counted apart
set open_scan_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {SCD SCE} && [$iterm getNet] eq "NULL"} {
      dict set open_scan_pins [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName] 1
    }
  }
}
set unconstrained {}
set unstitched 0
set file [open $report]
foreach line [split [read $file] "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> pin]} continue
  if {[dict exists $open_scan_pins $pin]} {
    incr unstitched
  } else {
    lappend unconstrained $pin
  }
}
close $file
puts "Scan pins left open for stitching: $unstitched"
verdict "constrained endpoints" $unconstrained

# Macros: legal, inside the core, on the manufacturing grid, apart
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set macros {}
set illegal {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend illegal "$name is [$inst getPlacementStatus], not fixed"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend illegal "$name at $x $y is off the $grid dbu grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "$name leaves the core"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend illegal "[$first getName] overlaps [$second getName]"
    }
  }
}
if {[catch {check_placement -verbose -report_file_name $out/reports/check_placement.rpt} message]} {
  lappend illegal "check_placement: $message"
}
verdict "legal placement and macros" $illegal

# Supply pins
# Every supply pin of every instance must sit on a supply net, and each net must form one grid
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend floating "$net: $message"
  }
}
verdict "supply pins connected" $floating

if {$failures} {
  puts "CHECK FAIL: $failures of 5"
  exit 1
}
puts "CHECK PASS"
