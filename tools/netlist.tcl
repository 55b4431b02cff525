# Netlist of a stage database, and the copy that equivalence checking reads

read_db $::env(INPUT_DB)
write_verilog $::env(OUTPUT_NETLIST)

set block [ord::get_db_block]

# Scan inputs left open before stitching
# eqcheck refuses an open input pin. An open SI is taken to a scan input port,
# where it stays a free value, and scan_en is held at 0 in the check.
set scan_net [[$block findBTerm {scan_in[0]}] getNet]
if {$scan_net eq "NULL"} {
  set scan_net [odb::dbNet_create $block {scan_in[0]}]
  [$block findBTerm {scan_in[0]}] connect $scan_net
}
set opened 0
foreach inst [$block getInsts] {
  set scan_in_pin [$inst findITerm SI]
  if {$scan_in_pin ne "NULL" && [$scan_in_pin getNet] eq "NULL"} {
    $scan_in_pin connect $scan_net
    incr opened
  }
}
puts "netlist: $opened open scan inputs taken to scan_in\[0\]"

# Ports that the reference lacks
set removed 0
foreach port $::env(REMOVED_PORTS) {
  foreach bterm [$block getBTerms] {
    regsub {\[[0-9]+\]$} [$bterm getName] {} base
    if {$base eq $port} {
      odb::dbBTerm_destroy $bterm
      incr removed
    }
  }
}
puts "netlist: $removed port bits removed"

# Taps, fill and decaps have no signal pins
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(OUTPUT_CHECK_NETLIST)
