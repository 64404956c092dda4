// ============================================================================
// tiny.v : small netlist for the view checks' bad inputs
// ============================================================================

module tiny (clk, lsu_a, lsu_y, l2_b, l2_z, cfg_phase, scan_en, scan_in, scan_out);
 input clk;
 input lsu_a;
 output lsu_y;
 input l2_b;
 output l2_z;
 output cfg_phase;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 SDFHx1_ASAP7_75t_R first (.CLK(clk), .D(lsu_a), .SE(scan_en), .SI(scan_in[0]), .QN(chain_0_1));
 SDFHx1_ASAP7_75t_R second (.CLK(clk), .D(l2_b), .SE(scan_en), .SI(chain_0_1), .QN(chain_0_2));
 SDFHx1_ASAP7_75t_R third (.CLK(clk), .D(l2_b), .SE(scan_en), .SI(chain_0_2), .QN(scan_out[0]));
 DFFHQNx1_ASAP7_75t_R plain (.CLK(clk), .D(lsu_a), .QN(lsu_y));
 SDFHx1_ASAP7_75t_R fourth (.CLK(clk), .D(lsu_a), .SE(scan_en), .SI(scan_in[1]), .QN(scan_out[1]));
endmodule
