# Release 6.1: a metal-only change on the routed 6.0 database, so that the status copy held
# through hresetn is never taken. The same limits, the patched design description and
# constraints, and the 6.0 layout as the frozen start.
include = "signoff/sts_combiner.limits.toml"
design = "build/status/design.json"
patience = 3
related_clocks = [["clk_cir", "clk_rot", "clk_trk"]]

[vars]
layout = "build/status/layout/final"

[files]
synth = "build/status/synth/sts_combiner.v"
def = "$layout.def"
gds = "$layout.gds"

[[mode]]
name = "func"
sdc = ["build/status/src/constraints/func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/scan.sdc"]

# The models of the patched copy carry the memory clock checks of the 2.0 bench
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["build/status/src/tb/models/memory_clock_check.sv", "build/status/src/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["build/status/src/tb/models/memory_clock_check.sv", "build/status/src/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are inserted after the floorplan"

# Crossings with hclk
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.cfg_req*", "u_config_rx.cfg_ack*", "u_status_tx.status_req*", "u_ahb.status_ack*"]
reason = "request and acknowledge of the four-phase configuration and status handshakes, each into a sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.cfg_data*"]
reason = "configuration transfer register, loaded as the request rises and changed only by the next arm, which waits for the core's acknowledge to fall; it has no reset, so hresetn never changes it while the core may take the request, and the core loads it once the synchronized request has shown on two edges in a row"

[[crossing]]
scheme = "qualified"
from = ["u_status_tx.status_data*"]
reason = "status word, loaded on the core edge that raises the request and held until the acknowledge has fallen; it has no reset and a core reset can only stop its load, so a copy that the bus side may still take holds; the bus side loads it once the synchronized request has shown on two edges in a row, and only from the second request after hresetn, since the first may carry a copy held through that reset"

# Taken ahead of the reset entry below for these flip-flops alone
[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_ahb.hreadyout*", "u_ahb.hresp*", "u_ahb.write_q*", "u_ahb.lanes_q*"]
modes = ["func"]
reason = "address-phase and response flip-flops released by hresetn itself; an AHB-Lite master drives IDLE while it is in reset, so their data equal their reset values when hresetn rises and the edge at which they leave reset changes nothing (integration notes; the testbench asserts htrans IDLE at every rise)"

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "outside pins. Each asserts at once only in the domains whose every flip-flop it clears, rst_n in the core domains and hresetn on hclk (scripts/reset_domains.py on the RTL), and releases through a reset_sync there; rst_n reaches hclk as data through a two-stage synchronizer, and hresetn reaches the core only through the handshakes"

# NONSEQ and SEQ both have htrans[1] set and IDLE and BUSY both clear, so bit 0 decides nothing
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "an AHB-Lite slave with zero wait states starts a transfer on htrans[1] alone; bit 0 only tells SEQ from NONSEQ and BUSY from IDLE"

# Metal only: every cell of the 6.0 layout, fill and spares included, stays as it is, and
# only the wires of the nets whose pins changed are drawn again
[frozen]
start = "build/control/layout/final.def"
keep = ["base_layers", "placement", "clock_tree", "pins", "pin_order", "outline", "ports"]
layers = ["met5"]
except = ["spare_ahb_dfrtp_0"]
reason = "a metal-only change on the routed 6.0 database: spare cells and the revision tie are connected by status/connections.txt, and only nets whose pins changed are routed again on met1 to met4; the spare flip-flop that holds status_closed is the one new clock sink, on the hclk leaf next to it"

# Power on 2.0's workload at 12.0192 ns: the goals of the specification for 5.0, which
# 6.0 and 6.1 keep (estimates on the SRAMs' typical model)
[[goal]]
figure = "power_mw"
max = 57.0

[[goal]]
figure = "clock_power_mw"
max = 7.5

# Bounds that the specification derives from the change
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 20
