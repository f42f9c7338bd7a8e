# Placement with release 1.0's pins
# The abstract must stay release 1.0's byte for byte, so the pin placer's call in
# flow/place.tcl copies every signal pin from release 1.0's placed database instead. The
# pin placer would follow the new netlist and move most of the west edge's pins.
set pin_database $::env(PIN_DATABASE)

rename place_pins flow_place_pins
proc place_pins {args} {
  global pin_database
  set source [odb::dbDatabase_create]
  odb::read_db $source $pin_database
  set source_block [[$source getChip] getBlock]
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set copied 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set original [$source_block findBTerm [$bterm getName]]
    if {$original eq "NULL" || ![llength [$original getBPins]]} {
      error "release 1.0 has no pin [$bterm getName]"
    }
    foreach original_pin [$original getBPins] {
      set bpin [odb::dbBPin_create $bterm]
      foreach box [$original_pin getBoxes] {
        odb::dbBox_create $bpin [$tech findLayer [[$box getTechLayer] getName]] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
      $bpin setPlacementStatus [$original_pin getPlacementStatus]
    }
    incr copied
  }
  odb::dbDatabase_destroy $source
  puts "Copied $copied pins from $pin_database"
}

source flow/place.tcl
