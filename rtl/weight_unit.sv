// Weight unit

module weight_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        cfg_valid,
  input  logic [2:0]  cfg_target,
  input  logic [10:0] cfg_addr,
  input  logic [31:0] cfg_data,
  input  logic        fitted_valid,
  input  logic [17:0] fitted,
  input  logic [5:0]  fitted_detector,
  input  logic [4:0]  scale,
  output logic        variance_valid,
  output logic [39:0] variance,
  output logic        variance_limited,
  input  logic [31:0] weight_word,
  input  logic [6:0]  exponent_max,
  input  logic [15:0] prescale_operand,
  output logic [17:0] product,
  output logic        weight_floored
);

  localparam int DETECTORS = 48;
  localparam logic [2:0] TARGET_GAIN = 3'd3;
  localparam logic [2:0] TARGET_NOISE = 3'd4;
  localparam logic [39:0] VARIANCE_LIMIT = 40'h7F_FFFF_FFFF;
  localparam logic [16:0] WEIGHT_FLOOR = 17'd16;
  localparam logic [32:0] PRODUCT_HALF = 33'h0_0000_4000;

  logic [15:0] gain [DETECTORS];
  logic [23:0] noise [DETECTORS];
  logic        gain_write;
  logic        noise_write;
  logic        address_valid;

  // Decode configuration writes, an address above 47 writes nothing
  assign address_valid = cfg_addr < 11'(DETECTORS);
  assign gain_write = cfg_valid && cfg_target == TARGET_GAIN && address_valid;
  assign noise_write = cfg_valid && cfg_target == TARGET_NOISE && address_valid;

  // Hold the detector constants without reset, so that they survive a core reset
  for (genvar detector = 0; detector < DETECTORS; detector++) begin : rows
    logic        gain_select;
    logic        noise_select;
    logic        gain_clock;
    logic        noise_clock;
    logic [15:0] gain_value;
    logic [23:0] noise_value;

    // Decode this detector's writes
    assign gain_select = gain_write && cfg_addr[5:0] == 6'(detector);
    assign noise_select = noise_write && cfg_addr[5:0] == 6'(detector);

    // Gate each register's clock, open only for a write to it
    clock_gate u_gain_gate (
      .clk(clk),
      .en(gain_select),
      .test_en(test_en),
      .gclk(gain_clock)
    );

    clock_gate u_noise_gate (
      .clk(clk),
      .en(noise_select),
      .test_en(test_en),
      .gclk(noise_clock)
    );

    // Load the constants
    always_ff @(posedge gain_clock) begin
      gain_value <= cfg_data[15:0];
    end

    always_ff @(posedge noise_clock) begin
      noise_value <= cfg_data[23:0];
    end

    assign gain[detector] = gain_value;
    assign noise[detector] = noise_value;
  end

  // Variance stage 1

  logic        detector_valid;
  logic [15:0] gain_selected;
  logic [23:0] noise_selected;
  logic [16:0] fitted_positive;
  logic [4:0]  noise_shift;
  logic [47:0] noise_scaled;
  logic [15:0] gain_staged;
  logic [16:0] fitted_staged;
  logic [38:0] noise_term;
  logic        noise_over;

  // Read the constants of the detector, zero for a number above 47
  assign detector_valid = fitted_detector < 6'(DETECTORS);
  assign gain_selected = detector_valid ? gain[fitted_detector] : '0;
  assign noise_selected = detector_valid ? noise[fitted_detector] : '0;

  // Clamp a negative fitted signal to zero
  assign fitted_positive = fitted[17] ? '0 : fitted[16:0];

  // Scale the noise by 2^(8 - q) as 2^24 >> (q + 16), q + 16 being q with its sign bit inverted
  assign noise_shift = {~scale[4], scale[3:0]};
  assign noise_scaled = {noise_selected, 24'd0} >> noise_shift;

  // Register the multiplier's operands, not its product: the fitted signal comes from the sequencer's drain,
  // and a multiply behind that wire missed setup by up to 1.9 ns where placement put the two units apart
  always_ff @(posedge clk) begin
    gain_staged <= gain_selected;
    fitted_staged <= fitted_positive;
    noise_term <= noise_scaled[38:0];
    noise_over <= |noise_scaled[47:39];
  end

  // Variance stage 2

  logic [32:0] gain_product;
  logic [39:0] variance_sum;
  logic        variance_over;

  // Add 16 x the product to the noise term and limit the sum below 2^39
  assign gain_product = gain_staged * fitted_staged;
  assign variance_sum = {3'd0, gain_product, 4'd0} + {1'b0, noise_term};
  assign variance_over = noise_over | variance_sum[39];

  always_ff @(posedge clk) begin
    variance <= variance_over ? VARIANCE_LIMIT : variance_sum;
    variance_limited <= variance_over;
  end

  logic variance_stage;

  // Delay the valid flag with the two stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      variance_stage <= 1'b0;
      variance_valid <= 1'b0;
    end else begin
      variance_stage <= fitted_valid;
      variance_valid <= variance_stage;
    end
  end

  // Broadcast operand stage 1

  logic [6:0]  weight_exponent;
  logic [17:0] weight_mantissa;
  logic [7:0]  exponent_gap;
  logic [17:0] mantissa_shifted;
  logic [16:0] weight_rounded;
  logic        weight_small;
  logic [16:0] weight;
  logic [15:0] operand;
  logic        floored;

  assign weight_exponent = weight_word[24:18];
  assign weight_mantissa = weight_word[17:0];

  // Find k - 1 = E - exp, which is 0 or more for every detector of the event
  assign exponent_gap = {exponent_max[6], exponent_max} - {weight_exponent[6], weight_exponent};

  // Round mant x 2^-k as ((mant >> (k - 1)) + 1) >> 1
  assign mantissa_shifted = weight_mantissa >> exponent_gap[3:0];
  assign weight_rounded = 17'((19'(mantissa_shifted) + 19'd1) >> 1);

  // Raise a weight below 16 to 16; k above 16 always gives less than 16, and a
  // negative gap (an exponent above E) reads as one too
  assign weight_small = exponent_gap[7:4] != 4'd0 || weight_rounded < WEIGHT_FLOOR;

  always_ff @(posedge clk) begin
    weight <= weight_small ? WEIGHT_FLOOR : weight_rounded;
    operand <= prescale_operand;
    floored <= weight_small;
  end

  // Broadcast operand stage 2

  logic [32:0] weighted_sum;

  // Multiply and round by 2^-15
  assign weighted_sum = weight * operand + PRODUCT_HALF;

  always_ff @(posedge clk) begin
    product <= weighted_sum[32:15];
    weight_floored <= floored;
  end

endmodule
