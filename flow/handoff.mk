HANDOFF = $(BUILD)/handoff
HANDOFF_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))/handoff
HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES = func shift
HANDOFF_LOG = $(HANDOFF)/log

.PHONY: handoff

# INPUTS
# The views are written from the final databases that sign-off read and from
# its parasitics, so this target never starts a flow stage. Under make all it
# follows both sign-off runs, and alone it takes the databases as they stand. A
# missing input stops it with the target that makes it.
HANDOFF_AFTER_port_engine = $(if $(filter all,$(or $(MAKECMDGOALS),all)),signoff-port_engine)
HANDOFF_AFTER_ntg_top = $(if $(filter all,$(or $(MAKECMDGOALS),all)),signoff-ntg_top)
SIGNOFF_RUN_port_engine ?= $(BUILD)/signoff/port_engine
SIGNOFF_RUN_ntg_top ?= $(BUILD)/signoff/ntg_top
HANDOFF_ENV = FINAL_DIR=$(FINAL_DIR_$(1)) SIGNOFF_RUN=$(SIGNOFF_RUN_$(1))
HANDOFF_GRADE = $(addprefix $(BUILD)/grade/,derate_slow.sdc derate_typical.sdc derate_fast.sdc \
  $(foreach cells,sg13g2_stdcell RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist,$(cells)_slow_1p08V_125C.lib))

define handoff_inputs
$(HANDOFF_LOG)/$(1)_inputs.stamp: FORCE $(HANDOFF_AFTER_$(1))
	@mkdir -p $(HANDOFF)/$(1) $(HANDOFF_LOG)
	@missing=0; \
	for file in $(FINAL_DIR_$(1))/final.odb $(FINAL_DIR_$(1))/final.gds $(if $(filter port_engine,$(1)),$(BUILD)/port_engine/port_engine.lef); do \
	  test -f $$$$file || { echo "handoff $(1): missing $$$$file (make route-$(1))"; missing=1; }; \
	done; \
	for corner in $(HANDOFF_CORNERS); do \
	  file=$(SIGNOFF_RUN_$(1))/parasitics/$$$$corner.spef; \
	  test -f $$$$file || { echo "handoff $(1): missing $$$$file (make signoff-$(notdir $(SIGNOFF_RUN_$(1))))"; missing=1; }; \
	done; \
	for file in $(HANDOFF_GRADE); do \
	  test -f $$$$file || { echo "handoff $(1): missing $$$$file (make grade)"; missing=1; }; \
	done; \
	exit $$$$missing
	@ls -l --time-style=full-iso $(FINAL_DIR_$(1))/final.odb $(FINAL_DIR_$(1))/final.gds $(SIGNOFF_RUN_$(1))/parasitics/*.spef \
	  $(HANDOFF_GRADE) $(if $(filter port_engine,$(1)),$(BUILD)/port_engine/port_engine.lef) | md5sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# $(1) level, $(2) mode, $(3) corner, $(4) the partition that the top reads
define handoff_mode
$(HANDOFF)/$(1)/$(1).$(2).$(3).sdc: $(HANDOFF_LOG)/$(1)_inputs.stamp $(HANDOFF_DIR)/corner.tcl $(HANDOFF_DIR)/common.tcl \
  $(wildcard $(ROOT)/constraints/*.sdc) $(if $(4),$(HANDOFF)/$(4)/$(4)_$(3).lib)
	cd $(ROOT) && LEVEL=$(1) $(call HANDOFF_ENV,$(1)) MODE=$(2) CORNER=$(3) $(OPENROAD) $(HANDOFF_DIR)/corner.tcl > $(HANDOFF_LOG)/$(1).$(2).$(3).log 2>&1 \
	  || { tail -20 $(HANDOFF_LOG)/$(1).$(2).$(3).log; exit 1; }
	@grep -h "^RESULT" $(HANDOFF_LOG)/$(1).$(2).$(3).log

$(HANDOFF)/$(1)/timing/$(1).$(2).$(3).rpt: $(HANDOFF)/$(1)/$(1).$(2).$(3).sdc $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_$(3).spef \
  $(HANDOFF_DIR)/timing.tcl $(HANDOFF_DIR)/common.tcl $(if $(4),$(HANDOFF)/$(4)/$(4)_$(3).lib)
	cd $(ROOT) && LEVEL=$(1) $(call HANDOFF_ENV,$(1)) MODE=$(2) CORNER=$(3) sta -no_init -no_splash -exit $(HANDOFF_DIR)/timing.tcl \
	  > $(HANDOFF_LOG)/$(1).$(2).$(3).timing.log 2>&1 || { tail -20 $(HANDOFF_LOG)/$(1).$(2).$(3).timing.log; exit 1; }
	@grep -h "^HANDOFF TIMING" $(HANDOFF_LOG)/$(1).$(2).$(3).timing.log
endef

# VIEWS OF ONE LEVEL
# $(1) level, $(2) the partition that the top reads
define handoff_level
$(eval $(call handoff_inputs,$(1)))

$(HANDOFF)/$(1)/$(1).gds: $(HANDOFF_LOG)/$(1)_inputs.stamp
	cp $(FINAL_DIR_$(1))/final.gds $$@.tmp
	mv $$@.tmp $$@

$(HANDOFF)/$(1)/$(1)_%.spef: $(HANDOFF_LOG)/$(1)_inputs.stamp
	cp $(SIGNOFF_RUN_$(1))/parasitics/$$*.spef $$@.tmp
	mv $$@.tmp $$@

# Abstract, netlists and LVS netlist
$(HANDOFF)/$(1)/$(1).lef: $(HANDOFF_LOG)/$(1)_inputs.stamp $(HANDOFF_DIR)/views.tcl $(HANDOFF_DIR)/common.tcl \
  $(if $(2),$(HANDOFF)/$(2)/$(2).lef $(HANDOFF)/$(2)/$(2).cdl)
	cd $(ROOT) && LEVEL=$(1) $(call HANDOFF_ENV,$(1)) $(OPENROAD) $(HANDOFF_DIR)/views.tcl > $(HANDOFF_LOG)/$(1)_views.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOG)/$(1)_views.log; exit 1; }
	@grep -h "^RESULT" $(HANDOFF_LOG)/$(1)_views.log
$(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1).pg.v $(HANDOFF)/$(1)/$(1).cdl: $(HANDOFF)/$(1)/$(1).lef ;

# SDC of each mode and corner, the timing model of each corner, and timing
# reports from the hand-off files alone
$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_mode,$(1),$(mode),$(corner),$(2)))))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(HANDOFF)/$(1)/$(1)_$(corner).lib: $(HANDOFF)/$(1)/$(1).func.$(corner).sdc ;))

# The report keeps the trunk check's verdict, pass or fail, since the
# hand-off carries it either way. A report without a verdict stops the target.
$(HANDOFF)/$(1)/$(1)_trunks.rpt: $(HANDOFF_LOG)/$(1)_inputs.stamp $(ROOT)/scripts/check_trunks.tcl
	cd $(ROOT) && LEVEL=$(1) DATABASE=$(FINAL_DIR_$(1))/final.odb $(OPENROAD) scripts/check_trunks.tcl > $$@.tmp 2>&1; \
	grep -q "^check_trunks: " $$@.tmp || { tail -20 $$@.tmp; echo "handoff $(1): the trunk check gave no verdict"; exit 1; }
	mv $$@.tmp $$@
	@grep -h "^check_trunks: " $$@ | sed 's/^/$(1) /'

# The LVS netlist is loaded in KLayout with every file that it includes, and
# the level's pins held to the abstract's and the netlist's.
$(HANDOFF_LOG)/$(1)_netlist.log: $(HANDOFF)/$(1)/$(1).cdl $(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1).pg.v \
  $(HANDOFF_DIR)/read_netlist.py $(if $(2),$(HANDOFF)/$(2)/$(2).cdl)
	cd $(ROOT) && $(PYTHON_EXE) $(HANDOFF_DIR)/read_netlist.py $(1) > $$@.tmp 2>&1 \
	  || { grep "^HANDOFF READ BACK\|rror" $$@.tmp | tail -20; exit 1; }
	mv $$@.tmp $$@
	@grep -h "^HANDOFF READ BACK" $$@
HANDOFF_NETLISTS += $(HANDOFF_LOG)/$(1)_netlist.log

HANDOFF_VIEWS += $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v .pg.v .cdl _trunks.rpt \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef $(foreach mode,$(HANDOFF_MODES),.$(mode).$(corner).sdc))) \
  $(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/timing/$(1).$(mode).$(corner).rpt))
endef

$(eval $(call handoff_level,port_engine))
$(eval $(call handoff_level,ntg_top,port_engine))

# READ-BACK
# Every abstract and timing model is loaded once, and its pins held to the
# abstract's.
$(HANDOFF)/read_back.log: $(filter %.lef %.lib,$(HANDOFF_VIEWS)) $(HANDOFF_DIR)/read_back.tcl
	cd $(ROOT) && $(OPENROAD) $(HANDOFF_DIR)/read_back.tcl > $@.tmp 2>&1 \
	  || { grep "^HANDOFF READ BACK\|rror" $@.tmp | tail -20; exit 1; }
	mv $@.tmp $@
	@grep -h "^HANDOFF READ BACK" $@

handoff: $(HANDOFF_VIEWS) $(HANDOFF)/read_back.log $(HANDOFF_NETLISTS)
