// Chalk-CSU parameters

package chalk_csu_pkg;

  // product lanes, 4 or 8
  parameter int LANES = 8;

  // stencil rows per issue cycle
  parameter int ROWS = LANES / 4;

  // plane units
  parameter int UNITS = 5;

  // cycles from the sequencer's issue to charge_products' output
  parameter int PRODUCT_LATENCY = 7;

  // grid_out FIFO entries, one word pair each
  parameter int PAIR_DEPTH = 10;

endpackage
