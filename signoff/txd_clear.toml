include = "signoff/txd.limits.toml"
name = "txd-clear"
design = "eco/design_clear.json"

[vars]
layout = "build/clear/layout"

# The synthesis of the patched RTL, which the layout implements by metal alone on the spare cells of release 1.3
[files]
synth = "build/clear/synth/txd.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/txd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txd_shift.sdc"]

# RELEASE 1.3 AS THE START
# A metal-only change: every cell, fill included, keeps its master and place, and only the routing layers and
# vias that the change uses may differ (Metal2 to Metal7 and V1 to V6).
[frozen]
start = "build/spare/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M8", "M9", "V7", "V8", "V9"]
except = ["spare_g78_flop", "spare_g79_flop"]
reason = "the clear register and the acknowledge one edge later are spare flops of release 1.3 that join a clk leaf of the tree (doc/plan.rst, Counters cleared by the snapshot, and flow/txd/clear_spares.tsv)"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The nets that the change touches (doc/plan.rst, Counters cleared by the snapshot)
[[goal]]
figure = "nets_rerouted"
max = 500

# Total power at TT no higher than 97.20 mW and leakage at TT at most 2.235 mW (release 1.3: 97.14 and 2.2285)
[[goal]]
figure = "power_mw"
max = 97.20

[[goal]]
figure = "leakage_power_mw"
max = 2.235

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

# The acknowledge reaches the ring through the register acknowledge_held, which the layout wires from the
# spare flop of group 79 (flow/txd/clear_spares.tsv)
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request", "u_ring.acknowledge_held", "spare_g79_flop", "u_ring.enable_register"]
reason = "snapshot request and acknowledge levels and the quasi-static enables, each through txd_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring.held"]
reason = "the held counter snapshot is loaded into the ring domain only when the synchronized acknowledge equals the request"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.invalidate_request", "u_ring.invalidate_acknowledge"]
reason = "invalidation request and acknowledge levels of the four-phase handshake, each through txd_sync"
