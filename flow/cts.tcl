# Clock trees of both clocks, then the scan chains ordered along the tree
set corners {slow fast}
set parasitics placement
source [file dirname [info script]]/load.tcl

# Trees for both clocks
# The SRAM clock pins stay on the tree, which balances them with the flops
# (their arrivals fall inside the flops' range). Hanging them on the built
# tree instead loaded weak buffers of its middle levels and spread the flop
# arrivals from 20 to 65 ps. The skew bound keeps the builder from spending
# skew on timing, and the slew aim at the slow corner leaves the typical
# corner well inside 60 ps.
clock_tree_synthesis -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW)

source [file dirname [info script]]/scan_order.tcl

detailed_placement
check_placement -verbose

source [file dirname [info script]]/save.tcl
