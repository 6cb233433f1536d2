# Jackfruit-NTG build. Results go to build/, which may be a link to a cache folder.

SHELL := /bin/bash
THREADS ?= 8
SIGNOFF_JOBS ?= 8

.PHONY: all test mutants model model-faults early check-floorplan ci signoff signoff-port_engine signoff-ntg_top figures clean

all: route-port_engine route-ntg_top handoff

# FUNCTION

test: grade
	signoff run signoff/ntg_top.toml --only lock,design,bench,coverage -j $(SIGNOFF_JOBS) --out build/signoff/test

mutants: grade
	signoff run signoff/ntg_top.toml --only mutants -j $(SIGNOFF_JOBS) --out build/signoff/mutants

# PROTOCOL MODELS

model:
	$(MAKE) -C models all

model-faults:
	$(MAKE) -C models faults

# CONSTRAINTS AND FLOORPLAN CHECKS

early: place-port_engine synth-ntg_top abstract-port_engine
	signoff run signoff/port_engine.toml --early build/port_engine/placed.odb -j $(SIGNOFF_JOBS) --out build/signoff/early_port_engine
	signoff run signoff/ntg_top.toml --early build/ntg_top/synth.v -j $(SIGNOFF_JOBS) --out build/signoff/early_ntg_top

ci: test mutants four-state four-state-test sram-edges sram-fanin sram-fanin-test check-antennas-test place-port_engine check-floorplan
	$(MAKE) PARTITION_SOURCE=abstract early

# SIGN-OFF
# Every level from the RTL to its GDS, then sign-off of each level in every
# mode, and the project's own checks on them. The partition's sign-off runs
# beside the top's back end. A failing step does not stop
# the ones after it, and the target fails at the end if any did.
CHECK_STEPS = flat-timing boundary-timing four-state sram-edges sram-fanin scan-shift check-trunks check-antennas check-floorplan-port_engine check-floorplan-ntg_top figures
signoff: grade
	@failed=""; \
	$(MAKE) --no-print-directory route-port_engine || failed="$$failed route-port_engine"; \
	$(MAKE) --no-print-directory -j2 signoff-port_engine route-ntg_top || failed="$$failed signoff-port_engine/route-ntg_top"; \
	for step in signoff-ntg_top $(CHECK_STEPS); do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; echo "make signoff: every step passed"

signoff-port_engine: route-port_engine
	signoff run signoff/port_engine.toml -j $(SIGNOFF_JOBS) --out build/signoff/port_engine

signoff-ntg_top: route-ntg_top
	signoff run signoff/ntg_top.toml -j $(SIGNOFF_JOBS) --out build/signoff/ntg_top

# Utilization, clock insertion delay and skew of each level, as its final
# stage measured them.
figures: build/port_engine/final.odb build/ntg_top/final.odb
	@grep -h "^RESULT .* \(utilization\|final insertion_slow_ns\|final partition\|final sram_advance\|final slow\|final fast\)" \
	  build/port_engine/final.log build/ntg_top/final.log

-include flow/flow.mk
-include flow/checks.mk
-include flow/handoff.mk
