include = "signoff/txd.limits.toml"
name = "txd-eco"
design = "eco/design.json"

[vars]
layout = "build/eco/layout"

# The released synthesized netlist with the ECO's patch: the netlist that the ECO layout implements
[files]
synth = "build/eco/netlist/txd.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/txd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txd_shift.sdc"]

# RELEASE 1.0 AS THE START
# The ECO keeps the released layout and adds cells in its free space. The added registers join the clock tree.
[frozen]
start = "build/txd/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_ring.invalidat*", "u_ring.u_invalidate*"]
reason = "the added registers of the invalidation join the clock tree's leaves"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 800
[[macro]]
name = "fakeram7_256x32"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and the chains are stitched after placement, so the RTL ties scan_out low"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset pin enters a two-flop synchronizer in its own domain, and scan_mode = 0 holds the bypass gate's output at 0"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in scan mode the reset synchronizers pass the pin straight to the reset logic of every flop, and the tester keeps each pin stable around every rising edge of its clock (Interface, Scan test)"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request", "u_ring.acknowledge", "u_ring.enable_register"]
reason = "snapshot request and acknowledge levels and the quasi-static enables, each through txd_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring.held"]
reason = "the held counter snapshot is loaded into the ring domain only when the synchronized acknowledge equals the request"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.invalidate_request", "u_ring.invalidate_acknowledge"]
reason = "invalidation request and acknowledge levels of the four-phase handshake, each through txd_sync"
