// Gate-level tops for the reset cone check, one clean and one that decodes the fabric synchronizer output.

module reset_cone_clean (
  input  clk,
  input  rst_n,
  input  hclk,
  input  hrst_n,
  input  scan_en,
  input  write,
  output ahb_hreadyout,
  output regs_q,
  output scan_q,
  output unit_q
);

  wire core_stage1;
  wire core_stage2_n;
  wire core_rst_sync_n;
  wire unit_rst_n;
  wire fabric_stage1;
  wire fabric_stage2_n;
  wire fabric_rst_sync_n;
  wire fabric_buffered;
  wire regs_rst_n;
  wire quiet;

  // CORE SYNCHRONIZER
  DFFASRHQNx1_ASAP7_75t_R \u_core_reset_sync.stage1_reg  (.CLK(clk), .D(1'b0), .RESETN(1'b1), .SETN(rst_n), .QN(core_stage1));
  DFFASRHQNx1_ASAP7_75t_R \u_core_reset_sync.stage2_reg  (.CLK(clk), .D(core_stage1), .RESETN(1'b1), .SETN(rst_n), .QN(core_stage2_n));
  INVx1_ASAP7_75t_R u_core_output (.A(core_stage2_n), .Y(core_rst_sync_n));
  DFFHQNx1_ASAP7_75t_R unit_rst_n_reg (.CLK(clk), .D(core_stage2_n), .QN(unit_rst_n));
  INVx1_ASAP7_75t_R u_unit_q (.A(unit_rst_n), .Y(unit_q));

  // FABRIC SYNCHRONIZER
  DFFASRHQNx1_ASAP7_75t_R \u_fabric_reset_sync.stage1_reg  (.CLK(hclk), .D(1'b0), .RESETN(1'b1), .SETN(hrst_n), .QN(fabric_stage1));
  DFFASRHQNx1_ASAP7_75t_R \u_fabric_reset_sync.stage2_reg  (.CLK(hclk), .D(fabric_stage1), .RESETN(1'b1), .SETN(hrst_n), .QN(fabric_stage2_n));
  INVx1_ASAP7_75t_R u_fabric_output (.A(fabric_stage2_n), .Y(fabric_rst_sync_n));
  BUFx2_ASAP7_75t_R u_fabric_buffer (.A(fabric_rst_sync_n), .Y(fabric_buffered));

  // PLAIN COPY, SCAN INPUT AND OUTPUT PORT
  SDFHx1_ASAP7_75t_R regs_rst_n_reg (.CLK(hclk), .D(fabric_buffered), .SE(scan_en), .SI(write), .QN(regs_rst_n));
  INVx1_ASAP7_75t_R u_regs_q (.A(regs_rst_n), .Y(regs_q));
  SDFHx1_ASAP7_75t_R scan_reg (.CLK(hclk), .D(write), .SE(scan_en), .SI(fabric_rst_sync_n), .QN(scan_q));
  INVx1_ASAP7_75t_R u_quiet (.A(fabric_buffered), .Y(quiet));
  OR2x2_ASAP7_75t_R u_hreadyout (.A(quiet), .B(write), .Y(ahb_hreadyout));

endmodule

module reset_cone_faulty (
  input  clk,
  input  rst_n,
  input  hclk,
  input  hrst_n,
  input  scan_en,
  input  write,
  output ahb_hreadyout,
  output toggle_q,
  output gated_clk,
  output unit_q
);

  wire core_stage1;
  wire core_stage2_n;
  wire unit_rst_n;
  wire fabric_stage1;
  wire fabric_stage2_n;
  wire fabric_rst_sync_n;
  wire quiet;
  wire write_core;
  wire gate_enable;

  // CORE SYNCHRONIZER
  DFFASRHQNx1_ASAP7_75t_R \u_core_reset_sync.stage1_reg  (.CLK(clk), .D(1'b0), .RESETN(1'b1), .SETN(rst_n), .QN(core_stage1));
  DFFASRHQNx1_ASAP7_75t_R \u_core_reset_sync.stage2_reg  (.CLK(clk), .D(core_stage1), .RESETN(1'b1), .SETN(rst_n), .QN(core_stage2_n));
  DFFHQNx1_ASAP7_75t_R unit_rst_n_reg (.CLK(clk), .D(core_stage2_n), .QN(unit_rst_n));
  INVx1_ASAP7_75t_R u_unit_q (.A(unit_rst_n), .Y(unit_q));

  // FABRIC SYNCHRONIZER
  DFFASRHQNx1_ASAP7_75t_R \u_fabric_reset_sync.stage1_reg  (.CLK(hclk), .D(1'b0), .RESETN(1'b1), .SETN(hrst_n), .QN(fabric_stage1));
  DFFASRHQNx1_ASAP7_75t_R \u_fabric_reset_sync.stage2_reg  (.CLK(hclk), .D(fabric_stage1), .RESETN(1'b1), .SETN(hrst_n), .QN(fabric_stage2_n));
  INVx1_ASAP7_75t_R u_fabric_output (.A(fabric_stage2_n), .Y(fabric_rst_sync_n));

  // DECODED FROM THE OUTPUT
  INVx1_ASAP7_75t_R u_quiet (.A(fabric_rst_sync_n), .Y(quiet));
  OR2x2_ASAP7_75t_R u_hreadyout (.A(quiet), .B(write), .Y(ahb_hreadyout));
  AND2x2_ASAP7_75t_R u_write_core (.A(fabric_rst_sync_n), .B(write), .Y(write_core));
  SDFHx1_ASAP7_75t_R \u_regs.write_toggle_reg  (.CLK(hclk), .D(write_core), .SE(scan_en), .SI(write), .QN(toggle_q));
  NAND2xp5_ASAP7_75t_R u_gate_enable (.A(quiet), .B(write), .Y(gate_enable));
  ICGx1_ASAP7_75t_R u_icg (.CLK(hclk), .ENA(gate_enable), .SE(scan_en), .GCLK(gated_clk));

endmodule
