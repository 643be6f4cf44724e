include = "signoff/txd.limits.toml"
name = "txd-power"
design = "eco/design.json"

[vars]
layout = "build/power/layout"

# The netlist of release 1.1, which the recovered layout implements with other Vt flavours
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

# RELEASE 1.1 AS THE START
# The recovery swaps cells in place for flavours of higher Vt, whose footprints and pins are those of the
# released cells. Only the cells' implant layers change.
[frozen]
start = "build/eco/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "logic", "clock_tree"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Total power at TT no higher than release 1.1's 97.59 mW, and the standard cells' leakage at TT at most 60% of
# release 1.1's 286.8 uW, on top of the banks' fixed 2,062.4 uW (doc/plan.rst, Leakage recovery)
[[goal]]
figure = "power_mw"
max = 97.59

[[goal]]
figure = "leakage_power_mw"
max = 2.2345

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
