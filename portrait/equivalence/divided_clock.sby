[tasks]
rot
trk
reach

[options]
rot: mode prove
trk: mode prove
reach: mode cover
reach: depth 40
multiclock on

[engines]
rot: abc pdr
trk: abc pdr
reach: smtbmc

[script]
read -formal sky130_fd_sc_hd__sdlclkp_4.sv sky130_fd_sc_hd__mux2_2.v sky130_fd_sc_hd__clkdlybuf4s50_1.v
read -formal sync_2ff.sv reset_sync.sv clock_mux.sv clock_delay.sv clock_gate.sv
read -formal clock_reset_30.sv clock_reset_40.sv
rot: read -formal -sv -DROT divided_clock.sv
trk: read -formal -sv -DTRK divided_clock.sv
reach: read -formal -sv -DREACH divided_clock.sv
prep -top divided_clock

[files]
divided_clock.sv
sky130_fd_sc_hd__sdlclkp_4.sv
sky130_fd_sc_hd__mux2_2.v
sky130_fd_sc_hd__clkdlybuf4s50_1.v
sync_2ff.sv
reset_sync.sv
clock_mux.sv
clock_delay.sv
clock_gate.sv
clock_reset_30.sv
clock_reset_40.sv
