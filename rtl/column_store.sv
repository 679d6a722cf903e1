// Factor column store

module column_store (
  input  logic                     clk,
  input  logic                     test_en,

  input  logic                     arrival,
  input  logic [3:0]               arrival_pair,
  input  logic [1:0][31:0]         arrival_word,
  input  logic [1:0][5:0]          arrival_shift,

  input  logic [1:0]               sum_valid,
  input  logic [1:0][4:0]          sum_position,
  input  logic [1:0][39:0]         sum,
  output logic                     sum_saturated,

  output logic [16:0]              diagonal,

  input  logic [3:0]               chain_pair,
  output logic [1:0][17:0]         chain_value
);

  localparam int POSITIONS = 17;

  // Number of bits of an unsigned word, 0 for zero
  function automatic logic [5:0] bit_length(input logic [31:0] value);
    logic [5:0] length;
    length = '0;
    for (int k = 0; k < 32; k++) begin
      if (value[k]) length = 6'(k + 1);
    end
    return length;
  endfunction

  // Equilibrate the arriving pair: round(N x 2^(17 - shift)), limited to 2^17 - 1.
  // The shift is e(i) + e(j), from 0 to 32.
  logic [1:0][16:0] equilibrated;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      logic [17:0] window;
      logic [17:0] rounded;
      logic        high;
      window = 18'({arrival_word[k], 17'd0} >> (arrival_shift[k] - 6'd1));
      rounded = 18'(({1'b0, window} + 19'd1) >> 1);
      high = bit_length(arrival_word[k]) > arrival_shift[k] || rounded[17];
      if (high) begin
        equilibrated[k] = 17'h1FFFF;
      end else if (arrival_shift[k] == 6'd0) begin
        equilibrated[k] = '0;
      end else begin
        equilibrated[k] = rounded[16:0];
      end
    end
  end

  logic [POSITIONS-1:0][17:0] entry;

  // Add each arriving round sum, rounded by 2^-17, to the equilibrated entry at its position and saturate to 18 bits.
  // The lane leaves out the entry times 2^17, a whole number of rounding steps, so the result equals the
  // rounded full sum. The rounding enters the add as its carry, since rounding x / 2 up from a half gives
  // floor(x / 2) plus the bit shifted out.
  logic [1:0][17:0] updated;
  logic [1:0]       saturated;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      logic [17:0] held;
      logic [24:0] total;
      held = entry[0];
      for (int p = 1; p < POSITIONS; p++) begin
        if (sum_position[k] == 5'(p)) held = entry[p];
      end
      total = {{2{sum[k][39]}}, sum[k][39:17]} + {{7{held[17]}}, held} + {24'd0, sum[k][16]};
      saturated[k] = total[24:17] != {8{total[24]}};
      if (saturated[k]) begin
        updated[k] = total[24] ? 18'h20000 : 18'h1FFFF;
      end else begin
        updated[k] = total[17:0];
      end
    end
  end

  assign sum_saturated = (sum_valid[0] && saturated[0]) || (sum_valid[1] && saturated[1]);

  // Store the arriving entries of the next column and each round's unscaled entries by position below the diagonal,
  // each position through a clock gate of its own. The next column's entry at a position arrives no earlier than
  // the cycle in which the chain takes the unscaled one, and after the last round sum of the column.
  logic diagonal_clock;

  clock_gate u_diagonal_gate (
    .clk(clk),
    .en(arrival && arrival_pair == 4'd0),
    .test_en(test_en),
    .gclk(diagonal_clock)
  );

  always_ff @(posedge diagonal_clock) begin
    diagonal <= equilibrated[0];
  end

  for (genvar p = 0; p < POSITIONS; p++) begin : g_entry
    logic        arriving;
    logic [1:0]  finishing;
    logic        entry_clock;
    logic [17:0] value;

    assign arriving = arrival && arrival_pair == 4'((p + 1) / 2);
    assign finishing[0] = sum_valid[0] && sum_position[0] == 5'(p);
    assign finishing[1] = sum_valid[1] && sum_position[1] == 5'(p);

    clock_gate u_gate (
      .clk(clk),
      .en(arriving || finishing != 2'b00),
      .test_en(test_en),
      .gclk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      if (finishing[0]) begin
        value <= updated[0];
      end else if (finishing[1]) begin
        value <= updated[1];
      end else begin
        value <= {1'b0, equilibrated[(p + 1) % 2]};
      end
    end

    assign entry[p] = value;
  end

  // Give the chain the unscaled entries of the next two positions
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      chain_value[k] = entry[k];
      for (int m = 1; 2 * m + k < POSITIONS; m++) begin
        if (chain_pair == 4'(m)) chain_value[k] = entry[2 * m + k];
      end
    end
  end

endmodule
