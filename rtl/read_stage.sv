// SRAM read-data stage

module read_stage (
  input  logic        clk,
  input  logic [31:0] word,
  output logic [31:0] staged
);

  // Register the captured word without reset or enable; the capture register already holds the last read
  always_ff @(posedge clk) begin
    staged <= word;
  end

endmodule
