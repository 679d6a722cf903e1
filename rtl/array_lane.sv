// Array lane

module array_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic [17:0] a,
  input  logic [17:0] b_selected,
  input  logic        delay_b,
  input  logic        en,
  input  logic        neg,
  input  logic        clr,
  input  logic        capture,
  input  logic        shift,
  input  logic [39:0] result_next,
  output logic [39:0] acc,
  output logic [39:0] result
);

  logic [17:0] b_first_delay;
  logic [17:0] b_second_delay;
  logic [17:0] b_operand;
  logic        lane_request;
  logic        input_busy;
  logic        row_busy;
  logic        lane_enable;
  logic        lane_clock;
  logic        result_clock;

  // Keep b for two cycles, for the broadcast operand that arrives two cycles after its words
  always_ff @(posedge clk) begin
    b_first_delay <= b_selected;
    b_second_delay <= b_first_delay;
  end

  assign b_operand = delay_b ? b_second_delay : b_selected;

  // Run the lane's clock from a request until its rows have reached the accumulator.
  // An idle lane adds a zero product to its held value, so stopping its clock changes no output.
  assign lane_request = en | clr;
  assign lane_enable = lane_request | input_busy | row_busy;

  // Follow the request through the input and row registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_busy <= 1'b0;
      row_busy <= 1'b0;
    end else begin
      input_busy <= lane_request;
      row_busy <= input_busy;
    end
  end

  // Gate the lane's clock
  clock_gate u_lane_gate (
    .clk(clk),
    .en(lane_enable),
    .test_en(test_en),
    .gclk(lane_clock)
  );

  mac_lane u_lane (
    .clk(lane_clock),
    .rst_n(rst_n),
    .a(a),
    .b(b_operand),
    .en(en),
    .neg(neg),
    .clr(clr),
    .acc(acc)
  );

  // Copy the accumulator on capture, else take the result of the lane two places further from the exit
  clock_gate u_result_gate (
    .clk(clk),
    .en(capture | shift),
    .test_en(test_en),
    .gclk(result_clock)
  );

  always_ff @(posedge result_clock) begin
    result <= capture ? acc : result_next;
  end

endmodule
