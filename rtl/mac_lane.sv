// Multiply-accumulate lane

module mac_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [17:0] a,
  input  logic [17:0] b,
  input  logic        en,
  input  logic        neg,
  input  logic        clr,
  output logic [39:0] acc
);

  logic [17:0] multiplicand;
  logic [17:0] multiplier;
  logic        accumulate;
  logic        subtract;
  logic        clear;

  // Register operands and controls at the lane input
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulate <= 1'b0;
      clear <= 1'b0;
    end else begin
      accumulate <= en;
      clear <= clr;
    end
  end

  always_ff @(posedge clk) begin
    multiplicand <= a;
    multiplier <= b;
    subtract <= neg;
  end

  logic [39:0] product_sum;
  logic [39:0] product_carry;

  // Form the signed product as two rows, zero when not accumulating
  booth_multiplier u_multiplier (
    .multiplicand(multiplicand),
    .multiplier(multiplier),
    .enable(accumulate),
    .negate(subtract),
    .sum(product_sum),
    .carry(product_carry)
  );

  logic [39:0] sum_row;
  logic [36:7] carry_upper;
  logic        carry_middle;
  logic [39:0] carry_row;
  logic        restart;

  // Register the rows. Carry bits 0 to 4, 6 and 37 to 39 are zero for every
  // operand pair, so they have no register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_row <= '0;
      carry_upper <= '0;
      carry_middle <= 1'b0;
      restart <= 1'b0;
    end else begin
      sum_row <= product_sum;
      carry_upper <= product_carry[36:7];
      carry_middle <= product_carry[5];
      restart <= clear;
    end
  end

  assign carry_row = {3'b000, carry_upper, 1'b0, carry_middle, 5'b00000};

  logic [39:0] base;
  logic [39:0] merged_sum;
  logic [39:0] merged_carry;
  logic [39:0] next_acc;

  // Start from zero on clear, else from the held value
  assign base = restart ? '0 : acc;

  // Add both rows into the accumulator in one cycle
  carry_save_adder u_merge (
    .first(base),
    .second(sum_row),
    .third(carry_row),
    .sum(merged_sum),
    .carry(merged_carry)
  );

  prefix_adder u_adder (
    .addend(merged_sum),
    .augend(merged_carry),
    .sum(next_acc)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc <= '0;
    end else begin
      acc <= next_acc;
    end
  end

endmodule
