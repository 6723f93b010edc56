// Isolation clamp on one partition output bit
module prc_clamp (
  input  logic data,
  input  logic iso_n,
  output logic clamped
);

  // A plain AND cell, so the floating partition pin only ever reaches a gate input whose other input cuts the
  // current path. It is kept as instantiated; no buffer may sit between the pin and this cell.
  AND2x2_ASAP7_75t_R u_and (
    .A (data),
    .B (iso_n),
    .Y (clamped)
  );

endmodule
