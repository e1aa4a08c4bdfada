# Pupuke-DBF own sign-off checks

# Vt mix and leakage at SS and TT, on the placed database as the baseline and on the final one
vt-mix-placed: $(RESULTS)/3_place.odb
	VT_DATABASE=$< FLOW_HOME=$(FLOW_HOME) openroad -no_splash -exit scripts/vt_mix.tcl | tee $(LOGS)/vt_mix_3_place.log

vt-mix: $(RESULTS)/6_final.odb
	VT_DATABASE=$< FLOW_HOME=$(FLOW_HOME) openroad -no_splash -exit scripts/vt_mix.tcl | tee $(LOGS)/vt_mix_6_final.log

# the same on any database, such as a copy from another checkout
vt-mix-database:
	@if [ -z "$(VT_DATABASE)" ]; then echo "vt_mix: set VT_DATABASE to the database to report"; exit 1; fi
	VT_DATABASE=$(VT_DATABASE) FLOW_HOME=$(FLOW_HOME) openroad -no_splash -exit scripts/vt_mix.tcl

# Measure skew, insertion and tree slew in one session for each mode and corner, with the extracted parasitics.
clock-check: $(RESULTS)/6_final.odb $(VIEWS)/stamp
	status=0; \
	for mode in func shift; do for corner in slow fast; do \
	  CLOCK_DATABASE=$< CLOCK_CORNER=$$corner CLOCK_MODE=$$mode CLOCK_TREE_BUILT=1 FLOW_HOME=$(FLOW_HOME) \
	    CLOCK_SPEF=$(VIEWS)/pupuke_dbf_$$corner.spef CLOCK_PIN_FILE=$(REPORTS)/clock_pins_final_$${mode}_$$corner.txt \
	    openroad -no_splash -exit scripts/clock_check.tcl | tee $(LOGS)/clock_check_$${mode}_$$corner.log || status=1; \
	done; done; exit $$status

# the same on the built tree, with the tree step's clock wire estimates and held to its target
clock-check-cts: $(RESULTS)/4_cts.odb
	status=0; \
	for mode in func shift; do for corner in slow fast; do \
	  CLOCK_DATABASE=$< CLOCK_CORNER=$$corner CLOCK_MODE=$$mode CLOCK_TREE_BUILT=1 FLOW_HOME=$(FLOW_HOME) \
	    CLOCK_TRUNK_LAYER=M5 CLOCK_LEAF_RC=flow/clock_wire_rc.tcl CLOCK_LIMIT=$(CTS_CLOCK_SLEW) CLOCK_PIN_FILE=$(REPORTS)/clock_pins_cts_$${mode}_$$corner.txt \
	    openroad -no_splash -exit scripts/clock_check.tcl | tee $(LOGS)/clock_check_cts_$${mode}_$$corner.log || status=1; \
	done; done; exit $$status

# the same on the global route, with its guides' parasitics and the 60 ps limit
clock-check-grt: $(RESULTS)/5_1_grt.odb
	status=0; \
	for mode in func shift; do for corner in slow fast; do \
	  CLOCK_DATABASE=$< CLOCK_CORNER=$$corner CLOCK_MODE=$$mode CLOCK_TREE_BUILT=1 FLOW_HOME=$(FLOW_HOME) \
	    CLOCK_PARASITICS=global_routing CLOCK_PIN_FILE=$(REPORTS)/clock_pins_grt_$${mode}_$$corner.txt \
	    openroad -no_splash -exit scripts/clock_check.tcl | tee $(LOGS)/clock_check_grt_$${mode}_$$corner.log || status=1; \
	done; done; exit $$status

# four-state simulation of the synthesized and the final netlists
four-state: $(RESULTS)/1_2_yosys.v $(RESULTS)/6_final.v
	bash scripts/four_state.sh $(RESULTS)/1_2_yosys.v build/checks/four_state_synth
	bash scripts/four_state.sh $(RESULTS)/6_final.v build/checks/four_state_final +shift_cycles=3700

# shift through every chain of the final netlist
scan-shift: $(RESULTS)/6_final.v $(REPORTS)/scan_chains.txt
	bash scripts/scan_shift.sh $(RESULTS)/6_final.v $(REPORTS)/scan_chains.txt build/checks/scan_shift

# RTL bench from random starts: the reset runs and settings_order, four seeds each
BENCH_RANDOM_DIR ?= build/checks/bench_random
bench-random:
	bash scripts/bench_random.sh $(BENCH_RANDOM_DIR)

# netlist of the final database
$(RESULTS)/6_final.v: $(RESULTS)/6_final.odb
	echo "read_db $<; write_verilog $@" > $(WORK)/write_final_netlist.tcl
	openroad -no_splash -exit $(WORK)/write_final_netlist.tcl

SIGNOFF_CHECKS += vt-mix clock-check four-state scan-shift bench-random
.PHONY: vt-mix-placed vt-mix vt-mix-database clock-check clock-check-cts clock-check-grt four-state scan-shift bench-random
