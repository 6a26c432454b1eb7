include = "signoff/sts_combiner.limits.toml"
design = "design.json"
patience = 3
related_clocks = [["clk_cir", "clk_rot", "clk_trk"]]

# Landing checks point this at the placed stage
[vars]
layout = "build/layout/final"

[files]
synth = "build/synth/sts_combiner.v"
def = "$layout.def"
gds = "$layout.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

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
