# fca_top: frame assembly, IFFT, branch filter and halfband, with four fca_partition blocks
include = ["signoff/fca_top.limits.toml", "signoff/fca_top_power.toml", "signoff/fca_top.faults.toml", "signoff/kit_liberty.toml",
           "signoff/fca_top.shared.toml"]
name = "fca_top$variant"
design = "designs/fca_top$variant.json"

# Release 1.0 builds the branch filter at 4 taps. The derivative at the planned 6 taps runs with
# -D variant=-taps6 under the name fca_top-taps6, from its own design file and build folders,
# with the same limits, outline, pins, modes and constraints.
[vars]
variant = ""

[files]
synth = "build/synth/fca_top$variant/synth.v"
def = "build/top$variant/final.def"
gds = "build/top$variant/final.gds"

# Scan inputs outside shift, 40% of the fast period
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 2.962]
driver = "sg13g2_buf_4"
load_ff = 10

# Scan outputs outside shift, 40% of the fast period
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 2.962]
driver = "sg13g2_buf_4"
load_ff = 10
