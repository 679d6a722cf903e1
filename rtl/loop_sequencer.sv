// Loop sequencer

module loop_sequencer #(
  parameter int LANES = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_en,

  input  logic [3:0]                ev_count,
  input  logic [3:0]                ev_slot,
  output logic                      ev_pop,
  output logic                      seq_idle,
  input  logic                      cfg_valid,
  input  logic [2:0]                cfg_target,
  input  logic [10:0]               cfg_addr,
  input  logic [31:0]               cfg_data,
  output logic                      mal_clear,
  input  logic [7:0]                mal_count,

  output logic                      evb_cs1,
  output logic [8:0]                evb_addr1,
  input  logic [31:0]               evb_dout1,

  output logic [6:0]                bank_cs0,
  output logic [6:0]                bank_we0,
  output logic [6:0][8:0]           bank_addr0,
  output logic [6:0][31:0]          bank_din0,
  output logic [6:0]                bank_cs1,
  output logic [6:0][8:0]           bank_addr1,
  input  logic [24:0]               wkn_dout0,
  input  logic [31:0]               wkn_dout1,
  input  logic [17:0]               wkl_dout0,
  input  logic [31:0]               wkl_dout1,
  output logic [2:0]                tap_slot,
  output logic                      tap_high,
  input  logic [15:0]               tap_half,

  output logic [1:0]                a_mode,
  output logic [LANES-1:0][4:0]     select_b,
  output logic                      signed_halves,
  output logic                      byte_mode,
  output logic                      delay_b,
  output logic [LANES-1:0]          lane_en,
  output logic                      lane_neg,
  output logic [LANES-1:0]          lane_clr,
  output logic                      capture,
  output logic                      shift,
  output logic                      drain_acc,
  output logic [1:0][17:0]          common,
  output logic                      factor_low,
  output logic                      working_high,
  input  logic [1:0][39:0]          drain,

  output logic                      fitted_valid,
  output logic [17:0]               fitted,
  output logic [5:0]                fitted_detector,
  output logic [4:0]                scale,
  input  logic                      variance_valid,
  input  logic [39:0]               variance,
  input  logic                      variance_limited,
  output logic [31:0]               weight_word,
  output logic [6:0]                exponent_max,
  output logic [15:0]               prescale_operand,
  input  logic                      weight_floored,

  output logic                      recip_valid,
  output logic                      recip_op,
  output logic [39:0]               recip_x,
  input  logic                      recip_out_valid,
  input  logic [17:0]               recip_mant,
  input  logic [6:0]                recip_exp,
  input  logic                      recip_flag,

  output logic                      res_valid,
  output logic [31:0]               res_data,
  input  logic                      res_ready
);

  // Banks, numbered as in the port vectors
  localparam int SPC0 = 0;
  localparam int SPC1 = 1;
  localparam int FAC0 = 2;
  localparam int FAC1 = 3;
  localparam int FAC2 = 4;
  localparam int WKN = 5;
  localparam int WKL = 6;

  // Pipeline distances from a decision
  localparam int DATA = 4;
  localparam int RECIP_DELAY = 5;
  localparam int MATRIX_OPERAND = 6;
  localparam int FINAL_SUM = 7;
  localparam int MATRIX_FINAL = 9;

  // Memory map
  localparam logic [8:0] SCRATCH = 9'd288;
  localparam logic [8:0] INVERSE = 9'd384;
  localparam logic [8:0] AF_INVERSE = 9'd448;
  localparam logic [8:0] HEADER = 9'd511;
  localparam logic [7:0] WEIGHT_BASE = 8'd176;
  localparam logic [7:0] SOLUTION_BASE = 8'd176;
  localparam logic [7:0] FORWARD_BASE = 8'd200;

  // Numbers
  localparam logic [39:0] PIVOT_FLOOR = 40'd262144;
  localparam logic [17:0] MINUS_2_17 = 18'h20000;

  // Phase sizes
  localparam int FORWARD_LANES = (LANES < 8) ? LANES : 8;
  localparam int FORWARD_BLOCKS = (24 + FORWARD_LANES - 1) / FORWARD_LANES;
  localparam int LOW_LANES = 4 * (FORWARD_LANES / 4);
  localparam int LOW_BLOCKS = (8 + LOW_LANES - 1) / LOW_LANES;
  localparam logic [5:0] LOW_TARGET = 6'd24;
  localparam logic [5:0] LOW_THIRD = 6'd43;
  localparam int PAIRS = (LANES / 2 < 6) ? LANES / 2 : 6;
  localparam int FIT_ROUND = 8 + (PAIRS + 1) / 2;
  localparam int FIT_ROUNDS = (48 + PAIRS - 1) / PAIRS;
  localparam int READERS = (LANES - 1 < 6) ? LANES - 1 : 6;
  localparam int PIVOT_LANE = 0;
  localparam int ROUND_DRAIN = (READERS + 2) / 2;
  localparam int ROUND_LENGTH = ROUND_DRAIN + 1;
  localparam int ENTRIES = 17;

  // Status bits
  localparam int STATUS_PIVOT = 0;
  localparam int STATUS_RECIP = 1;
  localparam int STATUS_RANGE = 2;
  localparam int STATUS_WEIGHT = 3;

  typedef enum logic [3:0] {
    IDLE,
    LOAD,
    PROJECTION,
    INITIAL,
    FITTED,
    MATRIX,
    CHOLESKY,
    SOLVE,
    RESIDUAL,
    RESULT
  } phase_t;

  // Decision record, carried with the reads to the operand cycle: group is the block, the round or, in
  // the initial solution, the bank rotation; index the term or the AF word; base the first lane's column,
  // detector or row
  typedef struct packed {
    logic       valid;
    logic       first;
    logic       load;
    logic       last;
    logic       special;
    logic [5:0] group;
    logic [4:0] index;
    logic [5:0] base;
    logic       parity;
  } record_t;

  // Part of the record that the capture and the drains still need
  typedef struct packed {
    logic       valid;
    logic       first;
    logic       last;
    logic       special;
    logic [5:0] group;
    logic [5:0] base;
  } late_t;

  // Working bank address of the diagonal of a column, S(j) = 18j - j(j - 1)/2
  function automatic logic [7:0] column_start(input logic [4:0] column);
    case (column)
      5'd0: return 8'd0;
      5'd1: return 8'd18;
      5'd2: return 8'd35;
      5'd3: return 8'd51;
      5'd4: return 8'd66;
      5'd5: return 8'd80;
      5'd6: return 8'd93;
      5'd7: return 8'd105;
      5'd8: return 8'd116;
      5'd9: return 8'd126;
      5'd10: return 8'd135;
      5'd11: return 8'd143;
      5'd12: return 8'd150;
      5'd13: return 8'd156;
      5'd14: return 8'd161;
      5'd15: return 8'd165;
      5'd16: return 8'd168;
      default: return 8'd170;
    endcase
  endfunction

  // S(j) - j, so that entry (i, j) is at S(j) - j + i
  function automatic logic [7:0] column_offset(input logic [4:0] column);
    case (column)
      5'd0: return 8'd0;
      5'd1: return 8'd17;
      5'd2: return 8'd33;
      5'd3: return 8'd48;
      5'd4: return 8'd62;
      5'd5: return 8'd75;
      5'd6: return 8'd87;
      5'd7: return 8'd98;
      5'd8: return 8'd108;
      5'd9: return 8'd117;
      5'd10: return 8'd125;
      5'd11: return 8'd132;
      5'd12: return 8'd138;
      5'd13: return 8'd143;
      5'd14: return 8'd147;
      5'd15: return 8'd150;
      5'd16: return 8'd152;
      default: return 8'd153;
    endcase
  endfunction

  // First scratch offset of a factor column, H(j) = sum over k < j of floor((18 - k) / 2)
  function automatic logic [6:0] column_half(input logic [4:0] column);
    case (column)
      5'd0: return 7'd0;
      5'd1: return 7'd9;
      5'd2: return 7'd17;
      5'd3: return 7'd25;
      5'd4: return 7'd32;
      5'd5: return 7'd39;
      5'd6: return 7'd45;
      5'd7: return 7'd51;
      5'd8: return 7'd56;
      5'd9: return 7'd61;
      5'd10: return 7'd65;
      5'd11: return 7'd69;
      5'd12: return 7'd72;
      5'd13: return 7'd75;
      5'd14: return 7'd77;
      5'd15: return 7'd79;
      default: return 7'd80;
    endcase
  endfunction

  // First inverse factor address of a dye row, B(r) = sum over k < r of (floor(k / 3) + 1)
  function automatic logic [5:0] row_base(input logic [3:0] row);
    case (row)
      4'd0: return 6'd0;
      4'd1: return 6'd1;
      4'd2: return 6'd2;
      4'd3: return 6'd3;
      4'd4: return 6'd5;
      4'd5: return 6'd7;
      4'd6: return 6'd9;
      4'd7: return 6'd12;
      4'd8: return 6'd15;
      4'd9: return 6'd18;
      4'd10: return 6'd22;
      4'd11: return 6'd26;
      4'd12: return 6'd30;
      4'd13: return 6'd35;
      4'd14: return 6'd40;
      default: return 6'd45;
    endcase
  endfunction

  // First operand cycle of each back substitution row, as model/schedule.py solve_rows() derives them
  function automatic logic [6:0] solve_start(input logic [4:0] row);
    case (row)
      5'd0: return 7'd92;
      5'd1: return 7'd84;
      5'd2: return 7'd77;
      5'd3: return 7'd70;
      5'd4: return 7'd64;
      5'd5: return 7'd58;
      5'd6: return 7'd53;
      5'd7: return 7'd48;
      5'd8: return 7'd43;
      5'd9: return 7'd38;
      5'd10: return 7'd33;
      5'd11: return 7'd28;
      5'd12: return 7'd23;
      5'd13: return 7'd18;
      5'd14: return 7'd13;
      5'd15: return 7'd8;
      default: return 7'd3;
    endcase
  endfunction

  // u_fac0 and u_fac1 address of the low words of detectors 0 to 42, in the three free runs of both banks
  function automatic logic [8:0] low_address(input logic [5:0] detector);
    if (detector < 6'd15) return 9'd369 + 9'(detector);
    if (detector < 6'd28) return 9'd420 + 9'(detector);
    return 9'd468 + 9'(detector);
  endfunction

  // First word of an event buffer slot, 49 words a slot
  function automatic logic [8:0] slot_start(input logic [3:0] slot);
    case (slot)
      4'd0: return 9'd0;
      4'd1: return 9'd49;
      4'd2: return 9'd98;
      4'd3: return 9'd147;
      4'd4: return 9'd196;
      4'd5: return 9'd245;
      4'd6: return 9'd294;
      4'd7: return 9'd343;
      4'd8: return 9'd392;
      default: return 9'd441;
    endcase
  endfunction

  // Add a small step to a residue modulo 3
  function automatic logic [1:0] add_modulo3(input logic [1:0] residue, input int step);
    logic [2:0] total;
    total = {1'b0, residue} + 3'(step % 3);
    return (total >= 3'd3) ? 2'(total - 3'd3) : total[1:0];
  endfunction

  // Candidate index modulo 3
  function automatic logic [1:0] modulo3(input logic [2:0] value);
    case (value)
      3'd0, 3'd3, 3'd6: return 2'd0;
      3'd1, 3'd4, 3'd7: return 2'd1;
      default: return 2'd2;
    endcase
  endfunction

  // Number of bits of an unsigned value, 0 for zero
  function automatic logic [5:0] bit_length(input logic [39:0] value);
    logic [5:0] length;
    length = '0;
    for (int k = 0; k < 40; k++) begin
      if (value[k]) length = 6'(k + 1);
    end
    return length;
  endfunction

  // Read data word of a spectra read slot in the matrix phase
  function automatic logic [3:0] slot_word(input logic [2:0] slot, input logic upper_bank);
    case (slot)
      3'd0: return 4'(2 * FAC2);
      3'd1: return 4'(2 * FAC2 + 1);
      3'd2: return 4'(2 * SPC0);
      3'd3: return 4'(2 * SPC1);
      3'd4: return {2'b00, !upper_bank, 1'b1};
      default: return {2'b00, upper_bank, 1'b1};
    endcase
  endfunction

  phase_t      phase;
  logic        second_pass;
  logic [6:0]  cycle;
  logic [8:0]  slot_base;
  logic [15:0] event_id;
  logic [3:0]  event_shift;
  logic [23:0] peak_bits;
  logic signed [5:0] q;
  logic [4:0]  factor_scale;
  logic [2:0]  candidate;
  logic [1:0]  candidate_residue;
  logic [3:0]  status;
  logic [39:0] residual_sum;
  logic signed [6:0] exponent_largest;
  logic [17:0][4:0] exponent;

  // Decision counters
  logic [5:0] group_count;
  logic [5:0] index_count;
  logic [5:0] lane_base;
  logic [1:0] rotation;
  logic       decisions_done;

  // Drain of captured sums
  logic       draining;
  logic [3:0] drain_count;
  logic [5:0] drain_base;
  logic       capture_late;
  logic       drain_start;
  logic       draining_next;
  logic [3:0] drain_count_next;
  logic [5:0] drain_base_next;
  logic [5:0] drain_target;
  logic       drain_odd;

  // Phase flags, each equal to a compare of phase, for the datapath selects
  logic       fitted_phase;
  logic       residual_phase;
  logic       cholesky_phase;
  logic       solve_phase;

  // Cholesky state
  logic [4:0] column;
  logic [4:0] round;
  logic [4:0] step;
  logic [4:0] round_row;
  logic       rounds_active;
  logic [3:0] chain;
  logic       chain_active;
  logic [4:0] chain_column;

  record_t decision;
  record_t stage [1:DATA];
  late_t   late [DATA+1:MATRIX_FINAL];

  // Move the decisions along the read and lane pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 1; k <= DATA; k++) stage[k] <= '0;
      for (int k = DATA + 1; k <= MATRIX_FINAL; k++) late[k] <= '0;
    end else begin
      stage[1] <= decision;
      for (int k = 2; k <= DATA; k++) stage[k] <= stage[k - 1];
      late[DATA + 1] <= '{valid: stage[DATA].valid, first: stage[DATA].first, last: stage[DATA].last,
                          special: stage[DATA].special, group: stage[DATA].group, base: stage[DATA].base};
      for (int k = DATA + 2; k <= MATRIX_FINAL; k++) late[k] <= late[k - 1];
    end
  end

  // Record of the operand cycle; the matrix phase's operand cycle is two cycles later for the weight unit
  record_t operand;
  assign operand = stage[DATA];

  // Look up the normal-matrix blocks of the reads, the operand cycle, the lane enables and the drain
  logic                  read_final;
  logic                  read_af;
  logic [5:0]            read_used;
  logic [5:0][2:0]       read_pair;
  logic [3:0]            operand_source;
  logic [LANES-1:0][3:0] operand_code;
  logic [3:0]            lane_count;
  logic [4:0]            drain_broadcast;
  logic [3:0]            drain_count_limit;
  logic [LANES-1:0][4:0] drain_partner;

  block_table #(.LANES(LANES)) u_blocks (
    .read_block(group_count),
    .read_final(read_final),
    .read_af(read_af),
    .read_used(read_used),
    .read_pair(read_pair),
    .operand_block(operand.group),
    .operand_source(operand_source),
    .operand_code(operand_code),
    .lane_block(late[MATRIX_OPERAND].group),
    .lane_count(lane_count),
    .drain_block(drain_base),
    .drain_broadcast(drain_broadcast),
    .drain_count(drain_count_limit),
    .drain_partner(drain_partner)
  );

  // Pick the partner column of the drained lane
  logic [4:0] drained_partner;

  always_comb begin
    drained_partner = drain_partner[0];
    for (int l = 1; l < LANES; l++) begin
      if (drain_count == 4'(l)) drained_partner = drain_partner[l];
    end
  end

  // Scale an area of the event to y: round(area x 2^-q), limited to 65,535
  logic [4:0]  area_shift;
  logic [15:0] area_scaled;

  always_comb begin
    logic [16:0] window;
    logic [16:0] rounded;
    logic        high;
    window = 17'({evb_dout1[23:0], 16'd0} >> area_shift);
    rounded = 17'(({1'b0, window} + 18'd1) >> 1);
    high = bit_length({16'd0, evb_dout1[23:0]}) > 6'(area_shift) + 6'd1 || rounded[16];
    if (high) begin
      area_scaled = 16'hFFFF;
    end else if (q == -6'sd16) begin
      area_scaled = '0;
    end else begin
      area_scaled = rounded[15:0];
    end
  end

  // Column and round sizes
  logic [4:0] column_entries;
  logic [4:0] column_rounds;
  logic [4:0] round_end;
  logic [3:0] chain_pairs;
  assign column_entries = 5'd17 - column;
  assign chain_pairs = 4'((5'd18 - chain_column) >> 1);

  // Pad short rounds, so that a round's sums leave the result chain before the next capture or pivot
  assign round_end = (column < 5'(ROUND_LENGTH - 1)) ? 5'(ROUND_LENGTH - 1) : column;

  always_comb begin
    column_rounds = 5'd1;
    for (int r = 1; r <= ENTRIES; r++) begin
      if (int'(column_entries) > r * READERS) column_rounds = 5'(r + 1);
    end
  end

  // Back substitution state, per lane
  logic [1:0][4:0] solve_row;
  logic [1:0][4:0] solve_step;
  logic [1:0]      solve_busy;

  // Lane operands of the back substitution and the residual, and the word counter of the result
  logic [1:0][3:0]          solve_word;
  logic [1:0][17:0]         solve_lane_a;
  logic [1:0]               solve_clr;
  logic [1:0]               solve_en;
  logic                     solve_scale;
  logic [17:0]              solve_scale_value;
  logic [17:0]              solve_scale_mant;
  logic [2:0]               solve_scale_shift;
  logic                     square;
  logic                     weight_idle;
  logic [4:0]               word_index;
  logic [4:0]               solution_index;

  // Diagonal of the column store for the pivot lane, and the flag of a saturated value
  logic [16:0]              diagonal;
  logic                     range_flag;

  // Port requests of the next cycle
  logic [6:0]       next_cs0;
  logic [6:0]       next_we0;
  logic [6:0][8:0]  next_addr0;
  logic [6:0][31:0] next_din0;
  logic [6:0]       next_cs1;
  logic [6:0][8:0]  next_addr1;
  logic             next_evb_cs;
  logic [8:0]       next_evb_addr;

  // Values written in this cycle's requests
  logic [1:0][17:0] scaled_entry;
  logic [17:0]      forward_value;
  logic [17:0]      best_forward;
  logic [17:0]      initial_value;
  logic [31:0]      stored_value;
  logic [17:0]      solution_operand;
  logic             projection_done;
  logic             weight_write;
  logic [5:0]       weight_count;
  logic [1:0]       solve_pending;
  logic [4:0]       solve_result_row;

  // Early reads of y for the residual
  logic       residual_reading;
  logic [5:0] residual_detector;
  logic       residual_idle;

  // Prefetch of the next column's matrix entries
  logic       prefetch_read;
  logic [7:0] prefetch_address;
  logic [4:0] prefetch_row;

  // Address of entry (row, term) in the working banks and in the scratch copies
  logic [7:0] term_offset;
  logic [6:0] term_half;

  always_comb begin
    logic [4:0] term;
    term = step - 5'd1;
    term_offset = column_offset(term);
    term_half = column_half(term);
  end

  always_comb begin
    // Address and data registers count only with their chip select, so they need not hold
    next_cs0 = '0;
    next_we0 = '0;
    next_addr0 = '0;
    next_din0 = '0;
    next_din0[FAC0] = cfg_data;
    next_din0[FAC1] = cfg_data;
    next_din0[WKN] = stored_value;
    next_din0[WKL] = stored_value;
    next_cs1 = '0;
    next_addr1 = '0;
    next_evb_cs = 1'b0;
    next_evb_addr = '0;
    decision = '0;

    // Merge configuration writes while idle
    if (phase == IDLE && cfg_valid) begin
      case (cfg_target)
        3'd0: begin
          for (int b = SPC0; b <= SPC1; b++) begin
            next_cs0[b] = 1'b1;
            next_we0[b] = 1'b1;
            next_addr0[b] = cfg_addr[8:0];
          end
          next_cs0[FAC2] = 1'b1;
          next_we0[FAC2] = 1'b1;
          next_addr0[FAC2] = cfg_addr[8:0];
        end
        3'd1: begin
          next_cs0[{2'b00, cfg_addr[1]}] = 1'b1;
          next_we0[{2'b00, cfg_addr[1]}] = 1'b1;
          next_addr0[{2'b00, cfg_addr[1]}] = {2'b11, cfg_addr[7:2], cfg_addr[0]};
        end
        3'd2: begin
          // Drop words aimed at the dye copy in u_fac2 and beyond the third bank
          if (cfg_addr[10:9] != 2'd3 && !(cfg_addr[10:9] == 2'd2 && cfg_addr[8:7] != 2'b11)) begin
            next_cs0[3'(FAC0) + {1'b0, cfg_addr[10:9]}] = 1'b1;
            next_we0[3'(FAC0) + {1'b0, cfg_addr[10:9]}] = 1'b1;
            next_addr0[3'(FAC0) + {1'b0, cfg_addr[10:9]}] = cfg_addr[8:0];
          end
        end
        default: ;
      endcase
    end

    case (phase)
      LOAD: begin
        // Read word 0, the areas and the factor header
        if (cycle <= 7'd48) begin
          next_evb_cs = 1'b1;
          next_evb_addr = slot_base + 9'(cycle);
        end
        if (cycle == 7'd0) begin
          next_cs1[FAC0] = 1'b1;
          next_addr1[FAC0] = HEADER;
        end
      end

      PROJECTION: begin
        // Read y and both low words of one detector a cycle: word 0 for candidates 0 to 3, word 1 for 4 to 7.
        // With fewer than eight lanes each low block uses one of the two.
        if (!decisions_done && lane_base >= LOW_TARGET) begin
          next_evb_cs = 1'b1;
          next_evb_addr = slot_base + 9'd1 + 9'(index_count);
          if (index_count < LOW_THIRD) begin
            for (int k = 0; k < 2; k++) begin
              next_cs0[FAC0 + k] = 1'b1;
              next_addr0[FAC0 + k] = low_address(index_count);
            end
          end else begin
            next_cs0[FAC2] = 1'b1;
            next_addr0[FAC2] = 9'd453 + 9'(index_count);
            next_cs1[FAC2] = 1'b1;
            next_addr1[FAC2] = 9'd458 + 9'(index_count);
          end
          decision.valid = 1'b1;
          decision.first = (index_count == 6'd0);
          decision.last = (index_count == 6'd47);
          decision.special = index_count >= LOW_THIRD;
          decision.base = lane_base;
        end

        // Read y and four basis words of one detector a cycle
        if (!decisions_done && lane_base < LOW_TARGET) begin
          logic [8:0] detector_words;
          detector_words = {index_count, 3'b000} - {2'b00, index_count, 1'b0};
          next_evb_cs = 1'b1;
          next_evb_addr = slot_base + 9'd1 + 9'(index_count);
          for (int k = 0; k < 4; k++) begin
            logic [1:0] offset;
            logic [2:0] word_group;
            logic       word_odd;

            // Take the block's basis word that is k modulo 4: bank k / 2, port k modulo 2
            offset = 2'(k) - lane_base[2:1];
            word_group = 3'((5'(lane_base[5:1]) + 5'(offset)) >> 2);
            word_odd = lane_base[1] ^ offset[0];
            if (k % 2 == 1) begin
              next_cs1[FAC0 + k / 2] = 1'b1;
              next_addr1[FAC0 + k / 2] = detector_words + {5'd0, word_group, word_odd};
            end else begin
              next_cs0[FAC0 + k / 2] = 1'b1;
              next_addr0[FAC0 + k / 2] = detector_words + {5'd0, word_group, word_odd};
            end
          end
          decision.valid = 1'b1;
          decision.first = (index_count == 6'd0);
          decision.last = (index_count == 6'd47);
          decision.base = lane_base;
        end
      end

      INITIAL: begin
        // Read z(m) and one inverse factor entry a lane
        if (!decisions_done) begin
          logic [8:0] row_address;
          next_cs1[WKL] = 1'b1;
          next_addr1[WKL] = {1'b0, FORWARD_BASE + 8'(index_count)};
          if (index_count[4]) begin
            row_address = AF_INVERSE + {3'd0, candidate, 3'd0} - {5'd0, candidate, 1'b0};
          end else begin
            row_address = INVERSE + {3'd0, row_base(index_count[3:0])};
          end
          row_address = row_address + {2'd0, group_count, 1'b0};
          for (int b = FAC0; b <= FAC2; b++) begin
            next_cs0[b] = 1'b1;
            next_addr0[b] = row_address;
            next_cs1[b] = 1'b1;
            next_addr1[b] = row_address + 9'd1;
          end
          decision.valid = 1'b1;
          decision.last = (index_count == 6'd16);
          decision.index = index_count[4:0];
          decision.base = lane_base;
          decision.group = {4'd0, index_count[4] ? candidate_residue : rotation};
        end
      end

      FITTED, RESIDUAL: begin
        // Read the dye words of each pair's detector, then the AF words
        if (!decisions_done) begin
          if (!index_count[3]) begin
            next_cs1[WKL] = 1'b1;
            next_addr1[WKL] = {1'b0, SOLUTION_BASE + {4'd0, index_count[2:0], 1'b0}};
            next_cs0[WKL] = 1'b1;
            next_addr0[WKL] = {1'b0, SOLUTION_BASE + {4'd0, index_count[2:0], 1'b1}};
            for (int p = 0; p < PAIRS; p++) begin
              logic [5:0] detector;
              detector = lane_base + 6'(p);
              case (p)
                0: begin
                  next_cs0[SPC0] = 1'b1;
                  next_addr0[SPC0] = {detector, index_count[2:0]};
                end
                1: begin
                  next_cs1[SPC0] = 1'b1;
                  next_addr1[SPC0] = {detector, index_count[2:0]};
                end
                2: begin
                  next_cs0[SPC1] = 1'b1;
                  next_addr0[SPC1] = {detector, index_count[2:0]};
                end
                3: begin
                  next_cs1[SPC1] = 1'b1;
                  next_addr1[SPC1] = {detector, index_count[2:0]};
                end
                4: begin
                  next_cs0[FAC2] = 1'b1;
                  next_addr0[FAC2] = {detector, index_count[2:0]};
                end
                default: begin
                  next_cs1[FAC2] = 1'b1;
                  next_addr1[FAC2] = {detector, index_count[2:0]};
                end
              endcase
            end
          end else begin
            logic [5:0] detector;
            detector = lane_base + {3'd0, index_count[1:0], 1'b0};
            next_cs1[WKL] = 1'b1;
            next_addr1[WKL] = {1'b0, SOLUTION_BASE + 8'd16};
            next_cs0[{2'b00, candidate[2]}] = 1'b1;
            next_addr0[{2'b00, candidate[2]}] = {2'b11, detector, candidate[1]};
            next_cs1[{2'b00, candidate[2]}] = 1'b1;
            next_addr1[{2'b00, candidate[2]}] = {2'b11, detector + 6'd1, candidate[1]};
          end
          decision.valid = 1'b1;
          decision.first = (index_count == 6'd0);
          decision.last = (index_count == 6'(FIT_ROUND - 1));
          decision.special = index_count[3];
          decision.index = index_count[4:0];
          decision.base = lane_base;
        end

        // Read y for the residual drain, so that it waits in a register for its fitted signal
        if (phase == RESIDUAL && (operand.valid && operand.last || residual_reading)) begin
          next_evb_cs = 1'b1;
          next_evb_addr = slot_base + 9'd1 + 9'(residual_detector);
        end
      end

      MATRIX: begin
        // Read six spectra words, the weight and y of one detector
        if (!decisions_done) begin
          next_evb_cs = 1'b1;
          next_evb_addr = slot_base + 9'd1 + 9'(index_count);
          next_cs1[WKN] = 1'b1;
          next_addr1[WKN] = {1'b0, WEIGHT_BASE + 8'(index_count)};
          if (read_used[0]) begin
            next_cs0[FAC2] = 1'b1;
            next_addr0[FAC2] = {index_count, read_pair[0]};
          end
          if (read_used[1]) begin
            next_cs1[FAC2] = 1'b1;
            next_addr1[FAC2] = {index_count, read_pair[1]};
          end
          if (read_used[2]) begin
            next_cs0[SPC0] = 1'b1;
            next_addr0[SPC0] = {index_count, read_pair[2]};
          end
          if (read_used[3]) begin
            next_cs0[SPC1] = 1'b1;
            next_addr0[SPC1] = {index_count, read_pair[3]};
          end
          if (read_used[4]) begin
            next_cs1[{2'b00, !candidate[2]}] = 1'b1;
            next_addr1[{2'b00, !candidate[2]}] = {index_count, read_pair[4]};
          end
          if (read_used[5]) begin
            next_cs1[{2'b00, candidate[2]}] = 1'b1;
            next_addr1[{2'b00, candidate[2]}] = {index_count, read_pair[5]};
          end
          if (read_af) begin
            next_cs1[{2'b00, candidate[2]}] = 1'b1;
            next_addr1[{2'b00, candidate[2]}] = {2'b11, index_count, candidate[1]};
          end
          decision.valid = 1'b1;
          decision.first = (index_count == 6'd0);
          decision.last = (index_count == 6'd47);
          decision.group = group_count;
        end
      end

      CHOLESKY: begin
        // Read the factor entries of one term for every lane of a round; the padding steps read nothing
        if (rounds_active && step <= column) begin
          logic [4:0] term;
          logic       broadcast_class;
          logic       swap;
          logic [7:0] rank_address;
          logic [6:0] rank_half;
          logic [4:0] distance;
          term = step - 5'd1;
          if (step != 5'd0) begin
            broadcast_class = column[0] ^ term[0] ^ 1'b1;
            next_cs0[broadcast_class ? WKL : WKN] = 1'b1;
            next_addr0[broadcast_class ? WKL : WKN] = {1'b0, term_offset + 8'(column)};

            // Send the reader of class 0 (odd i - m) to u_wkn and u_fac0, its neighbour to u_wkl and u_fac1
            swap = round_row[0] ^ term[0] ^ 1'b1;
            rank_address = term_offset + 8'(round_row);
            rank_half = 7'(SCRATCH[6:0]) + term_half;
            distance = round_row - term - 5'd1;
            for (int l = 0; l < READERS; l++) begin
              logic [4:0] target;
              logic       class_bit;
              logic [3:0] half;
              target = round_row + 5'(l);
              class_bit = swap ^ l[0];
              half = 4'((distance + 5'(l)) >> 1);
              if (target <= 5'd17) begin
                case (l / 2)
                  0: begin
                    next_cs1[class_bit ? WKL : WKN] = 1'b1;
                    next_addr1[class_bit ? WKL : WKN] = {1'b0, rank_address + 8'(l)};
                  end
                  1: begin
                    next_cs1[class_bit ? FAC1 : FAC0] = 1'b1;
                    next_addr1[class_bit ? FAC1 : FAC0] = {2'b10, rank_half + 7'(half)};
                  end
                  default: begin
                    next_cs0[class_bit ? FAC1 : FAC0] = 1'b1;
                    next_addr0[class_bit ? FAC1 : FAC0] = {2'b10, rank_half + 7'(half)};
                  end
                endcase
              end
            end
          end
          decision.valid = 1'b1;
          decision.load = (step == 5'd0);
          decision.first = (step == 5'd1);
          decision.last = (step == column);
          decision.special = (round == column_rounds - 5'd1);
          decision.group = 6'(round);
          decision.index = term;
          decision.base = 6'(round_row);
          decision.parity = column[0];
        end

        // Prefetch a column two entries a cycle: the first at the start of the phase, the next while this one is scaled
        if (prefetch_read) begin
          next_cs1[WKN] = 1'b1;
          next_addr1[WKN] = {1'b0, prefetch_address};
          if (prefetch_row != 5'd17) begin
            next_cs1[WKL] = 1'b1;
            next_addr1[WKL] = {1'b0, prefetch_address + 8'd1};
          end
        end

        // Write the inverse diagonal, then the scaled entries two a cycle
        if (chain_active && chain == 4'(RECIP_DELAY - 1)) begin
          next_cs0[WKN] = 1'b1;
          next_we0[WKN] = 1'b1;
          next_addr0[WKN] = {1'b0, column_start(chain_column)};
          next_din0[WKN] = {7'd0, recip_exp, recip_mant};
        end
        if (chain_active && chain >= 4'(RECIP_DELAY) && chain < 4'(RECIP_DELAY) + chain_pairs) begin
          logic [3:0] pair;
          logic [4:0] position;
          pair = chain - 4'(RECIP_DELAY);
          position = {pair, 1'b0};
          for (int k = 0; k < 2; k++) begin
            if (position + 5'(k) < 5'd17 - chain_column) begin
              next_cs0[WKN + k] = 1'b1;
              next_we0[WKN + k] = 1'b1;
              next_addr0[WKN + k] = {1'b0, column_start(chain_column) + 8'd1 + 8'(position) + 8'(k)};
              next_din0[WKN + k] = {{14{scaled_entry[k][17]}}, scaled_entry[k]};
              next_cs0[FAC0 + k] = 1'b1;
              next_we0[FAC0 + k] = 1'b1;
              next_addr0[FAC0 + k] = {2'b10, 7'(SCRATCH[6:0]) + column_half(chain_column) + 7'(pair)};
              next_din0[FAC0 + k] = {{14{scaled_entry[k][17]}}, scaled_entry[k]};
            end
          end
        end
      end

      SOLVE: begin
        // Read z, r and the factor entries of each lane's row
        for (int lane = 0; lane < 2; lane++) begin
          if (solve_busy[lane]) begin
            logic [4:0] row;
            logic [4:0] term;
            logic       class_bit;
            row = solve_row[lane];
            term = 5'd17 - solve_step[lane];
            class_bit = term[0] ^ row[0] ^ 1'b1;
            if (lane == 0) begin
              next_cs1[class_bit ? WKL : WKN] = 1'b1;
              next_addr1[class_bit ? WKL : WKN] = {1'b0, column_offset(row) + 8'(term)};
            end else begin
              logic [3:0] half;
              half = 4'((term - row - 5'd1) >> 1);
              next_cs1[class_bit ? FAC1 : FAC0] = 1'b1;
              next_addr1[class_bit ? FAC1 : FAC0] = {2'b10, 7'(SCRATCH[6:0]) + column_half(row) + 7'(half)};
            end
            if (solve_step[lane] == 5'd0) begin
              next_cs0[WKN] = 1'b1;
              next_addr0[WKN] = {1'b0, column_start(row)};
            end
          end
        end

        // Write the abundance operand of a finished row
        if (solve_pending[1]) begin
          next_cs0[WKL] = 1'b1;
          next_we0[WKL] = 1'b1;
          next_addr0[WKL] = {1'b0, SOLUTION_BASE + 8'(solve_result_row)};
          next_din0[WKL] = {{14{solution_operand[17]}}, solution_operand};
        end
      end

      default: ;
    endcase

    // Write the drained values of the projection, the initial solution and the matrix
    if (projection_done) begin
      next_cs0[WKL] = 1'b1;
      next_we0[WKL] = 1'b1;
      next_addr0[WKL] = {1'b0, FORWARD_BASE + 8'd16};
      next_din0[WKL] = {{14{best_forward[17]}}, best_forward};
    end
    if (draining && phase == PROJECTION) begin
      logic [5:0] target;
      target = drain_target;
      if (target < 6'd16) begin
        next_cs0[WKL] = 1'b1;
        next_we0[WKL] = 1'b1;
        next_addr0[WKL] = {1'b0, FORWARD_BASE + 8'(target)};
        next_din0[WKL] = {{14{forward_value[17]}}, forward_value};
      end
    end
    if (draining && phase == INITIAL) begin
      logic [5:0] target;
      target = drain_target;
      if (target <= 6'd16) begin
        next_cs0[WKL] = 1'b1;
        next_we0[WKL] = 1'b1;
        next_addr0[WKL] = {1'b0, SOLUTION_BASE + 8'(target)};
        next_din0[WKL] = {{14{initial_value[17]}}, initial_value};
      end
    end
    if (draining && phase == MATRIX) begin
      logic [4:0] partner;
      logic [4:0] high;
      logic [4:0] low;
      partner = drained_partner;
      high = (partner > drain_broadcast) ? partner : drain_broadcast;
      low = (partner > drain_broadcast) ? drain_broadcast : partner;
      for (int b = WKN; b <= WKL; b++) begin
        next_cs0[b] = 1'b1;
        next_we0[b] = 1'b1;
        next_addr0[b] = {1'b0, column_offset(low) + 8'(high)};
        next_din0[b] = stored_value;
      end
    end
    if (weight_write) begin
      next_cs0[WKN] = 1'b1;
      next_we0[WKN] = 1'b1;
      next_addr0[WKN] = {1'b0, WEIGHT_BASE + 8'(weight_count)};
      next_din0[WKN] = {7'd0, recip_exp, recip_mant};
    end

    // Keep the working bank addresses below 256
    next_addr0[WKN][8] = 1'b0;
    next_addr0[WKL][8] = 1'b0;
    next_addr1[WKN][8] = 1'b0;
    next_addr1[WKL][8] = 1'b0;
  end

  // Register the SRAM ports
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_cs0 <= '0;
      bank_we0 <= '0;
      bank_cs1 <= '0;
      evb_cs1 <= 1'b0;
    end else begin
      bank_cs0 <= next_cs0;
      bank_we0 <= next_we0;
      bank_cs1 <= next_cs1;
      evb_cs1 <= next_evb_cs;
    end
  end

  // Spectra and dye copy data come from configuration only, so one register serves the three banks
  logic [31:0] config_data;

  always_ff @(posedge clk) begin
    bank_addr0 <= next_addr0;
    for (int b = FAC0; b <= FAC1; b++) bank_din0[b] <= next_din0[b];
    for (int b = WKN; b <= WKL; b++) bank_din0[b] <= next_din0[b];
    config_data <= cfg_data;
    bank_addr1 <= next_addr1;
    evb_addr1 <= next_evb_addr;
  end

  assign bank_din0[SPC0] = config_data;
  assign bank_din0[SPC1] = config_data;
  assign bank_din0[FAC2] = config_data;

  // Map a memory word number to its slot of the operand bus, 7 (zero) for a word that the bus does not carry.
  // The slots carry words 0 to 3 or 4 to 7, and words 8 and 9 or 11 and 13.
  function automatic logic [2:0] bus_slot(input logic [3:0] word);
    case (word)
      4'd0, 4'd4: return 3'd0;
      4'd1, 4'd5: return 3'd1;
      4'd2, 4'd6: return 3'd2;
      4'd3, 4'd7: return 3'd3;
      4'd8, 4'd11: return 3'd4;
      4'd9, 4'd13: return 3'd5;
      default: return 3'd7;
    endcase
  endfunction

  // Lane controls of the operand cycle: each lane's b as {form, memory word}, the rest shared
  logic [LANES-1:0][5:0] word_select;

  always_comb begin
    a_mode = 2'd0;
    word_select = '0;
    signed_halves = 1'b0;
    byte_mode = 1'b0;
    delay_b = 1'b0;
    lane_en = '0;
    lane_neg = 1'b0;
    lane_clr = '0;
    common = '0;
    weight_word = wkn_dout1;
    exponent_max = exponent_largest;
    prescale_operand = '0;

    case (phase)
      PROJECTION: begin
        signed_halves = 1'b1;
        common[0] = {2'b00, area_scaled};
        if (operand.base >= LOW_TARGET) begin
          // Take candidate 4k + j of a low block from byte j of low word k: u_fac0 or u_fac1 port 0, or u_fac2
          // port k for detectors 43 to 47. The lane's parity picks the byte of the half.
          byte_mode = 1'b1;
          for (int l = 0; l < LOW_LANES; l++) begin
            logic [5:0] target;
            target = operand.base + 6'(l);
            if (operand.special) begin
              word_select[l] = {1'b0, target[1], 3'b100, target[2]};
            end else begin
              word_select[l] = {1'b0, target[1], 2'b01, target[2], 1'b0};
            end
            lane_en[l] = operand.valid;
            lane_clr[l] = operand.first;
          end
        end else begin
          for (int l = 0; l < FORWARD_LANES; l++) begin
            logic [5:0] target;
            target = operand.base + 6'(l);
            word_select[l] = {1'b0, target[0], 2'b01, target[2:1]};
            lane_en[l] = operand.valid && target < 6'd24;
            lane_clr[l] = operand.first;
          end
        end
      end

      INITIAL: begin
        common[0] = wkl_dout1[17:0];
        for (int l = 0; l < 6; l++) begin
          logic [5:0] target;
          logic [1:0] bank;
          target = operand.base + 6'(l);
          bank = add_modulo3(operand.group[1:0], l);
          word_select[l] = {2'd2, 4'd4 + {1'b0, bank, 1'b0} + 4'(l / 3)};
          lane_en[l] = operand.valid && target <= 6'(operand.index);
          lane_clr[l] = operand.valid && target == 6'(operand.index);
        end
      end

      FITTED, RESIDUAL: begin
        a_mode = 2'd1;
        common[0] = wkl_dout1[17:0];
        common[1] = wkl_dout0;
        for (int p = 0; p < PAIRS; p++) begin
          logic [3:0] word;
          logic       detector_valid;
          word = (p < 4) ? 4'(p) : 4'(p + 4);
          detector_valid = operand.base + 6'(p) < 6'd48;
          if (!operand.special) begin
            word_select[2 * p] = {2'd0, word};
            word_select[2 * p + 1] = {2'd1, word};
            lane_en[2 * p] = operand.valid && detector_valid;
            lane_en[2 * p + 1] = operand.valid && detector_valid;
          end else begin
            word_select[2 * p] = {1'b0, candidate[0], 2'b00, candidate[2], 1'(p % 2)};
            lane_en[2 * p] = operand.valid && detector_valid && operand.index[1:0] == 2'(p / 2);
          end
          lane_clr[2 * p] = operand.first;
          lane_clr[2 * p + 1] = operand.first;
        end
      end

      MATRIX: begin
        a_mode = 2'd2;
        delay_b = 1'b1;
        common[1] = {2'b00, area_scaled};

        // Select the broadcast value for the weight unit: y, or the half of the operand bus that the tap takes
        prescale_operand = (operand_source[2:0] == 3'd7) ? area_scaled : tap_half;

        // Select each lane's own value two cycles ahead of its product
        for (int l = 0; l < LANES; l++) begin
          case (operand_code[l][2:0])
            3'd7: word_select[l] = {2'd3, 4'd1};
            3'd6: word_select[l] = {1'b0, candidate[0], 2'b00, candidate[2], 1'b1};
            default: word_select[l] = {1'b0, operand_code[l][3], slot_word(operand_code[l][2:0], candidate[2])};
          endcase
          lane_en[l] = late[MATRIX_OPERAND].valid && 4'(l) < lane_count;
          lane_clr[l] = late[MATRIX_OPERAND].first;
        end
      end

      CHOLESKY: begin
        logic       broadcast_class;
        logic       swap;
        broadcast_class = operand.parity ^ operand.index[0] ^ 1'b1;
        swap = operand.base[0] ^ operand.index[0] ^ 1'b1;

        // Give the pivot lane its equilibrated diagonal times -2^17 in the load step, which it subtracts, then the
        // broadcast entry
        if (operand.load) begin
          common[0] = {1'b0, diagonal};
        end else begin
          common[0] = broadcast_class ? wkl_dout0 : wkn_dout0[17:0];
        end
        common[1] = MINUS_2_17;
        lane_neg = 1'b1;

        // Clear the reading lanes in the load step, because the column store adds their equilibrated entries
        for (int l = 0; l < READERS; l++) begin
          logic class_bit;
          class_bit = swap ^ l[0];
          case (l / 2)
            0: word_select[l + 1] = {2'd2, 1'b1, class_bit, !class_bit, 1'b1};
            1: word_select[l + 1] = {2'd2, 2'b01, class_bit, 1'b1};
            default: word_select[l + 1] = {2'd2, 2'b01, class_bit, 1'b0};
          endcase
          if (operand.valid && operand.base + 6'(l) <= 6'd17) begin
            lane_clr[l + 1] = operand.load;
            lane_en[l + 1] = !operand.load;
          end
        end
        word_select[PIVOT_LANE] = operand.load ? {2'd3, 4'd1} : {2'd3, 4'd0};
        if (operand.valid && operand.special) begin
          lane_clr[PIVOT_LANE] = operand.load;
          lane_en[PIVOT_LANE] = 1'b1;
        end
      end

      SOLVE: begin
        a_mode = 2'd1;
        lane_neg = 1'b1;
        for (int lane = 0; lane < 2; lane++) begin
          word_select[lane] = {2'd2, solve_word[lane]};
          common[lane] = solve_lane_a[lane];
          lane_clr[lane] = solve_clr[lane];
          lane_en[lane] = solve_en[lane];
        end
      end

      default: ;
    endcase
  end

  // Tap the weight unit's spectra value from the operand bus in the matrix phase, else the factor header in slot 1
  always_comb begin
    tap_slot = 3'd1;
    tap_high = 1'b0;
    if (phase == MATRIX) begin
      if (operand_source[2:0] == 3'd6) begin
        tap_slot = bus_slot(4'(2 * int'(candidate[2]) + 1));
        tap_high = candidate[0];
      end else begin
        tap_slot = bus_slot(slot_word(operand_source[2:0], candidate[2]));
        tap_high = operand_source[3];
      end
    end
  end

  // Give each lane its slot of the operand bus; form 3 keeps its word number, which picks common[0] or common[1]
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      if (word_select[l][5:4] == 2'd3) begin
        select_b[l] = {2'd3, word_select[l][2:0]};
      end else begin
        select_b[l] = {word_select[l][5:4], bus_slot(word_select[l][3:0])};
      end
    end
  end

  // Fill the operand bus from the spectra banks and u_fac2, from u_fac0, u_fac1 and u_fac2, or from u_fac0, u_fac1
  // and the working banks' port 1. The load sets factor_low, so that the tap takes the factor header from u_fac0
  // port 1 in slot 1.
  assign factor_low = phase == LOAD || phase == PROJECTION || phase == INITIAL || phase == CHOLESKY || phase == SOLVE;
  assign working_high = phase == CHOLESKY || phase == SOLVE;


  // Count the pivot chain from the final pivot
  logic pivot_now;
  logic pivot_low;

  // Form the pivot flag from the record a stage ahead: decoded from the phase and the final-sum record, it
  // drove the drain select in front of the back substitution's multiplier and missed setup by up to 2.6 ns
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pivot_now <= 1'b0;
    end else begin
      pivot_now <= cholesky_phase && late[FINAL_SUM - 1].valid && late[FINAL_SUM - 1].special
                   && late[FINAL_SUM - 1].last;
    end
  end
  assign pivot_low = $signed(drain[PIVOT_LANE]) <= $signed(PIVOT_FLOOR);

  // Drive the reciprocal unit
  always_comb begin
    recip_valid = 1'b0;
    recip_op = 1'b0;
    recip_x = variance;
    if (phase == CHOLESKY) begin
      recip_valid = pivot_now;
      recip_op = 1'b1;

      // Give the unit the floor in place of a pivot at or below it, so that its flag never comes from a pivot
      recip_x = pivot_low ? PIVOT_FLOOR : drain[PIVOT_LANE];
    end else if (phase == FITTED) begin
      recip_valid = variance_valid;
    end
  end

  // Track the detector of the fitted signal a cycle ahead, with the value, and whether it is a detector
  logic [5:0] fitted_detector_next;
  logic       fitted_live;

  assign fitted_detector_next = drain_start ? late[FINAL_SUM + 1].base : drain_target + 6'd1;

  always_ff @(posedge clk) begin
    fitted_detector <= fitted_detector_next;
    fitted_live <= fitted_detector_next < 6'd48;
  end

  assign fitted_valid = fitted_phase && draining && fitted_live;
  assign scale = 5'(q);

  // Find each back substitution lane's next row, two below its current one, and whether this is the row's last
  // step: step 16 - i, the load itself for row 16
  logic [1:0][4:0] solve_upcoming;
  logic [1:0]      solve_finishing;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      solve_upcoming[lane] = solve_busy[lane] ? solve_row[lane] - 5'd2 : solve_row[lane];
      solve_finishing[lane] = solve_busy[lane] && solve_step[lane] == 5'd16 - solve_row[lane];
    end
  end

  // Step the drain: start at each capture, then one value or pair a cycle
  always_comb begin
    draining_next = draining;
    drain_count_next = drain_count;
    drain_base_next = drain_base;
    if (drain_start) begin
      draining_next = 1'b1;
      drain_count_next = '0;
      case (phase)
        MATRIX: drain_base_next = late[MATRIX_FINAL].group;
        FITTED, RESIDUAL: drain_base_next = late[FINAL_SUM + 1].base;
        default: drain_base_next = late[FINAL_SUM].base;
      endcase
    end else if (draining) begin
      drain_count_next = drain_count + 4'd1;
      case (phase)
        PROJECTION: if (drain_count == 4'(FORWARD_LANES - 1)) draining_next = 1'b0;
        INITIAL: if (drain_count == 4'd5) draining_next = 1'b0;
        MATRIX: if (drain_count + 4'd1 == drain_count_limit) draining_next = 1'b0;
        CHOLESKY: if (drain_count == 4'(ROUND_DRAIN - 1)) draining_next = 1'b0;
        default: if (drain_count == 4'(PAIRS - 1)) draining_next = 1'b0;
      endcase
    end
  end

  // Form the drain's target and the exit select a cycle ahead, from the next count and base. Both stay
  // registers of their own because the lane drain and the bank write data use them at the start of long paths.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_target <= '0;
      drain_odd <= 1'b0;
    end else begin
      drain_target <= drain_base_next + 6'(drain_count_next);
      drain_odd <= drain_count_next[0];
    end
  end

  // Sequence the phases
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      second_pass <= 1'b0;
      cycle <= '0;
      group_count <= '0;
      index_count <= '0;
      lane_base <= '0;
      rotation <= '0;
      decisions_done <= 1'b0;
      draining <= 1'b0;
      drain_count <= '0;
      drain_base <= '0;
      fitted_phase <= 1'b0;
      residual_phase <= 1'b0;
      cholesky_phase <= 1'b0;
      solve_phase <= 1'b0;
      ev_pop <= 1'b0;
      rounds_active <= 1'b0;
      chain_active <= 1'b0;
      chain <= '0;
      chain_column <= '0;
      column <= '0;
      round <= '0;
      round_row <= '0;
      step <= '0;
      res_valid <= 1'b0;
      solve_busy <= '0;
      solve_row <= '0;
      solve_step <= '0;
    end else begin
      ev_pop <= 1'b0;
      if (cycle != 7'h7F) cycle <= cycle + 7'd1;

      // Take each capture into the drain
      draining <= draining_next;
      drain_count <= drain_count_next;
      drain_base <= drain_base_next;

      case (phase)
        IDLE: begin
          if (ev_count != 4'd0 && !cfg_valid) begin
            phase <= LOAD;
            cycle <= '0;
            second_pass <= 1'b0;
          end
        end

        LOAD: begin
          if (cycle == 7'd53) begin
            phase <= PROJECTION;
            cycle <= '0;
            group_count <= '0;
            index_count <= '0;
            lane_base <= LOW_TARGET;
            decisions_done <= 1'b0;
          end
        end

        PROJECTION: begin
          if (!decisions_done) begin
            if (index_count == 6'd47) begin
              index_count <= '0;
              group_count <= group_count + 6'd1;

              // Step through the low blocks, then wrap from target 32 to the basis blocks at column 0
              if (lane_base < LOW_TARGET) begin
                lane_base <= lane_base + 6'(FORWARD_LANES);
              end else begin
                lane_base <= (lane_base + 6'(LOW_LANES)) & 6'h1F;
              end
              if (group_count == 6'(LOW_BLOCKS + FORWARD_BLOCKS - 1)) decisions_done <= 1'b1;
            end else begin
              index_count <= index_count + 6'd1;
            end
          end
          if (projection_done) begin
            phase <= INITIAL;
            cycle <= '0;
            group_count <= '0;
            index_count <= '0;
            lane_base <= '0;
            rotation <= '0;
            decisions_done <= 1'b0;
          end
        end

        INITIAL: begin
          // Step through the terms of a round; the last round starts at term 11 so that it lasts as long as its drain
          if (!decisions_done) begin
            if (index_count == 6'd16) begin
              group_count <= group_count + 6'd1;
              lane_base <= lane_base + 6'd6;
              index_count <= (group_count == 6'd0) ? 6'd6 : 6'd11;
              rotation <= (group_count == 6'd0) ? 2'd0 : 2'd2;
              if (group_count == 6'd2) decisions_done <= 1'b1;
            end else begin
              index_count <= index_count + 6'd1;
              rotation <= add_modulo3(rotation, 1);
            end
          end
          if (decisions_done && !draining && !capture && !late[FINAL_SUM].valid) begin
            phase <= FITTED;
            fitted_phase <= 1'b1;
            cycle <= '0;
            group_count <= '0;
            index_count <= '0;
            lane_base <= '0;
            decisions_done <= 1'b0;
          end
        end

        FITTED, RESIDUAL: begin
          if (!decisions_done) begin
            if (index_count == 6'(FIT_ROUND - 1)) begin
              index_count <= '0;
              group_count <= group_count + 6'd1;
              lane_base <= lane_base + 6'(PAIRS);
              if (group_count == 6'(FIT_ROUNDS - 1)) decisions_done <= 1'b1;
            end else begin
              index_count <= index_count + 6'd1;
            end
          end
          if (decisions_done && !draining && !capture && !capture_late && !late[FINAL_SUM].valid && weight_idle
              && residual_idle) begin
            phase <= (phase == FITTED) ? MATRIX : RESULT;
            fitted_phase <= 1'b0;
            residual_phase <= 1'b0;
            cycle <= '0;
            group_count <= '0;
            index_count <= '0;
            lane_base <= '0;
            decisions_done <= 1'b0;
            if (phase == RESIDUAL) ev_pop <= 1'b1;
          end
        end

        MATRIX: begin
          if (!decisions_done) begin
            if (index_count == 6'd47) begin
              index_count <= '0;
              group_count <= group_count + 6'd1;
              if (read_final) decisions_done <= 1'b1;
            end else begin
              index_count <= index_count + 6'd1;
            end
          end
          if (decisions_done && !draining && !capture && !late[MATRIX_FINAL].valid) begin
            phase <= CHOLESKY;
            cholesky_phase <= 1'b1;
            cycle <= '0;
            column <= '0;
            round <= '0;
            step <= '0;
            rounds_active <= 1'b0;
            chain_active <= 1'b0;
          end
        end

        CHOLESKY: begin
          // Start the first column after its prefetch
          if (cycle == 7'd8) begin
            rounds_active <= 1'b1;
            round <= '0;
            round_row <= 5'd1;
            step <= '0;
          end

          // Step through the rounds of the column
          if (rounds_active) begin
            if (step == round_end) begin
              step <= '0;
              if (round == column_rounds - 5'd1) begin
                rounds_active <= 1'b0;
              end else begin
                round <= round + 5'd1;
                round_row <= round_row + 5'(READERS);
              end
            end else begin
              step <= step + 5'd1;
            end
          end

          // Run the chain from the final pivot
          if (pivot_now) begin
            chain_active <= 1'b1;
            chain <= '0;
            chain_column <= column;
          end else if (chain_active) begin
            chain <= chain + 4'd1;

            // Start the next column's rounds so that its first port 0 read follows the last write
            if (chain == 4'(RECIP_DELAY - 2) + chain_pairs && chain_column != 5'd16) begin
              column <= column + 5'd1;
              round <= '0;
              round_row <= column + 5'd2;
              step <= '0;
              rounds_active <= 1'b1;
            end
            if (chain == 4'(RECIP_DELAY) + chain_pairs) begin
              chain_active <= 1'b0;
              if (chain_column == 5'd16) begin
                phase <= SOLVE;
                cholesky_phase <= 1'b0;
                solve_phase <= 1'b1;
                cycle <= '0;
                solve_row[0] <= 5'd16;
                solve_row[1] <= 5'd15;
                solve_step <= '0;
                solve_busy <= '0;
              end
            end
          end
        end

        SOLVE: begin
          // Start each lane's next row at its table cycle, right after the previous row
          for (int lane = 0; lane < 2; lane++) begin
            if ((!solve_busy[lane] || solve_finishing[lane]) && solve_upcoming[lane] <= 5'd16
                && cycle + 7'd3 == solve_start(solve_upcoming[lane])) begin
              solve_busy[lane] <= 1'b1;
              solve_row[lane] <= solve_upcoming[lane];
              solve_step[lane] <= '0;
            end else if (solve_finishing[lane]) begin
              solve_busy[lane] <= 1'b0;
              solve_row[lane] <= solve_upcoming[lane];
            end else if (solve_busy[lane]) begin
              solve_step[lane] <= solve_step[lane] + 5'd1;
            end
          end
          if (solve_pending[1] && solve_result_row == 5'd0) begin
            phase <= second_pass ? RESIDUAL : FITTED;
            fitted_phase <= !second_pass;
            residual_phase <= second_pass;
            solve_phase <= 1'b0;
            second_pass <= 1'b1;
            cycle <= '0;
            group_count <= '0;
            index_count <= '0;
            lane_base <= '0;
            decisions_done <= 1'b0;
          end
        end

        RESULT: begin
          if (!res_valid || res_ready) begin
            if (res_valid && word_index == 5'd19) begin
              res_valid <= 1'b0;
              phase <= IDLE;
            end else begin
              res_valid <= 1'b1;
            end
          end
        end

        default: ;
      endcase
    end
  end

  // Form the result chain's capture and shift a cycle ahead, from the next record, drain and capture, so that
  // every lane's result gate and select starts at a register. The phase is taken as it stands, not its next
  // value, which is exact because no round record, drain or capture is under way when the phase changes.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture <= 1'b0;
      shift <= 1'b0;
    end else begin
      if (phase == MATRIX) begin
        capture <= late[MATRIX_FINAL - 1].valid && late[MATRIX_FINAL - 1].last;
      end else begin
        capture <= phase != SOLVE && late[FINAL_SUM - 1].valid && late[FINAL_SUM - 1].last;
      end

      // Move the result chain one value a cycle, alternating exits, or a pair a cycle for the fitted signal
      // and the Cholesky rounds
      case (phase)
        FITTED, RESIDUAL: shift <= capture || (draining_next && drain_count_next + 4'd2 < 4'(PAIRS));
        CHOLESKY: shift <= draining_next;
        default: shift <= draining_next && drain_count_next[0];
      endcase
    end
  end

  // Start the fitted signal's drain a cycle after its capture, when the first pair leaves the result chain
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_late <= 1'b0;
    end else begin
      capture_late <= capture && (phase == FITTED || phase == RESIDUAL);
    end
  end

  assign drain_start = (phase == FITTED || phase == RESIDUAL) ? capture_late : capture;

  // Let the accumulators of lanes 0 and 1 reach the exit for the pivot and the back substitution
  assign drain_acc = solve_phase || pivot_now;

  // Capture the event header, the peak and q
  logic header_clock;
  logic peak_clock;
  logic scale_clock;

  clock_gate u_header_gate (
    .clk(clk),
    .en(phase == LOAD && cycle == 7'd4),
    .test_en(test_en),
    .gclk(header_clock)
  );

  clock_gate u_peak_gate (
    .clk(clk),
    .en(phase == IDLE || (phase == LOAD && cycle >= 7'd5 && cycle <= 7'd52)),
    .test_en(test_en),
    .gclk(peak_clock)
  );

  clock_gate u_scale_gate (
    .clk(clk),
    .en(phase == LOAD && cycle == 7'd53),
    .test_en(test_en),
    .gclk(scale_clock)
  );

  always_ff @(posedge clk) begin
    if (phase == IDLE) slot_base <= slot_start(ev_slot);
  end

  always_ff @(posedge header_clock) begin
    event_id <= evb_dout1[15:0];
    event_shift <= evb_dout1[27:24];
    factor_scale <= tap_half[4:0];
  end

  always_ff @(posedge peak_clock) begin
    peak_bits <= (phase == IDLE) ? '0 : peak_bits | evb_dout1[23:0];
  end

  always_ff @(posedge scale_clock) begin
    q <= 6'(bit_length({16'd0, peak_bits})) - 6'sd16;
    area_shift <= (peak_bits == '0) ? 5'd0 : 5'(bit_length({16'd0, peak_bits}) - 6'd1);
  end

  // Round the drained sums and compare the candidates
  logic forward_saturated;
  logic initial_saturated;
  logic best_saturated;
  logic fitted_saturated;

  lane_drain u_drain (
    .clk(clk),
    .test_en(test_en),
    .drain(drain),
    .drain_odd(drain_odd),
    .factor_scale(factor_scale),
    .forward_value(forward_value),
    .forward_saturated(forward_saturated),
    .initial_value(initial_value),
    .initial_saturated(initial_saturated),
    .stored_value(stored_value),
    .fitted(fitted),
    .fitted_saturated(fitted_saturated),
    .clear(phase == LOAD),
    .keep_low(phase == PROJECTION && draining && drain_base >= LOW_TARGET && drain_count < 4'(LOW_LANES)),
    .compare(phase == PROJECTION && draining),
    .target(drain_target),
    .candidate(candidate),
    .best_forward(best_forward),
    .best_saturated(best_saturated)
  );

  assign candidate_residue = modulo3(candidate);

  assign projection_done = phase == PROJECTION && decisions_done && !draining && !capture && !late[FINAL_SUM].valid;

  // Track the weights in flight and the largest weight exponent
  logic [6:0] weight_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_line <= '0;
    end else begin
      weight_line <= {weight_line[5:0], fitted_valid};
    end
  end

  assign weight_write = fitted_phase && weight_line[6];
  assign weight_idle = weight_line == '0;

  always_ff @(posedge clk) begin
    if (phase == FITTED && cycle == 7'd0) weight_count <= '0;
    if (weight_write) weight_count <= weight_count + 6'd1;
    if (phase == INITIAL || phase == SOLVE) exponent_largest <= -7'sd64;
    if (weight_write && recip_out_valid && $signed(recip_exp) > exponent_largest) exponent_largest <= $signed(recip_exp);
  end

  // Record the equilibration exponents from the stored diagonal entries, a cycle after each is written
  logic       diagonal_written;
  logic [4:0] diagonal_column;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      diagonal_written <= 1'b0;
    end else begin
      diagonal_written <= phase == MATRIX && draining && drained_partner == drain_broadcast;
    end
  end

  always_ff @(posedge clk) begin
    diagonal_column <= drain_broadcast;
  end

  // Clock each exponent through a gate of its own
  for (genvar r = 0; r < 18; r++) begin : g_exponent
    logic       exponent_clock;
    logic [4:0] value;

    clock_gate u_gate (
      .clk(clk),
      .en(diagonal_written && diagonal_column == 5'(r)),
      .test_en(test_en),
      .gclk(exponent_clock)
    );

    always_ff @(posedge exponent_clock) begin
      value <= 5'((bit_length({8'd0, bank_din0[WKN]}) + 6'd1) >> 1);
    end

    assign exponent[r] = value;
  end

  // Prefetch reads: two entries a cycle of the column that the next rounds take
  logic [4:0] prefetch_owner;
  logic [3:0] prefetch_pair;
  logic [DATA-1:0]       arrival_line;
  logic [DATA-1:0][3:0]  arrival_pair;

  always_comb begin
    prefetch_read = 1'b0;
    if (phase == CHOLESKY && cycle < 7'd9) prefetch_read = 1'b1;
    if (phase == CHOLESKY && chain_active && chain_column != 5'd16 && chain != 4'd0 && chain <= chain_pairs) prefetch_read = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (phase == MATRIX) begin
      prefetch_owner <= '0;
      prefetch_pair <= '0;
      prefetch_address <= '0;
      prefetch_row <= '0;
    end
    if (pivot_now) begin
      prefetch_owner <= column + 5'd1;
      prefetch_pair <= '0;
      prefetch_address <= column_start(column + 5'd1);
      prefetch_row <= column + 5'd1;
    end else if (prefetch_read) begin
      prefetch_pair <= prefetch_pair + 4'd1;
      prefetch_address <= prefetch_address + 8'd2;
      prefetch_row <= prefetch_row + 5'd2;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival_line <= '0;
    end else begin
      arrival_line <= {arrival_line[DATA-2:0], prefetch_read};
    end
  end

  always_ff @(posedge clk) begin
    arrival_pair <= {arrival_pair[DATA-2:0], prefetch_pair};
  end

  // Read two exponents a cycle: the rows of the next arriving entries, the owner of the next prefetch at a pivot,
  // the finished row in the back substitution and the next result word's row
  logic [4:0] exponent_row;
  logic [4:0] exponent_first;
  logic [4:0] exponent_second;
  logic [4:0] owner_exponent;

  always_comb begin
    logic [4:0] index;
    index = prefetch_owner + {arrival_pair[DATA-2], 1'b0};
    if (pivot_now) index = column + 5'd1;
    if (phase == SOLVE) index = solve_result_row;
    if (phase == RESULT) index = solution_index;
    exponent_row = index;
    exponent_first = exponent[0];
    exponent_second = exponent[1];
    for (int r = 1; r < 18; r++) begin
      if (exponent_row == 5'(r)) exponent_first = exponent[r];
      if (exponent_row + 5'd1 == 5'(r)) exponent_second = exponent[r];
    end
  end

  // Keep the owner's exponent of the prefetch: e(0) at the start of the phase, then each next column's at its pivot
  always_ff @(posedge clk) begin
    if (phase == CHOLESKY && cycle == 7'd0) owner_exponent <= exponent[0];
    if (pivot_now) owner_exponent <= exponent_first;
  end

  // Form each arriving entry's shift a cycle ahead: e(row) + e(owner), 17 more than the equilibration shift
  logic [1:0][5:0] equilibration_shift;

  always_ff @(posedge clk) begin
    equilibration_shift[0] <= 6'(exponent_first) + 6'(owner_exponent);
    equilibration_shift[1] <= 6'(exponent_second) + 6'(owner_exponent);
  end

  // Keep the column's entries below the diagonal: prefetched, then unscaled. The round sums leave the result chain
  // a pair a cycle, lane 2k on exit 0 and lane 2k + 1 on exit 1; reading lane l is array lane l + 1.
  logic [1:0]               sum_valid;
  logic [1:0][4:0]          sum_position;
  logic                     sum_saturated;
  logic [1:0][17:0]         chain_value;
  logic [1:0]               scaled_saturated;
  logic                     chain_product;

  // Decode each exit's round sum a cycle ahead, from the next drain count and base, so that the column store
  // selects and enables its entries straight from registers
  logic [1:0] sum_live;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_live <= '0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        logic [4:0] reader;
        reader = 5'({drain_count_next, 1'b0}) + 5'(k) - 5'd1;
        sum_live[k] <= draining_next && !(k == 0 && drain_count_next == 4'd0) && reader < 5'(READERS)
                       && drain_base_next + 6'(reader) <= 6'd17;
      end
    end
  end

  // Step each exit's position by two readers a cycle from the round's first row
  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (drain_start) begin
        sum_position[k] <= 5'(late[FINAL_SUM].group) * 5'(READERS) + 5'(k) - 5'd1;
      end else if (draining) begin
        sum_position[k] <= sum_position[k] + 5'd2;
      end
    end
  end

  assign sum_valid[0] = cholesky_phase && sum_live[0];
  assign sum_valid[1] = cholesky_phase && sum_live[1];

  assign chain_product = cholesky_phase && chain_active && chain >= 4'(RECIP_DELAY - 1);

  // Form the scaler's start and the chain's entry pair a cycle ahead, from the chain's next count. The chain
  // counts only in the Cholesky phase, and each pivot restarts it at zero, so the start follows count 3.
  logic [3:0] chain_next;
  logic [3:0] chain_pair;
  logic       scale_start;

  always_comb begin
    chain_next = chain;
    if (phase == CHOLESKY) begin
      if (pivot_now) begin
        chain_next = '0;
      end else if (chain_active) begin
        chain_next = chain + 4'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_pair <= 4'd0 - 4'(RECIP_DELAY - 1);
      scale_start <= 1'b0;
    end else begin
      chain_pair <= chain_next - 4'(RECIP_DELAY - 1);
      scale_start <= phase == CHOLESKY && !pivot_now && chain_active && chain == 4'(RECIP_DELAY - 2);
    end
  end

  column_store u_column (
    .clk(clk),
    .test_en(test_en),
    .arrival(arrival_line[DATA - 1]),
    .arrival_pair(arrival_pair[DATA - 1]),
    .arrival_word({wkl_dout1, wkn_dout1}),
    .arrival_shift(equilibration_shift),
    .sum_valid(sum_valid),
    .sum_position(sum_position),
    .sum(drain),
    .sum_saturated(sum_saturated),
    .diagonal(diagonal),
    .chain_pair(chain_pair),
    .chain_value(chain_value)
  );

  // Scale two entries a cycle by the pivot's reciprocal square root
  logic [17:0] square_operand;
  logic [35:0] squared;

  entry_scaler u_entry (
    .clk(clk),
    .test_en(test_en),
    .start(scale_start),
    .recip_mant(recip_mant),
    .recip_exp(recip_exp),
    .multiply(chain_product),
    .entry(chain_value),
    .scaled(scaled_entry),
    .saturated(scaled_saturated),
    .square(square),
    .difference(square_operand),
    .squared(squared),
    .back(solve_scale),
    .back_value(solve_scale_value),
    .back_mant(solve_scale_mant),
    .back_shift(solve_scale_shift)
  );

  // Run the back substitution datapath
  logic [17:0]      solve_value;
  logic             solve_saturated;
  logic [17:0]      solution_value;
  logic signed [5:0] operand_shift;

  back_substitution u_solve (
    .clk(clk),
    .rst_n(rst_n),
    .test_en(test_en),
    .active(solve_phase),
    .busy(solve_busy),
    .finishing(solve_finishing),
    .step(solve_step),
    .diagonal_word(wkn_dout0),
    .acc(drain),
    .lane_word(solve_word),
    .lane_a(solve_lane_a),
    .lane_clr(solve_clr),
    .lane_en(solve_en),
    .scale(solve_scale),
    .scale_value(solve_scale_value),
    .scale_mant(solve_scale_mant),
    .scale_shift(solve_scale_shift),
    .scaled(scaled_entry[1]),
    .scaled_saturated(scaled_saturated[1]),
    .pending(solve_pending),
    .result_row(solve_result_row),
    .result_value(solve_value),
    .saturated(solve_saturated),
    .read_index(solution_index),
    .read_value(solution_value)
  );

  // Form the abundance operand's shift of a finished row, e(i) - e(17) - 3
  always_ff @(posedge clk) begin
    if (phase == SOLVE && solve_pending[0]) operand_shift <= 6'(exponent_first) - 6'(exponent[17]) - 6'sd3;
  end

  // Read y of each pair's detector four cycles ahead of the drain: start in the round's last operand cycle
  logic [2:0] residual_count;
  logic [5:0] residual_base;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      residual_reading <= 1'b0;
      residual_count <= '0;
    end else if (phase == RESIDUAL && operand.valid && operand.last) begin
      residual_reading <= PAIRS > 1;
      residual_count <= 3'd1;
    end else if (residual_reading) begin
      residual_count <= residual_count + 3'd1;
      if (residual_count == 3'(PAIRS - 1)) residual_reading <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == RESIDUAL && operand.valid && operand.last) residual_base <= operand.base;
  end

  assign residual_detector = residual_reading ? residual_base + 6'(residual_count) : operand.base;

  // Square the difference of y and the fitted signal in the drain cycle
  logic [15:0] residual_y;
  logic        square_valid;
  logic [3:0]  residual_line;
  logic        difference_saturated;

  always_ff @(posedge clk) begin
    residual_y <= area_scaled;
  end

  assign square = residual_phase && draining && fitted_live;

  always_comb begin
    logic signed [18:0] difference;
    difference = $signed({3'd0, residual_y}) - $signed({fitted[17], fitted});
    difference_saturated = difference > 19'sd131071 || difference < -19'sd131072;
    if (difference > 19'sd131071) begin
      square_operand = 18'h1FFFF;
    end else if (difference < -19'sd131072) begin
      square_operand = 18'h20000;
    end else begin
      square_operand = difference[17:0];
    end
  end

  // Sum the squares; the phase still waits four cycles after the last square, as the schedule counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      residual_line <= '0;
      square_valid <= 1'b0;
    end else begin
      residual_line <= {residual_line[2:0], square};
      square_valid <= square;
    end
  end

  // Clear the sum at the load and add each square through a clock gate
  logic residual_clock;

  clock_gate u_residual_gate (
    .clk(clk),
    .en(phase == LOAD || square_valid),
    .test_en(test_en),
    .gclk(residual_clock)
  );

  always_ff @(posedge residual_clock) begin
    residual_sum <= square_valid ? residual_sum + 40'(squared) : '0;
  end

  assign residual_idle = residual_line == '0;

  // Scale a solution value by a power of two, rounded and saturated: the abundance operand of a row or an abundance
  logic [17:0]       shifter_value;
  logic signed [6:0] shifter_shift;
  logic              shifter_wide;
  logic [31:0]       shifter_result;
  logic              shifter_saturated;

  power_scaler u_scaler (
    .value(shifter_value),
    .shift(shifter_shift),
    .wide(shifter_wide),
    .result(shifter_result),
    .saturated(shifter_saturated)
  );

  assign solution_operand = shifter_result[17:0];

  // Feed the scaler the finished row in the back substitution, the staged abundance in the result
  logic [17:0]       staged_value;
  logic signed [6:0] staged_shift;

  always_comb begin
    shifter_value = solve_value;
    shifter_shift = 7'(operand_shift);
    shifter_wide = 1'b0;
    if (phase == RESULT) begin
      shifter_value = staged_value;
      shifter_shift = staged_shift;
      shifter_wide = 1'b1;
    end
  end

  // Form the residual word
  logic [31:0] residual_word;

  residual_format u_residual (
    .clk(clk),
    .total(residual_sum),
    .scale(q),
    .word(residual_word)
  );

  // Stream the result words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_index <= '0;
    end else if (phase == RESULT && (!res_valid || res_ready)) begin
      word_index <= res_valid ? word_index + 5'd1 : 5'd0;
    end
  end

  // Pick the word that the next handshake forms and the solution value that the word after it needs
  logic [4:0] next_word;
  logic [4:0] following;
  logic       word_load;
  logic       word_clock;

  assign next_word = res_valid ? word_index + 5'd1 : 5'd0;
  assign following = next_word - 5'd1;
  assign solution_index = (following <= 5'd16) ? following : 5'd0;
  assign word_load = phase == RESULT && (!res_valid || res_ready);

  clock_gate u_word_gate (
    .clk(clk),
    .en(word_load),
    .test_en(test_en),
    .gclk(word_clock)
  );

  always_ff @(posedge word_clock) begin
    case (next_word)
      5'd0: res_data <= {4'd0, status, event_shift, 1'b0, candidate, event_id};
      5'd1: res_data <= residual_word;
      5'd19: res_data <= {24'd0, mal_count};
      default: res_data <= shifter_result;
    endcase

    // Stage the value and shift of the word that follows
    staged_value <= solution_value;
    staged_shift <= 7'(exponent_first) - 7'(exponent[17]) - 7'(q) - 7'sd9;
  end

  // Collect the status bits of the event
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= '0;
    end else begin
      if (phase == IDLE && ev_count != 4'd0 && !cfg_valid) status <= '0;
      if (phase == FITTED && variance_valid && variance_limited) status[STATUS_WEIGHT] <= 1'b1;
      if (phase == MATRIX && late[MATRIX_OPERAND].valid && weight_floored) status[STATUS_WEIGHT] <= 1'b1;
      if (recip_out_valid && recip_flag) status[STATUS_RECIP] <= 1'b1;
      if (pivot_now && pivot_low) status[STATUS_PIVOT] <= 1'b1;
      if (range_flag) status[STATUS_RANGE] <= 1'b1;
    end
  end

  // Flag every saturated value of the fit. An abundance saturates only where its operand x of the second
  // pass did, so the result words need no flag of their own.
  always_comb begin
    range_flag = 1'b0;
    if (draining && phase == PROJECTION && drain_target < 6'd16) range_flag = forward_saturated;
    if (projection_done && best_saturated) range_flag = 1'b1;
    if (draining && phase == INITIAL && drain_target <= 6'd16 && initial_saturated) range_flag = 1'b1;
    if (sum_saturated) range_flag = 1'b1;
    if (phase == CHOLESKY && chain_active && chain >= 4'(RECIP_DELAY) && chain < 4'(RECIP_DELAY) + chain_pairs) begin
      for (int k = 0; k < 2; k++) begin
        if (5'({chain - 4'(RECIP_DELAY), 1'b0}) + 5'(k) < 5'd17 - chain_column && scaled_saturated[k]) range_flag = 1'b1;
      end
    end
    if (solve_saturated) range_flag = 1'b1;
    if (phase == SOLVE && solve_pending[1] && shifter_saturated) range_flag = 1'b1;
    if (fitted_valid && fitted_saturated) range_flag = 1'b1;
    if (square && (fitted_saturated || difference_saturated)) range_flag = 1'b1;
  end

  // Clear the malformed count in the cycle in which word 19 takes it
  assign mal_clear = word_load && next_word == 5'd19;

  assign seq_idle = phase == IDLE;

endmodule
