// Sizes shared by the reconstructor's units.
package srr_pkg;

  parameter int ENGINES = 3;       // fit engines, each with three macros
  parameter int ENGINE_BITS = 2;   // engine index width

endpackage
