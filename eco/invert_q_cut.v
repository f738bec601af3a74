// Cut of the spectral-inversion ECO
//
// Gates that the ECO stage brings in between nets that the released layout already has, in place
// of the patched netlist's cones of out_q, of the register read data's bit 1 and of INVERT_Q's
// own register (eco/invert_q_cut.map binds the ports). The feeder's two frame registers take
// their cones from the patched netlist. Written by hand; the stage compares each output with the
// patched netlist on random values, and sign-off's equivalence check proves the result against
// it.
//
// out_q
//
// The patched RTL gives out_q's next state as
//   next_valid ? (invert ? -next_q, saturated : next_q) : 0
// and the released layout already computes next_valid ? next_q : 0 at each out_q register's D
// pin. Since the negation of 0 is 0, the new next state is the released one, negated with
// saturation where the frame's inversion flag is set:
//   new_d = invert ? (old_d == -8192 ? 8191 : -old_d) : old_d
// Two's complement negation keeps every bit up to the lowest set bit and inverts the bits above
// it, so new_d[i] = old_d[i] ^ flip[i], with flip[i] = invert & (any of old_d[i-1:0] set). On
// -8192 (only bit 13 set) no lower bit is set, and the flip of every bit gives +8191: sat adds
// that case to each flip of bits 0 to 12, and to bit 13's through old_d[13] itself. keep[i] is
// the inverse of flip[i]. The prefixes p[i] (any of old_d[i-1:0]) are two or three gates deep.
// No net drives more than seven loads, under the kit's fanout limit of eight: sat and the flag
// are doubled for the low and the high bits. p[4], with seven loads, is the stronger OR.
// The cells stand between each out_q register's released D net and its pin, in place of the
// patched netlist's cone, which builds the sample select again. Every bit ends in one XNOR that
// reads old_d[i] and drives the register's pin. Where the cells stand, and which side of an SRAM
// a long wire takes, are left to the ECO stage's placement and repair. tests/eco/check_cut.py
// compares the cells with the formula above on all 32,768 input values.
//
// Read data bit 1
// CONTROL now reads INVERT_Q in bit 1, where it read 0: the released read data's bit 1, ORed with
// INVERT_Q where the access is a local one to CONTROL. rdata_local and rdata_control are the
// layout's local-access and CONTROL-address terms, which eco/invert_q_cut.map finds by what they
// decode.
//
// INVERT_Q
// The register loads write data bit 1 where the released coef_loaded register loads bit 0,
// through the layout's CONTROL write enable, and holds otherwise.
//
// tests/eco/check_cut.py compares the read and INVERT_Q cells with these formulas on all their
// input values.
module eco_cut_invert_q(old_d, invert, new_d, rdata_old, rdata_local, rdata_control, invert_q,
    rdata_new, write_enable, wdata, invert_q_d);
  input [13:0] old_d;
  input invert;
  output [13:0] new_d;
  input rdata_old;
  input rdata_local;
  input rdata_control;
  input invert_q;
  output rdata_new;
  input write_enable;
  input wdata;
  output invert_q_d;
  wire rdata_term;
  wire [13:2] p;
  wire [13:0] keep;
  wire g47;
  wire g810;
  wire g811;
  wire sat_low;
  wire sat_high;
  wire invert_low;
  wire invert_high;
  sg13g2_or2_1 p2 (.A(old_d[0]), .B(old_d[1]), .X(p[2]));
  sg13g2_or3_1 p3 (.A(old_d[0]), .B(old_d[1]), .C(old_d[2]), .X(p[3]));
  sg13g2_or4_2 p4 (.A(old_d[0]), .B(old_d[1]), .C(old_d[2]), .D(old_d[3]), .X(p[4]));
  sg13g2_or4_1 g47 (.A(old_d[4]), .B(old_d[5]), .C(old_d[6]), .D(old_d[7]), .X(g47));
  sg13g2_or2_1 p5 (.A(p[4]), .B(old_d[4]), .X(p[5]));
  sg13g2_or3_1 p6 (.A(p[4]), .B(old_d[4]), .C(old_d[5]), .X(p[6]));
  sg13g2_or4_1 p7 (.A(p[4]), .B(old_d[4]), .C(old_d[5]), .D(old_d[6]), .X(p[7]));
  sg13g2_or2_1 p8 (.A(p[4]), .B(g47), .X(p[8]));
  sg13g2_or3_1 p9 (.A(p[4]), .B(g47), .C(old_d[8]), .X(p[9]));
  sg13g2_or3_1 p10 (.A(p[8]), .B(old_d[8]), .C(old_d[9]), .X(p[10]));
  sg13g2_or3_1 g810 (.A(old_d[8]), .B(old_d[9]), .C(old_d[10]), .X(g810));
  sg13g2_or2_1 p11 (.A(p[8]), .B(g810), .X(p[11]));
  sg13g2_or4_1 g811 (.A(old_d[8]), .B(old_d[9]), .C(old_d[10]), .D(old_d[11]), .X(g811));
  sg13g2_or2_1 p12 (.A(p[8]), .B(g811), .X(p[12]));
  sg13g2_or4_1 p13 (.A(p[4]), .B(g47), .C(g811), .D(old_d[12]), .X(p[13]));
  sg13g2_nor2b_1 sat_low (.A(p[13]), .B_N(old_d[13]), .Y(sat_low));
  sg13g2_nor2b_1 sat_high (.A(p[13]), .B_N(old_d[13]), .Y(sat_high));
  sg13g2_buf_2 invert_low (.A(invert), .X(invert_low));
  sg13g2_buf_2 invert_high (.A(invert), .X(invert_high));
  sg13g2_nand2_1 keep0 (.A(invert_low), .B(sat_low), .Y(keep[0]));
  sg13g2_o21ai_1 keep1 (.A1(old_d[0]), .A2(sat_low), .B1(invert_low), .Y(keep[1]));
  sg13g2_o21ai_1 keep2 (.A1(p[2]), .A2(sat_low), .B1(invert_low), .Y(keep[2]));
  sg13g2_o21ai_1 keep3 (.A1(p[3]), .A2(sat_low), .B1(invert_low), .Y(keep[3]));
  sg13g2_o21ai_1 keep4 (.A1(p[4]), .A2(sat_low), .B1(invert_low), .Y(keep[4]));
  sg13g2_o21ai_1 keep5 (.A1(p[5]), .A2(sat_low), .B1(invert_low), .Y(keep[5]));
  sg13g2_o21ai_1 keep6 (.A1(p[6]), .A2(sat_low), .B1(invert_low), .Y(keep[6]));
  sg13g2_o21ai_1 keep7 (.A1(p[7]), .A2(sat_high), .B1(invert_high), .Y(keep[7]));
  sg13g2_o21ai_1 keep8 (.A1(p[8]), .A2(sat_high), .B1(invert_high), .Y(keep[8]));
  sg13g2_o21ai_1 keep9 (.A1(p[9]), .A2(sat_high), .B1(invert_high), .Y(keep[9]));
  sg13g2_o21ai_1 keep10 (.A1(p[10]), .A2(sat_high), .B1(invert_high), .Y(keep[10]));
  sg13g2_o21ai_1 keep11 (.A1(p[11]), .A2(sat_high), .B1(invert_high), .Y(keep[11]));
  sg13g2_o21ai_1 keep12 (.A1(p[12]), .A2(sat_high), .B1(invert_high), .Y(keep[12]));
  sg13g2_o21ai_1 keep13 (.A1(p[13]), .A2(old_d[13]), .B1(invert_high), .Y(keep[13]));
  sg13g2_xnor2_1 out0 (.A(old_d[0]), .B(keep[0]), .Y(new_d[0]));
  sg13g2_xnor2_1 out1 (.A(old_d[1]), .B(keep[1]), .Y(new_d[1]));
  sg13g2_xnor2_1 out2 (.A(old_d[2]), .B(keep[2]), .Y(new_d[2]));
  sg13g2_xnor2_1 out3 (.A(old_d[3]), .B(keep[3]), .Y(new_d[3]));
  sg13g2_xnor2_1 out4 (.A(old_d[4]), .B(keep[4]), .Y(new_d[4]));
  sg13g2_xnor2_1 out5 (.A(old_d[5]), .B(keep[5]), .Y(new_d[5]));
  sg13g2_xnor2_1 out6 (.A(old_d[6]), .B(keep[6]), .Y(new_d[6]));
  sg13g2_xnor2_1 out7 (.A(old_d[7]), .B(keep[7]), .Y(new_d[7]));
  sg13g2_xnor2_1 out8 (.A(old_d[8]), .B(keep[8]), .Y(new_d[8]));
  sg13g2_xnor2_1 out9 (.A(old_d[9]), .B(keep[9]), .Y(new_d[9]));
  sg13g2_xnor2_1 out10 (.A(old_d[10]), .B(keep[10]), .Y(new_d[10]));
  sg13g2_xnor2_1 out11 (.A(old_d[11]), .B(keep[11]), .Y(new_d[11]));
  sg13g2_xnor2_1 out12 (.A(old_d[12]), .B(keep[12]), .Y(new_d[12]));
  sg13g2_xnor2_1 out13 (.A(old_d[13]), .B(keep[13]), .Y(new_d[13]));
  sg13g2_nand3_1 rdata_and (.A(rdata_local), .B(rdata_control), .C(invert_q), .Y(rdata_term));
  sg13g2_nand2b_1 rdata_or (.A_N(rdata_old), .B(rdata_term), .Y(rdata_new));
  sg13g2_mux2_1 invert_q_hold (.A0(invert_q), .A1(wdata), .S(write_enable), .X(invert_q_d));
endmodule
