module kyllini_sde (clk, rst_n, pclk, presetn, pix_tdata, pix_tuser, pix_tlast, pix_tvalid, pix_tready,
    lum_tdata, lum_tuser, lum_tlast, lum_tvalid, lum_tready, dep_tdata, dep_tuser, dep_tlast, dep_tvalid, dep_tready,
    apb_paddr, apb_psel, apb_penable, apb_pwrite, apb_pwdata, apb_prdata, apb_pready, apb_pslverr,
    scan_en, scan_in, scan_out);
 input clk;
 input rst_n;
 input pclk;
 input presetn;
 input [31:0] pix_tdata;
 input pix_tuser;
 input pix_tlast;
 input pix_tvalid;
 output pix_tready;
 input [15:0] lum_tdata;
 input [4:0] lum_tuser;
 input lum_tlast;
 input lum_tvalid;
 output lum_tready;
 output [31:0] dep_tdata;
 output [1:0] dep_tuser;
 output dep_tlast;
 output dep_tvalid;
 input dep_tready;
 input [11:0] apb_paddr;
 input apb_psel;
 input apb_penable;
 input apb_pwrite;
 input [31:0] apb_pwdata;
 output [31:0] apb_prdata;
 output apb_pready;
 output apb_pslverr;
 input scan_en;
 input [15:0] scan_in;
 output [15:0] scan_out;

 wire low;
 wire high;
 wire core_first_n;
 wire core_first;
 wire core_reset_n;
 wire core_reset;
 wire apb_first_n;
 wire apb_first;
 wire apb_reset_n;
 wire apb_reset;
 wire ready_n;
 wire dep_tvalid_n;
 wire pready_n;

 TIELOx1_ASAP7_75t_R tie_low (.L(low));
 TIEHIx1_ASAP7_75t_R tie_high (.H(high));

 DFFASRHQNx1_ASAP7_75t_L core_first_stage (.CLK(clk), .D(low), .RESETN(high), .SETN(rst_n), .QN(core_first_n));
 INVx1_ASAP7_75t_R core_first_inverter (.A(core_first_n), .Y(core_first));
 DFFASRHQNx1_ASAP7_75t_L core_second_stage (.CLK(clk), .D(core_first), .RESETN(high), .SETN(rst_n), .QN(core_reset_n));
 INVx1_ASAP7_75t_R core_reset_inverter (.A(core_reset_n), .Y(core_reset));

 DFFASRHQNx1_ASAP7_75t_L apb_first_stage (.CLK(pclk), .D(low), .RESETN(high), .SETN(presetn), .QN(apb_first_n));
 INVx1_ASAP7_75t_R apb_first_inverter (.A(apb_first_n), .Y(apb_first));
 DFFASRHQNx1_ASAP7_75t_L apb_second_stage (.CLK(pclk), .D(apb_first), .RESETN(high), .SETN(presetn), .QN(apb_reset_n));
 INVx1_ASAP7_75t_R apb_reset_inverter (.A(apb_reset_n), .Y(apb_reset));

 DFFHQNx1_ASAP7_75t_L ready_register (.CLK(clk), .D(core_reset), .QN(ready_n));
 BUFx2_ASAP7_75t_R pix_ready_buffer (.A(ready_n), .Y(pix_tready));
 BUFx2_ASAP7_75t_R lum_ready_buffer (.A(ready_n), .Y(lum_tready));

 // the reset term of the dep_tvalid register is removed, so it holds its start value
 DFFHQNx1_ASAP7_75t_SL valid_register (.CLK(clk), .D(dep_tvalid_n), .QN(dep_tvalid_n));
 INVx1_ASAP7_75t_R valid_inverter (.A(dep_tvalid_n), .Y(dep_tvalid));
 BUFx2_ASAP7_75t_R last_buffer (.A(low), .Y(dep_tlast));
 BUFx2_ASAP7_75t_R user_buffer0 (.A(low), .Y(dep_tuser[0]));
 BUFx2_ASAP7_75t_R user_buffer1 (.A(low), .Y(dep_tuser[1]));

 DFFHQNx1_ASAP7_75t_L pready_register (.CLK(pclk), .D(apb_reset), .QN(pready_n));
 INVx1_ASAP7_75t_R pready_inverter (.A(pready_n), .Y(apb_pready));
 BUFx2_ASAP7_75t_R pslverr_buffer (.A(low), .Y(apb_pslverr));
endmodule
