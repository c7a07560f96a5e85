THREADS ?= 8
LEAK_PRICE ?= 0.04
BUILD ?= build
# further variables for the stock flow, such as OR_SEED=2, for both levels or for one
ORFS_ARGS ?=
lagos_slice_ORFS_ARGS ?=
lagos_dmx_ORFS_ARGS ?=
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

include tools/tools.mk

RTL = rtl/lagos_pkg.sv $(filter-out rtl/lagos_pkg.sv,$(sort $(wildcard rtl/*.sv)))
# each level synthesizes from the files that it uses, so that the top's sources leave the partition alone
lagos_slice_RTL = rtl/lagos_pkg.sv $(addprefix rtl/,lagos_sync.sv lagos_reset_sync.sv lagos_clock_gate.sv lagos_slice.sv) \
  $(sort $(wildcard rtl/slice_*.sv))
lagos_dmx_RTL = $(RTL)
SCRIPTS = flow/scripts
CELL_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SRAM_LEF = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

lagos_slice_SDC ?= constraints/lagos_slice.sdc
lagos_dmx_SDC ?= constraints/lagos_dmx.sdc
lagos_slice_CONFIG ?= flow/lagos_slice/config.mk
lagos_dmx_CONFIG ?= flow/lagos_dmx/config.mk

SLICE_ABSTRACT = $(BUILD)/lagos_slice/abstract
SLICE_VIEWS = $(SLICE_ABSTRACT)/lagos_slice.lef $(foreach corner,slow typical fast,$(SLICE_ABSTRACT)/lagos_slice_$(corner).lib)

# the scripts that each stage reads
FLOORPLAN_SCRIPTS = $(SCRIPTS)/scan_swap.tcl
# a level laid out again in an earlier outline also reads that layout's pins
lagos_slice_PINS ?=
lagos_dmx_PINS ?=
lagos_slice_FLOORPLAN = $(FLOORPLAN_SCRIPTS) $(SCRIPTS)/slice_pins.tcl $(SCRIPTS)/slice_pdn.tcl $(lagos_slice_PINS)
lagos_dmx_FLOORPLAN = $(FLOORPLAN_SCRIPTS) $(SCRIPTS)/top_floorplan.tcl $(SCRIPTS)/top_pins.tcl $(SCRIPTS)/top_pdn.tcl $(SLICE_VIEWS) $(lagos_dmx_PINS)
lagos_slice_PLACE = $(SCRIPTS)/scan_stitch.tcl $(SCRIPTS)/slice_scan.tcl
lagos_dmx_PLACE = $(SCRIPTS)/scan_stitch.tcl $(SCRIPTS)/top_scan.tcl $(SLICE_VIEWS)

# synthesis of the top reads the partition as a black box with its placed timing view
lagos_slice_SYNTH_OPTIONS =
lagos_dmx_SYNTH_OPTIONS = -lib $(SLICE_ABSTRACT)/lagos_slice_slow.lib -lib $(SRAM_LIB) -blackbox lagos_slice
lagos_dmx_SYNTH_INPUTS = $(SLICE_ABSTRACT)/lagos_slice_slow.lib

# corner libraries for the timing views
vt_libs = $(foreach vt,R L SL,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_, \
  SEQ_$(vt)VT_$(1)_nldm_220123.lib INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  AO_$(vt)VT_$(1)_nldm_211120.lib.gz OA_$(vt)VT_$(1)_nldm_211120.lib.gz))
slow_LIBS = $(call vt_libs,SS) $(SRAM_LIB)
typical_LIBS = $(call vt_libs,TT) $(SRAM_LIB)
fast_LIBS = $(call vt_libs,FF) $(SRAM_LIB)

# A stage's key holds the digest of its inputs' content and is rewritten only when that changes,
# so a stage reruns on new content, never on a new date. Each writer has its own temporary file,
# since CI's parallel steps can check one key at once.
define write_key
	@mkdir -p $(@D)
	@{ sha256sum $(1) | cut -d' ' -f1; echo '$(2)'; } > $@.new.$$$$ \
	  && if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi
endef

# digests of the settings of one stage, and of all settings but those of the stages after the floorplan
config_section = $(shell sed -n '/^# $(2)$$/,/^$$/{/^$$/!p}' $($(1)_CONFIG) | sha256sum | cut -c1-16)
config_without = $(shell sed -E '/^# ($(2))$$/,/^$$/d' $($(1)_CONFIG) | sha256sum | cut -c1-16)
LATER_STAGES = placement|clock tree|routing|finish

orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$($(1)_CONFIG) WORK_HOME=$(CURDIR)/$(BUILD)/$(1)/orfs \
  NUM_CORES=$(THREADS) $(FLOW_TOOL_VARS) SDC_FILE=$(CURDIR)/$($(1)_SDC) LAGOS_MODE=flow $(ORFS_ARGS) $($(1)_ORFS_ARGS)
results = $(BUILD)/$(1)/orfs/results/asap7/$(1)/base

write_def = ODB_FILE=$(1) DEF_FILE=$(2) $(LAYOUT) $(FLOW_HOME)/scripts/write_def.tcl > $(2).log

.PHONY: all synth floorplan place abstract pictures FORCE
all: synth place abstract pictures

define level_rules
.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-pictures
$(1)-synth: $(BUILD)/$(1)/synth/$(1).v $(BUILD)/$(1)/synth/area_by_module.rpt
$(1)-floorplan: $(BUILD)/$(1)/2_floorplan.def
$(1)-place: $(BUILD)/$(1)/3_place.def $(BUILD)/$(1)/3_place.timing
$(1)-pictures: $(BUILD)/$(1)/2_floorplan.png $(BUILD)/$(1)/3_place.png

# synthesis
$(BUILD)/$(1)/synth.key: FORCE $($(1)_SYNTH_INPUTS)
	$$(call write_key,$($(1)_RTL) $($(1)_SDC) tools/synth.tcl tools/tools.mk $($(1)_SYNTH_INPUTS),$(THREADS) $(LEAK_PRICE) $($(1)_SYNTH_OPTIONS))

$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/synth.key
	@mkdir -p $$(@D)
	LAGOS_MODE=func $(SYNTH) -top $(1) -out $$(@D) -sdc $($(1)_SDC) $($(1)_SYNTH_OPTIONS) $($(1)_RTL) > $$(@D)/synth.log 2>&1

$(BUILD)/$(1)/synth/area_by_module.rpt: $(BUILD)/$(1)/synth/$(1).v $(SCRIPTS)/area_by_module.tcl
	AREA_LEFS="$(CELL_LEFS) $(if $(filter lagos_dmx,$(1)),$(SRAM_LEF) $(SLICE_ABSTRACT)/lagos_slice.lef)" \
	  NETLIST=$$< TOP=$(1) REPORT=$$@ $(LAYOUT) $(SCRIPTS)/area_by_module.tcl > $$@.log 2>&1

# floorplan: netlist into the database, outline, macros, pins, scan swap, taps and grid
$(BUILD)/$(1)/floorplan.key: FORCE $(BUILD)/$(1)/synth/$(1).v $($(1)_FLOORPLAN)
	$$(call write_key,$(BUILD)/$(1)/synth/$(1).v $($(1)_SDC) tools/tools.mk $($(1)_FLOORPLAN),$$(call config_without,$(1),$(LATER_STAGES)) $(ORFS_ARGS) $($(1)_ORFS_ARGS))

$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/floorplan.key
	@mkdir -p $(call results,$(1))
	cp $(BUILD)/$(1)/synth/$(1).v $(call results,$(1))/1_2_yosys.v
	cp $($(1)_SDC) $(call results,$(1))/1_2_yosys.sdc
	$(call orfs,$(1)) do-1_synth do-floorplan
	cp $(call results,$(1))/2_floorplan.odb $(call results,$(1))/2_floorplan.sdc $(BUILD)/$(1)/

# placement: first placement, scan stitch, pins, timing-driven placement, repair, legalization
$(BUILD)/$(1)/place.key: FORCE $(BUILD)/$(1)/2_floorplan.odb $($(1)_PLACE)
	$$(call write_key,$(BUILD)/$(1)/floorplan.key $($(1)_PLACE),$$(call config_section,$(1),placement) $(ORFS_ARGS) $($(1)_ORFS_ARGS))

$(BUILD)/$(1)/3_place.odb: $(BUILD)/$(1)/place.key
	$(call orfs,$(1)) do-place
	cp $(call results,$(1))/3_place.odb $(call results,$(1))/3_place.sdc $(BUILD)/$(1)/

$(BUILD)/$(1)/%.def: $(BUILD)/$(1)/%.odb
	$(call write_def,$$<,$$@)

$(BUILD)/$(1)/3_place.timing: $(BUILD)/$(1)/3_place.odb $(SCRIPTS)/timing.tcl $($(1)_SDC)
	LAGOS_MODE=func PLATFORM_DIR=$(PLATFORM_DIR) TIMING_EXTRA=$(LAYOUT_TIMING_EXTRA) DATABASE=$$< CONSTRAINTS=$($(1)_SDC) LIBERTY="$$(slow_LIBS) $(if $(filter lagos_dmx,$(1)),$(SLICE_ABSTRACT)/lagos_slice_slow.lib)" \
	  $(LAYOUT) $(SCRIPTS)/timing.tcl > $$@.new && mv $$@.new $$@

$(BUILD)/$(1)/%.png: $(BUILD)/$(1)/%.def $(SCRIPTS)/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$$< PICTURE_PNG=$$@ \
	  PICTURE_LEFS="$(CELL_LEFS) $(if $(filter lagos_dmx,$(1)),$(SRAM_LEF) $(SLICE_ABSTRACT)/lagos_slice.lef)" \
	  openroad -exit -no_init $(SCRIPTS)/picture.tcl > $$@.log 2>&1
endef

$(foreach level,lagos_slice lagos_dmx,$(eval $(call level_rules,$(level))))

# partition after placement: each stage is keyed by the stage before it and by its own settings
SLICE = $(BUILD)/lagos_slice
SLICE_RESULTS = $(call results,lagos_slice)
SLICE_SPEF = $(foreach corner,slow typical fast,$(SLICE)/6_final_$(corner).spef)
lagos_slice_CTS = $(SCRIPTS)/slice_cts.tcl $(SCRIPTS)/slice_cts_repair.tcl

# the hook after the tree reads the constraints again, and the stock flow no longer names them
slice_orfs = $(call orfs,lagos_slice) LAGOS_SDC=$(CURDIR)/$(lagos_slice_SDC)

.PHONY: lagos_slice-cts lagos_slice-grt lagos_slice-route lagos_slice-final lagos_slice-abstract lagos_slice-views
lagos_slice-cts: $(SLICE)/4_cts.def
lagos_slice-grt: $(SLICE)/5_1_grt.def
lagos_slice-route: $(SLICE)/5_route.def
lagos_slice-final: $(SLICE)/6_final.def $(SLICE)/6_final.gds

# clock tree, and timing repair once the tree stands
$(SLICE)/cts.key: FORCE $(SLICE)/3_place.odb $(lagos_slice_CTS)
	$(call write_key,$(SLICE)/place.key $(lagos_slice_SDC) $(lagos_slice_CTS),$(call config_section,lagos_slice,clock tree) $(ORFS_ARGS) $(lagos_slice_ORFS_ARGS))

$(SLICE)/4_cts.odb: $(SLICE)/cts.key
	$(slice_orfs) do-cts
	cp $(SLICE_RESULTS)/4_cts.odb $(SLICE_RESULTS)/4_cts.sdc $(SLICE)/

# global route with repair on its parasitics
$(SLICE)/grt.key: FORCE $(SLICE)/4_cts.odb
	$(call write_key,$(SLICE)/cts.key,$(call config_section,lagos_slice,routing) $(ORFS_ARGS) $(lagos_slice_ORFS_ARGS))

$(SLICE)/5_1_grt.odb: $(SLICE)/grt.key
	$(slice_orfs) do-grt
	cp $(SLICE_RESULTS)/5_1_grt.odb $(SLICE_RESULTS)/5_1_grt.sdc $(SLICE)/

# detailed route and antenna repair
$(SLICE)/route.key: FORCE $(SLICE)/5_1_grt.odb
	$(call write_key,$(SLICE)/grt.key,$(call config_section,lagos_slice,routing) $(ORFS_ARGS) $(lagos_slice_ORFS_ARGS))

$(SLICE)/5_2_route.odb: $(SLICE)/route.key
	$(slice_orfs) do-5_2_route
	cp $(SLICE_RESULTS)/5_2_route.odb $(SLICE)/

# filler cells in every row
$(SLICE)/fill.key: FORCE $(SLICE)/5_2_route.odb
	$(call write_key,$(SLICE)/route.key,$(ORFS_ARGS) $(lagos_slice_ORFS_ARGS))

$(SLICE)/5_route.odb: $(SLICE)/fill.key
	$(slice_orfs) do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(SLICE_RESULTS)/5_route.odb $(SLICE_RESULTS)/5_route.sdc $(SLICE)/

# final database, netlist and the stock GDS merge
$(SLICE)/final.key: FORCE $(SLICE)/5_route.odb
	$(call write_key,$(SLICE)/fill.key,$(call config_section,lagos_slice,finish) $(ORFS_ARGS) $(lagos_slice_ORFS_ARGS))

$(SLICE)/6_final.odb $(SLICE)/6_final.def $(SLICE)/6_final.v $(SLICE)/6_final.gds &: $(SLICE)/final.key
	$(slice_orfs) do-finish do-gds
	cp $(addprefix $(SLICE_RESULTS)/6_final.,odb def v sdc gds) $(SLICE)/

# hand-off views of the routed partition, each corner in a session of its own, from the constraints
# without the driving cells, which would count into every arc, and with scan_en free, so that the
# views carry the scan arcs as well as the functional ones
lagos_slice-abstract: $(SLICE_VIEWS)
lagos_slice-views: $(SLICE_VIEWS) $(SLICE_SPEF) $(SLICE)/6_final.v $(SLICE)/6_final.def $(SLICE)/6_final.gds

$(SLICE_ABSTRACT)/abstract.key: FORCE $(SLICE)/6_final.odb
	$(call write_key,$(SLICE)/final.key $(lagos_slice_SDC) $(SCRIPTS)/abstract.tcl tools/tools.mk)

$(SLICE_ABSTRACT)/lagos_slice_%.lib: $(SLICE_ABSTRACT)/abstract.key
	grep -v '^set_driving_cell' $(lagos_slice_SDC) > $(@D)/views_$*.sdc
	LAGOS_MODE=flow PLATFORM_DIR=$(PLATFORM_DIR) DATABASE=$(SLICE)/6_final.odb CONSTRAINTS=$(@D)/views_$*.sdc \
	  LIBERTY="$($*_LIBS)" CORNER_NAME=$* VIEWS=$(@D) SPEF=$(SLICE)/6_final_$*.spef \
	  $(LAYOUT) $(SCRIPTS)/abstract.tcl > $(@D)/abstract_$*.log 2>&1

$(SLICE_ABSTRACT)/lagos_slice.lef: $(SLICE_ABSTRACT)/lagos_slice_slow.lib

$(SLICE_SPEF): $(SLICE)/6_final_%.spef: $(SLICE_ABSTRACT)/lagos_slice_%.lib
	test -s $@

synth: lagos_slice-synth lagos_dmx-synth
floorplan: lagos_slice-floorplan lagos_dmx-floorplan
place: lagos_slice-place lagos_dmx-place
abstract: lagos_slice-abstract
pictures: lagos_slice-pictures lagos_dmx-pictures

FORCE:
include ci.mk

# the README's picture, made from the routed top
doc/lagos_dmx_routed.png: $(BUILD)/lagos_dmx/6_final.png
	convert $< -resize 560x -colors 64 -set comment "generated by make doc/lagos_dmx_routed.png from build/lagos_dmx/6_final.png" $@
include own.mk

# top after placement: each stage is keyed by the stage before it and by its own settings
TOP = $(BUILD)/lagos_dmx
TOP_RESULTS = $(call results,lagos_dmx)
lagos_dmx_CTS = $(SCRIPTS)/top_trunk.tcl $(SCRIPTS)/top_port_buffers.tcl $(SCRIPTS)/top_clock_balance.tcl \
  $(SCRIPTS)/clock_regions.tcl $(SCRIPTS)/top_pdn.tcl
# the release's top layout (release 1.1's, after ECO 1), its partition (after ECO 2 for release 1.3) and
# its merged GDS; RELEASE_SLICE=$(SLICE) RELEASE_GDS=$(BUILD)/eco1/6_final.gds give release 1.1's
RELEASE_TOP ?= $(BUILD)/eco1
RELEASE_SLICE ?= $(BUILD)/eco2/slice
RELEASE_GDS ?= $(BUILD)/eco2/top/6_final.gds
RELEASE_ABSTRACT = $(RELEASE_SLICE)/abstract
TOP_VIEWS = $(dir $(RELEASE_GDS))views
TOP_MODES = func shift
TOP_CORNERS = slow typical fast

# the hook after the tree reads the constraints again, and the stock flow no longer names them
top_orfs = $(call orfs,lagos_dmx) LAGOS_SDC=$(CURDIR)/$(lagos_dmx_SDC)

.PHONY: lagos_dmx-cts lagos_dmx-grt lagos_dmx-route lagos_dmx-final lagos_dmx-views lagos_dmx-trunk
lagos_dmx-cts: $(TOP)/4_cts.def $(TOP)/trunk.rpt
lagos_dmx-grt: $(TOP)/5_1_grt.def
lagos_dmx-route: $(TOP)/5_route.def
lagos_dmx-final: $(TOP)/6_final.def $(TOP)/6_final.gds
lagos_dmx-trunk: $(TOP)/trunk.rpt

# own trunk and regional trees, balancing to the partitions, then timing repair on the tree
$(TOP)/cts.key: FORCE $(TOP)/3_place.odb $(lagos_dmx_CTS) $(SLICE_VIEWS)
	$(call write_key,$(TOP)/place.key $(lagos_dmx_SDC) $(lagos_dmx_CTS) $(SLICE_VIEWS),$(call config_section,lagos_dmx,clock tree) $(ORFS_ARGS) $(lagos_dmx_ORFS_ARGS))

$(TOP)/4_cts.odb: $(TOP)/cts.key
	$(top_orfs) do-cts
	cp $(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/4_cts.sdc $(TOP)/

# latency of each clock region at SS and FF, from the tree's database or, once routed, the final one
TRUNK_STAGE ?= 4_cts
TRUNK_ABSTRACT = $(SLICE_ABSTRACT)
trunk_report = LAGOS_MODE=func DATABASE=$< CONSTRAINTS=$(lagos_dmx_SDC) PLATFORM_DIR=$(PLATFORM_DIR) CORNER_NAME=$(1) \
  PARASITICS=$(if $(filter 6_final,$(TRUNK_STAGE)),extract,placement) LIBERTY="$($(1)_LIBS) $(TRUNK_ABSTRACT)/lagos_slice_$(1).lib" \
  $(LAYOUT) $(SCRIPTS)/trunk_report.tcl > $@.$(1).log 2>&1

$(TOP)/trunk.rpt: $(TOP)/$(TRUNK_STAGE).odb $(SCRIPTS)/trunk_report.tcl $(SCRIPTS)/clock_regions.tcl $(lagos_dmx_SDC)
	$(call trunk_report,slow)
	$(call trunk_report,fast)
	sed -s -n '/^trunk report/,$$p' $@.slow.log $@.fast.log | grep -v '^\[' > $@

# global route with repair on its parasitics
$(TOP)/grt.key: FORCE $(TOP)/4_cts.odb
	$(call write_key,$(TOP)/cts.key,$(call config_section,lagos_dmx,routing) $(ORFS_ARGS) $(lagos_dmx_ORFS_ARGS))

$(TOP)/5_1_grt.odb: $(TOP)/grt.key
	$(top_orfs) do-grt
	cp $(TOP_RESULTS)/5_1_grt.odb $(TOP_RESULTS)/5_1_grt.sdc $(TOP)/

# detailed route, antenna repair and filler cells
$(TOP)/route.key: FORCE $(TOP)/5_1_grt.odb
	$(call write_key,$(TOP)/grt.key,$(call config_section,lagos_dmx,routing) $(ORFS_ARGS) $(lagos_dmx_ORFS_ARGS))

$(TOP)/5_route.odb: $(TOP)/route.key
	$(top_orfs) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc $(TOP)/

# final database and netlist, then the GDS merged with the routed partition's
$(TOP)/final.key: FORCE $(TOP)/5_route.odb $(BUILD)/lagos_slice/6_final.gds
	$(call write_key,$(TOP)/route.key $(BUILD)/lagos_slice/6_final.gds,$(call config_section,lagos_dmx,finish) $(ORFS_ARGS) $(lagos_dmx_ORFS_ARGS))

$(TOP)/6_final.odb $(TOP)/6_final.def $(TOP)/6_final.v $(TOP)/6_final.gds &: $(TOP)/final.key
	$(top_orfs) do-finish do-gds
	cp $(addprefix $(TOP_RESULTS)/6_final.,odb def v sdc gds) $(TOP)/

# hand-off views of the released top, the top after ECO 1 with the partition after ECO 2 for release 1.3 (RELEASE_TOP=$(TOP) gives
# release 1.0's): the GDS, the abstract, a timing view and parasitics of each corner
# (each corner in a session of its own, from the constraints without their driving cells), the
# routed netlist and the constraints of each mode
lagos_dmx-views: $(TOP_VIEWS)/lagos_dmx.gds $(TOP_VIEWS)/lagos_dmx.lef $(TOP_VIEWS)/lagos_dmx.v $(TOP_VIEWS)/trunk.rpt \
  $(foreach corner,$(TOP_CORNERS),$(TOP_VIEWS)/lagos_dmx_$(corner).lib $(TOP_VIEWS)/lagos_dmx_$(corner).spef) \
  $(foreach mode,$(TOP_MODES),$(TOP_VIEWS)/lagos_dmx_$(mode).sdc)

$(TOP_VIEWS)/lagos_dmx.gds: $(RELEASE_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(TOP_VIEWS)/lagos_dmx.v: $(RELEASE_TOP)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

$(TOP_VIEWS)/trunk.rpt: TRUNK_STAGE = 6_final
$(TOP_VIEWS)/trunk.rpt: TRUNK_ABSTRACT = $(RELEASE_ABSTRACT)
$(TOP_VIEWS)/trunk.rpt: $(RELEASE_TOP)/6_final.odb $(SCRIPTS)/trunk_report.tcl $(SCRIPTS)/clock_regions.tcl $(lagos_dmx_SDC)
	@mkdir -p $(@D)
	$(call trunk_report,slow)
	$(call trunk_report,fast)
	sed -s -n '/^trunk report/,$$p' $@.slow.log $@.fast.log | grep -v '^\[' > $@

$(TOP_VIEWS)/lagos_dmx_%.lib: $(RELEASE_TOP)/6_final.odb $(SCRIPTS)/top_views.tcl $(lagos_dmx_SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $(lagos_dmx_SDC) > $(@D)/views_$*.sdc
	LAGOS_MODE=func PLATFORM_DIR=$(PLATFORM_DIR) DATABASE=$< CONSTRAINTS=$(@D)/views_$*.sdc \
	  LIBERTY="$($*_LIBS) $(RELEASE_ABSTRACT)/lagos_slice_$*.lib" CORNER_NAME=$* VIEWS=$(@D) \
	  $(LAYOUT) $(SCRIPTS)/top_views.tcl > $(@D)/views_$*.log 2>&1

$(TOP_VIEWS)/lagos_dmx_%.spef: $(TOP_VIEWS)/lagos_dmx_%.lib
	test -s $@

$(TOP_VIEWS)/lagos_dmx.lef: $(TOP_VIEWS)/lagos_dmx_slow.lib
	test -s $@

$(TOP_VIEWS)/lagos_dmx_%.sdc: $(RELEASE_TOP)/6_final.odb $(SCRIPTS)/mode_sdc.tcl $(lagos_dmx_SDC)
	@mkdir -p $(@D)
	LAGOS_MODE=$* DATABASE=$< CONSTRAINTS=$(lagos_dmx_SDC) SDC_OUT=$@ LIBERTY="$(slow_LIBS) $(RELEASE_ABSTRACT)/lagos_slice_slow.lib" \
	  $(LAYOUT) $(SCRIPTS)/mode_sdc.tcl > $(@D)/sdc_$*.log 2>&1

# every level to GDS, the tops of ECO 1 and ECO 2 and the partition of ECO 2, then the sign-off of all five
# configurations. Each top's levels and power checks read its partition's run, so a top starts once its
# partition has passed: lagos_dmx and lagos_dmx_eco1 after lagos_slice, lagos_dmx_eco2 after lagos_slice_eco2.
# The own checks on the tops after ECO 1 and ECO 2 follow their top's run. SIGNOFF_ARGS adds options to every
# run, such as --release. The thread counts are pinned a run, so that the runs that can stand side by side
# fill 15 cores and no more: 7 + 8 while both partitions run, then 8 + 3 + 4 once lagos_slice is done, and
# lagos_dmx_eco2's 8 on the path that ends last. The build's own thread counts stay as they were.
SIGNOFF_ARGS ?=
SIGNOFF_PARTITIONS = lagos_slice lagos_slice_eco2
SIGNOFF_TOPS = lagos_dmx lagos_dmx_eco1 lagos_dmx_eco2
SIGNOFF_THREADS_lagos_slice ?= 7
SIGNOFF_THREADS_lagos_slice_eco2 ?= 8
SIGNOFF_THREADS_lagos_dmx ?= 3
SIGNOFF_THREADS_lagos_dmx_eco1 ?= 4
SIGNOFF_THREADS_lagos_dmx_eco2 ?= 8
.PHONY: signoff signoff-all signoff-partitions signoff-tops $(addprefix signoff-,$(SIGNOFF_PARTITIONS) $(SIGNOFF_TOPS))
.PHONY: signoff-own-eco1 signoff-own-eco2
# release 1.6 (eco4.mk). Release 1.5's layouts and sign-off (eco3.mk: make eco3, then make signoff-eco3)
# run at 9660ae1. Release 1.3's five configurations and the ECO scripts that build their layouts run at
# 677ff6e (make release-layouts, then make signoff-all), and the grade's sign-off (make signoff-grade)
# reads release 1.3's layouts as its frozen starts.
signoff: signoff-eco4
.PHONY: release-layouts
release-layouts: $(BUILD)/lagos_slice/6_final.gds $(BUILD)/lagos_slice/6_final.def $(SLICE_VIEWS) $(TOP)/6_final.gds $(TOP)/6_final.def \
  $(BUILD)/eco1/sources.done $(BUILD)/eco1/synth/lagos_dmx.v $(BUILD)/eco1/6_final.gds $(BUILD)/eco1/6_final.def \
  $(BUILD)/eco2/sources.done $(BUILD)/eco2/synth/lagos_slice.v $(BUILD)/eco2/slice/6_final.gds $(BUILD)/eco2/slice/6_final.def \
  $(BUILD)/eco2/slice/abstract/lagos_slice.lef $(BUILD)/eco2/slice/abstract/lagos_slice_typical.lib \
  $(BUILD)/eco2/slice/abstract/lagos_slice_fast.lib $(BUILD)/eco2/top/6_final.gds $(BUILD)/eco2/top/6_final.def
signoff-all: $(addprefix signoff-,$(SIGNOFF_PARTITIONS) $(SIGNOFF_TOPS)) signoff-own-eco1 signoff-own-eco2
signoff-partitions: $(addprefix signoff-,$(SIGNOFF_PARTITIONS))
signoff-tops: $(addprefix signoff-,$(SIGNOFF_TOPS))
signoff-lagos_dmx signoff-lagos_dmx_eco1: signoff-lagos_slice
signoff-lagos_dmx_eco2: signoff-lagos_slice_eco2
signoff-own-eco1: signoff-lagos_dmx_eco1
	$(MAKE) --no-print-directory own-checks OWN_TOP=lagos_dmx_eco1 > $(BUILD)/own_lagos_dmx_eco1.log 2>&1; \
	  status=$$?; cat $(BUILD)/own_lagos_dmx_eco1.log; exit $$status
signoff-own-eco2: signoff-lagos_dmx_eco2
	$(MAKE) --no-print-directory own-checks OWN_TOP=lagos_dmx_eco2 > $(BUILD)/own_lagos_dmx_eco2.log 2>&1; \
	  status=$$?; cat $(BUILD)/own_lagos_dmx_eco2.log; exit $$status
$(addprefix signoff-,$(SIGNOFF_PARTITIONS) $(SIGNOFF_TOPS)): signoff-%:
	@echo "signoff $* started $$(date -u +%FT%TZ) at $$(git rev-parse --short HEAD)"
	signoff run signoff/$*.toml -j $(SIGNOFF_THREADS_$*) $(SIGNOFF_ARGS) \
	  > $(BUILD)/signoff_$*.log 2>&1; status=$$?; grep -v '^        note' $(BUILD)/signoff_$*.log; \
	  echo "signoff $* ended $$(date -u +%FT%TZ) with status $$status"; exit $$status
# after the top's variables, which its rules name
include handoff.mk
include eco.mk
include eco2.mk
include grade.mk
include eco3.mk
include eco4.mk
