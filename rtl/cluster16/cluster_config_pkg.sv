package cluster_config_pkg;

  // lane count of the derivative dfe_cluster16: the same top at 16 lanes, which its design
  // description reads in place of the 13-lane package; the testbench reads it too
  localparam int LANES = 16;

endpackage
