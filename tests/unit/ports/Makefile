# Port unit tests
ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/ports
VERILATOR := verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique
PACKAGE := $(ROOT)/rtl/dbf_pkg.sv
MODELS := $(ROOT)/tb/models/macro_access_pkg.sv $(ROOT)/tb/models/fakeram7_64x256.sv $(ROOT)/tb/models/fakeram7_256x32.sv
TESTS := ring_node settings_crossing input_writer output_unit param_writer line_store_if

ring_node_FILES := $(ROOT)/rtl/dbf_ring_node.sv
settings_crossing_FILES := $(ROOT)/rtl/dbf_sync.sv $(ROOT)/rtl/dbf_reset_sync.sv $(ROOT)/rtl/dbf_ring_node.sv $(ROOT)/rtl/dbf_settings_cdc.sv
input_writer_FILES := $(ROOT)/rtl/dbf_input_writer.sv
output_unit_FILES := $(ROOT)/rtl/dbf_output_unit.sv $(ROOT)/rtl/dbf_clock_gate.sv $(ROOT)/rtl/dbf_bank_ram.sv $(MODELS)
param_writer_FILES := $(ROOT)/rtl/dbf_param_writer.sv $(ROOT)/rtl/dbf_param_ram.sv $(ROOT)/rtl/dbf_clock_gate.sv $(MODELS)
line_store_if_FILES := $(ROOT)/rtl/dbf_line_store_if.sv

.PHONY: all test break clean $(TESTS)

all: test

# Build and run every test; stop with an error if any fails
test: $(addprefix $(BUILD)/,$(addsuffix /Vtb,$(TESTS)))
	@failed=0; \
	for name in $(TESTS); do \
	  echo "=== $$name"; \
	  $(BUILD)/$$name/Vtb $(RUN_ARGS) || failed=1; \
	done; \
	if [ $$failed -ne 0 ]; then echo "PORT TESTS FAILED"; exit 1; fi; \
	echo "PORT TESTS PASSED"

# Run every test against a wrong expectation; each must fail
break: $(addprefix $(BUILD)/,$(addsuffix /Vtb,$(TESTS)))
	@missed=0; \
	for name in $(TESTS); do \
	  echo "=== $$name +break"; \
	  if $(BUILD)/$$name/Vtb +break $(RUN_ARGS) > $(BUILD)/$$name/break.log 2>&1; then \
	    echo "NOT CAUGHT $$name"; missed=1; \
	  else \
	    grep -m 3 "FAIL" $(BUILD)/$$name/break.log; echo "caught $$name"; \
	  fi; \
	done; \
	if [ $$missed -ne 0 ]; then exit 1; fi

SEED ?= 1
RUN_ARGS = +seed=$(SEED) +verilator+seed+$(SEED) +verilator+rand+reset+2

$(BUILD)/%/Vtb: tb_%.sv $(PACKAGE) $(ROOT)/rtl/*.sv $(MODELS)
	@mkdir -p $(BUILD)/$*
	$(VERILATOR) --top-module tb_$* -Mdir $(BUILD)/$* -o Vtb $(PACKAGE) $($*_FILES) tb_$*.sv > $(BUILD)/$*/build.log 2>&1 || (cat $(BUILD)/$*/build.log; exit 1)

$(TESTS): %: $(BUILD)/%/Vtb
	$(BUILD)/$*/Vtb $(RUN_ARGS)

clean:
	rm -rf $(addprefix $(BUILD)/,$(TESTS))
