// One cell from each removed group beside cells that are kept
module cell_list_bad (input a, input b, input c, input d, input clk, output y, output z, output q);
  wire n1, n2, n3;

  sky130_fd_sc_hd__nand4_2 u_stack (.A(a), .B(b), .C(c), .D(d), .Y(n1));
  sky130_fd_sc_hd__xor3_2 u_xor3 (.A(a), .B(b), .C(c), .X(n2));
  sky130_fd_sc_hd__dlxtp_1 u_latch (.D(n1), .GATE(clk), .Q(n3));
  sky130_fd_sc_hd__inv_1 u_drive1 (.A(n3), .Y(y));
  sky130_fd_sc_hd__nand2_2 u_kept (.A(n2), .B(n3), .Y(z));
  sky130_fd_sc_hd__dfxtp_1 u_flop (.CLK(clk), .D(n2), .Q(q));
endmodule
