[tasks]
tx_checkpoint
tx_packer
core_regs
tx_lanes lanes
tx_lanes_broken lanes

[options]
~tx_lanes_broken: mode prove
~tx_lanes_broken: depth 4
tx_lanes_broken: mode bmc
tx_lanes_broken: depth 16
tx_lanes_broken: expect fail
multiclock on

[engines]
smtbmc yices

[script]
tx_checkpoint: read_slang --top tx_checkpoint_miter cells.sv base_tx_checkpoint.sv patched_tx_checkpoint.sv clock_gate.sv tx_checkpoint_miter.sv
tx_packer: read_slang --top tx_packer_miter cells.sv base_tx_packer.sv patched_tx_packer.sv clock_gate.sv tx_packer_miter.sv
core_regs: read_slang --top core_regs_miter cells.sv base_core_regs.sv patched_core_regs.sv clock_gate.sv synchronizer.sv core_regs_miter.sv
tx_lanes: read_slang --top tx_lanes_miter cells.sv base_tx_lanes.sv patched_tx_lanes.sv clock_gate.sv clock_inverter.sv tx_lanes_miter.sv
tx_lanes_broken: read_slang -D OUTPUTS_ONLY --top tx_lanes_miter cells.sv base_tx_lanes.sv broken_tx_lanes.sv clock_gate.sv clock_inverter.sv tx_lanes_miter.sv
prep

[files]
cells.sv
clock_gate.sv
tx_checkpoint: base_tx_checkpoint.sv
tx_checkpoint: patched_tx_checkpoint.sv
tx_checkpoint: tx_checkpoint_miter.sv
tx_packer: base_tx_packer.sv
tx_packer: patched_tx_packer.sv
tx_packer: tx_packer_miter.sv
core_regs: base_core_regs.sv
core_regs: patched_core_regs.sv
core_regs: synchronizer.sv
core_regs: core_regs_miter.sv
lanes: clock_inverter.sv
lanes: base_tx_lanes.sv
tx_lanes: patched_tx_lanes.sv
tx_lanes_broken: broken_tx_lanes.sv
lanes: tx_lanes_miter.sv
