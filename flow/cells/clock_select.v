// Clock select cells

// Select one of two clocks by a static select: an AO22 with an inverted select
(* techmap_celltype = "$mux" *)
module clock_select_mux #(
  parameter WIDTH = 1
) (
  input  [WIDTH-1:0] A,
  input  [WIDTH-1:0] B,
  input              S,
  output [WIDTH-1:0] Y
);

  wire select_n;

  INVx2_ASAP7_75t_R u_select_n (
    .A (S),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_R _TECHMAP_REPLACE_ (
    .A1 (A),
    .A2 (select_n),
    .B1 (B),
    .B2 (S),
    .Y  (Y)
  );

endmodule

// Join the two gated clocks of a clock switch
(* techmap_celltype = "$or" *)
module clock_select_or #(
  parameter A_SIGNED = 0,
  parameter B_SIGNED = 0,
  parameter A_WIDTH = 1,
  parameter B_WIDTH = 1,
  parameter Y_WIDTH = 1
) (
  input  [A_WIDTH-1:0] A,
  input  [B_WIDTH-1:0] B,
  output [Y_WIDTH-1:0] Y
);

  OR2x2_ASAP7_75t_R _TECHMAP_REPLACE_ (
    .A (A),
    .B (B),
    .Y (Y)
  );

endmodule
