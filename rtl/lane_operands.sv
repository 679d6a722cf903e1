// Lane operand select

module lane_operands #(
  parameter int LANES = 8
) (
  input  logic [5:0][31:0]       operand_word,
  input  logic [1:0][17:0]       common,
  input  logic [17:0]            product,
  input  logic [1:0]             a_mode,
  input  logic [LANES-1:0][4:0]  select_b,
  input  logic                   signed_halves,
  input  logic                   byte_mode,
  output logic [1:0][17:0]       a_parity,
  output logic [LANES-1:0][17:0] b_lane
);

  localparam logic [1:0] A_COMMON = 2'd0;
  localparam logic [1:0] A_PARITY = 2'd1;
  localparam logic [1:0] A_PRODUCT = 2'd2;
  localparam int WORDS = 6;
  localparam logic [1:0] FORM_ENTRY = 2'd2;
  localparam logic [1:0] FORM_OTHER = 2'd3;

  // Select the a operand of even (0) and odd (1) lanes
  for (genvar parity = 0; parity < 2; parity++) begin : parities
    logic [17:0] a_selected;

    always_comb begin
      case (a_mode)
        A_COMMON: a_selected = common[0];
        A_PARITY: a_selected = common[parity];
        A_PRODUCT: a_selected = product;
        default: a_selected = '0;
      endcase
    end

    assign a_parity[parity] = a_selected;
  end

  // Select the b operand of every lane
  for (genvar lane = 0; lane < LANES; lane++) begin : selects
    logic [1:0]  form;
    logic [2:0]  word_number;
    logic [31:0] word;
    logic [15:0] half;
    logic [7:0]  half_byte;
    logic [17:0] b_selected;

    // Select the slot, zero for slots 6 and 7, then its half
    assign form = select_b[lane][4:3];
    assign word_number = select_b[lane][2:0];
    assign word = word_number < 3'(WORDS) ? operand_word[word_number] : '0;
    assign half = form[0] ? word[31:16] : word[15:0];

    // Take the byte of the lane's parity
    assign half_byte = (lane % 2 == 1) ? half[15:8] : half[7:0];

    // Select b by form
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
        default: b_selected = byte_mode ? {{10{half_byte[7]}}, half_byte} : {{2{signed_halves & half[15]}}, half};
      endcase
    end

    assign b_lane[lane] = b_selected;
  end

endmodule
