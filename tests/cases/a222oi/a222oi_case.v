// One-hot three-way select of three bits, built on a222oi_1 gates.
module a222oi_case (
    input  [2:0] a,
    input  [2:0] b,
    input  [2:0] c,
    input        sel_a,
    input        sel_b,
    input        sel_c_n,
    output [1:0] y,
    output       y2_n,
    output       parity
);

wire sel_c;
wire y0_n;
wire y1_n;

sky130_fd_sc_hd__inv_1 u_sel_c (.A(sel_c_n), .Y(sel_c));

// SELECT
sky130_fd_sc_hd__a222oi_1 u_select_0 (.A1(a[0]), .A2(sel_a), .B1(b[0]), .B2(sel_b), .C1(c[0]), .C2(sel_c), .Y(y0_n));
sky130_fd_sc_hd__a222oi_1 u_select_1 (.A1(a[1]), .A2(sel_a), .B1(b[1]), .B2(sel_b), .C1(sel_c), .C2(c[1]), .Y(y1_n));
sky130_fd_sc_hd__a222oi_1 u_select_2 (.A1(sel_a), .A2(a[2]), .B1(b[2]), .B2(sel_b), .C1(c[2]), .C2(sel_c), .Y(y2_n));

// OUTPUTS
sky130_fd_sc_hd__inv_1 u_out_0 (.A(y0_n), .Y(y[0]));
sky130_fd_sc_hd__inv_1 u_out_1 (.A(y1_n), .Y(y[1]));
sky130_fd_sc_hd__xor2_1 u_parity (.A(y0_n), .B(y2_n), .X(parity));

endmodule
