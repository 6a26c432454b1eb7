[tasks]
receiver
feature
trace

[options]
receiver: mode prove
receiver: depth 10
feature: mode prove
feature: depth 2
trace: mode bmc
trace: depth 16
timeout 600

[engines]
smtbmc yices

[script]
receiver: read_slang sync_2ff.sv config_receiver.sv receiver_20.sv receiver_50.sv receiver_pair.sv --top receiver_pair
trace: read_slang -D WITHOUT_INVARIANTS sync_2ff.sv config_receiver.sv receiver_20.sv receiver_50.sv receiver_pair.sv --top receiver_pair
feature: read_slang receiver_20.sv receiver_50.sv feature_pair.sv --top feature_pair
receiver: prep -top receiver_pair
trace: prep -top receiver_pair
feature: prep -top feature_pair
feature: cutpoint t:$mul

[files]
sync_2ff.sv
config_receiver.sv
receiver_20.sv
receiver_50.sv
receiver_pair.sv
feature_pair.sv
