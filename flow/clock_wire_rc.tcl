# Pupuke-DBF clock wire estimate for the tree step and its check

# The clock figure fitted to the extraction of route 1 (runs/parasitic_correlation.rst, Fit), whose held-back clock nets it matched in capacitance and wire delay. Clock leaf nets route mostly on M2 and M3, so the M5 figure that the tree step used before gave them a third too little wire delay, and the tree came out of its step faster than it was routed.
set_wire_rc -clock -resistance 3.76e-02 -capacitance 1.594e-01
