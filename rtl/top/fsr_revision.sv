// Revision field
module fsr_revision (
  output logic [3:0] revision
);

  // Each bit has a tie cell of its own that synthesis keeps. The next revision then
  // moves a bit from a TIELO to a TIEHI output, or back, in metal alone.
  // Revision 3: bits 3 to 0 are 0, 0, 1, 1.
  (* dont_touch = "true" *) TIEHIx1_ASAP7_75t_L u_bit0 (.H(revision[0]));
  (* dont_touch = "true" *) TIEHIx1_ASAP7_75t_L u_bit1 (.H(revision[1]));
  (* dont_touch = "true" *) TIELOx1_ASAP7_75t_L u_bit2 (.L(revision[2]));
  (* dont_touch = "true" *) TIELOx1_ASAP7_75t_L u_bit3 (.L(revision[3]));

endmodule
