package cluster_config_pkg;

  // lane count of dfe_cluster, which the testbench reads too
  localparam int LANES = 13;

endpackage
