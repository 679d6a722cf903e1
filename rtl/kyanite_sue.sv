// KYANITE-SUE spectral unmixing engine
module kyanite_sue #(
  parameter int LANES = 8
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_host,
  input  logic        rst_host_n,

  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int BANKS = 7;
  localparam int SPC0 = 0;
  localparam int SPC1 = 1;
  localparam int FAC0 = 2;
  localparam int FAC1 = 3;
  localparam int FAC2 = 4;
  localparam int WKN = 5;
  localparam int WKL = 6;

  logic                      rst_both_n;
  logic                      core_rst_n;
  logic                      host_rst_n;

  logic                      evb_cs0;
  logic                      evb_we0;
  logic [8:0]                evb_addr0;
  logic [31:0]               evb_din0;
  logic [31:0]               evb_dout0;
  logic                      evb_cs1;
  logic [8:0]                evb_addr1;
  logic [31:0]               evb_dout1;

  logic [3:0]                ev_count;
  logic [3:0]                ev_slot;
  logic                      ev_pop;
  logic                      seq_idle;
  logic                      fmt_idle;
  logic                      cfg_valid;
  logic [2:0]                cfg_target;
  logic [10:0]               cfg_addr;
  logic [31:0]               cfg_data;
  logic                      mal_clear;
  logic [7:0]                mal_count;

  logic [BANKS-1:0]          bank_cs0;
  logic [BANKS-1:0]          bank_we0;
  logic [BANKS-1:0][8:0]     bank_addr0;
  logic [BANKS-1:0][31:0]    bank_din0;
  logic [BANKS-1:0]          bank_cs1;
  logic [BANKS-1:0][8:0]     bank_addr1;
  logic [2*BANKS-1:0][31:0]  memory_word;

  logic [5:0][31:0]          operand_word;
  logic                      factor_low;
  logic                      working_high;
  logic [1:0]                a_mode;
  logic [LANES-1:0][4:0]     select_b;
  logic                      signed_halves;
  logic                      delay_b;
  logic [LANES-1:0]          lane_en;
  logic                      lane_neg;
  logic [LANES-1:0]          lane_clr;
  logic                      capture;
  logic                      shift;
  logic                      drain_acc;
  logic [1:0][17:0]          common;
  logic [1:0][39:0]          drain;

  logic                      fitted_valid;
  logic [17:0]               fitted;
  logic [5:0]                fitted_detector;
  logic [4:0]                scale;
  logic                      variance_valid;
  logic [39:0]               variance;
  logic                      variance_limited;
  logic [31:0]               weight_word;
  logic [6:0]                exponent_max;
  logic [15:0]               prescale_operand;
  logic [17:0]               product;
  logic                      weight_floored;

  logic                      recip_valid;
  logic                      recip_op;
  logic [39:0]               recip_x;
  logic                      recip_out_valid;
  logic [17:0]               recip_mant;
  logic [6:0]                recip_exp;
  logic                      recip_flag;

  logic                      res_valid;
  logic [31:0]               res_data;
  logic                      res_ready;

  logic                      rbf_cs0;
  logic                      rbf_we0;
  logic [7:0]                rbf_addr0;
  logic [31:0]               rbf_din0;
  logic                      rbf_cs1;
  logic [7:0]                rbf_addr1;
  logic [31:0]               rbf_dout1;

  // Combine the reset ports
  // Both ports low clear both domains and the result FIFO's packet counters at once.
  assign rst_both_n = rst_core_n || rst_host_n;

  reset_sync u_rst_core (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .rst_both_n (rst_both_n),
    .scan_mode  (scan_mode),
    .sync_rst_n (core_rst_n)
  );

  reset_sync u_rst_host (
    .clk        (clk_host),
    .rst_n      (rst_host_n),
    .rst_both_n (rst_both_n),
    .scan_mode  (scan_mode),
    .sync_rst_n (host_rst_n)
  );

  // Ingress
  ingress u_ingress (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .evb_cs        (evb_cs0),
    .evb_we        (evb_we0),
    .evb_addr      (evb_addr0),
    .evb_din       (evb_din0),
    .evb_dout      (evb_dout0),
    .ev_count      (ev_count),
    .ev_slot       (ev_slot),
    .ev_pop        (ev_pop),
    .seq_idle      (seq_idle),
    .fmt_idle      (fmt_idle),
    .cfg_valid     (cfg_valid),
    .cfg_target    (cfg_target),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .mal_clear     (mal_clear),
    .mal_count     (mal_count)
  );

  // Event buffer
  sram_512x32 u_evb (
    .clk0   (clk_core),
    .cs0    (evb_cs0),
    .we0    (evb_we0),
    .wmask0 (4'hf),
    .addr0  (evb_addr0),
    .din0   (evb_din0),
    .dout0  (evb_dout0),
    .clk1   (clk_core),
    .cs1    (evb_cs1),
    .addr1  (evb_addr1),
    .dout1  (evb_dout1)
  );

  // Spectra banks
  sram_512x32 u_spc0 (
    .clk0   (clk_core),
    .cs0    (bank_cs0[SPC0]),
    .we0    (bank_we0[SPC0]),
    .wmask0 (4'hf),
    .addr0  (bank_addr0[SPC0]),
    .din0   (bank_din0[SPC0]),
    .dout0  (memory_word[2 * SPC0]),
    .clk1   (clk_core),
    .cs1    (bank_cs1[SPC0]),
    .addr1  (bank_addr1[SPC0]),
    .dout1  (memory_word[2 * SPC0 + 1])
  );

  sram_512x32 u_spc1 (
    .clk0   (clk_core),
    .cs0    (bank_cs0[SPC1]),
    .we0    (bank_we0[SPC1]),
    .wmask0 (4'hf),
    .addr0  (bank_addr0[SPC1]),
    .din0   (bank_din0[SPC1]),
    .dout0  (memory_word[2 * SPC1]),
    .clk1   (clk_core),
    .cs1    (bank_cs1[SPC1]),
    .addr1  (bank_addr1[SPC1]),
    .dout1  (memory_word[2 * SPC1 + 1])
  );

  // Factor banks
  sram_512x32 u_fac0 (
    .clk0   (clk_core),
    .cs0    (bank_cs0[FAC0]),
    .we0    (bank_we0[FAC0]),
    .wmask0 (4'hf),
    .addr0  (bank_addr0[FAC0]),
    .din0   (bank_din0[FAC0]),
    .dout0  (memory_word[2 * FAC0]),
    .clk1   (clk_core),
    .cs1    (bank_cs1[FAC0]),
    .addr1  (bank_addr1[FAC0]),
    .dout1  (memory_word[2 * FAC0 + 1])
  );

  sram_512x32 u_fac1 (
    .clk0   (clk_core),
    .cs0    (bank_cs0[FAC1]),
    .we0    (bank_we0[FAC1]),
    .wmask0 (4'hf),
    .addr0  (bank_addr0[FAC1]),
    .din0   (bank_din0[FAC1]),
    .dout0  (memory_word[2 * FAC1]),
    .clk1   (clk_core),
    .cs1    (bank_cs1[FAC1]),
    .addr1  (bank_addr1[FAC1]),
    .dout1  (memory_word[2 * FAC1 + 1])
  );

  sram_512x32 u_fac2 (
    .clk0   (clk_core),
    .cs0    (bank_cs0[FAC2]),
    .we0    (bank_we0[FAC2]),
    .wmask0 (4'hf),
    .addr0  (bank_addr0[FAC2]),
    .din0   (bank_din0[FAC2]),
    .dout0  (memory_word[2 * FAC2]),
    .clk1   (clk_core),
    .cs1    (bank_cs1[FAC2]),
    .addr1  (bank_addr1[FAC2]),
    .dout1  (memory_word[2 * FAC2 + 1])
  );

  // Working banks
  // The sequencer drives nine address bits for every bank, and these 256-word banks take the low eight.
  sram_256x32 u_wkn (
    .clk0   (clk_core),
    .cs0    (bank_cs0[WKN]),
    .we0    (bank_we0[WKN]),
    .wmask0 (4'hf),
    .addr0  (bank_addr0[WKN][7:0]),
    .din0   (bank_din0[WKN]),
    .dout0  (memory_word[2 * WKN]),
    .clk1   (clk_core),
    .cs1    (bank_cs1[WKN]),
    .addr1  (bank_addr1[WKN][7:0]),
    .dout1  (memory_word[2 * WKN + 1])
  );

  sram_256x32 u_wkl (
    .clk0   (clk_core),
    .cs0    (bank_cs0[WKL]),
    .we0    (bank_we0[WKL]),
    .wmask0 (4'hf),
    .addr0  (bank_addr0[WKL][7:0]),
    .din0   (bank_din0[WKL]),
    .dout0  (memory_word[2 * WKL]),
    .clk1   (clk_core),
    .cs1    (bank_cs1[WKL]),
    .addr1  (bank_addr1[WKL][7:0]),
    .dout1  (memory_word[2 * WKL + 1])
  );

  // Loop sequencer
  loop_sequencer #(
    .LANES (LANES)
  ) u_seq (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .test_en          (scan_en),
    .ev_count         (ev_count),
    .ev_slot          (ev_slot),
    .ev_pop           (ev_pop),
    .seq_idle         (seq_idle),
    .cfg_valid        (cfg_valid),
    .cfg_target       (cfg_target),
    .cfg_addr         (cfg_addr),
    .cfg_data         (cfg_data),
    .mal_clear        (mal_clear),
    .mal_count        (mal_count),
    .evb_cs1          (evb_cs1),
    .evb_addr1        (evb_addr1),
    .evb_dout1        (evb_dout1),
    .bank_cs0         (bank_cs0),
    .bank_we0         (bank_we0),
    .bank_addr0       (bank_addr0),
    .bank_din0        (bank_din0),
    .bank_cs1         (bank_cs1),
    .bank_addr1       (bank_addr1),
    .memory_word      (memory_word),
    .a_mode           (a_mode),
    .select_b         (select_b),
    .signed_halves    (signed_halves),
    .delay_b          (delay_b),
    .lane_en          (lane_en),
    .lane_neg         (lane_neg),
    .lane_clr         (lane_clr),
    .capture          (capture),
    .shift            (shift),
    .drain_acc        (drain_acc),
    .common           (common),
    .factor_low       (factor_low),
    .working_high     (working_high),
    .drain            (drain),
    .fitted_valid     (fitted_valid),
    .fitted           (fitted),
    .fitted_detector  (fitted_detector),
    .scale            (scale),
    .variance_valid   (variance_valid),
    .variance         (variance),
    .variance_limited (variance_limited),
    .weight_word      (weight_word),
    .exponent_max     (exponent_max),
    .prescale_operand (prescale_operand),
    .weight_floored   (weight_floored),
    .recip_valid      (recip_valid),
    .recip_op         (recip_op),
    .recip_x          (recip_x),
    .recip_out_valid  (recip_out_valid),
    .recip_mant       (recip_mant),
    .recip_exp        (recip_exp),
    .recip_flag       (recip_flag),
    .res_valid        (res_valid),
    .res_data         (res_data),
    .res_ready        (res_ready)
  );

  // Lane operand bus
  operand_bus u_operand_bus (
    .memory_word  (memory_word),
    .factor_low   (factor_low),
    .working_high (working_high),
    .operand_word (operand_word)
  );

  // Multiply-accumulate array
  mac_array #(
    .LANES (LANES)
  ) u_mac_array (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .test_en       (scan_en),
    .operand_word  (operand_word),
    .common        (common),
    .product       (product),
    .a_mode        (a_mode),
    .select_b      (select_b),
    .signed_halves (signed_halves),
    .delay_b       (delay_b),
    .en            (lane_en),
    .neg           (lane_neg),
    .clr           (lane_clr),
    .capture       (capture),
    .shift         (shift),
    .drain_acc     (drain_acc),
    .drain         (drain)
  );

  // Reciprocal unit
  recip_unit u_recip (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .in_valid  (recip_valid),
    .op        (recip_op),
    .x         (recip_x),
    .out_valid (recip_out_valid),
    .mant      (recip_mant),
    .exp       (recip_exp),
    .flag      (recip_flag)
  );

  // Weight unit
  weight_unit u_weight (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .test_en          (scan_en),
    .cfg_valid        (cfg_valid),
    .cfg_target       (cfg_target),
    .cfg_addr         (cfg_addr),
    .cfg_data         (cfg_data),
    .fitted_valid     (fitted_valid),
    .fitted           (fitted),
    .fitted_detector  (fitted_detector),
    .scale            (scale),
    .variance_valid   (variance_valid),
    .variance         (variance),
    .variance_limited (variance_limited),
    .weight_word      (weight_word),
    .exponent_max     (exponent_max),
    .prescale_operand (prescale_operand),
    .product          (product),
    .weight_floored   (weight_floored)
  );

  // Result formatter and FIFO
  result_formatter u_formatter (
    .clk_core      (clk_core),
    .core_rst_n    (core_rst_n),
    .clk_host      (clk_host),
    .host_rst_n    (host_rst_n),
    .rst_both_n    (rst_both_n),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .res_ready     (res_ready),
    .fmt_idle      (fmt_idle),
    .rbf_cs0       (rbf_cs0),
    .rbf_we0       (rbf_we0),
    .rbf_addr0     (rbf_addr0),
    .rbf_din0      (rbf_din0),
    .rbf_cs1       (rbf_cs1),
    .rbf_addr1     (rbf_addr1),
    .rbf_dout1     (rbf_dout1),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready)
  );

  // Result buffer
  // Port 0 only writes, so its read data output is left open.
  sram_256x32 u_rbf (
    .clk0   (clk_core),
    .cs0    (rbf_cs0),
    .we0    (rbf_we0),
    .wmask0 (4'hf),
    .addr0  (rbf_addr0),
    .din0   (rbf_din0),
    .dout0  (),
    .clk1   (clk_host),
    .cs1    (rbf_cs1),
    .addr1  (rbf_addr1),
    .dout1  (rbf_dout1)
  );

  // Tie the scan outputs until the chains are stitched
  assign scan_out = 8'd0;

endmodule
