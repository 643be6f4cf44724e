include = "signoff/txd.limits.toml"
name = "txd-spare"
design = "eco/design.json"

[vars]
layout = "build/spare/layout"

# The netlist of release 1.1, which the layout implements with other Vt flavours; the spare cells come on top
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

# RELEASE 1.2 AS THE START
# Spare cells and their ties go into whitespace where only fill stood, the fill round them is put back, and
# cells already on the narrow input hold paths take a higher Vt. No released cell moves, and the clock tree keeps
# its cells, places and sinks.
[frozen]
start = "build/power/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "netlist", "clock_tree"]
# spare_* are the spare gates, flops and ties with their tie nets; the others are the cells already on the
# narrow input hold paths that take RVT (build/spare/finish/reports/hold_swaps.tsv), then the cells on the paths
# of the hold step's list that take RVT (build/spare/hold/reports/hold_swaps.tsv)
except = ["spare_*",
  "hold15028", "hold15064", "hold15084", "hold15086", "hold15088", "hold15090", "hold15092", "hold15094",
  "hold15096", "hold15100", "hold15104", "hold15108", "hold15110", "hold15116", "hold15118", "hold15122",
  "hold15126", "hold15128", "hold15132", "hold15142", "hold15144", "hold15150", "hold15152", "hold15158",
  "hold15160", "hold15162", "hold15172", "hold15176", "hold15192", "hold15208", "hold15220", "hold15294",
  "hold15744", "hold15757", "port_buffer_req_key_09950", "port_buffer_ring_in_data_010096",
  "port_buffer_ring_in_data_110097", "port_buffer_ring_in_data_210098", "port_buffer_ring_in_data_310099",
  "port_buffer_ring_in_data_410100", "port_buffer_ring_in_data_510101", "port_buffer_ring_in_data_610102",
  "port_buffer_ring_in_data_710103", "port_buffer_ring_in_valid10104", "u_fe.u_fetch_queue._0977_",
  "u_fe.u_fetch_queue._1285_",
  "u_fe._4541_", "u_fe._4716_", "u_fe.u_header._2832_", "g_group[1].u_buffer.current_block[575]$_DFF_P_",
  "u_tag.g_tag[5].tag[0]$_DFF_P_", "u_tag.g_tag[21].tag[16]$_DFF_P_"]
reason = "spare_* are the spare cells, ties and tie nets of release 1.3 (doc/plan.rst, Spare cells); the delay cells, port buffers, inverter and OA21 named after them take RVT to give the input hold paths of release 1.1 back (doc/plan.rst, Spare cells, Input hold), and the last three inverters and three registers take RVT to give six endpoints their 1.1 hold back (doc/plan.rst, Spare cells, Hold against release 1.1)"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# 92 groups of nine spares and two ties (doc/plan.rst, Spare cells)
[[goal]]
figure = "cells_added"
max = 1012

# Total power at TT no higher than 97.20 mW and leakage at TT at most 2.235 mW (release 1.2: 97.14 and 2.2285)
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
