read_db $::env(DMU_REGRID_IN)
set block [ord::get_db_block]

# old grid and its pins
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    continue
  }
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
}

source $::env(DMU_REGRID_PDN)
pdngen
write_db $::env(DMU_REGRID_OUT)
