// SRAM model access count
package macro_access_pkg;

  // Every model adds its accesses here, and the testbench reads the count between clock edges.
  longint unsigned accesses = 0;
  string last_macro = "";

endpackage
