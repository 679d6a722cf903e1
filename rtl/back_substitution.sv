// Back substitution datapath

module back_substitution (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_en,
  input  logic            active,

  input  logic [1:0]      busy,
  input  logic [1:0]      finishing,
  input  logic [1:0][4:0] step,

  input  logic [24:0]     diagonal_word,
  input  logic [1:0][39:0] acc,

  output logic [1:0][3:0]  lane_word,
  output logic [1:0][17:0] lane_a,
  output logic [1:0]       lane_clr,
  output logic [1:0]       lane_en,

  output logic             scale,
  output logic [17:0]      scale_value,
  output logic [17:0]      scale_mant,
  output logic [2:0]       scale_shift,
  input  logic [17:0]      scaled,
  input  logic             scaled_saturated,

  output logic [1:0]       pending,
  output logic [4:0]       result_row,
  output logic [17:0]      result_value,
  output logic             saturated,

  input  logic [4:0]       read_index,
  output logic [17:0]      read_value
);

  localparam int DATA = 4;
  localparam int LANE_DELAY = 3;
  localparam int SCALE_DELAY = 2;
  localparam logic [17:0] MINUS_2_13 = 18'h3E000;

  // Carry each lane's step and last operand mark to the operand cycle
  logic [DATA-1:0][1:0][4:0] step_line;
  logic [DATA-1:0][1:0]      busy_line;
  logic [DATA-1:0][1:0]      finishing_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_line <= '0;
      finishing_line <= '0;
    end else begin
      busy_line <= {busy_line[DATA-2:0], active ? busy : 2'b00};
      finishing_line <= {finishing_line[DATA-2:0], active ? finishing : 2'b00};
    end
  end

  always_ff @(posedge clk) begin
    step_line <= {step_line[DATA-2:0], step};
  end

  // Decode the operand cycle: a row starts with z(i) x -2^13, subtracted from a cleared accumulator, then subtracts
  // L(m, i) x(m) for m from 16 down.
  // Lane 0 takes the even rows and lane 1 the odd ones, so the lane number is the row's parity.
  logic [1:0]      operand;
  logic [1:0]      load;
  logic [1:0][4:0] term;
  logic [1:0]      last;
  logic [1:0]      class_bit;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      operand[lane] = busy_line[DATA - 1][lane];
      load[lane] = step_line[DATA - 1][lane] == 5'd0;
      term[lane] = load[lane] ? 5'd16 : 5'd17 - step_line[DATA - 1][lane];
      class_bit[lane] = (load[lane] ? 1'b1 : term[lane][0]) ^ 1'(lane) ^ 1'b1;
      last[lane] = finishing_line[DATA - 1][lane];
    end
  end

  // Give the lanes their operands: lane 0 reads the working banks' port 1, lane 1 the scratch copies' port 1
  logic [16:0][17:0] solution;

  function automatic logic [17:0] solution_of(input logic [4:0] index);
    logic [17:0] value;
    value = solution[0];
    for (int i = 1; i < 17; i++) begin
      if (index == 5'(i)) value = solution[i];
    end
    return value;
  endfunction

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      if (lane == 0) begin
        lane_word[lane] = {1'b1, class_bit[lane], !class_bit[lane], 1'b1};
      end else begin
        lane_word[lane] = {2'b01, class_bit[lane], 1'b1};
      end
      if (operand[lane] && load[lane]) begin
        lane_a[lane] = MINUS_2_13;
      end else begin
        lane_a[lane] = solution_of((lane == 0 && !active) ? read_index : term[lane]);
      end
      lane_clr[lane] = operand[lane] && load[lane];
      lane_en[lane] = operand[lane];
    end
  end

  // Keep each lane's inverse diagonal from the row's first read, as the shift -exp - 10 of 8 + shift
  logic [1:0][17:0] hold_mant;
  logic [1:0][2:0]  hold_shift;
  logic [2:0]       diagonal_shift;

  assign diagonal_shift = 3'(-$signed(diagonal_word[24:18]) - 7'sd10);

  // Hold it from the row's last operand, because the lane's next row reads its own soon after
  for (genvar lane = 0; lane < 2; lane++) begin : g_diagonal
    logic        diagonal_clock;
    logic        hold_clock;
    logic [17:0] lane_mant;
    logic [2:0]  lane_shift;
    logic [17:0] lane_hold_mant;
    logic [2:0]  lane_hold_shift;

    clock_gate u_diagonal_gate (
      .clk(clk),
      .en(active && operand[lane] && load[lane]),
      .test_en(test_en),
      .gclk(diagonal_clock)
    );

    clock_gate u_hold_gate (
      .clk(clk),
      .en(active && last[lane]),
      .test_en(test_en),
      .gclk(hold_clock)
    );

    always_ff @(posedge diagonal_clock) begin
      lane_mant <= diagonal_word[17:0];
      lane_shift <= diagonal_shift;
    end

    always_ff @(posedge hold_clock) begin
      lane_hold_mant <= load[lane] ? diagonal_word[17:0] : lane_mant;
      lane_hold_shift <= load[lane] ? diagonal_shift : lane_shift;
    end

    assign hold_mant[lane] = lane_hold_mant;
    assign hold_shift[lane] = lane_hold_shift;
  end

  // Find each row's final sum in its lane's accumulator, and follow it through the entry scaler: x(i) is
  // stored when the scaler gives it and written as an abundance operand in the next cycle
  logic [LANE_DELAY-1:0][1:0] last_line;
  logic [1:0]                 finish;
  logic [SCALE_DELAY+1:1]     scale_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_line <= '0;
      scale_line <= '0;
    end else begin
      last_line <= {last_line[LANE_DELAY-2:0], last};
      scale_line <= {scale_line[SCALE_DELAY:1], active && finish != 2'b00};
    end
  end

  assign finish = last_line[LANE_DELAY - 1];
  assign pending = scale_line[SCALE_DELAY+1:SCALE_DELAY];

  // Round a finished sum by 2^-18 into v, saturated to 18 bits
  logic [1:0][17:0] rounded_sum;
  logic [1:0]       sum_saturated;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      logic [22:0] rounded;
      rounded = 23'(({acc[lane][39], acc[lane][39:17]} + 24'd1) >> 1);
      sum_saturated[lane] = rounded[22:17] != {6{rounded[22]}};
      if (sum_saturated[lane]) begin
        rounded_sum[lane] = rounded[22] ? 18'h20000 : 18'h1FFFF;
      end else begin
        rounded_sum[lane] = rounded[17:0];
      end
    end
  end

  // Send v and r = mant x 2^exp of the finished row to the entry scaler, which gives x(i) two cycles later
  always_comb begin
    scale = active && finish != 2'b00;
    scale_value = finish[1] ? rounded_sum[1] : rounded_sum[0];
    scale_mant = finish[1] ? hold_mant[1] : hold_mant[0];
    scale_shift = finish[1] ? hold_shift[1] : hold_shift[0];
  end

  // Count the finished rows: they finish in the order 16 down to 0, because each row's last operand is x(i + 1)
  always_ff @(posedge clk) begin
    if (!active) begin
      result_row <= 5'd17;
    end else if (finish != 2'b00) begin
      result_row <= result_row - 5'd1;
    end
  end

  // Store the finished row's x(i) through a clock gate of each entry
  logic value_clock;

  clock_gate u_value_gate (
    .clk(clk),
    .en(active && pending[0]),
    .test_en(test_en),
    .gclk(value_clock)
  );

  always_ff @(posedge value_clock) begin
    result_value <= scaled;
  end

  for (genvar i = 0; i < 17; i++) begin : g_solution
    logic        solution_clock;
    logic [17:0] value;

    clock_gate u_gate (
      .clk(clk),
      .en(active && pending[0] && result_row == 5'(i)),
      .test_en(test_en),
      .gclk(solution_clock)
    );

    always_ff @(posedge solution_clock) begin
      value <= scaled;
    end

    assign solution[i] = value;
  end

  // Flag a saturated v or x(i)
  always_comb begin
    saturated = 1'b0;
    for (int lane = 0; lane < 2; lane++) begin
      if (active && finish[lane] && sum_saturated[lane]) saturated = 1'b1;
    end
    if (active && pending[0] && scaled_saturated) saturated = 1'b1;
  end

  // Read a solution value for the result words through lane 0's operand select, idle outside the phase
  assign read_value = lane_a[0];

endmodule
