# Pupuke-DBF own sign-off checks

# Vt mix and leakage at SS and TT, on the placed database as the baseline
vt-mix-placed: $(RESULTS)/3_place.odb
	VT_DATABASE=$< FLOW_HOME=$(FLOW_HOME) openroad -no_splash -exit scripts/vt_mix.tcl | tee $(LOGS)/vt_mix_3_place.log

# Run the Vt mix report on database $(1), log it as $(2) and copy its lines into the views as $(3).
# The script ends on "vt_mix: passed" or "vt_mix: failed" once its table is complete, so a report that stopped before that line fails and leaves no copy, not even an older one.
define vt_mix_report
mkdir -p $(VIEWS)
rm -f $(VIEWS)/$(3)
status=0; \
VT_DATABASE=$(1) FLOW_HOME=$(FLOW_HOME) openroad -no_splash -exit scripts/vt_mix.tcl | tee $(LOGS)/$(2) || status=$$?; \
tail -n 1 $(LOGS)/$(2) | grep -Eqx "vt_mix: (passed|failed)" || { echo "vt_mix: no report from $(1)"; exit 1; }; \
grep "^vt_mix: " $(LOGS)/$(2) > $(VIEWS)/$(3); \
echo "vt_mix: report copied to $(VIEWS)/$(3)"
endef

# the final database, held to the specification's bars
vt-mix: $(RESULTS)/6_final.odb
	$(call vt_mix_report,$<,vt_mix_6_final.log,pupuke_dbf_vt_mix_after_recovery.txt); \
	exit $$status

# the routed repair's database, where the recovery starts
# The bars are shown here and not judged, because the recovery exists to meet them, so only a report that cannot be made fails.
VT_ECO_DATABASE ?= $(RESULTS)/5_4_eco.odb
vt-mix-eco: $(VT_ECO_DATABASE)
	$(call vt_mix_report,$<,vt_mix_5_4_eco.log,pupuke_dbf_vt_mix_before_recovery.txt); \
	[ $$status -eq 0 ] || echo "vt_mix: a bar is missed ahead of the recovery, reported only"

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

SIGNOFF_CHECKS += vt-mix-eco vt-mix clock-check four-state scan-shift bench-random
.PHONY: vt-mix-placed vt-mix vt-mix-eco vt-mix-database clock-check clock-check-cts clock-check-grt four-state scan-shift bench-random
