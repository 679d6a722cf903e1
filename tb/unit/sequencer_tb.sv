// Sequencer testbench

`timescale 1ns / 1ps

module sequencer_tb #(
  parameter int LANES = 8
);

  localparam int CONFIG_WORDS = 1662;
  localparam int EVENTS = 11;
  localparam int SLOTS = 10;
  localparam int TIMEOUT = 80000;
  localparam int PIVOT_LIMIT = 16;
  localparam int FIRST_SLOT = 3;

  // Phase codes of the sequencer; Verilator cannot take the enum items through a parameterized instance
  localparam logic [3:0] FITTED_PHASE = 4'd4;
  localparam logic [3:0] MATRIX_PHASE = 4'd5;
  localparam logic [3:0] CHOLESKY_PHASE = 4'd6;
  localparam logic [3:0] SOLVE_PHASE = 4'd7;
  localparam logic [3:0] RESIDUAL_PHASE = 4'd8;

  // Record stages of the sequencer at which a round's last sum is captured
  localparam int FINAL_SUM = 7;
  localparam int MATRIX_FINAL = 9;
  localparam int PAIRS = (LANES / 2 < 6) ? LANES / 2 : 6;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #6.25 clk = ~clk;

  // Sequencer ports
  logic [3:0]               ev_count;
  logic [3:0]               ev_slot;
  logic                     ev_pop;
  logic                     seq_idle;
  logic                     cfg_valid;
  logic [2:0]               cfg_target;
  logic [10:0]              cfg_addr;
  logic [31:0]              cfg_data;
  logic                     mal_clear;
  logic [7:0]               mal_count;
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
  logic                     res_ready;

  // Event buffer port 0, driven by the testbench
  logic        evb_cs0;
  logic        evb_we0;
  logic [8:0]  evb_addr0;
  logic [31:0] evb_din0;
  logic [31:0] evb_dout0;

  loop_sequencer #(.LANES(LANES)) u_seq (
    .clk(clk), .rst_n(rst_n), .test_en(1'b0),
    .ev_count(ev_count), .ev_slot(ev_slot), .ev_pop(ev_pop), .seq_idle(seq_idle),
    .cfg_valid(cfg_valid), .cfg_target(cfg_target), .cfg_addr(cfg_addr), .cfg_data(cfg_data),
    .mal_clear(mal_clear), .mal_count(mal_count),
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
    .res_valid(res_valid), .res_data(res_data), .res_ready(res_ready)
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

  // Working bank address of the diagonal of a column
  function automatic int column_start(input int column);
    return 18 * column - column * (column - 1) / 2;
  endfunction

  longint cycle_count = 0;
  int     failures = 0;
  int     received = 0;
  int     results = 0;
  int     pops = 0;
  int     clears = 0;
  int     stall_seed = 1;
  logic   stalls = 1'b0;

  logic [47:0] config_lines [2 * CONFIG_WORDS];
  logic [31:0] event_words [EVENTS * 49];
  logic [31:0] expected [EVENTS * 20];
  string       expected_file = "tests/cases/sequencer.exp.hex";
  string       config_file = "tests/cases/sequencer.cfg.hex";
  string       event_file = "tests/cases/sequencer.event.hex";

  always @(posedge clk) cycle_count <= cycle_count + 1;

  // Take result words, with random stalls while enabled
  always @(posedge clk) begin
    if (!rst_n) begin
      res_ready <= 1'b0;
    end else begin
      res_ready <= !stalls || ($urandom(stall_seed + int'(cycle_count)) % 3 != 0);
    end
  end

  // Compare each result word as it is taken
  always @(posedge clk) begin
    if (rst_n && res_valid && res_ready) begin
      if (received >= EVENTS * 20) begin
        $error("result word %0d beyond the %0d expected", received, EVENTS * 20);
        failures++;
      end else if (res_data !== expected[received]) begin
        $error("event %0d word %0d: got %08h, expected %08h", received / 20, received % 20, res_data,
               expected[received]);
        failures++;
      end
      received = received + 1;
      if (received % 20 == 0) begin
        results = results + 1;
        $display("cycle %0d: result %0d taken", cycle_count, results - 1);
      end
    end
  end

  // Model the malformed count of ingress: cleared in the cycle in which it is read, while a packet
  // discarded in that cycle counts toward the next result
  logic discard = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      mal_count <= 8'd0;
    end else if (mal_clear) begin
      clears = clears + 1;
      mal_count <= {7'd0, discard};
    end else if (discard && mal_count != 8'hFF) begin
      mal_count <= mal_count + 8'd1;
    end
  end

  // Discard packets so that result k reports 7k + 1: one early for result 0, then for result k one in
  // the cycle in which result k - 1 reads the count and 7k more some cycles later
  logic   count_read = 1'b0;
  logic   early_done = 1'b0;
  int     burst_left = 0;
  longint burst_start = 0;

  always @(negedge clk) begin
    discard = 1'b0;
    count_read = rst_n && res_valid && res_ready && received % 20 == 18;
    if (count_read) begin
      discard = 1'b1;
      burst_left = 7 * (received / 20 + 1);
      burst_start = cycle_count + 40;
    end else if (rst_n && !early_done) begin
      discard = 1'b1;
      early_done = 1'b1;
    end else if (burst_left > 0 && cycle_count >= burst_start) begin
      discard = 1'b1;
      burst_left = burst_left - 1;
    end
  end

  // Check that the count is cleared in exactly the cycle in which word 19 takes it
  always @(posedge clk) begin
    if (rst_n && mal_clear !== count_read) begin
      $error("cycle %0d: mal_clear %0b, count read %0b", cycle_count, mal_clear, count_read);
      failures++;
    end
  end

  // Model the event queue of ingress: ev_pop frees the oldest slot
  int committed = 0;
  always @(posedge clk) begin
    if (!rst_n) begin
      ev_count <= 4'd0;
      ev_slot <= 4'(FIRST_SLOT);
    end else begin
      if (ev_pop) begin
        pops = pops + 1;
        ev_slot <= (ev_slot == 4'(SLOTS - 1)) ? 4'd0 : ev_slot + 4'd1;
      end
      ev_count <= 4'(committed - pops);
    end
  end

  // Check a column's pivot latency: 6 + ceil((17 - j) / 2), within the limit
  function automatic bit latency_correct(input int column, input longint latency);
    int specified;
    specified = 6 + (18 - column) / 2;
    return latency == longint'(specified) && latency <= longint'(PIVOT_LIMIT);
  endfunction

  // Measure the pivot latency of every column
  longint pivot_cycle;
  longint write_cycle;
  int     pivot_column = 0;
  int     pivots = 0;

  always @(posedge clk) begin
    if (rst_n && recip_valid && recip_op) begin
      if (pivots > 0 && !latency_correct(pivot_column, write_cycle - pivot_cycle)) begin
        $error("column %0d: pivot latency %0d", pivot_column, write_cycle - pivot_cycle);
        failures++;
      end
      pivot_cycle = cycle_count;
      pivot_column = pivots % 17;
      pivots = pivots + 1;
    end
    for (int b = 5; b < 7; b++) begin
      if (rst_n && bank_cs0[b] && bank_we0[b] && pivots > 0 && u_seq.phase == CHOLESKY_PHASE) begin
        int address;
        address = int'(bank_addr0[b][7:0]);
        if (address > column_start(pivot_column) && address < column_start(pivot_column + 1)) write_cycle = cycle_count;
      end
    end
  end

  // Check that the odd lane of each pair is enabled only with its even lane in the fitted-signal and residual
  // phases, where the pair takes one detector's two halves and the odd lane sits out the candidate's own term
  int odd_enables = 0;

  always @(posedge clk) begin
    if (rst_n && (u_seq.phase == FITTED_PHASE || u_seq.phase == RESIDUAL_PHASE)) begin
      for (int l = 1; l < LANES; l += 2) begin
        if (lane_en[l]) odd_enables++;
        if (lane_en[l] && !lane_en[l - 1]) begin
          $error("cycle %0d: lane %0d enabled without lane %0d in phase %0d", cycle_count, l, l - 1, u_seq.phase);
          failures++;
        end
      end
    end
  end

  // Check that the registered capture and shift equal, in every cycle, their decode from the phase, the record
  // of the round's last sum and the drain in that cycle
  logic capture_expected;
  logic shift_expected;
  int   captures = 0;
  int   shifts = 0;

  always_comb begin
    if (u_seq.phase == MATRIX_PHASE) begin
      capture_expected = u_seq.late[MATRIX_FINAL].valid && u_seq.late[MATRIX_FINAL].last;
    end else begin
      capture_expected = u_seq.phase != SOLVE_PHASE && u_seq.late[FINAL_SUM].valid && u_seq.late[FINAL_SUM].last;
    end
    if (u_seq.phase == FITTED_PHASE || u_seq.phase == RESIDUAL_PHASE) begin
      shift_expected = u_seq.capture_late || (u_seq.draining && u_seq.drain_count + 4'd2 < 4'(PAIRS));
    end else if (u_seq.phase == CHOLESKY_PHASE) begin
      shift_expected = u_seq.draining;
    end else begin
      shift_expected = u_seq.draining && u_seq.drain_count[0];
    end
  end

  // Check that the registered pivot flag and the solve and Cholesky flags equal their decode from the phase
  // and the final-sum record in every cycle
  logic pivot_expected;
  int   pivot_flags = 0;

  assign pivot_expected = u_seq.phase == CHOLESKY_PHASE && u_seq.late[FINAL_SUM].valid
                          && u_seq.late[FINAL_SUM].special && u_seq.late[FINAL_SUM].last;

  always @(posedge clk) begin
    if (rst_n) begin
      if (u_seq.pivot_now) pivot_flags++;
      if (u_seq.pivot_now !== pivot_expected || u_seq.solve_phase !== (u_seq.phase == SOLVE_PHASE)
          || u_seq.cholesky_phase !== (u_seq.phase == CHOLESKY_PHASE)) begin
        $error("cycle %0d: pivot %0b solve %0b Cholesky %0b, decode gives %0b in phase %0d", cycle_count,
               u_seq.pivot_now, u_seq.solve_phase, u_seq.cholesky_phase, pivot_expected, u_seq.phase);
        failures++;
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (capture) captures++;
      if (shift) shifts++;
      if (capture !== capture_expected || shift !== shift_expected) begin
        $error("cycle %0d: capture %0b shift %0b, decode gives %0b and %0b in phase %0d", cycle_count, capture, shift,
               capture_expected, shift_expected, u_seq.phase);
        failures++;
      end
    end
  end

  // Write one event into its slot
  task automatic write_event(input int index);
    int slot;
    slot = (FIRST_SLOT + index) % SLOTS;
    for (int k = 0; k < 49; k++) begin
      evb_cs0 = 1'b1;
      evb_we0 = 1'b1;
      evb_addr0 = 9'(49 * slot + k);
      evb_din0 = event_words[49 * index + k];
      @(negedge clk);
    end
    evb_cs0 = 1'b0;
    evb_we0 = 1'b0;
    @(negedge clk);
  endtask

  // Load one configuration, one word a cycle
  task automatic load_config(input int index);
    $display("cycle %0d: loading configuration %0d, %0d words", cycle_count, index, CONFIG_WORDS);
    for (int k = index * CONFIG_WORDS; k < (index + 1) * CONFIG_WORDS; k++) begin
      cfg_valid = 1'b1;
      cfg_target = config_lines[k][46:44];
      cfg_addr = config_lines[k][42:32];
      cfg_data = config_lines[k][31:0];
      @(negedge clk);
    end
    cfg_valid = 1'b0;
  endtask

  // Wait for a number of results, or give up
  task automatic wait_results(input int count);
    int waited;
    waited = 0;
    while (results < count && waited < TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    if (results < count) begin
      $error("timeout after %0d cycles with %0d results", TIMEOUT, results);
      failures++;
    end
  endtask

  initial begin
    if ($value$plusargs("config=%s", config_file)) $display("configurations from %0s", config_file);
    if ($value$plusargs("events=%s", event_file)) $display("events from %0s", event_file);
    $readmemh(config_file, config_lines);
    $readmemh(event_file, event_words);
    if ($value$plusargs("expected=%s", expected_file)) $display("expected results from %0s", expected_file);
    $readmemh(expected_file, expected);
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

    load_config(0);

    // Queue the first five events at once, so that they run back to back
    for (int k = 0; k < 5; k++) write_event(k);
    $display("cycle %0d: events 0 to 4 committed", cycle_count);
    committed = 5;
    wait_results(5);

    // Let the sequencer fall idle, then send one event alone with stalls on the result
    repeat (20) @(posedge clk);
    if (!seq_idle) begin
      $error("sequencer not idle after its queue emptied");
      failures++;
    end
    stalls = 1'b1;
    write_event(5);
    $display("cycle %0d: event 5 committed, result stalls on", cycle_count);
    committed = 6;
    wait_results(6);

    // Queue the last two across the slot wrap, slots 9 and 0
    write_event(6);
    write_event(7);
    $display("cycle %0d: events 6 and 7 committed", cycle_count);
    committed = 8;
    wait_results(8);
    repeat (20) @(negedge clk);

    // Load the spectra with dye 7 equal to dye 6, whose column 7 pivots fall to the floor
    load_config(1);
    for (int k = 8; k < EVENTS; k++) write_event(k);
    $display("cycle %0d: events 8 to %0d committed", cycle_count, EVENTS - 1);
    committed = EVENTS;
    wait_results(EVENTS);
    repeat (20) @(posedge clk);

    // Check the counts
    if (received != EVENTS * 20) begin
      $error("%0d result words, expected %0d", received, EVENTS * 20);
      failures++;
    end
    if (pops != EVENTS || clears != EVENTS) begin
      $error("%0d pops and %0d malformed count clears, expected %0d", pops, clears, EVENTS);
      failures++;
    end
    if (!latency_correct(pivot_column, write_cycle - pivot_cycle)) begin
      $error("column %0d: pivot latency %0d", pivot_column, write_cycle - pivot_cycle);
      failures++;
    end
    if (odd_enables == 0) begin
      $error("no odd lane was enabled in the fitted-signal and residual phases");
      failures++;
    end
    if (pivot_flags != 34 * EVENTS) begin
      $error("%0d pivot flags, expected %0d", pivot_flags, 34 * EVENTS);
      failures++;
    end
    if (captures == 0 || shifts == 0) begin
      $error("%0d captures and %0d shifts of the result chain", captures, shifts);
      failures++;
    end
    if (pivots != 34 * EVENTS) begin
      $error("%0d pivots, expected %0d", pivots, 34 * EVENTS);
      failures++;
    end
    $display("%0d result words compared, %0d pivots, %0d odd lane enables, %0d captures, %0d shifts, %0d failures",
             received, pivots, odd_enables, captures, shifts, failures);
    $display("%0d passed, %0d failed", (failures == 0) ? 1 : 0, (failures == 0) ? 0 : 1);
    $finish;
  end

endmodule
