// Lane result drain

module lane_drain (
  input  logic                   clk,
  input  logic                   test_en,

  input  logic [1:0][39:0]       drain,
  input  logic                   drain_odd,
  input  logic [4:0]             factor_scale,

  output logic [17:0]            forward_value,
  output logic                   forward_saturated,
  output logic [17:0]            initial_value,
  output logic                   initial_saturated,
  output logic [31:0]            stored_value,
  output logic [17:0]            fitted,
  output logic                   fitted_saturated,

  input  logic                   clear,
  input  logic                   keep_low,
  input  logic                   compare,
  input  logic [5:0]             target,
  output logic [2:0]             candidate,
  output logic [17:0]            best_forward,
  output logic                   best_saturated
);

  // Take the even lane from exit 0 and the odd lane from exit 1 of the result chain
  logic [39:0] drain_value;

  assign drain_value = drain_odd ? drain[1] : drain[0];

  // Round a signed sum by 2^-17 and saturate it to 18 bits, from its bits 39 to 16
  function automatic logic [18:0] round_forward(input logic [23:0] value);
    logic [23:0] rounded;
    rounded = 24'(({value[23], value} + 25'd1) >> 1);
    if (rounded[23:17] != {7{rounded[23]}}) return {1'b1, rounded[23] ? 18'h20000 : 18'h1FFFF};
    return {1'b0, rounded[17:0]};
  endfunction

  // Round forward values by 2^-17 and matrix entries by 2^-7
  always_comb begin
    logic [18:0] rounded;
    rounded = round_forward(drain_value[39:16]);
    forward_value = rounded[17:0];
    forward_saturated = rounded[18];
  end

  assign stored_value = 32'(drain_value[39:6] + 34'd1 >> 1);

  // Round initial values by 2^-(F_M - 2), F_M from 0 to 31
  always_comb begin
    logic [41:0] placed;
    logic [42:0] halved;
    logic [42:0] rounded;
    placed = {drain_value, 2'b00};
    halved = '0;
    if (factor_scale == 5'd0) begin
      rounded = {placed[41], placed};
    end else begin
      halved = 43'($signed(placed) >>> (factor_scale - 5'd1));
      rounded = 43'($signed(halved + 43'd1) >>> 1);
    end
    initial_saturated = rounded[42:17] != {26{rounded[42]}};
    if (initial_saturated) begin
      initial_value = rounded[42] ? 18'h20000 : 18'h1FFFF;
    end else begin
      initial_value = rounded[17:0];
    end
  end

  // Form the fitted signal of the pair at the exits: round each lane by 2^-16, add and saturate to 18 bits.
  // Each rounding is the lane's sum shifted by 2^-16 plus the bit shifted out, so both roundings enter the one add.
  always_ff @(posedge clk) begin
    logic [1:0]  carry;
    logic [25:0] total;
    carry = 2'(drain[0][15]) + 2'(drain[1][15]);
    total = {{2{drain[0][39]}}, drain[0][39:16]} + {{2{drain[1][39]}}, drain[1][39:16]} + {24'd0, carry};
    fitted_saturated <= total[25:17] != {9{total[25]}};
    if (total[25:17] != {9{total[25]}}) begin
      fitted <= total[25] ? 18'h20000 : 18'h1FFFF;
    end else begin
      fitted <= total[17:0];
    end
  end

  // Keep the low sums of the candidates (targets 24 to 31), rounded by 2^-8. A rounded low sum stays below 2^21.
  logic [7:0][21:0] low_sum;
  logic [39:0]      low_rounded;
  logic             low_clock;

  assign low_rounded = 40'($signed(drain_value + 40'd128) >>> 8);

  clock_gate u_low_gate (
    .clk(clk),
    .en(keep_low),
    .test_en(test_en),
    .gclk(low_clock)
  );

  always_ff @(posedge low_clock) begin
    low_sum[target[2:0]] <= low_rounded[21:0];
  end

  // Add its low sum to a candidate's basis sum
  logic [39:0] combined;

  assign combined = drain_value + {{18{low_sum[target[2:0]][21]}}, low_sum[target[2:0]]};

  // Keep the candidate with the largest magnitude of its combined sum, the lower index on a tie
  logic [39:0] best_magnitude;
  logic [23:0] best_high;
  logic [39:0] magnitude;
  logic        better;
  logic        best_clock;

  assign magnitude = combined[39] ? -combined : combined;
  assign better = compare && target >= 6'd16 && target < 6'd24 && (magnitude > best_magnitude || target == 6'd16);

  clock_gate u_best_gate (
    .clk(clk),
    .en(clear || better),
    .test_en(test_en),
    .gclk(best_clock)
  );

  always_ff @(posedge best_clock) begin
    if (better) begin
      best_magnitude <= magnitude;
      best_high <= combined[39:16];
      candidate <= 3'(target - 6'd16);
    end else begin
      best_magnitude <= '0;
      best_high <= '0;
      candidate <= '0;
    end
  end

  always_comb begin
    logic [18:0] rounded;
    rounded = round_forward(best_high);
    best_forward = rounded[17:0];
    best_saturated = rounded[18];
  end

endmodule
