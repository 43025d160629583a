module combiner_mutant_clock (input clock);

  // the clock toggles at every step of the solver, so that no proof step can stall it
  reg last_clock = 1'b0;

  always @($global_clock) last_clock <= clock;

  always @* assume (clock != last_clock);

endmodule
