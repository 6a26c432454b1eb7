# Release 6.0: a new base layer with the 5.0 design and its arming, status, interrupt and
# reset faults mended. The same limits, the patched design description and constraints,
# and the 2.0 layout's outline, pins and ports, which 5.0 keeps, so that 6.0 replaces 2.0
# or 5.0 at a top.
include = "signoff/sts_combiner.limits.toml"
design = "build/control/design.json"
patience = 3
related_clocks = [["clk_cir", "clk_rot", "clk_trk"]]

[vars]
layout = "build/control/layout/final"

[files]
synth = "build/control/synth/sts_combiner.v"
def = "$layout.def"
gds = "$layout.gds"

[[mode]]
name = "func"
sdc = ["build/control/src/constraints/func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/scan.sdc"]

# The models of the patched copy carry the memory clock checks of the 2.0 bench
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["build/control/src/tb/models/memory_clock_check.sv", "build/control/src/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["build/control/src/tb/models/memory_clock_check.sv", "build/control/src/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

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
reason = "status word, loaded on the core edge that raises the request and held until the acknowledge has fallen; it has no reset and a core reset can only stop its load, so a copy that the bus side may still take holds; the bus side loads it once the synchronized request has shown on two edges in a row"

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

# Drop-in for 2.0: the die and core outline, every pin shape and the pin order, and the
# ports stay those of the 2.0 layout. Everything inside the core is new.
[frozen]
start = "build/power/layout/final.def"
keep = ["pins", "pin_order", "outline", "ports"]
reason = "a new base layer that replaces 2.0 or 5.0 at a top: the outline, pins and ports are kept, and placement, clock trees and wires are built again from synthesis"

# Power on 2.0's workload at 12.0192 ns: the goals of the specification for 5.0, which
# 6.0 keeps (estimates on the SRAMs' typical model)
[[goal]]
figure = "power_mw"
max = 57.0

[[goal]]
figure = "clock_power_mw"
max = 7.5
