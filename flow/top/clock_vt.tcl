# Clock cells of the routed top take another flavour (TOP_CLOCK_VT: "name:tag" entries, tag R, L
# or SL). ASAP7's flavours of a cell share one footprint and one pin layout, so no wire changes
# and the input's parasitics stay valid; only the database is written.
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
foreach entry $::env(TOP_CLOCK_VT) {
  lassign [split $entry :] name tag
  # generated names keep their brackets escaped in the database
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    set inst [$block findInst $name]
  }
  if {$inst eq "NULL"} {
    error "clock-vt: no cell $name"
  }
  set from [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_(R|L|SL)$} $from "_ASAP7_75t_$tag" to] || $to eq $from} {
    error "clock-vt: $name ($from) has no other flavour $tag"
  }
  set master [[ord::get_db] findMaster $to]
  if {$master eq "NULL"} {
    error "clock-vt: no master $to in the database"
  }
  set driven 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set driven 1
    }
  }
  if {!$driven && ![string match ICG* $from]} {
    error "clock-vt: $name drives no clock net"
  }
  puts "clock-vt: $name $from -> $to"
  $inst swapMaster $master
}
write_db $::env(STAGE_OUTPUT)
