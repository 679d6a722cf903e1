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
  logic [5:0][31:0]       operand_word = '0;
  logic [1:0][17:0]       common = '0;
  logic [17:0]            product = '0;
  logic [1:0]             a_mode = '0;
  logic [LANES-1:0][4:0]  select_b = '0;
  logic                   signed_halves = 1'b0;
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
    .test_en(1'b0),
    .operand_word(operand_word),
    .common(common),
    .product(product),
    .a_mode(a_mode),
    .select_b(select_b),
    .signed_halves(signed_halves),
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

  // Form the b value of one select code from the sources of this cycle
  function automatic logic [17:0] b_value(logic [4:0] code);
    logic [31:0] word;
    logic [15:0] half;
    int          number;
    number = int'(code[2:0]);
    word = number < BUS_WORDS ? operand_word[number] : '0;
    half = code[3] ? word[31:16] : word[15:0];
    case (code[4:3])
      2'd0, 2'd1: return signed_halves ? {{2{half[15]}}, half} : {2'b00, half};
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
      b_selected = b_value(select_b[lane]);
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

  // Run every phase, then report
  initial begin
    repeat (3) @(negedge clk);
    rst_n <= 1'b1;
    @(negedge clk);

    $display("mac_array_tb: %0d weighted normal-matrix blocks", block_total);
    run_matrix_blocks();

    $display("mac_array_tb: %0d projection blocks", (BASIS_COLUMNS + basis_lanes() - 1) / basis_lanes());
    run_projection_blocks();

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

    // Report the outcome
    $display("mac_array_tb: %0d model sums and %0d register values checked, %0d failed",
        model_checked, checked - model_checked, failed);
    $display("%0d passed, %0d failed", checked - (failed > checked ? checked : failed), failed);
    if (failed != 0) begin
      $fatal(1, "mac_array_tb: FAIL");
    end
    $display("mac_array_tb: PASS");
    $finish;
  end

endmodule
