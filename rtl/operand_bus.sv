// Lane operand bus

module operand_bus (
  input  logic [13:0][31:0] memory_word,
  input  logic              factor_low,
  input  logic              working_high,
  output logic [5:0][31:0]  operand_word
);

  // Take slots 0 to 3 from both ports of the spectra banks, or of u_fac0 and u_fac1
  for (genvar k = 0; k < 4; k++) begin : g_low
    assign operand_word[k] = factor_low ? memory_word[4 + k] : memory_word[k];
  end

  // Take slots 4 and 5 from both ports of u_fac2, or from port 1 of u_wkn and u_wkl
  assign operand_word[4] = working_high ? memory_word[11] : memory_word[8];
  assign operand_word[5] = working_high ? memory_word[13] : memory_word[9];

endmodule
