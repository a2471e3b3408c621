// -----------------------------------------------------------------------------
// ilex_macro_upset_pkg.sv : bench requests for tag macro upsets
// -----------------------------------------------------------------------------

// The tag macro model serves these requests, so that a bench can upset a
// stored tag word without a port of the design or a path into it. The bench
// names a sector by tag and set, and only the macro that holds it valid flips
// the bit.
package ilex_macro_upset_pkg;

  int          upset_request = 0;
  logic [5:0]  upset_set     = '0;
  logic [24:0] upset_tag     = '0;
  int          upset_bit     = 0;
  int          upset_hits    = 0;

endpackage
