// Bad input: u_z is a cell that the kit does not have
module atpg_small (clk, scan_en, test_mode, a, b, c, scan_in, y, z, scan_out);
 input clk;
 input scan_en;
 input test_mode;
 input a;
 input b;
 input c;
 input [0:0] scan_in;
 output y;
 output z;
 output [0:0] scan_out;

 wire si0;
 wire q0;
 wire q1;
 wire d0;
 wire d1;
 wire ab;
 wire lo;
 wire hi;
 wire wd;
 wire rd;

 BUFx2_ASAP7_75t_L u_si (.A(scan_in[0]), .Y(si0));
 SDFHx1_ASAP7_75t_L f0 (.CLK(clk), .D(d0), .SE(scan_en), .SI(si0), .QN(q0));
 SDFHx1_ASAP7_75t_L f1 (.CLK(clk), .D(d1), .SE(scan_en), .SI(q0), .QN(q1));
 BUFx2_ASAP7_75t_L u_so (.A(q1), .Y(scan_out[0]));

 // y = a | (a & b), so ab stuck at 0 is redundant
 AND2x2_ASAP7_75t_L u_and (.A(a), .B(b), .Y(ab));
 OR2x2_ASAP7_75t_L u_or (.A(a), .B(ab), .Y(y));

 // d1 is tied low
 TIELOx1_ASAP7_75t_L u_tie (.L(lo));
 AND2x2_ASAP7_75t_L u_tied (.A(lo), .B(c), .Y(d1));

 // wd only reaches the macro, rd only comes from it
 TIEHIx1_ASAP7_75t_L u_hi (.H(hi));
 INVx1_ASAP7_75t_L u_wd (.A(c), .Y(wd));
 fakeram7_64x256 u_ram (.clk(clk), .ce_in(hi), .we_in(hi), .wd_in(wd), .rd_out(rd));
 AND2x2_ASAP7_75t_L u_rd (.A(rd), .B(a), .Y(d0));

 NORX2x1_ASAP7_75t_L u_z (.A(q0), .B(q1), .Y(z));
endmodule
