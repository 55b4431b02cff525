# Routing of an ECO's nets with every other wire held
# The router moves neighbouring wires of the nets that it routes, so each
# net that the ECO did not touch is made special, with its wire turned into
# special shapes, and the router sees it as fixed metal. The session starts
# from the DEF, since the router crashes on a database read with read_db.
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(NUM_THREADS)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(VT_LIST) {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(INPUT_DEF)
set block [ord::get_db_block]

set routed [dict create]
set nets_file [open $::env(ECO_NETS)]
foreach name [split [string trim [read $nets_file]] \n] {
  if {[$block findNet $name] eq "NULL"} {
    error "eco route: no net $name"
  }
  dict set routed $name 1
}
close $nets_file

# Held wires
set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
set held_nets 0
set held_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr held_shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held_nets
}
puts "eco route: $held_nets nets held with $held_shapes shapes, [dict size $routed] nets to route"

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -verbose
detailed_route -output_drc $::env(ECO_ROUTE_DRC) -verbose 1
write_def $::env(OUTPUT_DEF)
