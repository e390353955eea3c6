module small (clk, rst_n, scan_en, din, dout);
 input clk;
 input rst_n;
 input scan_en;
 input [1:0] din;
 output dout;
endmodule
