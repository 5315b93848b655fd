// Revision number of the ID register, bits 15..8. Each bit has two tie cells
// of its own, one of each value: the bit's net is taken from the cell of its
// value, and the other cell stands beside it with its output open. A change of
// the metal layers alone then sets any revision by moving the bit's net from
// one cell's pin to the other's (floorplan document, section "Spare cells").
// Like the clock gates, the cells are instantiated here so that synthesis and
// layout keep them, and the layout places them beside the register block.
module cfr_revision #(
  parameter logic [7:0] VALUE = 8'h00
) (
  output logic [7:0] revision
);

  for (genvar i = 0; i < 8; i++) begin : rev_bit
    (* dont_touch = "true" *) logic high;
    (* dont_touch = "true" *) logic low;

    (* dont_touch = "true" *)
    TIEHIx1_ASAP7_75t_L u_tie_high (
      .H (high)
    );

    (* dont_touch = "true" *)
    TIELOx1_ASAP7_75t_L u_tie_low (
      .L (low)
    );

    assign revision[i] = VALUE[i] ? high : low;
  end

endmodule
