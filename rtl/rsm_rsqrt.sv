module rsm_rsqrt (
  input  logic [5:0] index,
  output logic [9:0] seed
);

  always_comb begin
    case (index)
      6'd0: seed = 10'd1016;
      6'd1: seed = 10'd1001;
      6'd2: seed = 10'd986;
      6'd3: seed = 10'd972;
      6'd4: seed = 10'd959;
      6'd5: seed = 10'd946;
      6'd6: seed = 10'd934;
      6'd7: seed = 10'd922;
      6'd8: seed = 10'd910;
      6'd9: seed = 10'd899;
      6'd10: seed = 10'd889;
      6'd11: seed = 10'd878;
      6'd12: seed = 10'd868;
      6'd13: seed = 10'd859;
      6'd14: seed = 10'd849;
      6'd15: seed = 10'd840;
      6'd16: seed = 10'd832;
      6'd17: seed = 10'd823;
      6'd18: seed = 10'd815;
      6'd19: seed = 10'd807;
      6'd20: seed = 10'd799;
      6'd21: seed = 10'd792;
      6'd22: seed = 10'd785;
      6'd23: seed = 10'd778;
      6'd24: seed = 10'd771;
      6'd25: seed = 10'd764;
      6'd26: seed = 10'd757;
      6'd27: seed = 10'd751;
      6'd28: seed = 10'd745;
      6'd29: seed = 10'd739;
      6'd30: seed = 10'd733;
      6'd31: seed = 10'd727;
      6'd32: seed = 10'd719;
      6'd33: seed = 10'd708;
      6'd34: seed = 10'd697;
      6'd35: seed = 10'd687;
      6'd36: seed = 10'd678;
      6'd37: seed = 10'd669;
      6'd38: seed = 10'd660;
      6'd39: seed = 10'd652;
      6'd40: seed = 10'd644;
      6'd41: seed = 10'd636;
      6'd42: seed = 10'd628;
      6'd43: seed = 10'd621;
      6'd44: seed = 10'd614;
      6'd45: seed = 10'd607;
      6'd46: seed = 10'd601;
      6'd47: seed = 10'd594;
      6'd48: seed = 10'd588;
      6'd49: seed = 10'd582;
      6'd50: seed = 10'd576;
      6'd51: seed = 10'd571;
      6'd52: seed = 10'd565;
      6'd53: seed = 10'd560;
      6'd54: seed = 10'd555;
      6'd55: seed = 10'd550;
      6'd56: seed = 10'd545;
      6'd57: seed = 10'd540;
      6'd58: seed = 10'd536;
      6'd59: seed = 10'd531;
      6'd60: seed = 10'd527;
      6'd61: seed = 10'd522;
      6'd62: seed = 10'd518;
      6'd63: seed = 10'd514;
    endcase
  end

endmodule
