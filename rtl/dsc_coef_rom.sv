module dsc_coef_rom (
  input  logic [4:0]         phase,
  output logic signed [11:0] coef0,
  output logic signed [11:0] coef1,
  output logic signed [11:0] coef2,
  output logic signed [11:0] coef3
);

  logic [47:0] coefficients;

  // catmull-rom weights scaled by 1024, tap 0 in the top field
  always_comb begin
    case (phase)
      5'd0: coefficients = {12'sd0, 12'sd1024, 12'sd0, 12'sd0};
      5'd1: coefficients = {-12'sd15, 12'sd1021, 12'sd18, 12'sd0};
      5'd2: coefficients = {-12'sd28, 12'sd1014, 12'sd40, -12'sd2};
      5'd3: coefficients = {-12'sd39, 12'sd1002, 12'sd65, -12'sd4};
      5'd4: coefficients = {-12'sd49, 12'sd987, 12'sd93, -12'sd7};
      5'd5: coefficients = {-12'sd57, 12'sd968, 12'sd124, -12'sd11};
      5'd6: coefficients = {-12'sd63, 12'sd944, 12'sd158, -12'sd15};
      5'd7: coefficients = {-12'sd68, 12'sd917, 12'sd194, -12'sd19};
      5'd8: coefficients = {-12'sd72, 12'sd888, 12'sd232, -12'sd24};
      5'd9: coefficients = {-12'sd74, 12'sd855, 12'sd272, -12'sd29};
      5'd10: coefficients = {-12'sd76, 12'sd821, 12'sd313, -12'sd34};
      5'd11: coefficients = {-12'sd76, 12'sd784, 12'sd356, -12'sd40};
      5'd12: coefficients = {-12'sd75, 12'sd745, 12'sd399, -12'sd45};
      5'd13: coefficients = {-12'sd73, 12'sd704, 12'sd443, -12'sd50};
      5'd14: coefficients = {-12'sd71, 12'sd663, 12'sd487, -12'sd55};
      5'd15: coefficients = {-12'sd68, 12'sd620, 12'sd532, -12'sd60};
      5'd16: coefficients = {-12'sd64, 12'sd576, 12'sd576, -12'sd64};
      5'd17: coefficients = {-12'sd60, 12'sd532, 12'sd620, -12'sd68};
      5'd18: coefficients = {-12'sd55, 12'sd487, 12'sd663, -12'sd71};
      5'd19: coefficients = {-12'sd50, 12'sd443, 12'sd704, -12'sd73};
      5'd20: coefficients = {-12'sd45, 12'sd399, 12'sd745, -12'sd75};
      5'd21: coefficients = {-12'sd40, 12'sd356, 12'sd784, -12'sd76};
      5'd22: coefficients = {-12'sd34, 12'sd313, 12'sd821, -12'sd76};
      5'd23: coefficients = {-12'sd29, 12'sd271, 12'sd856, -12'sd74};
      5'd24: coefficients = {-12'sd24, 12'sd232, 12'sd888, -12'sd72};
      5'd25: coefficients = {-12'sd19, 12'sd193, 12'sd918, -12'sd68};
      5'd26: coefficients = {-12'sd15, 12'sd158, 12'sd944, -12'sd63};
      5'd27: coefficients = {-12'sd11, 12'sd125, 12'sd967, -12'sd57};
      5'd28: coefficients = {-12'sd7, 12'sd93, 12'sd987, -12'sd49};
      5'd29: coefficients = {-12'sd4, 12'sd64, 12'sd1003, -12'sd39};
      5'd30: coefficients = {-12'sd2, 12'sd40, 12'sd1014, -12'sd28};
      5'd31: coefficients = {12'sd0, 12'sd17, 12'sd1022, -12'sd15};
    endcase
  end

  assign coef0 = coefficients[47:36];
  assign coef1 = coefficients[35:24];
  assign coef2 = coefficients[23:12];
  assign coef3 = coefficients[11:0];

endmodule
