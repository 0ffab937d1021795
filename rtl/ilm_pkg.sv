package ilm_pkg;

  // stash entries of each engine, also reported by the configuration register
  localparam int STASH_DEPTH = 24;

endpackage
