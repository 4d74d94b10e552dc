# The packer's first-step room test, on the coder with free samples and link.
# Run from the project root.
[options]
mode prove
aigsmt z3

[engines]
abc pdr

[script]
read_verilog -DSYNTHESIS pelite_read_sequencer.v pelite_block_buffer.v pelite_read_rotator.v
read_verilog -DSYNTHESIS pelite_step_control.v pelite_plane_lane.v pelite_token_stage.v pelite_token_compactor.v pelite_packer.v
read_verilog -DSYNTHESIS pelite_clock_gate.v clock_gate_model.v
read_verilog -formal -DSYNTHESIS pelite_coder.v sign_magnitude_model.v
read -formal packer_first_room.sv
hierarchy -top packer_first_room

# The coder's own latency assertions are left to the bench.
chformal -remove pelite_coder

proc
flatten

# property probes
connect -set step_valid u_coder.step_valid
connect -set step_first u_coder.step_first
connect -set occupancy u_coder.occupancy
connect -set header_pending u_coder.header_pending

# Start from zeros, as in sign-off's own proofs.
setundef -zero -init
prep -top packer_first_room

[files]
rtl/pelite_coder.v
rtl/pelite_read_sequencer.v
rtl/pelite_block_buffer.v
rtl/pelite_read_rotator.v
rtl/pelite_step_control.v
rtl/pelite_plane_lane.v
rtl/pelite_token_stage.v
rtl/pelite_token_compactor.v
rtl/pelite_packer.v
rtl/pelite_clock_gate.v
tests/formal/clock_gate_model.v
tests/formal/sign_magnitude_model.v
tests/formal/packer_first_room.sv
