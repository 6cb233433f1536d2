CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
CHECKS_BUILD = $(or $(BUILD),$(CHECKS_ROOT)/build)

.PHONY: four-state four-state-test scan-shift scan-shift-test

# FOUR-STATE SIMULATION
four-state:
	cd $(CHECKS_ROOT) && BUILD=$(CHECKS_BUILD) sh scripts/four_state.sh

# The check must fail on an RTL copy whose transmit credit has no reset.
four-state-test:
	cd $(CHECKS_ROOT) && BUILD=$(CHECKS_BUILD) sh tests/cases/four_state/run.sh

# SCAN SHIFT
# The top's run reads the partition's netlist and chain map, so the levels
# run in turn.
scan-shift: $(CHECKS_BUILD)/port_engine/placed.odb $(CHECKS_BUILD)/ntg_top/placed.odb
	cd $(CHECKS_ROOT) && BUILD=$(CHECKS_BUILD) sh scripts/scan_shift.sh port_engine
	cd $(CHECKS_ROOT) && BUILD=$(CHECKS_BUILD) sh scripts/scan_shift.sh ntg_top

# The real levels must pass, and the check must fail on a partition netlist
# with two scan inputs swapped, on four broken copies of the placed top and
# on a step out of time.
scan-shift-test: scan-shift
	cd $(CHECKS_ROOT) && BUILD=$(CHECKS_BUILD) sh tests/cases/scan_shift/run.sh

# FLAT TIMING
# Both levels' final netlists and parasitics from their sign-off runs, in
# both modes at the slow and the fast corner.
FLAT_CASES = func/slow_1p08V_125C func/fast_1p32V_m40C shift/slow_1p08V_125C shift/fast_1p32V_m40C
.PHONY: flat-timing flat-timing-test
flat-timing:
	@mkdir -p $(CHECKS_BUILD)/checks/flat
	@cd $(CHECKS_ROOT) && failed=0; for case in $(FLAT_CASES); do \
	  mode=$${case%/*}; corner=$${case#*/}; \
	  TOP_RUN=$(CHECKS_BUILD)/signoff/ntg_top PARTITION_RUN=$(CHECKS_BUILD)/signoff/port_engine MODE=$$mode CORNER=$$corner \
	    sta -no_init -no_splash -exit scripts/flat_timing.tcl > $(CHECKS_BUILD)/checks/flat/$${mode}_$$corner.log 2>&1; \
	  grep -h "^FLAT" $(CHECKS_BUILD)/checks/flat/$${mode}_$$corner.log || echo "FLAT FAIL $$mode $$corner: no verdict"; \
	  grep -q "^FLAT PASS" $(CHECKS_BUILD)/checks/flat/$${mode}_$$corner.log || failed=1; \
	done; exit $$failed

# The check must fail on the same design with a clock of a third of the period.
flat-timing-test:
	cd $(CHECKS_ROOT) && BUILD=$(CHECKS_BUILD) sh tests/cases/flat_timing/run.sh
