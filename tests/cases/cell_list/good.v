// Kept cells only, a flop and a delay cell at drive 1 among them
module cell_list_good (input a, input b, input clk, output y, output q);
  wire n1, n2;

  sky130_fd_sc_hd__nand2_2 u_nand (.A(a), .B(b), .Y(n1));
  sky130_fd_sc_hd__dlygate4sd3_1 u_delay (.A(n1), .X(n2));
  sky130_fd_sc_hd__inv_2 u_inv (.A(n2), .Y(y));
  sky130_fd_sc_hd__dfxtp_1 u_flop (.CLK(clk), .D(n2), .Q(q));
endmodule
