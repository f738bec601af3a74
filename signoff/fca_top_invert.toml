# fca_top-invert: the 6-tap top with CONTROL.INVERT_Q, made by ECO on the 6-tap routed layout
include = ["signoff/fca_top.limits.toml", "signoff/fca_top_power.toml", "signoff/fca_top_invert.faults.toml",
           "signoff/kit_liberty.toml", "signoff/fca_top.shared.toml"]
name = "fca_top-invert"
design = "designs/fca_top-invert.json"

[files]
synth = "build/synth/fca_top-invert/synth.v"
def = "build/top-invert/final.def"
gds = "build/top-invert/final.gds"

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

# Held from the released 6-tap layout. The ECO takes out none of the release's cells: its cut
# (eco/invert_q_cut.v) reads the released next state of out_q and the released read data's bit 1.
# It adds three clock-tree sinks, the new registers u_regs.invert_q, u_feeder.frame_invert and
# u_feeder.u_output.invert, each on a leaf of its clock's tree.
[frozen]
start = "build/top-taps6/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_regs.invert_q$_DFFE_PP0P_", "u_feeder.frame_invert$_DFFE_PP0P_",
          "u_feeder.u_output.invert$_DFFE_PP0P_"]
reason = "an all-layer ECO on the released 6-tap layout: it adds the three INVERT_Q registers as clock-tree sinks and keeps every placed cell, pin and clock-tree cell of the release"

# Footprint of the ECO, set from the resynthesized netlist before the first ECO run. Synthesis of
# the patched RTL at 6 taps gives 56 more cells that feed only the changed outputs (out_q, the
# CONTROL read bit and the three new registers) than the 6-tap netlist has, and the three
# registers. The allowance adds 2 clock-tree leaf buffers, 10 hold delay cells, 4 buffers on the
# inversion flag and its frame decode, and 3 antenna diodes. Nets rerouted are the nets of the
# added cells, the 51 existing nets that gain or lose a pin (next_q, the out_q data inputs, the
# IFFT index and valid, restart, fast_phase, the CONTROL write, clock, reset and scan links) and
# the 31 nets of the output multiplexer cells that the negation replaces, with a quarter more for
# neighbours that detailed routing rips up.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 80

[[goal]]
figure = "nets_rerouted"
max = 200
