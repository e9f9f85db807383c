// Reciprocal mantissa and leading-one exponent of an unsigned value.
module dnr_recip_table (
  input  logic [15:0] value,
  output logic [9:0]  recip,
  output logic [3:0]  exponent
);

  logic [15:0] aligned1;
  logic [15:0] aligned2;
  logic [15:0] aligned3;
  logic [15:0] aligned4;
  logic [3:0]  leading_zeros;
  logic [5:0]  index;

  // NORMALIZE
  // Detection and alignment share one shifter of halving steps. A zero value comes out as
  // exponent 0 and index 0, the same as a value of one.
  assign leading_zeros[3] = ~|value[15:8];
  assign aligned1 = leading_zeros[3] ? value << 8 : value;
  assign leading_zeros[2] = ~|aligned1[15:12];
  assign aligned2 = leading_zeros[2] ? aligned1 << 4 : aligned1;
  assign leading_zeros[1] = ~|aligned2[15:14];
  assign aligned3 = leading_zeros[1] ? aligned2 << 2 : aligned2;
  assign leading_zeros[0] = ~aligned3[15];
  assign aligned4 = leading_zeros[0] ? aligned3 << 1 : aligned3;

  assign exponent = ~leading_zeros;
  assign index = aligned4[14:9];

  // TABLE
  // Entry i is (2^18 / (129 + 2 i) + 1) >> 1 with integer division.
  always_comb begin
    case (index)
      6'd0: recip = 10'd1016;
      6'd1: recip = 10'd1001;
      6'd2: recip = 10'd986;
      6'd3: recip = 10'd971;
      6'd4: recip = 10'd957;
      6'd5: recip = 10'd943;
      6'd6: recip = 10'd930;
      6'd7: recip = 10'd917;
      6'd8: recip = 10'd904;
      6'd9: recip = 10'd892;
      6'd10: recip = 10'd880;
      6'd11: recip = 10'd868;
      6'd12: recip = 10'd857;
      6'd13: recip = 10'd846;
      6'd14: recip = 10'd835;
      6'd15: recip = 10'd824;
      6'd16: recip = 10'd814;
      6'd17: recip = 10'd804;
      6'd18: recip = 10'd794;
      6'd19: recip = 10'd785;
      6'd20: recip = 10'd776;
      6'd21: recip = 10'd767;
      6'd22: recip = 10'd758;
      6'd23: recip = 10'd749;
      6'd24: recip = 10'd741;
      6'd25: recip = 10'd732;
      6'd26: recip = 10'd724;
      6'd27: recip = 10'd716;
      6'd28: recip = 10'd708;
      6'd29: recip = 10'd701;
      6'd30: recip = 10'd694;
      6'd31: recip = 10'd686;
      6'd32: recip = 10'd679;
      6'd33: recip = 10'd672;
      6'd34: recip = 10'd665;
      6'd35: recip = 10'd659;
      6'd36: recip = 10'd652;
      6'd37: recip = 10'd646;
      6'd38: recip = 10'd639;
      6'd39: recip = 10'd633;
      6'd40: recip = 10'd627;
      6'd41: recip = 10'd621;
      6'd42: recip = 10'd615;
      6'd43: recip = 10'd610;
      6'd44: recip = 10'd604;
      6'd45: recip = 10'd599;
      6'd46: recip = 10'd593;
      6'd47: recip = 10'd588;
      6'd48: recip = 10'd583;
      6'd49: recip = 10'd577;
      6'd50: recip = 10'd572;
      6'd51: recip = 10'd567;
      6'd52: recip = 10'd563;
      6'd53: recip = 10'd558;
      6'd54: recip = 10'd553;
      6'd55: recip = 10'd548;
      6'd56: recip = 10'd544;
      6'd57: recip = 10'd539;
      6'd58: recip = 10'd535;
      6'd59: recip = 10'd531;
      6'd60: recip = 10'd526;
      6'd61: recip = 10'd522;
      6'd62: recip = 10'd518;
      6'd63: recip = 10'd514;
    endcase
  end

endmodule
