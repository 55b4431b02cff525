# Sign-off configuration of release 1.4: the ECO status_busy on the final
# database of release 1.3, with release 1.3's RTL and the patch status_busy,
# and the bench at release 1.3's reset lengths
include = "signoff/aoa.limits.toml"
design = "build/aoa_status_busy/src/design.json"

[files]
synth = "build/aoa_status_busy/synth/aoa.v"
def = "build/aoa_status_busy/final/aoa.def"
gds = "build/aoa_status_busy/final/aoa.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# Clock-domain crossings: the register handshake and the two resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_rst_sync.stages"]
modes = ["func"]
reason = "asynchronous core reset, asserted at once and released through a two-stage chain in the clk domain"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_rst_sync.stages"]
modes = ["func"]
reason = "asynchronous register-port reset, asserted at once and released through a two-stage chain in the reg_clk domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_rif.rif_req"]
to = ["u_regs.u_req_sync.first_stage"]
reason = "request level of the four-phase register handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.regs_ack"]
to = ["u_rif.u_ack_sync.first_stage"]
reason = "acknowledge level of the four-phase register handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_rst_tree.rst_out[10]"]
to = ["u_rif.u_core_rst_sync.first_stage"]
reason = "core reset level, read by the register side so that it starts no access while the core is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_rif.rif_addr", "u_rif.rif_we", "u_rif.rif_wdata", "u_rif.rif_waited"]
reason = "held from the request's rise until the acknowledge falls, and used only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_regs.regs_rdata"]
to = ["u_rif.reg_rdata"]
reason = "held while the acknowledge is high, and sampled only in the cycle that the synchronized acknowledge finishes the access"

# The ECO against release 1.3's final layout
[frozen]
start = "build/aoa_spare_cells/final/aoa.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.4 joins spare gates of release 1.3 into STATUS bit 0 by metal alone and routes only the nets that it changes, with every other wire held; the spare flops keep their clock pins tied low"

# Targets of the ECO against release 1.3, from what the stage changes: no
# cell added, moved, removed or resized, and 11 nets changed, with no other
# wire moved. Eight are routed again (the five flag and state nets that gain
# a spare's input, the two nets between the spares and the new net into
# STATUS bit 0), and the three spares' tie nets lose their wires.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 11
