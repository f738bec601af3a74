# fca_top: memories, partitions, modes, scan, crossings and coverage of every build of the top

# Kit memories, inside the partitions too, with the kit's Liberty
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }

# Hardened partition, one abstract for all four copies
[[macro]]
name = "fca_partition"
lef = "build/partition/fca_partition.lef"
gds = "build/partition/final.gds"
lib = { slow = "build/partition/fca_partition_slow.lib", typical = "build/partition/fca_partition_typ.lib", fast = "build/partition/fca_partition_fast.lib" }
report = "build/signoff/fca_partition/report.json"

# Modes, one file switched by SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/fca_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fca_top.sdc"]

# Scan chains are stitched by the layout flow
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow after synthesis"

# Asynchronous reset ports, each into its own reset synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_reg_n"]
modes = ["func"]
reason = "outside pins, released through fca_reset_sync"

# The half side's reset into the register side's reset synchronizer
[[crossing]]
scheme = "reset"
from = ["u_reset_control.u_half_sync.stage2"]
modes = ["func"]
reason = "the half side's synchronized reset clears the register side's copy"

# Handshake levels of the register bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.request_level", "u_reg_bridge.busy", "u_reg_bridge.ack_level"]
modes = ["func"]
reason = "four-phase handshake levels through fca_sync"

# Held request and read data of the register bridge
[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.write_hold", "u_reg_bridge.address_hold", "u_reg_bridge.wdata_hold", "u_regs.access_rdata"]
modes = ["func"]
reason = "held still while the synchronized request or acknowledge passes"

# Scan shift, with every reset synchronizer bypassed
[[crossing]]
scheme = "other"
from = ["rst_n", "rst_reg_n"]
modes = ["shift"]
reason = "in shift scan_mode passes the reset ports straight to the registers, and the tester holds them inactive"

# The twiddle stages form exponent k*m with k below 16 and m below 4, and
# multiples of 4 in the second stage, so these table entries are never read.
[[coverage.exclude]]
module = "fca_top_twiddle_rom"
text = ["6'd17: begin", "6'd19: begin", "6'd23: begin", "6'd25: begin", "6'd29: begin", "6'd31: begin", "6'd32: begin", "6'd34: begin", "6'd35: begin", "6'd37: begin", "6'd38: begin", "6'd40: begin", "6'd41: begin", "6'd43: begin", "6'd44: begin", "6'd46: begin", "6'd47: begin", "6'd48: begin", "6'd49: begin", "6'd50: begin", "6'd51: begin", "6'd52: begin", "6'd53: begin", "6'd54: begin", "6'd55: begin", "6'd56: begin", "6'd57: begin", "6'd58: begin", "6'd59: begin", "6'd60: begin", "6'd61: begin", "6'd62: begin", "6'd63: begin"]
reason = "the radix-2^2 schedule never forms these exponents: the first twiddle stage forms k*m for k from 0 to 15 and m from 0 to 3, the second only multiples of 4"
