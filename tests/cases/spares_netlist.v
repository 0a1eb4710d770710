module spares_case (clk,
    in,
    out,
    scan_enable,
    scan_in);
 input clk;
 input in;
 output out;
 input scan_enable;
 input scan_in;

 wire n1;
 wire n2;
 wire spare_0_low_0;
 wire spare_1_inv_0_y;
 wire spare_1_low_0;
 wire spare_2_low_0;

 SDFHx1_ASAP7_75t_R spare_0_flop_0 (.CLK(spare_0_low_0),
    .D(spare_0_low_0),
    .SE(spare_0_low_0),
    .SI(spare_0_low_0));
 INVx1_ASAP7_75t_R spare_0_inv_0 (.A(spare_0_low_0));
 NAND2xp5_ASAP7_75t_R spare_0_nand2_0 (.A(spare_0_low_0),
    .B(spare_0_low_0));
 TIELOx1_ASAP7_75t_R spare_0_tie_0 (.L(spare_0_low_0));
 SDFHx1_ASAP7_75t_R spare_1_flop_0 (.CLK(spare_1_low_0),
    .D(spare_1_low_0),
    .SE(spare_1_low_0),
    .SI(spare_1_low_0));
 INVx1_ASAP7_75t_R spare_1_inv_0 (.A(spare_1_low_0),
    .Y(spare_1_inv_0_y));
 NAND2xp5_ASAP7_75t_R spare_1_nand2_0 (.A(n2),
    .B(spare_1_low_0));
 TIELOx1_ASAP7_75t_R spare_1_tie_0 (.L(spare_1_low_0));
 SDFHx1_ASAP7_75t_R spare_2_flop_0 (.CLK(spare_2_low_0),
    .D(spare_2_low_0),
    .SE(spare_2_low_0),
    .SI(spare_2_low_0));
 INVx1_ASAP7_75t_R spare_2_inv_0 (.A(spare_2_low_0));
 NAND2xp5_ASAP7_75t_R spare_2_nand2_0 (.A(spare_2_low_0),
    .B(spare_2_low_0));
 TIELOx1_ASAP7_75t_R spare_2_tie_0 (.L(spare_2_low_0));
 BUFx2_ASAP7_75t_R u_buf (.A(in),
    .Y(n1));
 INVx1_ASAP7_75t_R u_inv (.A(n2),
    .Y(out));
 case_ram u_ram (.clk(clk));
 SDFHx1_ASAP7_75t_R u_reg (.CLK(clk),
    .D(n1),
    .QN(n2),
    .SE(scan_enable),
    .SI(scan_in));
 CLUSTER u_logic_0 ();
 CLUSTER u_logic_1 ();
 CLUSTER u_logic_2 ();
 CLUSTER u_logic_3 ();
 CLUSTER u_logic_4 ();
 CLUSTER u_logic_5 ();
endmodule
