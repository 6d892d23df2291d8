// ==========================================================================
// sg13g2_reset_pass.sv
// Reset pin copies for the kit flop models
// ==========================================================================

// The kit models take delayed copies of their pins from the timing checks.
// The simulator drives those of $setuphold but not the one of $recrem,
// which would leave every reset pin asserted, so these binds drive it.
module sg13g2_reset_pass (
  input  wire pin,
  output wire delayed
);
  assign delayed = pin;
endmodule

bind sg13g2_sdfrbpq_1 sg13g2_reset_pass u_reset_pass (.pin(RESET_B), .delayed(delayed_RESET_B));
bind sg13g2_sdfrbpq_2 sg13g2_reset_pass u_reset_pass (.pin(RESET_B), .delayed(delayed_RESET_B));
bind sg13g2_sdfrbp_1  sg13g2_reset_pass u_reset_pass (.pin(RESET_B), .delayed(delayed_RESET_B));
bind sg13g2_sdfrbp_2  sg13g2_reset_pass u_reset_pass (.pin(RESET_B), .delayed(delayed_RESET_B));
bind sg13g2_dfrbpq_1  sg13g2_reset_pass u_reset_pass (.pin(RESET_B), .delayed(delayed_RESET_B));
bind sg13g2_dfrbpq_2  sg13g2_reset_pass u_reset_pass (.pin(RESET_B), .delayed(delayed_RESET_B));
bind sg13g2_dfrbp_1   sg13g2_reset_pass u_reset_pass (.pin(RESET_B), .delayed(delayed_RESET_B));
bind sg13g2_dfrbp_2   sg13g2_reset_pass u_reset_pass (.pin(RESET_B), .delayed(delayed_RESET_B));
