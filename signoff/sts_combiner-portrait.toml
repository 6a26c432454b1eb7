# Release 4.0: the portrait derivative, the 3.0 function and grade in the second receiver's tall
# slot. The portrait locked limits, the patched design description, the grade's constraints and
# the new outline and pins, which no earlier layout fixes.
include = "signoff/sts_combiner-portrait.limits.toml"
design = "$build/design.json"
patience = 3
related_clocks = [["clk_cir", "clk_rot", "clk_trk"]]

[vars]
build = "build/portrait"
layout = "$build/layout/final"

[files]
synth = "$build/synth/sts_combiner.v"
def = "$layout.def"
gds = "$layout.gds"

[[mode]]
name = "func"
sdc = ["$build/src/constraints/func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/scan.sdc"]

# The models of the patched copy carry the memory clock checks of the 2.0 bench
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["$build/src/tb/models/memory_clock_check.sv", "$build/src/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["$build/src/tb/models/memory_clock_check.sv", "$build/src/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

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

# Power on the 2.0 workload at the grade's clocks: 3.0's goals, since the derivative has 3.0's
# netlist, clocks and macro figures. The estimate behind them is 3.0's (2.0's 24.6 mW above its
# fixed 36 mW scaled by the clock, the grade's fixed 43.2 mW and 1.2 mW for stronger cells, and
# 2.0's 8.399 mW of clock network scaled by the clock), so the longer trunk from the east pin
# must be paid for inside the trees (estimates on the SRAMs' typical model)
[[goal]]
figure = "power_mw"
max = 74.0

[[goal]]
figure = "clock_power_mw"
max = 10.1
