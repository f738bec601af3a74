# Bindings of the cut (eco/invert_q_cut.v), one a line: cut port, register and pin, or cut port,
# decode and an expression.
#
# An input bound to a register's D pin takes the layout's driver of that pin, and one bound to Q the
# register's output. An output drives the register's pin in place of its cone.
#
# An input bound to a decode takes the one net of the layout that equals the expression on every
# value of the register outputs and input ports that it reads (Verilog's ! & ^ | and a bus or a
# part of one compared with a number). Nets that buffers and inverters copy from one net count
# as one. The stage stops where no net or more than one decodes it.
invert  u_feeder.u_output.invert  Q
old_d[0]  u_feeder.u_output.out_q[0]  D
old_d[1]  u_feeder.u_output.out_q[1]  D
old_d[2]  u_feeder.u_output.out_q[2]  D
old_d[3]  u_feeder.u_output.out_q[3]  D
old_d[4]  u_feeder.u_output.out_q[4]  D
old_d[5]  u_feeder.u_output.out_q[5]  D
old_d[6]  u_feeder.u_output.out_q[6]  D
old_d[7]  u_feeder.u_output.out_q[7]  D
old_d[8]  u_feeder.u_output.out_q[8]  D
old_d[9]  u_feeder.u_output.out_q[9]  D
old_d[10]  u_feeder.u_output.out_q[10]  D
old_d[11]  u_feeder.u_output.out_q[11]  D
old_d[12]  u_feeder.u_output.out_q[12]  D
old_d[13]  u_feeder.u_output.out_q[13]  D
new_d[0]  u_feeder.u_output.out_q[0]  D
new_d[1]  u_feeder.u_output.out_q[1]  D
new_d[2]  u_feeder.u_output.out_q[2]  D
new_d[3]  u_feeder.u_output.out_q[3]  D
new_d[4]  u_feeder.u_output.out_q[4]  D
new_d[5]  u_feeder.u_output.out_q[5]  D
new_d[6]  u_feeder.u_output.out_q[6]  D
new_d[7]  u_feeder.u_output.out_q[7]  D
new_d[8]  u_feeder.u_output.out_q[8]  D
new_d[9]  u_feeder.u_output.out_q[9]  D
new_d[10]  u_feeder.u_output.out_q[10]  D
new_d[11]  u_feeder.u_output.out_q[11]  D
new_d[12]  u_feeder.u_output.out_q[12]  D
new_d[13]  u_feeder.u_output.out_q[13]  D
rdata_old      u_regs.access_rdata[1]       D
# Local access, CONTROL address, and the CONTROL write that loads coef_loaded from write data bit 0
rdata_local    decode  u_reg_bridge.access & u_reg_bridge.access_addr[11:8] != 4'h4 & !u_reg_bridge.access_addr[11]
rdata_control  decode  u_reg_bridge.access_addr == 12'h001
invert_q       u_regs.invert_q              Q
rdata_new      u_regs.access_rdata[1]       D
write_enable   decode  u_reg_bridge.access & u_reg_bridge.access_write & u_reg_bridge.access_addr == 12'h001
wdata          u_reg_bridge.access_wdata[1] Q
invert_q_d     u_regs.invert_q              D
