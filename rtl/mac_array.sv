// Multiply-accumulate array

module mac_array #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_en,
  input  logic [5:0][31:0]       operand_word,
  input  logic [1:0][17:0]       common,
  input  logic [17:0]            product,
  input  logic [1:0]             a_mode,
  input  logic [LANES-1:0][4:0]  select_b,
  input  logic                   signed_halves,
  input  logic                   byte_mode,
  input  logic                   delay_b,
  input  logic [LANES-1:0]       en,
  input  logic                   neg,
  input  logic [LANES-1:0]       clr,
  input  logic                   capture,
  input  logic                   shift,
  input  logic                   drain_acc,
  output logic [1:0][39:0]       drain
);

  logic [1:0][17:0]       a_parity;
  logic [LANES-1:0][17:0] b_lane;
  logic [LANES-1:0][39:0] acc;
  logic [LANES-1:0][39:0] result;

  // Form the two a words and each lane's b once, at the source
  lane_operands #(
    .LANES(LANES)
  ) u_operands (
    .operand_word(operand_word),
    .common(common),
    .product(product),
    .a_mode(a_mode),
    .select_b(select_b),
    .signed_halves(signed_halves),
    .byte_mode(byte_mode),
    .a_parity(a_parity),
    .b_lane(b_lane)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    logic [39:0] result_next;

    // Feed zero into the far end of the chain
    if (lane + 2 < LANES) begin : g_link
      assign result_next = result[lane + 2];
    end else begin : g_end
      assign result_next = '0;
    end

    array_lane u_array_lane (
      .clk(clk),
      .rst_n(rst_n),
      .test_en(test_en),
      .a(a_parity[lane % 2]),
      .b_selected(b_lane[lane]),
      .delay_b(delay_b),
      .en(en[lane]),
      .neg(neg),
      .clr(clr[lane]),
      .capture(capture),
      .shift(shift),
      .result_next(result_next),
      .acc(acc[lane]),
      .result(result[lane])
    );
  end

  // Present lanes 0 and 1 at the exit: their accumulators, or the head of the result chain
  assign drain[0] = drain_acc ? acc[0] : result[0];
  assign drain[1] = drain_acc ? acc[1] : result[1];

endmodule
