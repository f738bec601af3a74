[tasks]
inverted flip
stuck0 stop
timed flip timing
timed_stuck0 stop timing

[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_slang --top fca_top_cfg_master --single-unit --ignore-timing --ignore-assertions fca_top_cfg_master.sv
proc
opt -mux_undef
opt_clean
select -assert-count 1 w:cfg_req %co:+[S] t:$mux %i a:src=*fca_top_cfg_master.sv:49.* %i w:data_strobe %ci:+[Q] %ci:+[D] %ci*:-$adff,$adffe %i
rename -enumerate -pattern strobe_select_% w:cfg_req %co:+[S] t:$mux %i a:src=*fca_top_cfg_master.sv:49.* %i w:data_strobe %ci:+[Q] %ci:+[D] %ci*:-$adff,$adffe %i
copy fca_top_cfg_master fca_top_cfg_master_mutant
flip: mutate -mode inv -module fca_top_cfg_master_mutant -cell strobe_select_0 -port S -portbit 0
stop: mutate -mode const0 -module fca_top_cfg_master_mutant -cell strobe_select_0 -port S -portbit 0
cd fca_top_cfg_master_mutant
rename strobe_select_0 mutated_select
cd ..
read_slang --top fca_top_reset_control --top fca_top_divider --top fca_top_sync_control --top fca_top_reg_bridge --top fca_top_regs --top fca_part_config --single-unit --ignore-timing --ignore-assertions fca_top_reset_control.sv fca_reset_sync.sv fca_top_divider.sv fca_clock_gate.sv fca_top_sync_control.sv fca_top_reg_bridge.sv fca_sync.sv fca_top_regs.sv fca_part_config.sv clock_gate_cell.sv
~timing: read_verilog -sv -formal config_strobe.sv
timing: read_verilog -sv -formal -DTIMED config_strobe.sv
prep -top config_strobe

[files]
rtl/fca_top_cfg_master.sv
rtl/fca_top_reset_control.sv
rtl/fca_reset_sync.sv
rtl/fca_top_divider.sv
rtl/fca_clock_gate.sv
rtl/fca_top_sync_control.sv
rtl/fca_top_reg_bridge.sv
rtl/fca_sync.sv
rtl/fca_top_regs.sv
rtl/fca_part_config.sv
tests/mutants/clock_gate_cell.sv
tests/mutants/config_strobe.sv
