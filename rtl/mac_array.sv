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
  input  logic                   delay_b,
  input  logic [LANES-1:0]       en,
  input  logic                   neg,
  input  logic [LANES-1:0]       clr,
  input  logic                   capture,
  input  logic                   shift,
  input  logic                   drain_acc,
  output logic [1:0][39:0]       drain
);

  localparam logic [1:0] A_COMMON = 2'd0;
  localparam logic [1:0] A_PARITY = 2'd1;
  localparam logic [1:0] A_PRODUCT = 2'd2;
  localparam int WORDS = 6;
  localparam logic [1:0] FORM_ENTRY = 2'd2;
  localparam logic [1:0] FORM_OTHER = 2'd3;

  logic [LANES-1:0][39:0] acc;
  logic [LANES-1:0][39:0] result;

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    logic [1:0]  form;
    logic [2:0]  word_number;
    logic [31:0] word;
    logic [15:0] half;
    logic [17:0] a_selected;
    logic [17:0] b_selected;
    logic [17:0] b_first_delay;
    logic [17:0] b_second_delay;
    logic [17:0] b_operand;
    logic        lane_request;
    logic        input_busy;
    logic        row_busy;
    logic        lane_enable;
    logic        lane_clock;
    logic        result_clock;
    logic [39:0] result_next;

    // Select the a operand, shared by every lane: common[0], the common operand of the lane's parity, or product
    always_comb begin
      case (a_mode)
        A_COMMON: a_selected = common[0];
        A_PARITY: a_selected = common[lane % 2];
        A_PRODUCT: a_selected = product;
        default: a_selected = '0;
      endcase
    end

    // Select the slot of the operand bus, zero for slots 6 and 7, then its half or entry
    assign form = select_b[lane][4:3];
    assign word_number = select_b[lane][2:0];
    assign word = word_number < 3'(WORDS) ? operand_word[word_number] : '0;
    assign half = form[0] ? word[31:16] : word[15:0];

    // Select the b operand by form: a half, an entry, or common[0] and common[1]
    always_comb begin
      case (form)
        FORM_ENTRY: b_selected = word[17:0];
        FORM_OTHER: begin
          case (word_number)
            3'd0: b_selected = common[0];
            3'd1: b_selected = common[1];
            default: b_selected = '0;
          endcase
        end
        default: b_selected = {{2{signed_halves & half[15]}}, half};
      endcase
    end

    // Keep b for two cycles, for the broadcast operand that arrives two cycles after its words
    always_ff @(posedge clk) begin
      b_first_delay <= b_selected;
      b_second_delay <= b_first_delay;
    end

    assign b_operand = delay_b ? b_second_delay : b_selected;

    // Run the lane's clock from a request until its rows have reached the accumulator.
    // An idle lane adds a zero product to its held value, so stopping its clock changes no output.
    assign lane_request = en[lane] | clr[lane];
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
      .a(a_selected),
      .b(b_operand),
      .en(en[lane]),
      .neg(neg),
      .clr(clr[lane]),
      .acc(acc[lane])
    );

    // Copy the accumulator on capture, else move the result two lanes towards the exit
    clock_gate u_result_gate (
      .clk(clk),
      .en(capture | shift),
      .test_en(test_en),
      .gclk(result_clock)
    );

    // Feed zero into the far end of the chain
    if (lane + 2 < LANES) begin : g_link
      assign result_next = result[lane + 2];
    end else begin : g_end
      assign result_next = '0;
    end

    always_ff @(posedge result_clock) begin
      result[lane] <= capture ? acc[lane] : result_next;
    end
  end

  // Present lanes 0 and 1 at the exit: their accumulators, or the head of the result chain
  assign drain[0] = drain_acc ? acc[0] : result[0];
  assign drain[1] = drain_acc ? acc[1] : result[1];

endmodule
