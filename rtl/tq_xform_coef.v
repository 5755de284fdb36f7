// Transform coefficients
module tq_xform_coef #(
  parameter FOLDS  = 1,
  parameter STEP   = 2,
  parameter OFFSET = 0
) (
  input  wire [1:0]                size,
  input  wire [1:0]                transform,
  input  wire [4:0]                k0,
  output reg  [12*(32>>FOLDS)-1:0] digits
);

  localparam TERMS = 32 >> FOLDS;
  localparam [4:0] LOW_MASK = STEP[4:0] - 5'd1;
  localparam [4:0] LOW_BITS = OFFSET[4:0];

  // The group base k0 is a multiple of STEP, so this lane's column is
  // merged by OR and the table only holds the columns that it can take.
  wire [4:0] k = (k0 & ~LOW_MASK) | LOW_BITS;

  // list the first half of each 32-point row, n = 0 in the low byte
  function [127:0] dct_row;
    input [4:0] index;
    begin
      case (index)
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
  endfunction

  // The first fold pairs sample n with N - 1 - n. Its operand p carries
  // sample n = p for p < N/4 and n = p - 16 + N/2 for p >= 16 - N/4. The
  // later folds keep n = p. The other operands hold stale slots and get a
  // zero coefficient.
  function [8*TERMS-1:0] dct_lane_row;
    input [1:0] row_size;
    input [4:0] row_k;
    reg   [127:0] row;
    integer       quarter;
    integer       p;
    begin
      row          = dct_row(row_k << (2'd3 - row_size));
      quarter      = 1 << row_size;
      dct_lane_row = {8*TERMS{1'b0}};
      for (p = 0; p < TERMS; p = p + 1) begin
        if (FOLDS == 1) begin
          if (p < quarter) begin
            dct_lane_row[8*p +: 8] = row[8*p +: 8];
          end else if (p >= 16 - quarter) begin
            dct_lane_row[8*p +: 8] = row[8*(p-16+2*quarter) +: 8];
          end
        end else if (p < ((FOLDS == 2) ? quarter : (quarter + 1) / 2)) begin
          dct_lane_row[8*p +: 8] = row[8*p +: 8];
        end
      end
    end
  endfunction

  reg [8*TERMS-1:0] coef;
  reg [31:0]        dst_row;
  reg [3:0]         skip_term;
  reg               skip_negate;
  reg [8:0]         bits;
  integer           p;
  integer           d;
  integer           size_index;
  integer           k_index;

  // list the 4-point DST rows
  always @(*) begin
    case (k[1:0])
      2'd0: dst_row = 32'h54_4a_37_1d;
      2'd1: dst_row = 32'hb6_00_4a_4a;
      2'd2: dst_row = 32'h37_b6_e3_54;
      default: dst_row = 32'he3_4a_ac_37;
    endcase
  end

  // locate the skip sample among the operands of this lane
  always @(*) begin
    case (FOLDS)
      1: begin
        skip_term   = k[4:1];
        skip_negate = 1'b1;
      end
      2: begin
        skip_term   = k[1] ? {1'b0, k[4:2]} : {1'b0, k[2], k[4:3] ^ {2{k[2]}}};
        skip_negate = k[1];
      end
      default: begin
        skip_term   = {2'b00, k[4:3]};
        skip_negate = k[2];
      end
    endcase
  end

  // Build the DCT table of this lane from the 32-point rows when the design
  // is elaborated. It synthesizes smaller than a row lookup followed by a
  // size multiplexer. Operands that the butterfly forms by subtraction
  // alone arrive negated, so their DST and skip coefficients are negated.
  always @(*) begin
    coef = {8*TERMS{1'b0}};
    case (transform)
      2'd1: begin
        for (p = 0; p < 4; p = p + 1) begin
          coef[8*p +: 8] = (k[1:0] != 2'd0) ? -dst_row[8*p +: 8] : dst_row[8*p +: 8];
        end
      end
      2'd2: begin
        for (p = 0; p < TERMS; p = p + 1) begin
          if (skip_term == p[3:0]) begin
            coef[8*p +: 8] = skip_negate ? 8'hc0 : 8'h40;
          end
        end
      end
      default: begin
        for (size_index = 0; size_index < 4; size_index = size_index + 1) begin
          for (k_index = 0; k_index < (4 << size_index); k_index = k_index + 1) begin
            if (k_index % STEP == OFFSET) begin
              if ((size == size_index[1:0]) && (k == k_index[4:0])) begin
                coef = dct_lane_row(size_index[1:0], k_index[4:0]);
              end
            end
          end
        end
      end
    endcase
  end

  // Recode each coefficient into radix-4 digits {negative, two, one}, so a
  // lane adds four partial products per term instead of eight.
  always @(*) begin
    for (p = 0; p < TERMS; p = p + 1) begin
      bits = {coef[8*p +: 8], 1'b0};
      for (d = 0; d < 4; d = d + 1) begin
        digits[12*p+3*d]   = bits[2*d+1] ^ bits[2*d];
        digits[12*p+3*d+1] = (bits[2*d+2] && !bits[2*d+1] && !bits[2*d]) || (!bits[2*d+2] && bits[2*d+1] && bits[2*d]);
        digits[12*p+3*d+2] = bits[2*d+2] && !(bits[2*d+1] && bits[2*d]);
      end
    end
  end

endmodule
