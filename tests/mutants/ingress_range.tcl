# Ingress range check proof

set mode const1
set bit 2
if {[info exists ::env(RANGE_MUTANT)]} {
  lassign [split $::env(RANGE_MUTANT) :] mode bit
}
set range_check {t:$lt a:src=*fca_part_ingress.sv:63* %i}

# Read the ingress as sign-off reads it
yosys read_slang --top fca_part_ingress --single-unit --ignore-timing --ignore-assertions rtl/fca_part_ingress.sv
yosys proc
yosys memory
yosys async2sync
yosys opt_clean

# Name the range check of the pointer write
yosys select -assert-count 1 {*}$range_check
yosys rename -enumerate -pattern range_check_% {*}$range_check

# Tie one input bit of the copy's check
puts "proof: range check at fca_part_ingress.sv:63, input bit $bit $mode"
yosys copy fca_part_ingress mutant
yosys mutate -mode $mode -module mutant -cell range_check_0 -port A -portbit $bit

# Rename the mutated cell, or the gold cell's inputs are matched to it
yosys cd mutant
yosys rename range_check_0 mutated_check
yosys cd ..

# Prove every register's next state and every output equal
yosys equiv_make fca_part_ingress mutant equiv
yosys hierarchy -top equiv
yosys equiv_simple -seq 2
yosys equiv_induct -seq 2
yosys tee -o $::env(PROOF_REPORT) equiv_status
yosys equiv_status -assert
puts "proof: PASS, the mutant equals the ingress"
