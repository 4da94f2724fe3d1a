module sohag_acu (clk,
    pclk,
    data_in,
    data_out,
    scan_in,
    scan_out);
 input clk;
 input pclk;
 input [2:0] data_in;
 output [1:0] data_out;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire clk_root;
 wire clk_gated;
 wire chain_head;
 wire \u_core.state_q[0] ;
 wire \u_core.state_q[1] ;
 wire apb_q;

 BUFx4_ASAP7_75t_L clkbuf_root (.A(clk),
    .Y(clk_root));
 ICGx1_ASAP7_75t_R \u_core.u_icg  (.CLK(clk_root),
    .ENA(data_in[2]),
    .SE(1'b0),
    .GCLK(clk_gated));
 BUFx2_ASAP7_75t_R scan_buffer (.A(scan_in[0]),
    .Y(chain_head));
 SDFHx1_ASAP7_75t_R \u_core.state_q[0]$_DFF_P_  (.CLK(clk_gated),
    .QN(\u_core.state_q[0] ),
    .D(data_in[0]),
    .SE(1'b0),
    .SI(chain_head));
 SDFHx1_ASAP7_75t_R \u_core.state_q[1]$_DFF_P_  (.CLK(clk_root),
    .QN(\u_core.state_q[1] ),
    .D(data_in[1]),
    .SE(1'b0),
    .SI(\u_core.state_q[0] ));
 INVx1_ASAP7_75t_R scan_out_inverter (.A(\u_core.state_q[1] ),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R apb_q$_DFF_P_ (.CLK(pclk),
    .QN(apb_q),
    .D(\u_core.state_q[0] ),
    .SE(1'b0),
    .SI(scan_in[1]));
 BUFx2_ASAP7_75t_R output_buffer (.A(apb_q),
    .Y(data_out[0]));
 assign scan_out[1] = apb_q;
 assign data_out[1] = \u_core.state_q[1] ;
endmodule
