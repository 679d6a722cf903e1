// Factor entry scaler

module entry_scaler (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_en,

  input  logic             start,
  input  logic [17:0]      recip_mant,
  input  logic [6:0]       recip_exp,
  input  logic             multiply,
  input  logic [1:0][17:0] entry,
  output logic [1:0][17:0] scaled,
  output logic [1:0]       saturated,

  input  logic             square,
  input  logic [17:0]      difference,
  output logic [35:0]      squared,

  input  logic             back,
  input  logic [17:0]      back_value,
  input  logic [17:0]      back_mant,
  input  logic [2:0]       back_shift
);

  // Register every multiplier operand: the shared factor (the pivot's 1/sqrt mantissa for a column, a row's
  // inverse diagonal or the difference to square) and each multiplier's own operand
  logic [18:0]      factor;
  logic [1:0][17:0] operand;
  logic [1:0]       loaded;
  logic             factor_clock;
  logic [1:0]       operand_clock;

  clock_gate u_factor_gate (
    .clk(clk),
    .en(start || back || square),
    .test_en(test_en),
    .gclk(factor_clock)
  );

  always_ff @(posedge factor_clock) begin
    if (start) begin
      factor <= {1'b0, recip_mant};
    end else if (back) begin
      factor <= {1'b0, back_mant};
    end else begin
      factor <= {difference[17], difference};
    end
  end

  clock_gate u_first_gate (
    .clk(clk),
    .en(multiply || square),
    .test_en(test_en),
    .gclk(operand_clock[0])
  );

  clock_gate u_second_gate (
    .clk(clk),
    .en(multiply || back),
    .test_en(test_en),
    .gclk(operand_clock[1])
  );

  always_ff @(posedge operand_clock[0]) begin
    operand[0] <= square ? difference : entry[0];
  end

  always_ff @(posedge operand_clock[1]) begin
    operand[1] <= back ? back_value : entry[1];
  end

  // Mark the operand pairs loaded for the products of the next cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded <= '0;
    end else begin
      loaded <= {multiply || back, multiply || square};
    end
  end

  // Keep the shift s of the rounding by 2^-(8 + s): -exp - 9 for a factor entry, -exp - 10 for a back
  // substitution value, where exp lies in -17 to -10 for pivots in [2^18, 2^34). It is held from the operand
  // cycle to the rounding, because a column's start and the rows' values come at least six cycles apart.
  logic [3:0] shift;

  always_ff @(posedge clk) begin
    if (start) shift <= 4'(-$signed(recip_exp) - 7'sd9);
    if (back) shift <= {1'b0, back_shift};
  end

  // Multiply two registered operand pairs a cycle
  logic [1:0][35:0] product;
  logic [35:0]      first_product;
  logic [35:0]      second_product;
  logic [1:0]       product_clock;

  clock_gate u_first_product_gate (
    .clk(clk),
    .en(loaded[0]),
    .test_en(test_en),
    .gclk(product_clock[0])
  );

  clock_gate u_second_product_gate (
    .clk(clk),
    .en(loaded[1]),
    .test_en(test_en),
    .gclk(product_clock[1])
  );

  always_ff @(posedge product_clock[0]) begin
    first_product <= 36'($signed(operand[0]) * $signed(factor));
  end

  always_ff @(posedge product_clock[1]) begin
    second_product <= 36'($signed(operand[1]) * $signed(factor));
  end

  assign product = {second_product, first_product};

  assign squared = product[0];

  // Round the products by 2^-(8 + shift) into 18 bits
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      logic [26:0] rounded;
      rounded = 27'((28'($signed(product[k]) >>> (5'd7 + 5'(shift))) + 28'd1) >> 1);
      saturated[k] = rounded[26:17] != {10{rounded[26]}};
      if (saturated[k]) begin
        scaled[k] = rounded[26] ? 18'h20000 : 18'h1FFFF;
      end else begin
        scaled[k] = rounded[17:0];
      end
    end
  end

endmodule
