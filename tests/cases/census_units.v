module north_unit(clk, data, addr);
  input clk;
  output [11:0] data;
  output [1:0] addr;
  BUF u_drive (.A(clk), .X(addr[0]));
endmodule

module south_unit(clk, data, word);
  input clk;
  input [11:0] data;
  input [1:0] word;
  DFF u_hold (.CLK(clk), .D(data[0]), .Q());
endmodule

module census_top(clk, result);
  input clk;
  output result;
  wire [11:0] bus;
  wire [1:0] address;
  wire [1:0] read;
  wire [1:0] word;
  north_unit u_north (.clk(clk), .data(bus), .addr(address));
  south_unit u_south (.clk(clk), .data(bus), .word(word));
  BANKA \u_bank.u_macro  (.addr(address), .dout(read));
  DFF \u_bank.dout_q[0]  (.CLK(clk), .D(read[0]), .Q(word[0]));
  DFF \u_bank.dout_q[1]  (.CLK(clk), .D(read[1]), .Q(word[1]));
  BUF _1_ (.A(word[0]), .X(result));
endmodule
