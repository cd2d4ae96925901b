// ============================================================================
// xae_revision.sv   Metal-programmable revision bits
// ============================================================================

module xae_revision #(
  parameter int                WIDTH = 8,
  parameter logic [WIDTH-1:0] VALUE = '0
) (
  output logic [WIDTH-1:0] value
);

  // Each bit has a tie-high and a tie-low cell, and its net is joined to
  // the one that VALUE selects. The other cell stays in the layout with its
  // output open, so a later revision moves the net to it in metal alone.
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    logic high;
    logic low;

    (* keep *)
    TIEHIx1_ASAP7_75t_R u_high (
      .H (high)
    );

    (* keep *)
    TIELOx1_ASAP7_75t_R u_low (
      .L (low)
    );

    assign value[i] = VALUE[i] ? high : low;
  end

endmodule
