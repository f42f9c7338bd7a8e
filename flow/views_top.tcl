# Top-level views for chip integration
source flow/common.tcl
set view $::env(VIEW)
set target $::env(VIEW_FILE)

# Abstract
# Every layer that the block uses is closed over the whole outline except the keep-out,
# which the floorplan closes to the block's own cells and wires on every layer, so that
# the chip can place its clock synthesizer there
if {$view eq "lef"} {
  read_db $out/7_final.odb
  set block [ord::get_db_block]
  set keepouts [lsort -unique [lmap obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]]
  if {[llength $keepouts] != 1} {
    error "the floorplan has [llength $keepouts] obstruction areas, not one keep-out"
  }
  lassign [lindex $keepouts 0] kx0 ky0 kx1 ky1
  write_abstract_lef -bloat_occupied_layers $target.whole

  # Cut the keep-out out of every obstruction
  set dbu [$block getDbUnitsPerMicron]
  set source [open $target.whole]
  set lef [open $target w]
  set obstructions 0
  while {[gets $source line] >= 0} {
    if {[string match "  OBS" $line]} {
      set obstructions 1
    } elseif {[string match "  END" $line]} {
      set obstructions 0
    }
    if {!$obstructions || ![regexp {^(\s*)RECT\s+(\S+) (\S+) (\S+) (\S+) ;$} $line -> indent x0 y0 x1 y1]} {
      puts $lef $line
      continue
    }
    lassign [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }] x0 y0 x1 y1
    set pieces [list \
      [list $x0 $y0 [expr {min($x1, $kx0)}] $y1] \
      [list [expr {max($x0, $kx1)}] $y0 $x1 $y1] \
      [list [expr {max($x0, $kx0)}] $y0 [expr {min($x1, $kx1)}] [expr {min($y1, $ky0)}]] \
      [list [expr {max($x0, $kx0)}] [expr {max($y0, $ky1)}] [expr {min($x1, $kx1)}] $y1]]
    foreach piece $pieces {
      lassign $piece px0 py0 px1 py1
      if {$px0 < $px1 && $py0 < $py1} {
        puts $lef [format "%sRECT  %s ;" $indent [join [lmap value $piece { format %.11g [expr {double($value) / $dbu}] }]]]
      }
    }
  }
  close $source
  close $lef
  file delete $target.whole
  exit
}

# Timing model at one corner
# Each corner has a session of its own with only its own cell views and the partition's
# model of that corner, since with several corners loaded the fast model takes the slow
# clock-to-output. The cells are sign-off's copy of the library and the parasitics are
# the corner's scaled extraction, as the top's sign-off times them.
read_liberty $signoff_std_lib($view)
read_liberty $::env(PARTITION_MODEL)
read_db $out/7_final.odb

# Read the constraints without input drivers, which the model would add to every arc
rename set_driving_cell set_driving_cell_unused
proc set_driving_cell {args} {}
set ::clock_tree_built 1
foreach file $sdc_func {
  read_sdc $file
}
set_propagated_clock [all_clocks]

# Free scan_en, as the partition's model does, so that the model carries its arcs
unset_case_analysis [get_ports scan_en]
read_spef $::env(VIEW_SPEF)
write_timing_model -library_name ${design}_$view -cell_name $design $target.written

# Correct the clock insertion delays
# The model writer picks each clock's earliest and latest sink with the partitions' own
# insertion delay counted, but writes only the top's share of it, so the partitions' 1.3 to
# 2.2 ns go missing and the earliest can come out later than the latest. Write instead the
# whole latency that the timer reports, without derates as in the rest of the model.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
sta::redirect_string_begin
report_clock_latency -include_internal_latency -digits 5
set report [sta::redirect_string_end]
set latency {}
foreach line [split $report \n] {
  if {[regexp {^Clock (\S+)$} $line -> clock]} {
    set source [get_full_name [lindex [[sta::find_clock $clock] sources] 0]]
  } elseif {[regexp {^(rise|fall) -> (rise|fall)$} $line -> from to]} {
    set transition [expr {$from eq $to ? $to : ""}]
  } elseif {[regexp {^\s*(\S+)\s+(\S+) latency$} $line -> early late] && $transition ne ""} {
    dict set latency $source min_clock_tree_path $transition $early
    dict set latency $source max_clock_tree_path $transition $late
  }
}
set source [open $target.written]
set model [open $target w]
set pin ""
set type ""
set transition ""
set corrected 0
while {[gets $source line] >= 0} {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set type ""
  } elseif {[regexp {^\s*timing_type : (\S+);} $line -> type]} {
  } elseif {[regexp {^\s*timing_sense : negative_unate;} $line] && [dict exists $latency $pin]} {
    error "the model has an inverting clock tree path on $pin"
  } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> transition]} {
  } elseif {[regexp {^(\s*values\(")[^"]*("\);)$} $line -> head tail] && [dict exists $latency $pin $type $transition]} {
    set line [format %s%.5f%s $head [dict get $latency $pin $type $transition] $tail]
    incr corrected
  }
  puts $model $line
}
close $source
close $model
file delete $target.written
set expected [llength [concat {*}[lmap {pin types} $latency { concat {*}[dict values $types] }]]]
if {$corrected != $expected / 2 || $corrected == 0} {
  error "corrected $corrected clock tree path values of [expr {$expected / 2}]"
}
puts "Corrected $corrected clock tree path values"
