[tasks]
held
free

[options]
mode prove

[engines]
abc pdr

[script]
read_slang --top fca_part_config --single-unit --ignore-timing --ignore-assertions fca_part_config.sv
proc
select -assert-count 1 w:cfg_fwd_req %co:+[A] t:$logic_not %i a:src=*fca_part_config.sv:45.* %i
rename -enumerate -pattern access_check_% w:cfg_fwd_req %co:+[A] t:$logic_not %i a:src=*fca_part_config.sv:45.* %i
copy fca_part_config fca_part_config_mutant
mutate -mode const0 -module fca_part_config_mutant -cell access_check_0 -port A -portbit 0
cd fca_part_config_mutant
rename access_check_0 mutated_check
cd ..
held: read_verilog -sv -formal -DHOLD config_access.sv
free: read_verilog -sv -formal config_access.sv
prep -top config_access

[files]
rtl/fca_part_config.sv
tests/mutants/config_access.sv
