// Multiply-accumulate lane testbench

`timescale 1ns / 1ps

module mac_lane_tb;

  localparam int CYCLES = 200000;
  localparam int LATENCY = 3;
  localparam logic [17:0] LARGEST = 18'h1FFFF;
  localparam logic [17:0] SMALLEST = 18'h20000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [17:0] a = '0;
  logic [17:0] b = '0;
  logic        en = 1'b0;
  logic        neg = 1'b0;
  logic        clr = 1'b0;
  logic [39:0] acc;

  mac_lane u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .a(a),
    .b(b),
    .en(en),
    .neg(neg),
    .clr(clr),
    .acc(acc)
  );

  always #6.25 clk = ~clk;

  typedef struct packed {
    logic [17:0] a;
    logic [17:0] b;
    logic        en;
    logic        neg;
    logic        clr;
  } request_t;

  // Apply one request to an accumulator value
  function automatic logic [39:0] accumulate(logic [39:0] held, request_t request);
    logic [39:0] product;
    logic [39:0] start;
    product = 40'($signed(request.a) * $signed(request.b));
    start = request.clr ? '0 : held;
    if (!request.en) begin
      return start;
    end
    return request.neg ? start - product : start + product;
  endfunction

  // Draw an operand, often at or next to the ends of its range
  function automatic logic [17:0] operand();
    case ($urandom_range(9))
      0: return LARGEST;
      1: return SMALLEST;
      2: return 18'($urandom_range(3)) - 18'd1;
      default: return 18'($urandom);
    endcase
  endfunction

  request_t    presented;
  request_t    input_stage;
  request_t    product_stage;
  logic [39:0] reference;
  request_t    history [LATENCY + 1];
  logic [39:0] previous_acc;
  logic        history_full;
  longint      compared;
  longint      reference_failed;
  longint      latency_checked;
  longint      latency_failed;

  assign presented = '{a: a, b: b, en: en, neg: neg, clr: clr};

  // Check the accumulator against a reference with the same pipeline
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_stage <= '0;
      product_stage <= '0;
      reference <= '0;
    end else begin
      compared++;
      if (acc !== reference) begin
        reference_failed++;
        if (reference_failed <= 10) begin
          $display("ERROR mac_lane_tb: acc %h, reference %h at %0t", acc, reference, $time);
        end
      end
      input_stage <= presented;
      product_stage <= input_stage;
      reference <= accumulate(reference, product_stage);
    end
  end

  // Check that each request changes acc exactly three cycles after it is
  // presented, which holds only if consecutive products add in
  // consecutive cycles
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_full <= 1'b0;
      previous_acc <= '0;
      for (int i = 0; i <= LATENCY; i++) begin
        history[i] <= '0;
      end
    end else begin
      if (history_full) begin
        latency_checked++;
        if (acc !== accumulate(previous_acc, history[LATENCY - 1])) begin
          latency_failed++;
          if (latency_failed <= 10) begin
            $display("ERROR mac_lane_tb: acc %h does not follow %h by the request of three cycles before at %0t",
                acc, previous_acc, $time);
          end
        end
      end
      history[0] <= presented;
      for (int i = 1; i <= LATENCY; i++) begin
        history[i] <= history[i - 1];
      end
      history_full <= history_full | history[LATENCY - 2].clr;
      previous_acc <= acc;
    end
  end

  // Present one request from the next falling edge, clear of the sampling edge
  task automatic present(request_t request);
    @(negedge clk);
    a = request.a;
    b = request.b;
    en = request.en;
    neg = request.neg;
    clr = request.clr;
  endtask

  initial begin
    request_t request;
    compared = 0;
    reference_failed = 0;
    latency_checked = 0;
    latency_failed = 0;

    // Reset, then check that the accumulator reads zero
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    if (acc !== '0) begin
      reference_failed++;
      $display("ERROR mac_lane_tb: acc %h after reset", acc);
    end

    // Start a sum, add and subtract one product each cycle, then wait
    $display("mac_lane_tb: directed sequence");
    present('{a: 18'd3, b: 18'd5, en: 1'b1, neg: 1'b0, clr: 1'b1});
    present('{a: -18'sd7, b: 18'd11, en: 1'b1, neg: 1'b0, clr: 1'b0});
    present('{a: LARGEST, b: SMALLEST, en: 1'b1, neg: 1'b1, clr: 1'b0});
    present('{a: SMALLEST, b: SMALLEST, en: 1'b1, neg: 1'b0, clr: 1'b0});
    present('0);
    present('0);
    present('0);
    if (acc !== 40'(15 - 77 + 131071 * 131072 + 131072 * 131072)) begin
      reference_failed++;
      $display("ERROR mac_lane_tb: directed sum %h", acc);
    end

    // Climb to the top of the range with 2^34 a cycle and wrap past it
    present('{a: SMALLEST, b: SMALLEST, en: 1'b1, neg: 1'b0, clr: 1'b1});
    for (int k = 1; k < 32; k++) begin
      present('{a: SMALLEST, b: SMALLEST, en: 1'b1, neg: 1'b0, clr: 1'b0});
    end
    present('{a: LARGEST, b: 18'd1, en: 1'b1, neg: 1'b1, clr: 1'b0});
    present('0);
    present('0);
    present('0);
    if (acc !== 40'h80_0000_0000 - 40'd131071) begin
      reference_failed++;
      $display("ERROR mac_lane_tb: wrapped sum %h", acc);
    end
    present('{a: SMALLEST, b: 18'd1, en: 1'b0, neg: 1'b0, clr: 1'b1});
    present('0);
    present('0);

    // Run random requests
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      if (cycle % 50000 == 0) begin
        $display("mac_lane_tb: random cycle %0d", cycle);
      end
      request.a = operand();
      request.b = operand();
      request.en = $urandom_range(9) < 7;
      request.neg = $urandom_range(9) < 3;
      request.clr = $urandom_range(19) == 0;
      present(request);
    end
    present('0);
    present('0);
    present('0);

    // Report the outcome
    $display("mac_lane_tb: %0d reference comparisons, %0d failed", compared, reference_failed);
    $display("mac_lane_tb: %0d latency checks, %0d failed", latency_checked, latency_failed);
    $display("%0d passed, %0d failed", compared + latency_checked - reference_failed - latency_failed,
        reference_failed + latency_failed);
    if (reference_failed != 0 || latency_failed != 0 || latency_checked == 0) begin
      $fatal(1, "mac_lane_tb: FAIL");
    end
    $display("mac_lane_tb: PASS");
    $finish;
  end

endmodule
