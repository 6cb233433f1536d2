FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
ROOT ?= $(abspath $(FLOW_DIR)/..)
BUILD ?= $(ROOT)/build
RTL_LIST ?= $(ROOT)/rtl/files.f
THREADS ?= 4
export ROOT BUILD THREADS

# FINAL DATABASES
FINAL_DIR_port_engine ?= $(BUILD)/port_engine
FINAL_DIR_ntg_top ?= $(BUILD)/ntg_top

# RTL files from the list, relative to the list's folder
RTL_FILES := $(foreach file,$(shell sed -e 's|//.*||' -e 's|#.*||' $(RTL_LIST) 2>/dev/null | grep -v '^ *[-+]'),\
  $(if $(filter /%,$(file)),$(file),$(if $(wildcard $(ROOT)/$(file)),$(ROOT)/$(file),$(dir $(RTL_LIST))$(file))))
export RTL_FILES

OPENROAD = openroad -no_init -no_splash -exit -threads $(THREADS)
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile

GRADE = $(addprefix $(BUILD)/grade/,sg13g2_stdcell_slow_1p08V_125C.lib \
  RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
  RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib \
  RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
  derate_slow.sdc derate_typical.sdc derate_fast.sdc trunk_rule.tcl)
KIT_VIEWS = $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef \
  $(foreach macro,256x64 1024x64 256x32,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_$(macro)_c2_bm_bist_slow_1p08V_125C.lib))
LEVELS = port_engine ntg_top
STAGES = floorplan macros pins scan grid placed abstract cts groute trunks routed repaired eco eco_round diodes final

.PHONY: grade FORCE check-floorplan check-floorplan-test check-trunks check-trunks-test $(foreach level,$(LEVELS),route-$(level) synth-$(level) place-$(level) image-$(level) layout-image-$(level) check-floorplan-$(level) $(addsuffix -$(level),$(STAGES)))
FORCE:

# CONTENT STAMPS
# A stamp is rewritten only when the content of its inputs changes, so a
# fresh checkout with new file dates reruns nothing.
define stamp
$(1): FORCE $(3)
	@mkdir -p $$(@D)
	@cat $(2) /dev/null | md5sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# GRADE
grade: $(BUILD)/grade/stamp.done
$(eval $(call stamp,$(BUILD)/grade/stamp,$(FLOW_DIR)/grade/grade.tcl $(KIT_VIEWS)))
$(BUILD)/grade/stamp.done: $(BUILD)/grade/stamp
	tclsh $(FLOW_DIR)/grade/grade.tcl $(BUILD)/grade > $(BUILD)/grade/grade.log
	@touch $@
$(GRADE): $(BUILD)/grade/stamp.done ;

# SYNTHESIS
# Synthesis writes the partition's resolved parameters on its black box at
# the top, which the netlist readers refuse. They are dropped from the
# netlist, since the hardened partition has them built in.
LEVEL_RTL_port_engine = $(filter-out $(ROOT)/rtl/top/%,$(RTL_FILES))
LEVEL_RTL_ntg_top = $(RTL_FILES)
define synthesis
synth-$(1): $(BUILD)/$(1)/synth.v
$(eval $(call stamp,$(BUILD)/$(1)/synth.stamp,$(LEVEL_RTL_$(1)) $(RTL_LIST) $(FLOW_DIR)/common.mk $(FLOW_DIR)/$(1)/config.mk $(GRADE),$(GRADE)))
$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.stamp
	@test -n "$(RTL_FILES)" || { echo "no RTL files listed in $(RTL_LIST)"; exit 1; }
	rm -rf $(BUILD)/flow/orfs/*/ihp-sg13g2/$(1)
	$(ORFS) DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk do-yosys-canonicalize do-yosys
	cp $(BUILD)/flow/orfs/results/ihp-sg13g2/$(1)/base/1_2_yosys.v $$@.tmp
	perl -0pi -e 's/\bport_engine\s+#\((?:[^()]|\([^()]*\))*\)/port_engine/g' $$@.tmp
	mv $$@.tmp $$@
	cp $(BUILD)/flow/orfs/reports/ihp-sg13g2/$(1)/base/synth_stat.txt $(BUILD)/$(1)/synth_stat.txt
endef
$(foreach level,$(LEVELS),$(eval $(call synthesis,$(level))))

# PHYSICAL STAGES
# $(1) level, $(2) stage, $(3) stage script, $(4) inputs built before it,
# $(5) scripts that the stage script sources
define stage
$(2)-$(1): $(BUILD)/$(1)/$(2).odb
$(eval $(call stamp,$(BUILD)/$(1)/$(2).stamp,$(3) $(5) $(FLOW_DIR)/scripts/setup.tcl $(FLOW_DIR)/$(1)/settings.tcl $(FLOW_DIR)/port_engine/settings.tcl $(wildcard $(ROOT)/constraints/*.sdc) $(GRADE),$(GRADE)))
$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).stamp $(4)
	cd $(ROOT) && LEVEL=$(1) $(OPENROAD) $(3) > $(BUILD)/$(1)/$(2).log 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/$(2).log; exit 1; }
	@grep -h "^RESULT" $(BUILD)/$(1)/$(2).log || true
endef

$(eval $(call stage,port_engine,floorplan,$(FLOW_DIR)/port_engine/floorplan.tcl,$(BUILD)/port_engine/synth.v))
$(eval $(call stage,port_engine,macros,$(FLOW_DIR)/port_engine/macros.tcl,$(BUILD)/port_engine/floorplan.odb))
$(eval $(call stage,port_engine,pins,$(FLOW_DIR)/port_engine/pins.tcl,$(BUILD)/port_engine/macros.odb))
$(eval $(call stage,port_engine,scan,$(FLOW_DIR)/scripts/scan.tcl,$(BUILD)/port_engine/pins.odb))
$(eval $(call stage,port_engine,grid,$(FLOW_DIR)/port_engine/grid.tcl,$(BUILD)/port_engine/scan.odb))
$(eval $(call stage,port_engine,placed,$(FLOW_DIR)/scripts/place.tcl,$(BUILD)/port_engine/grid.odb,$(FLOW_DIR)/port_engine/stitch.tcl $(FLOW_DIR)/scripts/paths.tcl))
$(eval $(call stage,port_engine,abstract,$(FLOW_DIR)/scripts/abstract.tcl,$(BUILD)/port_engine/placed.odb))

# PARTITION VIEWS
# The abstract and one timing view for each corner, each corner in a session
# of its own. They come from the final partition with its extracted wires,
# or, with PARTITION_SOURCE = abstract, from the placed partition with a
# trial tree, so that the top can be checked early.
PARTITION_SOURCE ?= final
VIEWS = $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(BUILD)/port_engine/port_engine_$(corner).lib)
$(eval $(call stamp,$(BUILD)/port_engine/view.stamp,$(FLOW_DIR)/scripts/view.tcl $(FLOW_DIR)/scripts/setup.tcl $(wildcard $(ROOT)/constraints/*.sdc) $(GRADE),$(GRADE)))
$(BUILD)/port_engine/port_engine_%.lib: $(BUILD)/port_engine/$(PARTITION_SOURCE).odb $(BUILD)/port_engine/view.stamp
	cd $(ROOT) && LEVEL=port_engine STAGE=$(PARTITION_SOURCE) CORNER=$* $(OPENROAD) $(FLOW_DIR)/scripts/view.tcl > $(BUILD)/port_engine/view_$*.log 2>&1 \
	  || { tail -30 $(BUILD)/port_engine/view_$*.log; exit 1; }
$(BUILD)/port_engine/port_engine.lef: $(VIEWS) ;

$(eval $(call stage,ntg_top,floorplan,$(FLOW_DIR)/ntg_top/floorplan.tcl,$(BUILD)/ntg_top/synth.v $(VIEWS) $(BUILD)/port_engine/port_engine.lef))
$(eval $(call stage,ntg_top,macros,$(FLOW_DIR)/ntg_top/macros.tcl,$(BUILD)/ntg_top/floorplan.odb))
$(eval $(call stage,ntg_top,pins,$(FLOW_DIR)/ntg_top/pins.tcl,$(BUILD)/ntg_top/macros.odb))
$(eval $(call stage,ntg_top,scan,$(FLOW_DIR)/scripts/scan.tcl,$(BUILD)/ntg_top/pins.odb))
$(eval $(call stage,ntg_top,grid,$(FLOW_DIR)/ntg_top/grid.tcl,$(BUILD)/ntg_top/scan.odb))
$(eval $(call stage,ntg_top,placed,$(FLOW_DIR)/scripts/place.tcl,$(BUILD)/ntg_top/grid.odb,$(FLOW_DIR)/ntg_top/stitch.tcl $(FLOW_DIR)/scripts/paths.tcl))

# CLOCK TREE AND ROUTING
# The clock trunks are routed alone on Metal4 and Metal5 first, and every
# later route holds their wires. After detailed routing the wires are extracted, and a repair on the
# extracted wires is routed again. Its result is extracted once more for an
# ECO of the slew and capacitance misses left, and that ECO's result for a
# second round, before the final views.
define extraction
$(eval $(call stamp,$(BUILD)/$(1)/extract_$(2).stamp,$(FLOW_DIR)/scripts/extract.tcl $(FLOW_DIR)/scripts/corners.tcl $(FLOW_DIR)/scripts/setup.tcl $(FLOW_DIR)/$(1)/settings.tcl $(FLOW_DIR)/port_engine/settings.tcl $(wildcard $(ROOT)/constraints/*.sdc) $(GRADE),$(GRADE)))
$(BUILD)/$(1)/$(2).spef: $(BUILD)/$(1)/$(2).odb $(BUILD)/$(1)/extract_$(2).stamp
	cd $(ROOT) && LEVEL=$(1) STAGE=$(2) $(OPENROAD) $(FLOW_DIR)/scripts/extract.tcl > $(BUILD)/$(1)/extract_$(2).log 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/extract_$(2).log; exit 1; }
	@grep -h "^RESULT" $(BUILD)/$(1)/extract_$(2).log || true
endef

# The top's final stage follows its diode stage, which places the partition
# pin diodes that the repair and ECO rounds left out.
FINAL_FROM_port_engine = eco_round
FINAL_FROM_ntg_top = diodes

define back_end
$(eval $(call stage,$(1),cts,$(FLOW_DIR)/scripts/cts.tcl,$(BUILD)/$(1)/placed.odb,$(FLOW_DIR)/scripts/corners.tcl $(if $(filter ntg_top,$(1)),$(FLOW_DIR)/ntg_top/clock.tcl)))
$(eval $(call stage,$(1),groute,$(FLOW_DIR)/scripts/groute.tcl,$(BUILD)/$(1)/cts.odb,$(FLOW_DIR)/scripts/corners.tcl $(FLOW_DIR)/scripts/trunks.tcl $(FLOW_DIR)/$(1)/antennas.tcl $(FLOW_DIR)/scripts/sram_diodes.tcl))
$(eval $(call stage,$(1),trunks,$(FLOW_DIR)/scripts/trunk_route.tcl,$(BUILD)/$(1)/groute.odb,$(FLOW_DIR)/scripts/trunks.tcl))
$(eval $(call stage,$(1),routed,$(FLOW_DIR)/scripts/route.tcl,$(BUILD)/$(1)/trunks.odb,$(FLOW_DIR)/scripts/corners.tcl $(FLOW_DIR)/scripts/trunks.tcl))
$(eval $(call extraction,$(1),routed))
$(eval $(call stage,$(1),repaired,$(FLOW_DIR)/scripts/repair.tcl,$(BUILD)/$(1)/routed.spef,$(FLOW_DIR)/scripts/corners.tcl $(FLOW_DIR)/scripts/reroute.tcl $(FLOW_DIR)/scripts/trunks.tcl))
$(eval $(call extraction,$(1),repaired))
$(eval $(call stage,$(1),eco,$(FLOW_DIR)/scripts/eco.tcl,$(BUILD)/$(1)/repaired.spef,$(FLOW_DIR)/scripts/corners.tcl $(FLOW_DIR)/scripts/reroute.tcl $(FLOW_DIR)/scripts/trunks.tcl))
$(eval $(call extraction,$(1),eco))
$(eval $(call stage,$(1),eco_round,$(FLOW_DIR)/scripts/eco_round.tcl,$(BUILD)/$(1)/eco.spef,$(FLOW_DIR)/scripts/eco.tcl $(FLOW_DIR)/scripts/corners.tcl $(FLOW_DIR)/scripts/reroute.tcl $(FLOW_DIR)/scripts/trunks.tcl))
$(if $(filter ntg_top,$(1)),$(eval $(call stage,$(1),diodes,$(FLOW_DIR)/ntg_top/diodes.tcl,$(BUILD)/$(1)/eco_round.odb,$(FLOW_DIR)/scripts/corners.tcl $(FLOW_DIR)/scripts/reroute.tcl $(FLOW_DIR)/scripts/trunks.tcl)))
$(eval $(call stage,$(1),final,$(FLOW_DIR)/scripts/finish.tcl,$(BUILD)/$(1)/$(FINAL_FROM_$(1)).odb,$(FLOW_DIR)/scripts/corners.tcl))
$(BUILD)/$(1)/final.odb: export FINAL_FROM := $(FINAL_FROM_$(1))

# The GDS is streamed by KLayout from the final DEF with the kit's cell and
# SRAM layouts, the partition's GDS at the top, and the platform's layer
# map. The layer file lists its LEFs relative to the DEF's folder, or the
# GDS loses its vias. The SRAM LEFs name bit-cell views that have no layout
# of their own.
$(BUILD)/$(1)/klayout.lyt: $(PLATFORM_DIR)/sg13g2.lyt
	@mkdir -p $$(@D)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $$< --output $$@ \
	  --lef-files $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef \
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	  $(foreach macro,256x64 1024x64 256x32,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_$(macro)_c2_bm_bist.lef) \
	  $(if $(filter ntg_top,$(1)),$(BUILD)/port_engine/port_engine.lef) \
	  --reference-dir $(BUILD)/$(1) --map-files $(PLATFORM_DIR)/sg13g2.map
$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/klayout.lyt $(if $(filter ntg_top,$(1)),$(BUILD)/port_engine/final.gds)
	GDS_ALLOW_EMPTY='RM_IHPSG13_1P_BITKIT_16x2_.*' klayout -zz -rd design_name=$(1) -rd in_def=$(BUILD)/$(1)/$(1).def \
	  -rd in_files="$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach macro,256x64 1024x64 256x32,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_$(macro)_c2_bm_bist.gds) $(if $(filter ntg_top,$(1)),$(BUILD)/port_engine/final.gds)" \
	  -rd seal_file= -rd out_file=$$@.tmp.gds -rd tech_file=$(BUILD)/$(1)/klayout.lyt \
	  -rd layer_map=$(PLATFORM_DIR)/sg13g2.map -r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/$(1)/stream.log 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/stream.log; exit 1; }
	mv $$@.tmp.gds $$@

route-$(1): $(BUILD)/$(1)/final.gds
endef
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
$(foreach level,$(LEVELS),$(eval $(call back_end,$(level))))

# The top's tree drives each partition's clk pin ahead by the clock arrival
# of the partition's facing registers, which its final stage writes.
$(BUILD)/port_engine/port_engine_clock.txt: $(BUILD)/port_engine/final.odb ;
$(BUILD)/ntg_top/cts.odb: $(BUILD)/port_engine/port_engine_clock.txt

# TRUNK CHECK
# Every clock net from the root through the last gating level must lie on
# Metal4 and Metal5 at the trunk width. The check must fail on a copy of
# the routed partition with the rule taken off one trunk net.
check-trunks: $(FINAL_DIR_port_engine)/final.odb $(FINAL_DIR_ntg_top)/final.odb
	cd $(ROOT) && failed=0; \
	LEVEL=port_engine DATABASE=$(FINAL_DIR_port_engine)/final.odb $(OPENROAD) scripts/check_trunks.tcl || failed=1; \
	LEVEL=ntg_top DATABASE=$(FINAL_DIR_ntg_top)/final.odb $(OPENROAD) scripts/check_trunks.tcl || failed=1; \
	exit $$failed

check-trunks-test: $(BUILD)/port_engine/final.odb
	cd $(ROOT) && BUILD=$(BUILD) sh tests/cases/trunks/run.sh

place-port_engine: $(BUILD)/port_engine/placed.odb $(BUILD)/port_engine.png
place-ntg_top: $(BUILD)/ntg_top/placed.odb $(BUILD)/ntg_top.png
abstract-port_engine: $(BUILD)/port_engine/abstract.odb
	$(MAKE) --no-print-directory -C $(ROOT) BUILD=$(BUILD) PARTITION_SOURCE=abstract $(VIEWS)

# LAYOUT PICTURES
# Cells are drawn as boxes coloured by RTL unit, from a list that each
# level's placed database gives. The top's picture also draws the placed
# partition inside each partition outline, and a small copy of it goes in
# the README.
define boxes
$(BUILD)/$(1)/image_boxes.txt: $(BUILD)/$(1)/placed.odb $(FLOW_DIR)/scripts/image.tcl
	cd $(ROOT) && LEVEL=$(1) $(OPENROAD) $(FLOW_DIR)/scripts/image.tcl > $(BUILD)/$(1)/image.log 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/image.log; exit 1; }
endef
$(foreach level,$(LEVELS),$(eval $(call boxes,$(level))))

image-port_engine: $(BUILD)/port_engine.png
image-ntg_top: $(BUILD)/ntg_top.png
$(BUILD)/port_engine.png: $(BUILD)/port_engine/image_boxes.txt $(FLOW_DIR)/scripts/image.py
	klayout -zz -r $(FLOW_DIR)/scripts/image.py -rd boxes=$< -rd partition_boxes= \
	  -rd png_file=$@ -rd small_file= >> $(BUILD)/port_engine/image.log 2>&1
$(BUILD)/ntg_top.png: $(BUILD)/ntg_top/image_boxes.txt $(BUILD)/port_engine/image_boxes.txt $(FLOW_DIR)/scripts/image.py
	klayout -zz -r $(FLOW_DIR)/scripts/image.py -rd boxes=$< -rd partition_boxes=$(BUILD)/port_engine/image_boxes.txt \
	  -rd png_file=$@ -rd small_file=$(BUILD)/ntg_top_small.png >> $(BUILD)/ntg_top/image.log 2>&1

# Routed layout from the final GDS
define routed_image
layout-image-$(1): $(BUILD)/$(1)_routed.png
$(BUILD)/$(1)_routed.png: $(BUILD)/$(1)/final.gds $(FLOW_DIR)/scripts/gds_image.py
	klayout -zz -r $(FLOW_DIR)/scripts/gds_image.py -rd gds_file=$$< -rd png_file=$$@ -rd width=2400 \
	  > $(BUILD)/$(1)/gds_image.log 2>&1 || { tail -30 $(BUILD)/$(1)/gds_image.log; exit 1; }
endef
$(foreach level,$(LEVELS),$(eval $(call routed_image,$(level))))

# FLOORPLAN CHECK
define floorplan_check
check-floorplan-$(1): $(BUILD)/$(1)/placed.odb
	cd $(ROOT) && LEVEL=$(1) DATABASE=$(BUILD)/$(1)/placed.odb $(OPENROAD) scripts/check_floorplan.tcl
endef
$(foreach level,$(LEVELS),$(eval $(call floorplan_check,$(level))))

check-floorplan: check-floorplan-port_engine

# The check must fail on a partition with a mirrored and moved SRAM, on one
# whose core is a row short of the derived outline, and on a top with a cell
# in a channel or one off the lane paths in the south band.
check-floorplan-test: $(BUILD)/port_engine/placed.odb $(BUILD)/ntg_top/placed.odb
	cd $(ROOT) && BUILD=$(BUILD) sh tests/cases/floorplan/run.sh
