# Release 1.2: a metal-only change on the routed 1.1 database. The same limits, the
# patched design description and constraints, and the 1.1 layout as the frozen start.
include = "signoff/sts_combiner.limits.toml"
design = "build/metal/design.json"
patience = 3
related_clocks = [["clk_cir", "clk_rot", "clk_trk"]]

[vars]
layout = "build/metal/layout/final"

[files]
synth = "build/metal/synth/sts_combiner.v"
def = "$layout.def"
gds = "$layout.gds"

[[mode]]
name = "func"
sdc = ["build/metal/src/constraints/func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/scan.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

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
reason = "configuration transfer register, held while the request is up; the core loads it on the synchronized request edge"

[[crossing]]
scheme = "qualified"
from = ["u_status_tx.status_data*"]
reason = "status word, held while the request is up; the bus side loads it on the synchronized request edge"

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
reason = "outside pins, each released through a reset_sync in every domain it clears"

# NONSEQ and SEQ both have htrans[1] set and IDLE and BUSY both clear, so bit 0 decides nothing
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "an AHB-Lite slave with zero wait states starts a transfer on htrans[1] alone; bit 0 only tells SEQ from NONSEQ and BUSY from IDLE"

# Metal only: every cell of the 1.1 layout, fill and spares included, stays as it is,
# and only the wires of the nets whose pins changed are drawn again
[frozen]
start = "build/eco/layout/final.def"
keep = ["base_layers", "placement", "clock_tree", "pins", "outline", "ports"]
layers = ["met5"]
reason = "a metal-only change on the routed 1.1 database: spare cells and the revision tie are connected by metal/connections.txt, and only nets whose pins changed are routed again on met1 to met4"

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
max = 30
