// Multiply-accumulate array testbench

`timescale 1ns / 1ps

module mac_array_tb;

  parameter int LANES = 8;

  localparam int CAPACITY = 16384;
  localparam int DETECTORS = 48;
  localparam int COLUMNS = 18;
  localparam int BASIS_WORDS = 12;
  localparam int BASIS_COLUMNS = 24;
  localparam int BLOCK_CAPACITY = 64;
  localparam int LANE_LATENCY = 3;
  localparam int BROADCAST_DELAY = 2;
  localparam int RANDOM_CYCLES = 3000;
  localparam int RESET_CYCLES = 3;
  localparam int TEST_EN_CYCLES = 400;

  // Record kinds that this bench reads, the first hex digit of a line
  localparam logic [3:0] KIND_SPECTRA_WORD = 4'h5;
  localparam logic [3:0] KIND_BROADCAST_VALUE = 4'h6;
  localparam logic [3:0] KIND_Y = 4'h7;
  localparam logic [3:0] KIND_BLOCK = 4'h8;
  localparam logic [3:0] KIND_ENTRY = 4'h9;
  localparam logic [3:0] KIND_BASIS_WORD = 4'hA;
  localparam logic [3:0] KIND_BASIS_SUM = 4'hB;

  // Operand select codes, and the memory words of the spectra and basis reads
  localparam logic [1:0] A_COMMON = 2'd0;
  localparam logic [1:0] A_PRODUCT = 2'd2;
  localparam int BUS_WORDS = 6;

  // Fill unused entries with a kind that no record has
  localparam logic [127:0] EMPTY = '1;

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   test_en = 1'b0;
  logic [5:0][31:0]       operand_word = '0;
  logic [1:0][17:0]       common = '0;
  logic [17:0]            product = '0;
  logic [1:0]             a_mode = '0;
  logic [LANES-1:0][4:0]  select_b = '0;
  logic                   signed_halves = 1'b0;
  logic                   byte_mode = 1'b0;
  logic                   delay_b = 1'b0;
  logic [LANES-1:0]       en = '0;
  logic                   neg = 1'b0;
  logic [LANES-1:0]       clr = '0;
  logic                   capture = 1'b0;
  logic                   shift = 1'b0;
  logic                   drain_acc = 1'b0;
  logic [1:0][39:0]       drain;

  mac_array #(
    .LANES(LANES)
  ) u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_en(test_en),
    .operand_word(operand_word),
    .common(common),
    .product(product),
    .a_mode(a_mode),
    .select_b(select_b),
    .signed_halves(signed_halves),
    .byte_mode(byte_mode),
    .delay_b(delay_b),
    .en(en),
    .neg(neg),
    .clr(clr),
    .capture(capture),
    .shift(shift),
    .drain_acc(drain_acc),
    .drain(drain)
  );

  always #6.25 clk = ~clk;

  logic [127:0] records [CAPACITY];
  logic [31:0]  spectra_words [DETECTORS][9];
  logic [17:0]  y_values [DETECTORS];
  logic [17:0]  broadcast_values [DETECTORS][COLUMNS];
  logic [31:0]  basis_words [DETECTORS][BASIS_WORDS];
  logic [39:0]  basis_sums [BASIS_COLUMNS];
  int           block_broadcast [BLOCK_CAPACITY];
  int           block_partners [BLOCK_CAPACITY];
  logic [3:0]   block_slots [BLOCK_CAPACITY][6];
  logic [5:0]   block_select [BLOCK_CAPACITY][10];
  logic [39:0]  block_expected [BLOCK_CAPACITY][10];
  int           block_total;
  string        vector_file;

  // Load the records, keeping the blocks laid out for this lane count
  initial begin
    int record_count;
    int lanes_of_block;
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      vector_file = "tests/cases/weight_vectors.hex";
    end
    for (int i = 0; i < CAPACITY; i++) begin
      records[i] = EMPTY;
    end
    $readmemh(vector_file, records);
    record_count = 0;
    block_total = 0;
    lanes_of_block = 0;
    while (record_count < CAPACITY && records[record_count] != EMPTY) begin
      logic [127:0] record;
      record = records[record_count];
      case (record[127:124])
        KIND_SPECTRA_WORD: spectra_words[record[121:116]][record[115:112]] = record[111:80];
        KIND_Y: y_values[record[121:116]] = record[113:96];
        KIND_BROADCAST_VALUE: broadcast_values[record[121:116]][record[112:108]] = record[105:88];
        KIND_BASIS_WORD: basis_words[record[121:116]][record[115:112]] = record[111:80];
        KIND_BASIS_SUM: basis_sums[record[120:116]] = record[115:76];
        KIND_BLOCK: begin
          lanes_of_block = int'(record[123:120]);
          if (lanes_of_block == LANES) begin
            block_broadcast[block_total] = int'(record[119:112]);
            block_partners[block_total] = 0;
            for (int s = 0; s < 6; s++) begin
              block_slots[block_total][s] = record[107 - 4 * s -: 4];
            end
            block_total++;
          end
        end
        KIND_ENTRY: begin
          if (lanes_of_block == LANES) begin
            int block;
            block = block_total - 1;
            block_select[block][block_partners[block]] = record[113:108];
            block_expected[block][block_partners[block]] = record[107:68];
            block_partners[block]++;
          end
        end
        default: ;
      endcase
      record_count++;
    end
    $display("mac_array_tb: LANES %0d, %0d records from %s, %0d normal-matrix blocks",
        LANES, record_count, vector_file, block_total);
    if (block_total == 0) begin
      $fatal(1, "mac_array_tb: no blocks for %0d lanes", LANES);
    end
  end

  // Scoreboard state, from the lane behaviour that the array documents

  typedef struct packed {
    logic        en;
    logic        neg;
    logic        clr;
    logic [17:0] a;
    logic [17:0] b;
  } lane_input_t;

  lane_input_t lane_first [LANES];
  lane_input_t lane_second [LANES];
  logic [17:0] b_first [LANES];
  logic [17:0] b_second [LANES];
  logic [39:0] model_acc [LANES];
  logic [39:0] model_result [LANES];
  bit          result_known = 1'b0;
  longint      cycle = 0;
  int          checked = 0;
  int          failed = 0;
  int          model_checked = 0;

  // Report a failed check, the first few in full
  function automatic void fail(string message);
    failed++;
    if (failed <= 12) begin
      $display("ERROR mac_array_tb: cycle %0d: %s", cycle, message);
    end
  endfunction

  // Form the b value of one lane's select code from the sources of this cycle. In byte mode a half gives its low
  // byte to an even lane and its high byte to an odd one, sign extended.
  function automatic logic [17:0] b_value(logic [4:0] code, int lane);
    logic [31:0] word;
    logic [15:0] half;
    logic [7:0]  half_byte;
    int          number;
    number = int'(code[2:0]);
    word = number < BUS_WORDS ? operand_word[number] : '0;
    half = code[3] ? word[31:16] : word[15:0];
    half_byte = lane % 2 == 1 ? half[15:8] : half[7:0];
    case (code[4:3])
      2'd0, 2'd1: begin
        if (byte_mode) return {{10{half_byte[7]}}, half_byte};
        return signed_halves ? {{2{half[15]}}, half} : {2'b00, half};
      end
      2'd2: return word[17:0];
      default: begin
        case (number)
          0: return common[0];
          1: return common[1];
          default: return '0;
        endcase
      end
    endcase
  endfunction

  // Form a lane's a value from the shared mode
  function automatic logic [17:0] a_value(int lane);
    case (a_mode)
      2'd0: return common[0];
      2'd1: return common[lane % 2];
      2'd2: return product;
      default: return '0;
    endcase
  endfunction

  // Turn a select code of the vectors, {form, memory word}, into a code of the operand bus: spectra words 0 to 3 and
  // the dye copy's words 8 and 9 take slots 0 to 5
  function automatic logic [4:0] bus_code(logic [5:0] code);
    if (code[5:4] == 2'd3) begin
      return {2'd3, code[2:0]};
    end
    case (code[3:0])
      4'd8: return {code[5:4], 3'd4};
      4'd9: return {code[5:4], 3'd5};
      default: return {code[5:4], code[2:0]};
    endcase
  endfunction

  // Add one lane input to an accumulator, modulo 2^40
  function automatic logic [39:0] accumulate(logic [39:0] held, lane_input_t operation);
    longint      full;
    logic [39:0] base;
    base = operation.clr ? '0 : held;
    if (!operation.en) begin
      return base;
    end
    full = longint'($signed(operation.a)) * longint'($signed(operation.b));
    return operation.neg ? base - 40'(full) : base + 40'(full);
  endfunction

  // Drive inputs at the falling edge and sample at the rising edge, so that no
  // simulator sees a race between the bench and the array

  // Compare the two exits of the array, then step the model: the lanes, and the result chain that moves two lanes a
  // shift towards the exit
  always @(posedge clk) begin
    lane_input_t idle;
    logic [39:0] expected_acc [LANES];
    logic [39:0] moved [LANES];
    idle = '0;
    cycle <= cycle + 1;
    for (int lane = 0; lane < LANES; lane++) begin
      expected_acc[lane] = rst_n ? model_acc[lane] : '0;
    end

    // Compare from the first clock edge on, which clears the accumulators under reset
    for (int port = 0; port < 2; port++) begin
      if (drain_acc && cycle != 0) begin
        checked++;
        if (drain[port] !== expected_acc[port]) begin
          fail($sformatf("exit %0d acc %h, expected %h", port, drain[port], expected_acc[port]));
        end
      end else if (!drain_acc && result_known) begin
        checked++;
        if (drain[port] !== model_result[port]) begin
          fail($sformatf("exit %0d result %h, expected %h", port, drain[port], model_result[port]));
        end
      end
    end

    // Copy the accumulators on capture, else move the chain on shift
    for (int lane = 0; lane < LANES; lane++) begin
      moved[lane] = lane + 2 < LANES ? model_result[lane + 2] : '0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (capture) begin
        model_result[lane] = expected_acc[lane];
      end else if (shift) begin
        model_result[lane] = moved[lane];
      end
    end

    for (int lane = 0; lane < LANES; lane++) begin
      logic [17:0] b_selected;
      lane_input_t operation;

      // Form this cycle's lane input, with b from two cycles back when delayed
      b_selected = b_value(select_b[lane], lane);
      operation.en = en[lane];
      operation.neg = neg;
      operation.clr = clr[lane];
      operation.a = a_value(lane);
      operation.b = delay_b ? b_second[lane] : b_selected;
      b_second[lane] = b_first[lane];
      b_first[lane] = b_selected;

      // Move the lane pipeline, which a reset empties
      if (!rst_n) begin
        model_acc[lane] = '0;
        lane_second[lane] = idle;
        lane_first[lane] = idle;
      end else begin
        model_acc[lane] = accumulate(model_acc[lane], lane_second[lane]);
        lane_second[lane] = lane_first[lane];
        lane_first[lane] = operation;
      end
    end
    if (capture) begin
      result_known = 1'b1;
    end
  end

  // Compare block results with the model's sums as they leave the chain: lanes 2k and 2k + 1 at the exits k cycles
  // after the cycle that follows each capture
  int     expected_block [$];
  longint expected_cycle [$];
  bit     expected_basis [$];
  int     pending_block = -1;
  longint pending_cycle = 0;
  bit     pending_basis = 1'b0;

  always @(posedge clk) begin
    if (expected_cycle.size() != 0 && cycle == expected_cycle[0]) begin
      pending_block = expected_block.pop_front();
      pending_basis = expected_basis.pop_front();
      pending_cycle = expected_cycle.pop_front();
    end
    if (pending_block >= 0 && cycle - pending_cycle < longint'((LANES + 1) / 2)) begin
      for (int port = 0; port < 2; port++) begin
        logic [39:0] expected;
        int          lane;
        int          column;
        bit          compare;
        lane = 2 * int'(cycle - pending_cycle) + port;
        if (pending_basis) begin
          column = pending_block * basis_lanes() + lane;
          compare = lane < LANES && lane < basis_lanes() && column < BASIS_COLUMNS;
          expected = compare ? basis_sums[column] : '0;
        end else begin
          compare = lane < block_partners[pending_block];
          expected = compare ? block_expected[pending_block][lane] : '0;
        end
        if (compare) begin
          checked++;
          model_checked++;
          if (drain[port] !== expected) begin
            string phase;
            phase = pending_basis ? "projection" : "normal-matrix";
            fail($sformatf("%s block %0d lane %0d: exit %0d %h, model sum %h", phase, pending_block, lane, port,
                drain[port], expected));
          end
        end
      end
    end
  end

  // Basis columns a projection block, four basis words a cycle
  function automatic int basis_lanes();
    return LANES < 8 ? LANES : 8;
  endfunction

  // Put new random values on every input
  task automatic randomize_inputs();
    for (int w = 0; w < BUS_WORDS; w++) begin
      operand_word[w] <= $urandom;
    end
    a_mode <= 2'($urandom);
    neg <= 1'($urandom);
    common <= 36'({$urandom, $urandom});
    product <= 18'($urandom);
    signed_halves <= 1'($urandom);
    byte_mode <= $urandom_range(3) == 0;
    delay_b <= 1'($urandom);
    capture <= $urandom_range(9) == 0;
    shift <= $urandom_range(2) == 0;
    drain_acc <= $urandom_range(3) == 0;
    for (int lane = 0; lane < LANES; lane++) begin
      select_b[lane] <= 5'($urandom);
      en[lane] <= $urandom_range(7) != 0;
      clr[lane] <= $urandom_range(11) == 0;
    end
  endtask

  // Run the weighted normal-matrix blocks back to back, as the sequencer does
  task automatic run_matrix_blocks();
    int cycles;
    int shifts_left;
    cycles = block_total * DETECTORS + BROADCAST_DELAY + LANE_LATENCY + (LANES + 1) / 2;
    shifts_left = 0;
    for (int t = 0; t < cycles; t++) begin
      int word_block;
      int word_detector;
      int lane_block;
      int lane_detector;
      randomize_inputs();
      word_block = t / DETECTORS;
      word_detector = t % DETECTORS;
      lane_block = (t - BROADCAST_DELAY) / DETECTORS;
      lane_detector = (t - BROADCAST_DELAY) % DETECTORS;

      // Present the spectra words and y of a detector
      if (word_block < block_total) begin
        for (int s = 0; s < 6; s++) begin
          if (block_slots[word_block][s] != 4'hF) begin
            operand_word[s] <= spectra_words[word_detector][block_slots[word_block][s]];
          end
        end
        common[0] <= y_values[word_detector];
        signed_halves <= 1'b0;
        byte_mode <= 1'b0;
        for (int lane = 0; lane < block_partners[word_block]; lane++) begin
          select_b[lane] <= bus_code(block_select[word_block][lane]);
        end
      end

      // Multiply each lane's delayed b by the broadcast operand two cycles later
      delay_b <= t >= BROADCAST_DELAY;
      for (int lane = 0; lane < LANES; lane++) begin
        en[lane] <= t >= BROADCAST_DELAY && lane_block < block_total && lane < block_partners[lane_block];
        clr[lane] <= t >= BROADCAST_DELAY && lane_detector == 0;
      end
      a_mode <= A_PRODUCT;
      neg <= 1'b0;
      if (t >= BROADCAST_DELAY && lane_block < block_total) begin
        product <= broadcast_values[lane_detector][block_broadcast[lane_block]];
      end

      // Capture a block once its last product is in the accumulators, then move it out through the chain
      capture <= 1'b0;
      drain_acc <= 1'b0;
      shift <= shifts_left > 0;
      if (shifts_left > 0) begin
        shifts_left--;
      end
      if (t >= BROADCAST_DELAY + DETECTORS - 1 + LANE_LATENCY
          && (t - BROADCAST_DELAY - LANE_LATENCY + 1) % DETECTORS == 0) begin
        capture <= 1'b1;
        shifts_left = (LANES + 1) / 2 - 1;
        expected_block.push_back((t - BROADCAST_DELAY - LANE_LATENCY + 1) / DETECTORS - 1);
        expected_basis.push_back(1'b0);
        expected_cycle.push_back(cycle + 1);
      end
      @(negedge clk);
    end
  endtask

  // Run the forward sums of the 24 basis columns with signed halves and y on common[0]
  task automatic run_projection_blocks();
    int blocks;
    int cycles;
    int shifts_left;
    blocks = (BASIS_COLUMNS + basis_lanes() - 1) / basis_lanes();
    cycles = blocks * DETECTORS + LANE_LATENCY + (LANES + 1) / 2;
    shifts_left = 0;
    for (int t = 0; t < cycles; t++) begin
      int block;
      int detector;
      int first;
      randomize_inputs();
      block = t / DETECTORS;
      detector = t % DETECTORS;
      first = block * basis_lanes();
      delay_b <= 1'b0;
      a_mode <= A_COMMON;
      neg <= 1'b0;
      signed_halves <= 1'b1;
      byte_mode <= 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        int column;
        column = first + lane;
        en[lane] <= block < blocks && lane < basis_lanes() && column < BASIS_COLUMNS;
        clr[lane] <= detector == 0;
        if (block < blocks && column < BASIS_COLUMNS) begin
          select_b[lane] <= {2'(column % 2), 3'(column / 2 % 4)};
        end
      end

      // Present basis word 4g + k on slot k of the operand bus, from both ports of u_fac0 and u_fac1
      if (block < blocks) begin
        common[0] <= y_values[detector];
        for (int k = 0; k < 4; k++) begin
          if (first / 2 + k < BASIS_WORDS) begin
            operand_word[(first / 2 + k) % 4] <= basis_words[detector][first / 2 + k];
          end
        end
      end

      capture <= 1'b0;
      drain_acc <= 1'b0;
      shift <= shifts_left > 0;
      if (shifts_left > 0) begin
        shifts_left--;
      end
      if (t >= DETECTORS - 1 + LANE_LATENCY && (t - LANE_LATENCY + 1) % DETECTORS == 0) begin
        capture <= 1'b1;
        shifts_left = (LANES + 1) / 2 - 1;
        expected_block.push_back((t - LANE_LATENCY + 1) / DETECTORS - 1);
        expected_basis.push_back(1'b1);
        expected_cycle.push_back(cycle + 1);
      end
      @(negedge clk);
    end
  endtask

  // Gated clocks. The lane clock must run in a cycle with en or clr of the lane and in the two cycles after it,
  // and the result clock in a cycle with capture or shift. test_en opens both.
  int  lane_edges [LANES];
  int  result_edges [LANES];
  bit  lane_open [LANES];
  bit  result_open [LANES];
  bit  request_first [LANES];
  bit  request_second [LANES];
  bit  clocks_known = 1'b0;
  int  clock_checked = 0;
  int  clock_failed = 0;

  for (genvar k = 0; k < LANES; k++) begin : clock_probes
    always @(posedge u_dut.lanes[k].u_array_lane.lane_clock) lane_edges[k]++;
    always @(posedge u_dut.lanes[k].u_array_lane.result_clock) result_edges[k]++;
  end

  // Expect each gate's state at this edge, then follow the requests, which a reset clears
  always @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      bit request;
      request = en[lane] | clr[lane];
      lane_open[lane] = test_en | request | (rst_n & (request_first[lane] | request_second[lane]));
      result_open[lane] = test_en | capture | shift;
      request_second[lane] = rst_n & request_first[lane];
      request_first[lane] = rst_n & request;
    end
  end

  // Count the edges of each gated clock at the falling edge, one or none a cycle
  always @(negedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (clocks_known) begin
        clock_checked += 2;
        if (lane_edges[lane] != int'(lane_open[lane])) begin
          clock_failed++;
          fail($sformatf("lane %0d clock gave %0d edges, expected %0d", lane, lane_edges[lane], lane_open[lane]));
        end
        if (result_edges[lane] != int'(result_open[lane])) begin
          clock_failed++;
          fail($sformatf("lane %0d result clock gave %0d edges, expected %0d", lane, result_edges[lane],
              result_open[lane]));
        end
      end
      lane_edges[lane] = 0;
      result_edges[lane] = 0;
    end
  end

  // Directed lane checks. Each lane's b value is drawn first and written into its own bytes of the sources, with
  // random bits around it, so that a lane's sum is a(lane parity) x b(lane) by construction.
  localparam int DIRECTED_ROTATIONS = 4;
  localparam int PLAN_ATTEMPTS = 20;

  logic [31:0] plan_word [BUS_WORDS];
  logic [17:0] plan_common [2];
  bit          byte_taken [BUS_WORDS][4];
  bit          common_taken [2];
  logic [4:0]  plan_code [LANES];
  logic [17:0] plan_b [LANES];
  bit          plan_owned [LANES];
  logic [17:0] plan_a [2];
  logic [39:0] plan_sum [LANES];
  int          directed_checked = 0;
  int          directed_rounds = 0;
  int          directed_failed = 0;
  int          crossed = 0;

  // Find a word, from a random start, whose bytes in the mask are free
  function automatic int free_word(logic [3:0] mask);
    int start;
    start = $urandom_range(BUS_WORDS - 1);
    for (int k = 0; k < BUS_WORDS; k++) begin
      int  w;
      bit  free;
      w = (start + k) % BUS_WORDS;
      free = 1'b1;
      for (int i = 0; i < 4; i++) begin
        if (mask[i] && byte_taken[w][i]) free = 1'b0;
      end
      if (free) return w;
    end
    return -1;
  endfunction

  // Write one lane's b into a free source of the form, or return 0 when none is left
  function automatic bit place_lane(int lane, int form, bit in_bytes, bit signed_half);
    int         w;
    int         parity;
    logic [3:0] mask;
    logic [7:0] byte_value;
    logic [15:0] half_value;
    logic [17:0] entry_value;
    parity = lane % 2;
    case (form)
      0, 1: begin
        mask = in_bytes ? 4'(1 << (2 * form + parity)) : 4'(3 << (2 * form));
        w = free_word(mask);
        if (w < 0) return 1'b0;
        if (in_bytes) begin
          byte_value = 8'($urandom);
          plan_word[w][16 * form + 8 * parity +: 8] = byte_value;
          plan_b[lane] = {{10{byte_value[7]}}, byte_value};
        end else begin
          half_value = 16'($urandom);
          plan_word[w][16 * form +: 16] = half_value;
          plan_b[lane] = signed_half ? {{2{half_value[15]}}, half_value} : {2'b00, half_value};
        end
        plan_code[lane] = {2'(form), 3'(w)};
      end
      2: begin
        mask = 4'b0111;
        w = free_word(mask);
        if (w < 0) return 1'b0;
        entry_value = 18'($urandom);
        plan_word[w][17:0] = entry_value;
        plan_b[lane] = entry_value;
        plan_code[lane] = {2'd2, 3'(w)};
      end
      default: begin
        for (int c = 0; c < 2; c++) begin
          if (!common_taken[c]) begin
            common_taken[c] = 1'b1;
            plan_b[lane] = plan_common[c];
            plan_code[lane] = {2'd3, 3'(c)};
            return 1'b1;
          end
        end
        return 1'b0;
      end
    endcase
    for (int i = 0; i < 4; i++) begin
      if (mask[i]) byte_taken[w][i] = 1'b1;
    end
    return 1'b1;
  endfunction

  // Give a lane a code whose b is zero: slot 6 or 7 of any form, or form 3 beyond slot 1
  function automatic void place_zero(int lane);
    if ($urandom_range(1) == 0) begin
      plan_code[lane] = {2'($urandom), 3'(6 + $urandom_range(1))};
    end else begin
      plan_code[lane] = {2'd3, 3'($urandom_range(7, 2))};
    end
    plan_b[lane] = '0;
    plan_owned[lane] = 1'b0;
  endfunction

  // Fill the sources with random bits and place every lane, the lane of only_lane alone when it is not -1
  task automatic plan_sources(int rotation, int forced_form, bit in_bytes, bit signed_half, int only_lane,
                              bit allow_zero);
    for (int w = 0; w < BUS_WORDS; w++) begin
      plan_word[w] = $urandom;
      for (int i = 0; i < 4; i++) byte_taken[w][i] = 1'b0;
    end
    for (int c = 0; c < 2; c++) begin
      plan_common[c] = 18'($urandom);
      common_taken[c] = 1'b0;
    end
    for (int k = 0; k < LANES; k++) begin
      int  lane;
      int  wanted;
      bit  placed;
      lane = (k + rotation) % LANES;
      wanted = forced_form >= 0 ? forced_form : (lane + rotation) % 4;
      placed = 1'b0;
      if ((only_lane < 0 || lane == only_lane) && !(allow_zero && $urandom_range(7) == 0)) begin
        for (int f = 0; f < 4 && !placed; f++) begin
          placed = place_lane(lane, (wanted + f) % 4, in_bytes, signed_half);
        end
      end
      if (placed) begin
        plan_owned[lane] = 1'b1;
      end else begin
        place_zero(lane);
      end
    end
  endtask

  // Form a signed product into 40 bits
  function automatic logic [39:0] signed_product(logic [17:0] a, logic [17:0] b, bit negate);
    longint full;
    full = longint'($signed(a)) * longint'($signed(b));
    return negate ? 40'(-full) : 40'(full);
  endfunction

  // Judge whether an isolation round can show a swap: every lane with its own nonzero b and a distinct sum
  function automatic bit sums_distinct();
    if (plan_a[0] == '0 || plan_a[1] == '0) return 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (!plan_owned[lane] || plan_b[lane] == '0) return 1'b0;
      for (int other = 0; other < lane; other++) begin
        if (plan_b[other] == plan_b[lane] || plan_sum[other] == plan_sum[lane]) return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Hold the lanes idle for one cycle, with random operands
  task automatic idle_cycle(bit capture_now, bit shift_now);
    randomize_inputs();
    en <= '0;
    clr <= '0;
    capture <= capture_now;
    shift <= shift_now;
    drain_acc <= 1'b0;
    @(negedge clk);
  endtask

  // Run one product in every lane and read every sum out through the chain.
  // kind 0 rotates forms over the lanes, 1 needs a distinct nonzero b in every lane, 2 gives b to only_lane alone.
  task automatic directed_round(int kind, int rotation, int forced_form, bit in_bytes, bit signed_half, bit delayed,
                                logic [1:0] mode, int only_lane);
    logic [1:0][17:0] a_common;
    logic [17:0]      a_product;
    bit               negate;
    bit               usable;
    int               attempts;
    attempts = 0;

    // Draw the plan, again while an isolation or single-lane round could not show a wrong b
    do begin
      plan_sources(rotation + attempts, forced_form, in_bytes, signed_half, only_lane, kind == 0);
      a_common[0] = delayed ? 18'($urandom) : plan_common[0];
      a_common[1] = delayed ? 18'($urandom) : plan_common[1];
      a_product = 18'($urandom);
      negate = 1'($urandom);
      for (int parity = 0; parity < 2; parity++) begin
        case (mode)
          2'd0: plan_a[parity] = a_common[0];
          2'd1: plan_a[parity] = a_common[parity];
          2'd2: plan_a[parity] = a_product;
          default: plan_a[parity] = '0;
        endcase
      end
      for (int lane = 0; lane < LANES; lane++) begin
        plan_sum[lane] = signed_product(plan_a[lane % 2], plan_b[lane], negate);
      end
      attempts++;
      case (kind)
        1: usable = sums_distinct();
        2: usable = plan_b[only_lane] != '0 && plan_a[only_lane % 2] != '0;
        default: usable = 1'b1;
      endcase
    end while (!usable && attempts < PLAN_ATTEMPTS);
    if (!usable) begin
      fail($sformatf("directed round %0d: no plan in %0d attempts", directed_rounds, attempts));
    end
    directed_rounds++;

    // Present the b sources, two cycles ahead of the lane requests when delayed
    randomize_inputs();
    en <= '0;
    clr <= '0;
    capture <= 1'b0;
    shift <= 1'b0;
    drain_acc <= 1'b0;
    if (delayed) begin
      for (int w = 0; w < BUS_WORDS; w++) operand_word[w] <= plan_word[w];
      common <= {plan_common[1], plan_common[0]};
      signed_halves <= signed_half;
      byte_mode <= in_bytes;
      for (int lane = 0; lane < LANES; lane++) select_b[lane] <= plan_code[lane];
      @(negedge clk);
      idle_cycle(1'b0, 1'b0);
      randomize_inputs();
    end else begin
      for (int w = 0; w < BUS_WORDS; w++) operand_word[w] <= plan_word[w];
      signed_halves <= signed_half;
      byte_mode <= in_bytes;
      for (int lane = 0; lane < LANES; lane++) select_b[lane] <= plan_code[lane];
    end

    // Start a fresh sum in every lane
    common <= a_common;
    product <= a_product;
    a_mode <= mode;
    neg <= negate;
    delay_b <= delayed;
    en <= '1;
    clr <= '1;
    capture <= 1'b0;
    shift <= 1'b0;
    drain_acc <= 1'b0;
    @(negedge clk);

    // Capture once the products are in the accumulators
    for (int t = 1; t < LANE_LATENCY; t++) begin
      idle_cycle(1'b0, 1'b0);
    end
    idle_cycle(1'b1, 1'b0);

    // Read lanes 2k and 2k + 1 at the exits after k shifts
    for (int k = 0; k < (LANES + 1) / 2; k++) begin
      randomize_inputs();
      en <= '0;
      clr <= '0;
      capture <= 1'b0;
      shift <= k + 1 < (LANES + 1) / 2;
      drain_acc <= 1'b0;
      #1;
      for (int port = 0; port < 2; port++) begin
        int lane;
        lane = 2 * k + port;
        if (lane < LANES) begin
          directed_checked++;
          checked++;
          if (drain[port] !== plan_sum[lane]) begin
            directed_failed++;
            fail($sformatf("directed round %0d lane %0d (code %b, bytes %0d, signed %0d, delayed %0d, a_mode %0d): sum %h, expected %h",
                directed_rounds - 1, lane, plan_code[lane], in_bytes, signed_half, delayed, mode, drain[port],
                plan_sum[lane]));
            for (int other = 0; other < LANES; other++) begin
              if (other != lane && plan_owned[other] && plan_b[other] != plan_b[lane]
                  && drain[port] === signed_product(plan_a[lane % 2], plan_b[other], negate)) begin
                crossed++;
                fail($sformatf("lane %0d took the b of lane %0d", lane, other));
              end
            end
            if (plan_a[0] != plan_a[1] && drain[port] === signed_product(plan_a[1 - lane % 2], plan_b[lane], negate)) begin
              crossed++;
              fail($sformatf("lane %0d took the a of the other parity", lane));
            end
          end
        end
      end
      @(negedge clk);
    end
  endtask

  // Run every form, byte and delay mode, then the isolation and single-lane rounds
  task automatic run_directed_checks();
    for (int in_bytes = 0; in_bytes < 2; in_bytes++) begin
      for (int signed_half = 0; signed_half < 2; signed_half++) begin
        for (int delayed = 0; delayed < 2; delayed++) begin
          for (int mode = 0; mode < 4; mode++) begin
            for (int rotation = 0; rotation < DIRECTED_ROTATIONS; rotation++) begin
              directed_round(0, rotation, -1, 1'(in_bytes), 1'(signed_half), 1'(delayed), 2'(mode), -1);
            end
          end
          for (int rotation = 0; rotation < DIRECTED_ROTATIONS; rotation++) begin
            directed_round(1, rotation, -1, 1'(in_bytes), 1'(signed_half), 1'(delayed), 2'(rotation % 3), -1);
          end
        end
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int form = 0; form < 4; form++) begin
        for (int delayed = 0; delayed < 2; delayed++) begin
          directed_round(2, lane, form, 1'($urandom), 1'($urandom), 1'(delayed), 2'd1, lane);
        end
      end
    end
  endtask

  // Run every phase, then report
  initial begin
    repeat (3) @(negedge clk);
    rst_n <= 1'b1;
    @(negedge clk);
    clocks_known = 1'b1;

    $display("mac_array_tb: %0d weighted normal-matrix blocks", block_total);
    run_matrix_blocks();

    $display("mac_array_tb: %0d projection blocks", (BASIS_COLUMNS + basis_lanes() - 1) / basis_lanes());
    run_projection_blocks();

    $display("mac_array_tb: directed lane checks of every form, byte and delay mode");
    run_directed_checks();
    $display("mac_array_tb: %0d directed rounds, %0d lane sums checked, %0d failed, %0d of them with another lane's operand",
        directed_rounds, directed_checked, directed_failed, crossed);

    $display("mac_array_tb: %0d cycles of random operands and controls, with a reset in the middle", RANDOM_CYCLES);
    for (int t = 0; t < RANDOM_CYCLES; t++) begin
      randomize_inputs();
      if (t == RANDOM_CYCLES / 2) begin
        rst_n <= 1'b0;
      end
      if (t == RANDOM_CYCLES / 2 + RESET_CYCLES) begin
        rst_n <= 1'b1;
      end
      @(negedge clk);
    end
    capture <= 1'b0;
    shift <= 1'b0;
    repeat (LANE_LATENCY + 2) @(negedge clk);

    // Open the gates with test_en in random cycles. The result registers then load in every cycle, so the exits
    // show the accumulators, which a running idle lane must not change.
    $display("mac_array_tb: %0d cycles with test_en in random cycles, the exits on the accumulators", TEST_EN_CYCLES);
    for (int t = 0; t < TEST_EN_CYCLES; t++) begin
      randomize_inputs();
      test_en <= $urandom_range(1) == 0;
      capture <= 1'b0;
      shift <= 1'b0;
      drain_acc <= 1'b1;
      for (int lane = 0; lane < LANES; lane++) begin
        en[lane] <= $urandom_range(3) == 0;
        clr[lane] <= $urandom_range(15) == 0;
      end
      @(negedge clk);
    end
    test_en <= 1'b0;
    en <= '0;
    clr <= '0;
    repeat (LANE_LATENCY + 2) @(negedge clk);

    // Reset the lanes one, two and three cycles after a request, while the request is still in the lane. The
    // exits stay on the accumulators, since the result registers moved with test_en.
    $display("mac_array_tb: resets one, two and three cycles after a request");
    for (int delay = 0; delay < 3; delay++) begin
      randomize_inputs();
      en <= '1;
      clr <= '0;
      capture <= 1'b0;
      shift <= 1'b0;
      drain_acc <= 1'b1;
      @(negedge clk);
      for (int t = 0; t < delay + RESET_CYCLES + LANE_LATENCY + 2; t++) begin
        randomize_inputs();
        en <= '0;
        clr <= '0;
        capture <= 1'b0;
        shift <= 1'b0;
        drain_acc <= 1'b1;
        rst_n <= !(t >= delay && t < delay + RESET_CYCLES);
        @(negedge clk);
      end
    end

    // Report the outcome
    $display("mac_array_tb: %0d gated clock cycles checked, %0d failed", clock_checked, clock_failed);
    $display("mac_array_tb: %0d model sums and %0d register values checked, %0d failed",
        model_checked, checked - model_checked, failed);
    checked += clock_checked;
    $display("%0d passed, %0d failed", checked - (failed > checked ? checked : failed), failed);
    if (failed != 0) begin
      $fatal(1, "mac_array_tb: FAIL");
    end
    $display("mac_array_tb: PASS");
    $finish;
  end

endmodule
