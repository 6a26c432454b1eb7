# Release 1.1: the ECO made on the routed 1.0 database. The same limits, the patched
# design description and the 1.0 layout as the frozen start.
include = "signoff/sts_combiner.limits.toml"
design = "build/eco/design.json"
patience = 3
related_clocks = [["clk_cir", "clk_rot", "clk_trk"]]

[vars]
layout = "build/eco/layout/final"

[files]
synth = "build/eco/synth/sts_combiner.v"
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

# Everything that the 1.0 layout built stays, but for the spare flip-flops, which join no
# tree, and the cells of the old read and response cones that the change leaves without
# loads. The place stage lists both in build/eco/layout/1_place.cells.
[frozen]
start = "build/layout/final.def"
keep = ["placement", "clock_tree", "pins", "outline", "ports"]
layers = ["met5"]
except = [
  "spare_*",
  "hold10074", "rebuffer1989", "rebuffer2299", "rebuffer2300", "rebuffer2525", "rebuffer2528",
  "rebuffer2530", "rebuffer2531", "rebuffer2694", "rebuffer2695", "rebuffer2696",
  "rebuffer2697", "rebuffer2698", "rebuffer2699", "rebuffer2700", "rebuffer2701",
  "rebuffer2702", "rebuffer2703", "rebuffer2704", "rebuffer2705", "remap8090", "remap8091",
  "remap8092", "remap8093", "remap8099", "remap8100", "remap8101", "remap8107", "remap8108",
  "remap8109", "remap8110", "remap8111", "remap8112", "u_ahb._0971_", "u_ahb._0972_",
  "u_ahb._0980_", "u_ahb._0981_", "u_ahb._0986_", "u_ahb._0992_", "u_ahb._0993_",
  "u_ahb._0994_", "u_ahb._0995_", "u_ahb._0996_", "u_ahb._0997_", "u_ahb._0998_",
  "u_ahb._1000_", "u_ahb._1001_", "u_ahb._1002_", "u_ahb._1003_", "u_ahb._1004_",
  "u_ahb._1005_", "u_ahb._1006_", "u_ahb._1007_", "u_ahb._1008_", "u_ahb._1009_",
  "u_ahb._1010_", "u_ahb._1011_", "u_ahb._1012_", "u_ahb._1013_", "u_ahb._1014_",
  "u_ahb._1015_", "u_ahb._1016_", "u_ahb._1017_", "u_ahb._1018_", "u_ahb._1019_",
  "u_ahb._1020_", "u_ahb._1021_", "u_ahb._1022_", "u_ahb._1023_", "u_ahb._1024_",
  "u_ahb._1025_", "u_ahb._1026_", "u_ahb._1027_", "u_ahb._1028_", "u_ahb._1029_",
  "u_ahb._1030_", "u_ahb._1031_", "u_ahb._1032_", "u_ahb._1033_", "u_ahb._1034_",
  "u_ahb._1035_", "u_ahb._1036_", "u_ahb._1037_", "u_ahb._1038_", "u_ahb._1041_",
  "u_ahb._1042_", "u_ahb._1043_", "u_ahb._1044_", "u_ahb._1045_", "u_ahb._1048_",
  "u_ahb._1049_", "u_ahb._1051_", "u_ahb._1052_", "u_ahb._1053_", "u_ahb._1054_",
  "u_ahb._1055_", "u_ahb._1056_", "u_ahb._1059_", "u_ahb._1060_", "u_ahb._1061_",
  "u_ahb._1062_", "u_ahb._1064_", "u_ahb._1065_", "u_ahb._1066_", "u_ahb._1067_",
  "u_ahb._1068_", "u_ahb._1071_", "u_ahb._1072_", "u_ahb._1074_", "u_ahb._1075_",
  "u_ahb._1078_", "u_ahb._1079_", "u_ahb._1081_", "u_ahb._1082_", "u_ahb._1085_",
  "u_ahb._1086_", "u_ahb._1087_", "u_ahb._1088_", "u_ahb._1089_", "u_ahb._1092_",
  "u_ahb._1093_", "u_ahb._1095_", "u_ahb._1096_", "u_ahb._1097_", "u_ahb._1099_",
  "u_ahb._1100_", "u_ahb._1124_", "u_ahb._1125_", "u_ahb._1126_", "u_ahb._1127_",
  "u_ahb._1139_", "u_ahb._1140_", "u_ahb._1141_", "u_ahb._1155_", "u_ahb._1156_",
  "u_ahb._1157_", "u_ahb._1158_", "u_ahb._1171_", "u_ahb._1172_", "u_ahb._1173_",
  "u_ahb._1179_", "u_ahb._1180_", "u_ahb._1181_", "u_ahb._1182_", "u_ahb._1187_",
  "u_ahb._1188_", "u_ahb._1191_", "u_ahb._1192_", "u_ahb._1933_", "u_ahb._1935_"
]
reason = "a functional ECO on the routed 1.0 database: new cells are placed around locked 1.0 cells, the old cones' dead cells are removed, spare flip-flops have their clock tied off, and only nets whose pins changed are routed again"

# Bounds that the specification derives from the change
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 620

[[goal]]
figure = "cells_removed"
max = 240

[[goal]]
figure = "nets_rerouted"
max = 1000
