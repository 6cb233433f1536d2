CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
CHECKS_BUILD = $(or $(BUILD),$(CHECKS_ROOT)/build)
SIGNOFF_RUN_port_engine ?= $(CHECKS_BUILD)/signoff/port_engine
SIGNOFF_RUN_ntg_top ?= $(CHECKS_BUILD)/signoff/ntg_top

.PHONY: four-state four-state-test scan-shift scan-shift-test sram-edges sram-edges-test sram-fanin sram-fanin-test layer-caps

# FOUR-STATE SIMULATION
four-state:
	cd $(CHECKS_ROOT) && BUILD=$(CHECKS_BUILD) sh scripts/four_state.sh

# The check must fail on an RTL copy whose route credits have no reset.
four-state-test:
	cd $(CHECKS_ROOT) && BUILD=$(CHECKS_BUILD) sh tests/cases/four_state/run.sh

# SRAM INPUT EDGES
# The top-level testbench with a checker bound to every SRAM macro. Sign-off
# refuses a bench file that binds into the design, so the check runs here.
sram-edges:
	cd $(CHECKS_ROOT) && BUILD=$(CHECKS_BUILD) sh scripts/sram_edges.sh

# The check must fail on an RTL copy whose route table inputs are cleared by
# the asynchronous core reset.
sram-edges-test:
	cd $(CHECKS_ROOT) && BUILD=$(CHECKS_BUILD) sh tests/cases/sram_edges/run.sh

# SRAM INPUT FAN-IN
# No flop that feeds an SRAM input flop on clk may be cleared asynchronously by
# the core reset, traced through the flattened RTL.
sram-fanin:
	cd $(CHECKS_ROOT) && BUILD=$(CHECKS_BUILD) sh scripts/sram_fanin.sh

# The check must fail on an RTL copy whose route check logic is on the raw core
# reset.
sram-fanin-test:
	cd $(CHECKS_ROOT) && BUILD=$(CHECKS_BUILD) sh tests/cases/sram_fanin/run.sh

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
	  TOP_RUN=$(SIGNOFF_RUN_ntg_top) PARTITION_RUN=$(SIGNOFF_RUN_port_engine) MODE=$$mode CORNER=$$corner \
	    sta -no_init -no_splash -exit scripts/flat_timing.tcl > $(CHECKS_BUILD)/checks/flat/$${mode}_$$corner.log 2>&1; \
	  grep -h "^FLAT" $(CHECKS_BUILD)/checks/flat/$${mode}_$$corner.log || echo "FLAT FAIL $$mode $$corner: no verdict"; \
	  grep -q "^FLAT PASS" $(CHECKS_BUILD)/checks/flat/$${mode}_$$corner.log || failed=1; \
	done; exit $$failed

# The check must fail on the same design with a clock of a third of the
# period, and with aclk held low, which leaves a skew without arrivals.
flat-timing-test:
	cd $(CHECKS_ROOT) && BUILD=$(CHECKS_BUILD) sh tests/cases/flat_timing/run.sh

# BOUNDARY TIMING
# The top timed on the partition's views against flat timing, pin by pin at
# every partition pin, in the modes and corners of flat timing. The views
# may read no more than these margins above flat timing, which is what a
# Liberty view cannot carry of the partition's wires at its pins and of the
# slew there. They are the worst differences in run signoff-6 with its
# views written again (+0.388 ns setup on u_port0/route_stream[4], +0.035 ns
# hold on u_port1/cfg_rdata[24], func at slow), rounded up. The top must
# keep them as slack at partition pins beyond its own sign-off.
BOUNDARY_SETUP_MARGIN = 0.400
BOUNDARY_HOLD_MARGIN = 0.040
.PHONY: boundary-timing boundary-timing-test
boundary-timing:
	@mkdir -p $(CHECKS_BUILD)/checks/boundary
	@cd $(CHECKS_ROOT) && failed=0; for case in $(FLAT_CASES); do \
	  mode=$${case%/*}; corner=$${case#*/}; log=$(CHECKS_BUILD)/checks/boundary/$${mode}_$$corner.log; \
	  TOP_RUN=$(SIGNOFF_RUN_ntg_top) PARTITION_RUN=$(SIGNOFF_RUN_port_engine) VIEWS=$(CHECKS_BUILD)/port_engine \
	  MODE=$$mode CORNER=$$corner OUT=$(CHECKS_BUILD)/checks/boundary \
	  SETUP_MARGIN=$(BOUNDARY_SETUP_MARGIN) HOLD_MARGIN=$(BOUNDARY_HOLD_MARGIN) \
	    sta -no_init -no_splash -exit scripts/boundary_timing.tcl > $$log 2>&1; \
	  grep -m 20 "^BOUNDARY PIN" $$log; \
	  grep "^BOUNDARY [a-z]\|^BOUNDARY UNCONSTRAINED\|^BOUNDARY PASS\|^BOUNDARY FAIL" $$log || echo "BOUNDARY FAIL $$mode $$corner: no verdict"; \
	  grep -q "^BOUNDARY PASS" $$log || failed=1; \
	done; exit $$failed

# The check must fail on a slow view whose irq output is 0.2 ns late.
boundary-timing-test:
	cd $(CHECKS_ROOT) && BUILD=$(CHECKS_BUILD) SETUP_MARGIN=$(BOUNDARY_SETUP_MARGIN) HOLD_MARGIN=$(BOUNDARY_HOLD_MARGIN) \
	  sh tests/cases/boundary_timing/run.sh

# STRICTER ANTENNA CHECK
# Each level's final GDS in the kit's antenna deck, with diffusion counted
# only from the layer that joins it. Sign-off's antenna check and the kit's
# deck take a partition's driver as protection for the whole net.
.PHONY: check-antennas check-antennas-test
check-antennas: $(FINAL_DIR_port_engine)/final.gds $(FINAL_DIR_ntg_top)/final.gds
	@mkdir -p $(CHECKS_BUILD)/checks/antenna
	@cd $(CHECKS_ROOT) && for level in port_engine ntg_top; do \
	  gds=$(FINAL_DIR_port_engine)/final.gds; test $$level = ntg_top && gds=$(FINAL_DIR_ntg_top)/final.gds; \
	  sh scripts/antenna_strict.sh $$gds $$level $(CHECKS_BUILD)/checks/antenna/$$level \
	    > $(CHECKS_BUILD)/checks/antenna/$$level.txt 2>&1 & \
	done; wait; failed=0; for level in port_engine ntg_top; do \
	  grep -m 12 "^ANTENNA" $(CHECKS_BUILD)/checks/antenna/$$level.txt || echo "ANTENNA FAIL $$level: no verdict"; \
	  grep -q "^ANTENNA PASS" $(CHECKS_BUILD)/checks/antenna/$$level.txt || failed=1; \
	done; exit $$failed

# The check must fail on a gate under a long Metal1 plate, also where a
# driver joins the plate through Metal2 only, and pass where it joins on
# Metal1.
check-antennas-test:
	cd $(CHECKS_ROOT) && BUILD=$(CHECKS_BUILD) sh tests/cases/antenna_strict/run.sh

# LAYER CAPACITANCE FIT
# Wire capacitance per um of each layer, fitted to the routed partition's
# extracted nets of 200 um or more at slow. The top's bus estimates
# (flow/ntg_top/antennas.tcl) come from it.
layer-caps: $(CHECKS_BUILD)/port_engine/routed.spef
	cd $(CHECKS_ROOT) && BUILD=$(CHECKS_BUILD) LEVEL=port_engine STAGE=routed OUT=$(CHECKS_BUILD)/port_engine/net_wires.csv \
	  openroad -no_init -no_splash -exit -threads $(THREADS) scripts/net_wires.tcl > $(CHECKS_BUILD)/port_engine/net_wires.log 2>&1 \
	  || { tail -20 $(CHECKS_BUILD)/port_engine/net_wires.log; exit 1; }
	cd $(CHECKS_ROOT) && $(PYTHON_EXE) scripts/fit_layer_caps.py $(CHECKS_BUILD)/port_engine/net_wires.csv
