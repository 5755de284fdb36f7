// Transform coefficients
module tq_xform_coef (
  input  wire [1:0]   size,
  input  wire [1:0]   transform,
  input  wire [4:0]   k,
  output reg  [127:0] coef
);

  reg [4:0]   dct_index;
  reg [127:0] dct_row;
  reg [31:0]  dst_row;
  integer     n;

  // pick the 32-point row that holds the N-point row
  always @(*) begin
    dct_index = k << (2'd3 - size);
  end

  // list the first half of each 32-point row, n = 0 in the low byte
  always @(*) begin
    case (dct_index)
      5'd0: dct_row = 128'h40_40_40_40_40_40_40_40_40_40_40_40_40_40_40_40;
      5'd1: dct_row = 128'h04_0d_16_1f_26_2e_36_3d_43_49_4e_52_55_58_5a_5a;
      5'd2: dct_row = 128'ha6_a9_b0_ba_c7_d5_e7_f7_09_19_2b_39_46_50_57_5a;
      5'd3: dct_row = 128'hf3_da_c3_b2_a8_a6_ab_b7_ca_e1_fc_16_2e_43_52_5a;
      5'd4: dct_row = 128'h59_4b_32_12_ee_ce_b5_a7_a7_b5_ce_ee_12_32_4b_59;
      5'd5: dct_row = 128'h16_3d_55_5a_49_26_fc_d2_b2_a6_ae_ca_f3_1f_43_58;
      5'd6: dct_row = 128'ha9_c7_f7_2b_50_5a_46_19_e7_ba_a6_b0_d5_09_39_57;
      5'd7: dct_row = 128'he1_b2_a6_c3_fc_36_58_52_26_ea_b7_a6_bd_f3_2e_55;
      5'd8: dct_row = 128'h53_24_dc_ad_ad_dc_24_53_53_24_dc_ad_ad_dc_24_53;
      5'd9: dct_row = 128'h26_58_49_04_bd_a6_d2_1f_55_4e_0d_c3_a6_ca_16_52;
      5'd10: dct_row = 128'hb0_f7_46_57_19_c7_a6_d5_2b_5a_39_e7_a9_ba_09_50;
      5'd11: dct_row = 128'hd2_a6_da_36_5a_1f_c3_a8_ea_43_55_0d_b7_ae_fc_4e;
      5'd12: dct_row = 128'h4b_ee_a7_ce_32_59_12_b5_b5_12_59_32_ce_a7_ee_4b;
      5'd13: dct_row = 128'h36_55_fc_a8_d2_3d_52_f3_a6_da_43_4e_ea_a6_e1_49;
      5'd14: dct_row = 128'hba_2b_57_f7_a6_e7_50_39_c7_b0_19_5a_09_a9_d5_46;
      5'd15: dct_row = 128'hc3_b7_2e_52_e1_a8_0d_5a_04_a6_ea_55_26_b2_ca_43;
      5'd16: dct_row = 128'h40_c0_c0_40_40_c0_c0_40_40_c0_c0_40_40_c0_c0_40;
      5'd17: dct_row = 128'h43_36_b2_da_55_16_a6_fc_5a_f3_a8_1f_52_d2_b7_3d;
      5'd18: dct_row = 128'hc7_50_19_a6_09_57_d5_ba_46_2b_a9_f7_5a_e7_b0_39;
      5'd19: dct_row = 128'hb7_e1_5a_ea_b2_43_26_a6_0d_52_c3_d2_58_fc_ab_36;
      5'd20: dct_row = 128'h32_a7_12_4b_b5_ee_59_ce_ce_59_ee_b5_4b_12_a7_32;
      5'd21: dct_row = 128'h4e_04_ae_49_0d_ab_43_16_a8_3d_1f_a6_36_26_a6_2e;
      5'd22: dct_row = 128'hd5_5a_c7_e7_57_ba_f7_50_b0_09_46_a9_19_39_a6_2b;
      5'd23: dct_row = 128'hae_16_36_a6_3d_0d_b2_55_e1_d2_5a_bd_fc_49_a8_26;
      5'd24: dct_row = 128'h24_ad_53_dc_dc_53_ad_24_24_ad_53_dc_dc_53_ad_24;
      5'd25: dct_row = 128'h55_d2_f3_43_a6_49_ea_da_52_a8_36_04_c3_5a_b2_1f;
      5'd26: dct_row = 128'he7_46_a6_50_d5_f7_39_a9_57_c7_09_2b_b0_5a_ba_19;
      5'd27: dct_row = 128'ha8_43_e1_f3_36_ae_5a_b2_2e_fc_da_49_a6_55_c3_16;
      5'd28: dct_row = 128'h12_ce_4b_a7_59_b5_32_ee_ee_32_b5_59_a7_4b_ce_12;
      5'd29: dct_row = 128'h5a_ae_43_d2_16_04_e1_36_b7_55_a6_58_b2_3d_da_0d;
      5'd30: dct_row = 128'hf7_19_d5_39_ba_50_a9_5a_a6_57_b0_46_c7_2b_e7_09;
      5'd31: dct_row = 128'ha6_5a_a8_55_ae_4e_b7_43_c3_36_d2_26_e1_16_f3_04;
      default: dct_row = 128'h0;
    endcase
  end

  // list the 4-point DST rows
  always @(*) begin
    case (k[1:0])
      2'd0: dst_row = 32'h54_4a_37_1d;
      2'd1: dst_row = 32'hb6_00_4a_4a;
      2'd2: dst_row = 32'h37_b6_e3_54;
      default: dst_row = 32'he3_4a_ac_37;
    endcase
  end

  // Odd rows of the skip and DST tables are negated because their operands
  // arrive negated from the butterfly.
  always @(*) begin
    coef = 128'h0;
    case (transform)
      2'd1: begin
        for (n = 0; n < 4; n = n + 1) begin
          coef[8*n +: 8] = k[0] ? -dst_row[8*n +: 8] : dst_row[8*n +: 8];
        end
      end
      2'd2: begin
        for (n = 0; n < 16; n = n + 1) begin
          if (k[4:1] == n[3:0]) begin
            coef[8*n +: 8] = k[0] ? 8'hc0 : 8'h40;
          end
        end
      end
      default: coef = dct_row;
    endcase
  end

endmodule
