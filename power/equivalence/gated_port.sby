[tasks]
select_512 select model_512
select_256 select model_256
enable_512 enable model_512
enable_256 enable model_256
scan_512 scan model_512
scan_256 scan model_256

[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read -formal sky130_fd_sc_hd__sdlclkp_4.sv
select: read -formal -sv -DSELECT_ENABLE gated_port.sv
enable: read -formal -sv gated_port.sv
scan: read -formal -sv -DSCAN_ENABLE gated_port.sv
model_512: read -formal -sv model_512.v
model_256: read -formal -sv model_256.v
chparam -set ADDRESS_BITS 4 gated_port
prep -top gated_port

[files]
gated_port.sv
sky130_fd_sc_hd__sdlclkp_4.sv
model_512.v
model_256.v
