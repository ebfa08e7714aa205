# netlist of a database for simulation, without cells that have no signal pins
read_db $::env(SCAN_DB)

set removed {}
set blocks {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {[lsearch -exact $blocks $master] < 0} {
      lappend blocks $master
    }
    continue
  }
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      incr signals
    }
  }
  if {$signals == 0 && [lsearch -exact $removed [$master getName]] < 0} {
    lappend removed [$master getName]
  }
}
puts "write_netlist: leaving out [join $removed {, }]"

write_verilog -remove_cells $removed $::env(SCAN_NETLIST)

# empty modules for the macros, one file each, so that a real netlist can replace any of them
if {![info exists ::env(SCAN_STUBS)]} {
  exit
}
file mkdir $::env(SCAN_STUBS)
foreach master $blocks {
  set high [dict create]
  set direction [dict create]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK ANALOG RESET TIEOFF SCAN}} {
      continue
    }
    set name [$mterm getName]
    set index -1
    regexp {^(.*)\[(\d+)\]$} $name -> name index
    if {![dict exists $high $name] || $index > [dict get $high $name]} {
      dict set high $name $index
    }
    dict set direction $name [string tolower [$mterm getIoType]]
  }

  set file [open [file join $::env(SCAN_STUBS) [$master getName].v] w]
  puts $file "module [$master getName] ([join [dict keys $high] {, }]);"
  dict for {name index} $high {
    if {$index < 0} {
      puts $file "  [dict get $direction $name] $name;"
    } else {
      puts $file "  [dict get $direction $name] \[$index:0\] $name;"
    }
  }
  puts $file "endmodule"
  close $file
  puts "write_netlist: empty model of [$master getName], [dict size $high] ports"
}
