// A 64x256 macro whose controls come from chain 0 and write data from the shorter chain 1
module atpg_memory (clk, scan_en, test_mode, a, b, scan_in, x, y, z, scan_out);
 input clk;
 input scan_en;
 input test_mode;
 input a;
 input b;
 input [1:0] scan_in;
 output x;
 output y;
 output z;
 output [1:0] scan_out;

 wire q0;
 wire q1;
 wire q1n;
 wire q2;
 wire q3;
 wire q4;
 wire q5;
 wire qw0;
 wire qw1;
 wire wd0;
 wire wd1;
 wire d4;
 wire lo;
 wire gclk;
 wire rd0;
 wire rd1;
 wire rd2;

 // Chain 0: ce, we and two address bits, then two flops of capture logic
 SDFHx1_ASAP7_75t_L c0 (.CLK(clk), .D(a), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
 SDFHx1_ASAP7_75t_L c1 (.CLK(clk), .D(b), .SE(scan_en), .SI(q0), .QN(q1));
 INVx1_ASAP7_75t_L u_q1n (.A(q1), .Y(q1n));
 SDFHx1_ASAP7_75t_L c2 (.CLK(clk), .D(q0), .SE(scan_en), .SI(q1n), .QN(q2));
 SDFHx1_ASAP7_75t_L c3 (.CLK(clk), .D(q1), .SE(scan_en), .SI(q2), .QN(q3));
 SDFHx1_ASAP7_75t_L c4 (.CLK(clk), .D(d4), .SE(scan_en), .SI(q3), .QN(q4));
 SDFHx1_ASAP7_75t_L c5 (.CLK(clk), .D(q4), .SE(scan_en), .SI(q4), .QN(q5));
 BUFx2_ASAP7_75t_L u_so0 (.A(q5), .Y(scan_out[0]));

 // Chain 1: write data
 SDFHx1_ASAP7_75t_L w0 (.CLK(clk), .D(a), .SE(scan_en), .SI(scan_in[1]), .QN(qw0));
 SDFHx1_ASAP7_75t_L w1 (.CLK(clk), .D(b), .SE(scan_en), .SI(qw0), .QN(qw1));
 BUFx2_ASAP7_75t_L u_so1 (.A(qw1), .Y(scan_out[1]));
 BUFx2_ASAP7_75t_L u_wd0 (.A(qw0), .Y(wd0));
 INVx1_ASAP7_75t_L u_wd1 (.A(qw1), .Y(wd1));

 TIELOx1_ASAP7_75t_L u_lo (.L(lo));
 ICGx1_ASAP7_75t_L u_cg (.CLK(clk), .ENA(q0), .SE(scan_en), .GCLK(gclk));
 fakeram7_64x256 u_ram (.clk(gclk), .ce_in(q0), .we_in(q1), .addr_in({lo, lo, lo, lo, q3, q2}),
   .wd_in({wd1, wd0}), .rd_out({rd2, rd1, rd0}));

 // Read data: rd0 and rd1 can be 1 under the memory model, rd2 has no write data
 AND2x2_ASAP7_75t_L u_rd0 (.A(rd0), .B(a), .Y(d4));
 OR2x2_ASAP7_75t_L u_rd1 (.A(rd1), .B(b), .Y(y));
 NAND2xp5_ASAP7_75t_L u_rd2 (.A(rd2), .B(a), .Y(z));

 // wd0 reaches the macro in shift, so a fault on it leaves rd0 unknown in the faulty machine
 XOR2xp5_ASAP7_75t_L u_x (.A(rd0), .B(wd0), .Y(x));
endmodule
