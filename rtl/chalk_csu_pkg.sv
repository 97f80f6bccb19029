// Chalk-CSU parameters

package chalk_csu_pkg;

  // product lanes, 4 or 8
  parameter int LANES = 4;

  // stencil rows per issue cycle
  parameter int ROWS = LANES / 4;

  // plane units
  parameter int UNITS = 5;

  // cycles from the sequencer's issue to charge_products' output
  parameter int PRODUCT_LATENCY = 6;

  // grid_out FIFO entries, one word pair each
  // A retire read frees its credit PRODUCT_LATENCY + 11 cycles after issue.
  // Reads come every second cycle, with one back-to-back pair where two
  // retires meet, so that window holds at most half its length plus one.
  parameter int PAIR_DEPTH = (PRODUCT_LATENCY + 11) / 2 + 1;

  // grid_out beat bits behind each copy of the one-hot read select
  parameter int SELECT_SLICE = 32;

endpackage
