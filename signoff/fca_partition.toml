# fca_partition: one hardened beam partition
include = ["signoff/fca_partition.limits.toml", "signoff/fca_partition.faults.toml", "signoff/kit_liberty.toml"]
design = "designs/fca_partition.json"

[files]
synth = "build/synth/fca_partition/synth.v"
def = "build/partition/final.def"
gds = "build/partition/final.gds"

# Kit memories, with the kit's Liberty
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_fast_1p32V_m55C.lib" }

# Modes, one file switched by SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/fca_partition.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fca_partition.sdc"]

# Scan chains are stitched by the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow after synthesis"

# Port budgets, derived in the constraints chapter
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [-0.3, 16.3]
output_ns = [-0.3, 16.3]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "cascade_in_*"
modes = ["func"]
input_ns = [-0.55, 12.8]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 16.7]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "cfg_fwd_*"
modes = ["func"]
input_ns = [-0.55, 12.5]
output_ns = [0.0, 11.8]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [-0.8, 17.7]
output_ns = [0.0, 17.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "slot_sync"
modes = ["func"]
input_ns = [-0.55, 2.8]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [-0.8, 2.8]
driver = "sg13g2_buf_4"
load_ff = 10

# Scan inputs outside shift, 40% of the quarter period
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 11.851]
driver = "sg13g2_buf_4"
load_ff = 10

# Scan outputs outside shift, 40% of the quarter period
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 11.851]
driver = "sg13g2_buf_4"
load_ff = 10

# Every port in scan shift, 40% of the scan clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Drivers and loads of every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# The forward port never sets its forward bit
[[allow]]
what = "constant_output"
names = ["cfg_fwd_addr[8]"]
reason = "an access is forwarded west with bit 8 cleared, so the west partition always serves it locally (partition chapter, Configuration link)"
