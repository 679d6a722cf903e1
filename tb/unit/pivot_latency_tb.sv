// Pivot latency testbench

`timescale 1ns / 1ps

module pivot_latency_tb #(
  parameter int LANES = 8
);

  localparam int CONFIG_WORDS = 1662;
  localparam int LIMIT_DEFAULT = 16;
  localparam int TIMEOUT = 40000;

  // Cholesky phase code of the sequencer; Verilator cannot take the enum item through a parameterized instance
  localparam logic [3:0] CHOLESKY_PHASE = 4'd6;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #6.25 clk = ~clk;

  // Sequencer ports
  logic [3:0]               ev_count;
  logic                     ev_pop;
  logic                     seq_idle;
  logic                     cfg_valid;
  logic [2:0]               cfg_target;
  logic [10:0]              cfg_addr;
  logic [31:0]              cfg_data;
  logic                     mal_clear;
  logic                     evb_cs1;
  logic [8:0]               evb_addr1;
  logic [31:0]              evb_captured1;
  logic [31:0]              evb_dout1;
  logic [6:0]               bank_cs0;
  logic [6:0]               bank_we0;
  logic [6:0][8:0]          bank_addr0;
  logic [6:0][31:0]         bank_din0;
  logic [6:0]               bank_cs1;
  logic [6:0][8:0]          bank_addr1;
  logic [13:0][31:0]        captured_word;
  logic [13:0][31:0]        memory_word;
  logic [5:0][31:0]         operand_word;
  logic                     factor_low;
  logic                     working_high;
  logic [2:0]               tap_slot;
  logic                     tap_high;
  logic [15:0]              tap_half;
  logic [1:0]               a_mode;
  logic [LANES-1:0][4:0]    select_b;
  logic                     signed_halves;
  logic                     byte_mode;
  logic                     delay_b;
  logic [LANES-1:0]         lane_en;
  logic                     lane_neg;
  logic [LANES-1:0]         lane_clr;
  logic                     capture;
  logic                     shift;
  logic                     drain_acc;
  logic [1:0][17:0]         common;
  logic [1:0][39:0]         drain;
  logic                     fitted_valid;
  logic [17:0]              fitted;
  logic [5:0]               fitted_detector;
  logic [4:0]               scale;
  logic                     variance_valid;
  logic [39:0]              variance;
  logic                     variance_limited;
  logic [31:0]              weight_word;
  logic [6:0]               exponent_max;
  logic [15:0]              prescale_operand;
  logic [17:0]              product;
  logic                     weight_floored;
  logic                     recip_valid;
  logic                     recip_op;
  logic [39:0]              recip_x;
  logic                     recip_out_valid;
  logic [17:0]              recip_mant;
  logic [6:0]               recip_exp;
  logic                     recip_flag;
  logic                     res_valid;
  logic [31:0]              res_data;

  // Event buffer port 0, driven by the testbench
  logic        evb_cs0;
  logic        evb_we0;
  logic [8:0]  evb_addr0;
  logic [31:0] evb_din0;
  logic [31:0] evb_dout0;

  loop_sequencer #(.LANES(LANES)) u_seq (
    .clk(clk), .rst_n(rst_n), .test_en(1'b0),
    .ev_count(ev_count), .ev_slot(4'd0), .ev_pop(ev_pop), .seq_idle(seq_idle),
    .cfg_valid(cfg_valid), .cfg_target(cfg_target), .cfg_addr(cfg_addr), .cfg_data(cfg_data),
    .mal_clear(mal_clear), .mal_count(8'd0),
    .evb_cs1(evb_cs1), .evb_addr1(evb_addr1), .evb_dout1(evb_dout1),
    .bank_cs0(bank_cs0), .bank_we0(bank_we0), .bank_addr0(bank_addr0), .bank_din0(bank_din0),
    .bank_cs1(bank_cs1), .bank_addr1(bank_addr1),
    .wkn_dout0(memory_word[10][24:0]), .wkn_dout1(memory_word[11]), .wkl_dout0(memory_word[12][17:0]),
    .wkl_dout1(memory_word[13]), .tap_slot(tap_slot), .tap_high(tap_high), .tap_half(tap_half),
    .a_mode(a_mode), .select_b(select_b), .signed_halves(signed_halves), .byte_mode(byte_mode), .delay_b(delay_b),
    .lane_en(lane_en), .lane_neg(lane_neg), .lane_clr(lane_clr),
    .capture(capture), .shift(shift), .drain_acc(drain_acc), .common(common), .factor_low(factor_low),
    .working_high(working_high), .drain(drain),
    .fitted_valid(fitted_valid), .fitted(fitted), .fitted_detector(fitted_detector), .scale(scale),
    .variance_valid(variance_valid), .variance(variance), .variance_limited(variance_limited),
    .weight_word(weight_word), .exponent_max(exponent_max), .prescale_operand(prescale_operand),
    .weight_floored(weight_floored),
    .recip_valid(recip_valid), .recip_op(recip_op), .recip_x(recip_x), .recip_out_valid(recip_out_valid),
    .recip_mant(recip_mant), .recip_exp(recip_exp), .recip_flag(recip_flag),
    .res_valid(res_valid), .res_data(res_data), .res_ready(1'b1)
  );

  operand_bus u_operand_bus (
    .memory_word(memory_word), .factor_low(factor_low), .working_high(working_high), .operand_word(operand_word),
    .tap_slot(tap_slot), .tap_high(tap_high), .tap_half(tap_half)
  );

  mac_array #(.LANES(LANES)) u_mac_array (
    .clk(clk), .rst_n(rst_n), .test_en(1'b0), .operand_word(operand_word), .common(common), .product(product),
    .a_mode(a_mode), .select_b(select_b),
    .signed_halves(signed_halves), .byte_mode(byte_mode), .delay_b(delay_b), .en(lane_en), .neg(lane_neg), .clr(lane_clr),
    .capture(capture), .shift(shift), .drain_acc(drain_acc), .drain(drain)
  );

  recip_unit u_recip (
    .clk(clk), .rst_n(rst_n), .in_valid(recip_valid), .op(recip_op), .x(recip_x),
    .out_valid(recip_out_valid), .mant(recip_mant), .exp(recip_exp), .flag(recip_flag)
  );

  weight_unit u_weight (
    .clk(clk), .rst_n(rst_n), .test_en(1'b0), .cfg_valid(cfg_valid), .cfg_target(cfg_target), .cfg_addr(cfg_addr),
    .cfg_data(cfg_data), .fitted_valid(fitted_valid), .fitted(fitted), .fitted_detector(fitted_detector),
    .scale(scale), .variance_valid(variance_valid), .variance(variance), .variance_limited(variance_limited),
    .weight_word(weight_word), .exponent_max(exponent_max), .prescale_operand(prescale_operand),
    .product(product), .weight_floored(weight_floored)
  );

  // Banks of 512 words: spectra and factors
  for (genvar b = 0; b < 5; b++) begin : g_large
    sram_512x32 u_bank (
      .clk0(clk), .cs0(bank_cs0[b]), .we0(bank_we0[b]), .wmask0(4'hF), .addr0(bank_addr0[b]),
      .din0(bank_din0[b]), .dout0(captured_word[2 * b]),
      .clk1(clk), .cs1(bank_cs1[b]), .addr1(bank_addr1[b]), .dout1(captured_word[2 * b + 1])
    );
  end

  // Working banks
  for (genvar b = 5; b < 7; b++) begin : g_small
    sram_256x32 u_bank (
      .clk0(clk), .cs0(bank_cs0[b]), .we0(bank_we0[b]), .wmask0(4'hF), .addr0(bank_addr0[b][7:0]),
      .din0(bank_din0[b]), .dout0(captured_word[2 * b]),
      .clk1(clk), .cs1(bank_cs1[b]), .addr1(bank_addr1[b][7:0]), .dout1(captured_word[2 * b + 1])
    );
  end

  sram_512x32 u_evb (
    .clk0(clk), .cs0(evb_cs0), .we0(evb_we0), .wmask0(4'hF), .addr0(evb_addr0), .din0(evb_din0),
    .dout0(evb_dout0), .clk1(clk), .cs1(evb_cs1), .addr1(evb_addr1), .dout1(evb_captured1)
  );

  // Read-data stages, as the top level has them on every bank port and on the event buffer's port 1
  for (genvar w = 0; w < 14; w++) begin : g_read
    read_stage u_stage (.clk(clk), .word(captured_word[w]), .staged(memory_word[w]));
  end

  read_stage u_evb_read1 (.clk(clk), .word(evb_captured1), .staged(evb_dout1));

  // Working bank address of entry (row, column)
  function automatic int column_start(input int column);
    return 18 * column - column * (column - 1) / 2;
  endfunction

  // Pivot and last-write cycles of every column, both passes
  longint cycle_count = 0;
  longint pivot_cycle [2][17];
  longint write_cycle [2][17];
  int     pivot_count = 0;
  int     limit;
  int     failures = 0;

  always @(posedge clk) begin
    cycle_count <= cycle_count + 1;

    // Mark the cycle in which a final pivot leaves the accumulator
    if (rst_n && recip_valid && recip_op) begin
      pivot_cycle[pivot_count / 17][pivot_count % 17] = cycle_count;
      pivot_count = pivot_count + 1;
    end

    // Mark the cycle in which a scaled entry's write is at a working bank's port 0
    for (int b = 5; b < 7; b++) begin
      if (rst_n && bank_cs0[b] && bank_we0[b] && pivot_count > 0 && u_seq.phase == CHOLESKY_PHASE) begin
        int address;
        address = int'(bank_addr0[b][7:0]);
        for (int column = 0; column < 17; column++) begin
          if (address > column_start(column) && address < column_start(column + 1)) begin
            write_cycle[(pivot_count - 1) / 17][column] = cycle_count;
          end
        end
      end
    end
  end

  // Report each phase of the sequencer as it starts
  logic [3:0] last_phase = '0;
  always @(posedge clk) begin
    if (u_seq.phase != last_phase) begin
      $display("cycle %0d: phase %s", cycle_count, u_seq.phase.name());
      last_phase <= u_seq.phase;
    end
  end

  logic [47:0] config_lines [CONFIG_WORDS];
  logic [31:0] event_words [49];
  logic [31:0] expected [20];
  int          received = 0;
  int          mismatches = 0;

  // Compare each result word as it leaves
  always @(posedge clk) begin
    if (rst_n && res_valid) begin
      if (res_data !== expected[received]) begin
        $display("result word %0d: got %08h, expected %08h", received, res_data, expected[received]);
        mismatches = mismatches + 1;
      end
      received = received + 1;
    end
  end

  initial begin
    if (!$value$plusargs("limit=%d", limit)) limit = LIMIT_DEFAULT;
    $readmemh("tests/cases/pivot_latency.cfg.hex", config_lines);
    $readmemh("tests/cases/pivot_latency.event.hex", event_words);
    $readmemh("tests/cases/pivot_latency.exp.hex", expected);
    ev_count = 4'd0;
    cfg_valid = 1'b0;
    cfg_target = '0;
    cfg_addr = '0;
    cfg_data = '0;
    evb_cs0 = 1'b0;
    evb_we0 = 1'b0;
    evb_addr0 = '0;
    evb_din0 = '0;
    repeat (4) @(posedge clk);

    // Drive every input at the falling edge, clear of the gated clocks that sample them
    @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // Load the configuration one word a cycle
    $display("loading %0d configuration words", CONFIG_WORDS);
    for (int k = 0; k < CONFIG_WORDS; k++) begin
      cfg_valid = 1'b1;
      cfg_target = config_lines[k][46:44];
      cfg_addr = config_lines[k][42:32];
      cfg_data = config_lines[k][31:0];
      @(negedge clk);
    end
    cfg_valid = 1'b0;

    // Write the event into slot 0 and commit it
    for (int k = 0; k < 49; k++) begin
      evb_cs0 = 1'b1;
      evb_we0 = 1'b1;
      evb_addr0 = 9'(k);
      evb_din0 = event_words[k];
      @(negedge clk);
    end
    evb_cs0 = 1'b0;
    evb_we0 = 1'b0;
    @(negedge clk);
    $display("event committed at cycle %0d", cycle_count);
    ev_count = 4'd1;
    wait (ev_pop);
    @(negedge clk);
    ev_count = 4'd0;

    // Wait for the result
    fork
      wait (received == 20);
      begin
        repeat (TIMEOUT) @(posedge clk);
        $display("timeout after %0d cycles, %0d result words, %0d pivots", TIMEOUT, received, pivot_count);
      end
    join_any
    repeat (4) @(posedge clk);

    // Check the pivot latency of every column
    if (pivot_count != 34) begin
      $error("saw %0d pivots, expected 34", pivot_count);
      failures++;
    end
    for (int pass = 0; pass < 2; pass++) begin
      for (int column = 0; column < 17; column++) begin
        longint latency;
        int     expected_latency;
        latency = write_cycle[pass][column] - pivot_cycle[pass][column];
        expected_latency = 7 + (17 - column + 1) / 2;
        $display("pass %0d column %2d: pivot at %0d, last write at %0d, latency %0d",
                 pass + 1, column, pivot_cycle[pass][column], write_cycle[pass][column], latency);
        if (latency > longint'(limit) || latency < 0) begin
          $error("pass %0d column %0d: pivot latency %0d exceeds %0d", pass + 1, column, latency, limit);
          failures++;
        end else if (latency != longint'(expected_latency)) begin
          $error("pass %0d column %0d: pivot latency %0d, specified %0d", pass + 1, column, latency, expected_latency);
          failures++;
        end
      end
    end
    if (mismatches != 0 || received != 20) begin
      $error("%0d of 20 result words differ from the model, %0d received", mismatches, received);
      failures++;
    end
    $display("%0d passed, %0d failed", (failures == 0) ? 1 : 0, (failures == 0) ? 0 : 1);
    $finish;
  end

endmodule
