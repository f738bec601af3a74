[tasks]
stuck1
stuck0

[options]
mode prove

[engines]
abc pdr

[script]
read_slang --top fca_part_state --single-unit --ignore-timing --ignore-assertions --blackboxed-module RM_IHPSG13_1P_64x64_c2_bm_bist fca_part_state.sv fca_sram_1p64x64.sv state_memory.sv
read_verilog -sv -formal -overwrite state_memory.sv
select -assert-count 1 fca_part_state/u_state_low.u_macro fca_part_state/t:RM_IHPSG13_1P_64x64_c2_bm_bist %i fca_part_state/a:src=*fca_sram_1p64x64.sv:13* %i fca_part_state/w:u_state_low.enable %co:+[A_MEN] %i
copy fca_part_state fca_part_state_mutant
stuck1: mutate -mode const1 -module fca_part_state_mutant -cell u_state_low.u_macro -port A_MEN -portbit 0
stuck0: mutate -mode const0 -module fca_part_state_mutant -cell u_state_low.u_macro -port A_MEN -portbit 0
read_slang --single-unit --ignore-timing --ignore-assertions fca_part_slot.sv
read_verilog -sv -formal state_enable.sv
prep -top state_enable

[files]
rtl/fca_part_state.sv
rtl/fca_sram_1p64x64.sv
rtl/fca_part_slot.sv
tests/mutants/state_memory.sv
tests/mutants/state_enable.sv
