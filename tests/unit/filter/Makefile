# Filter path unit tests
ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/filter
RTL := $(ROOT)/rtl
MODEL := python3 $(ROOT)/model/schedule/dbf_schedule.py
VERILATOR := verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --assert
RESULTS := $(BUILD)/results.txt

SCHEDULER_RTL := $(RTL)/dbf_pkg.sv $(RTL)/dbf_stripe_scheduler.sv
DATAPATH_RTL := $(RTL)/dbf_pkg.sv $(RTL)/dbf_read_rotate.sv $(RTL)/dbf_window_merge.sv $(RTL)/dbf_write_rotate.sv
ARBITER_RTL := $(RTL)/dbf_pkg.sv $(RTL)/dbf_bank_arbiter.sv

# scheduler cases: name, lanes, model options
CASES := small wide_odd tall narrow two hd_strip hevc_late pictures2 pictures3
small_ARGS := --lanes 4 --width 64 --height 64 --late-set 900
wide_odd_ARGS := --lanes 4 --width 264 --height 136 --late-set 3000 --vvc 0
tall_ARGS := --lanes 5 --width 136 --height 400 --seed 3
narrow_ARGS := --lanes 8 --width 8 --height 264 --late-set 500
two_ARGS := --lanes 4 --width 16 --height 40 --seed 5 --vvc 0
hd_strip_ARGS := --lanes 8 --width 1032 --height 264 --seed 7 --late-set 20000
hevc_late_ARGS := --lanes 7 --width 392 --height 392 --seed 9 --vvc 0 --late-set 7000
pictures2_ARGS := --lanes 6 --width 264 --height 136 --pictures 2 --seed 11 --late-set 2000
pictures3_ARGS := --lanes 4 --width 200 --height 40 --pictures 3 --seed 12 --vvc 0
lanes_of = $(word 2,$($(1)_ARGS))
scheduler_run = $(BUILD)/obj_scheduler_$(call lanes_of,$(1))/Vscheduler_tb +vectors=$(BUILD)/vectors/$(1)

.PHONY: all test clean figure timing model-shapes scheduler scheduler-wrong datapath arbiter

all: test

test:
	@mkdir -p $(BUILD)
	@rm -f $(RESULTS)
	@$(MAKE) --no-print-directory model-shapes scheduler scheduler-wrong datapath arbiter
	@echo "filter unit tests:"
	@cat $(RESULTS)
	@echo "$$(grep -c ' pass$$' $(RESULTS)) passed, $$(grep -c ' fail$$' $(RESULTS)) failed"
	@! grep -q ' fail$$' $(RESULTS)

# Record one result: $(call record,NAME,COMMAND,EXPECTED WORD)
define record
	@echo "running $(1)"
	@if $(2) > $(BUILD)/$(1).log 2>&1; then true; fi; \
	if grep -q "$(3)" $(BUILD)/$(1).log; then echo "$(1) pass" >> $(RESULTS); \
	else echo "$(1) fail" >> $(RESULTS); tail -5 $(BUILD)/$(1).log; fi
endef

# Schedule model on awkward picture sizes; its ownership, order and spacing checks must hold
model-shapes:
	$(call record,model_8x8,$(MODEL) --width 8 --height 8,SCHEDULE PASS)
	$(call record,model_24x200,$(MODEL) --width 24 --height 200,SCHEDULE PASS)
	$(call record,model_200x136,$(MODEL) --width 200 --height 136,SCHEDULE PASS)
	$(call record,model_720x300,$(MODEL) --width 720 --height 300,SCHEDULE PASS)

# Scheduler RTL against the model, cycle by cycle
$(BUILD)/obj_scheduler_%/Vscheduler_tb: $(SCHEDULER_RTL) scheduler_tb.sv
	$(VERILATOR) --top-module scheduler_tb -GLANES=$* -Mdir $(BUILD)/obj_scheduler_$* $(SCHEDULER_RTL) scheduler_tb.sv > $(BUILD)/build_scheduler_$*.log 2>&1

$(BUILD)/vectors/%/stimulus.hex: $(ROOT)/model/schedule/dbf_schedule.py Makefile
	$(MODEL) $($*_ARGS) --vectors $(BUILD)/vectors/$* > $(BUILD)/vectors_$*.log 2>&1

scheduler: $(foreach c,$(CASES),$(BUILD)/vectors/$(c)/stimulus.hex) \
           $(BUILD)/obj_scheduler_4/Vscheduler_tb $(BUILD)/obj_scheduler_5/Vscheduler_tb \
           $(BUILD)/obj_scheduler_6/Vscheduler_tb $(BUILD)/obj_scheduler_7/Vscheduler_tb \
           $(BUILD)/obj_scheduler_8/Vscheduler_tb
	$(call record,scheduler_small,$(call scheduler_run,small),TEST PASS)
	$(call record,scheduler_wide_odd,$(call scheduler_run,wide_odd),TEST PASS)
	$(call record,scheduler_tall,$(call scheduler_run,tall),TEST PASS)
	$(call record,scheduler_narrow,$(call scheduler_run,narrow),TEST PASS)
	$(call record,scheduler_two,$(call scheduler_run,two),TEST PASS)
	$(call record,scheduler_hd_strip,$(call scheduler_run,hd_strip),TEST PASS)
	$(call record,scheduler_hevc_late,$(call scheduler_run,hevc_late),TEST PASS)
	$(call record,scheduler_pictures2,$(call scheduler_run,pictures2),TEST PASS)
	$(call record,scheduler_pictures3,$(call scheduler_run,pictures3),TEST PASS)
	$(call record,scheduler_catches_corrupt_vector,$(call scheduler_run,small) +corrupt=300,TEST FAIL)

# Segments of a wrong binding must fail the segment check: the other copy of the set, the set without the
# half of the CTU row (pictures taller than 64 rows) and the binding of the reading pass's stripe for words of
# the stripe before it (pictures with a left half under some H pass)
scheduler-wrong: scheduler
	$(call record,scheduler_small_rejects_other_copy,$(call scheduler_run,small) +segments=segments_other_copy,segment_fields)
	$(call record,scheduler_wide_odd_rejects_other_copy,$(call scheduler_run,wide_odd) +segments=segments_other_copy,segment_fields)
	$(call record,scheduler_tall_rejects_other_copy,$(call scheduler_run,tall) +segments=segments_other_copy,segment_fields)
	$(call record,scheduler_narrow_rejects_other_copy,$(call scheduler_run,narrow) +segments=segments_other_copy,segment_fields)
	$(call record,scheduler_two_rejects_other_copy,$(call scheduler_run,two) +segments=segments_other_copy,segment_fields)
	$(call record,scheduler_hd_strip_rejects_other_copy,$(call scheduler_run,hd_strip) +segments=segments_other_copy,segment_fields)
	$(call record,scheduler_hevc_late_rejects_other_copy,$(call scheduler_run,hevc_late) +segments=segments_other_copy,segment_fields)
	$(call record,scheduler_pictures2_rejects_other_copy,$(call scheduler_run,pictures2) +segments=segments_other_copy,segment_fields)
	$(call record,scheduler_pictures3_rejects_other_copy,$(call scheduler_run,pictures3) +segments=segments_other_copy,segment_fields)
	$(call record,scheduler_wide_odd_rejects_no_half,$(call scheduler_run,wide_odd) +segments=segments_no_half,segment_fields)
	$(call record,scheduler_tall_rejects_no_half,$(call scheduler_run,tall) +segments=segments_no_half,segment_fields)
	$(call record,scheduler_narrow_rejects_no_half,$(call scheduler_run,narrow) +segments=segments_no_half,segment_fields)
	$(call record,scheduler_hd_strip_rejects_no_half,$(call scheduler_run,hd_strip) +segments=segments_no_half,segment_fields)
	$(call record,scheduler_hevc_late_rejects_no_half,$(call scheduler_run,hevc_late) +segments=segments_no_half,segment_fields)
	$(call record,scheduler_pictures2_rejects_no_half,$(call scheduler_run,pictures2) +segments=segments_no_half,segment_fields)
	$(call record,scheduler_small_rejects_pass_stripe,$(call scheduler_run,small) +segments=segments_pass_stripe,segment_fields)
	$(call record,scheduler_wide_odd_rejects_pass_stripe,$(call scheduler_run,wide_odd) +segments=segments_pass_stripe,segment_fields)
	$(call record,scheduler_tall_rejects_pass_stripe,$(call scheduler_run,tall) +segments=segments_pass_stripe,segment_fields)
	$(call record,scheduler_two_rejects_pass_stripe,$(call scheduler_run,two) +segments=segments_pass_stripe,segment_fields)
	$(call record,scheduler_hd_strip_rejects_pass_stripe,$(call scheduler_run,hd_strip) +segments=segments_pass_stripe,segment_fields)
	$(call record,scheduler_hevc_late_rejects_pass_stripe,$(call scheduler_run,hevc_late) +segments=segments_pass_stripe,segment_fields)
	$(call record,scheduler_pictures2_rejects_pass_stripe,$(call scheduler_run,pictures2) +segments=segments_pass_stripe,segment_fields)
	$(call record,scheduler_pictures3_rejects_pass_stripe,$(call scheduler_run,pictures3) +segments=segments_pass_stripe,segment_fields)

# Rotations and merge with stand-in lanes
$(BUILD)/obj_datapath_%/Vdatapath_tb: $(DATAPATH_RTL) datapath_tb.sv
	$(VERILATOR) --top-module datapath_tb -GLANES=$* -Mdir $(BUILD)/obj_datapath_$* $(DATAPATH_RTL) datapath_tb.sv > $(BUILD)/build_datapath_$*.log 2>&1

datapath: $(BUILD)/obj_datapath_4/Vdatapath_tb $(BUILD)/obj_datapath_5/Vdatapath_tb $(BUILD)/obj_datapath_8/Vdatapath_tb
	$(call record,datapath_lanes4,$(BUILD)/obj_datapath_4/Vdatapath_tb +seed=1,TEST PASS)
	$(call record,datapath_lanes5,$(BUILD)/obj_datapath_5/Vdatapath_tb +seed=2,TEST PASS)
	$(call record,datapath_lanes8,$(BUILD)/obj_datapath_8/Vdatapath_tb +seed=3,TEST PASS)
	$(call record,datapath_catches_swapped_segments,$(BUILD)/obj_datapath_5/Vdatapath_tb +seed=1 +fault=1,TEST FAIL)
	$(call record,datapath_asserts_segment_parity,$(BUILD)/obj_datapath_4/Vdatapath_tb +seed=1 +fault=1,given segment)
	$(call record,datapath_catches_lost_masks,$(BUILD)/obj_datapath_4/Vdatapath_tb +seed=1 +fault=2,TEST FAIL)
	$(call record,datapath_lanes8_catches_lost_masks,$(BUILD)/obj_datapath_8/Vdatapath_tb +seed=3 +fault=2,TEST FAIL)

# Arbiter priority and the read-to-write latency assertion
$(BUILD)/obj_arbiter/Varbiter_tb: $(ARBITER_RTL) arbiter_tb.sv
	$(VERILATOR) --top-module arbiter_tb -Mdir $(BUILD)/obj_arbiter $(ARBITER_RTL) arbiter_tb.sv > $(BUILD)/build_arbiter.log 2>&1

arbiter: $(BUILD)/obj_arbiter/Varbiter_tb
	$(call record,arbiter,$(BUILD)/obj_arbiter/Varbiter_tb,TEST PASS)
	$(call record,arbiter_catches_late_write_back,$(BUILD)/obj_arbiter/Varbiter_tb +fault=1,took 14 cycles)

# Steady-state cycles per CTU at LANES = 4 (about two minutes)
figure:
	@mkdir -p $(BUILD)
	$(MODEL) --width 1920 --height 1080 --lanes 4 | tee $(BUILD)/figure.log

# Quick synthesis, placement and timing of each unit at the SS corner (about ten minutes)
timing:
	@mkdir -p $(BUILD)/timing
	bash timing.sh $(BUILD)/timing

clean:
	rm -rf $(BUILD)
