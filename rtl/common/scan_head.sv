// Kept driver of one scan chain head; the layout stitches its output to the chain.
module scan_head (
  input  logic head_in,
  output logic head_out
);

  (* keep *) BUFx2_ASAP7_75t_R u_cell (
    .A (head_in),
    .Y (head_out)
  );

endmodule
