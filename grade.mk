# the 1.2 GHz speed grade (release 1.4): release 1.3's RTL, ECO 1's and ECO 2's patches applied, laid
# out again at 0.833 ns from its own synthesis, with its own constraints, flow settings and build
# folders. The same rules build it as the releases, run again with the grade's files in place of theirs.
GRADE = 1200
GRADE_BUILD = $(BUILD)/g$(GRADE)
grade_make = $(MAKE) --no-print-directory BUILD=$(GRADE_BUILD) \
  lagos_slice_CONFIG=flow/lagos_slice_$(GRADE)/config.mk lagos_dmx_CONFIG=flow/lagos_dmx_$(GRADE)/config.mk \
  lagos_slice_SDC=constraints/lagos_slice_$(GRADE).sdc lagos_dmx_SDC=constraints/lagos_dmx_$(GRADE).sdc \
  lagos_slice_RTL="$(ECO2_SLICE_RTL)" lagos_dmx_RTL="$(ECO2_RTL)" \
  lagos_slice_PINS=$(GRADE_BUILD)/lagos_slice/release_pins.tcl lagos_dmx_PINS=$(GRADE_BUILD)/lagos_dmx/release_pins.tcl

# release 1.3's pins, which the grade keeps, read from release 1.0's levels, whose pins ECO 1 and ECO 2 kept
$(GRADE_BUILD)/lagos_slice/release_pins.tcl: $(SLICE)/6_final.odb $(SCRIPTS)/write_pins.tcl
	@mkdir -p $(@D)
	DATABASE=$< PINS=$@ $(LAYOUT) $(SCRIPTS)/write_pins.tcl > $@.log 2>&1

$(GRADE_BUILD)/lagos_dmx/release_pins.tcl: $(TOP)/6_final.odb $(SCRIPTS)/write_pins.tcl
	@mkdir -p $(@D)
	DATABASE=$< PINS=$@ $(LAYOUT) $(SCRIPTS)/write_pins.tcl > $@.log 2>&1

GRADE_INPUTS = $(ECO2)/sources.done $(GRADE_BUILD)/lagos_slice/release_pins.tcl

.PHONY: grade-synth grade-slice-place grade-slice grade-top-place grade-top grade
grade: grade-slice grade-top

grade-synth: $(GRADE_INPUTS)
	$(grade_make) lagos_slice-synth

grade-slice-place: $(GRADE_INPUTS)
	$(grade_make) lagos_slice-place lagos_slice-pictures

grade-slice: $(GRADE_INPUTS)
	$(grade_make) lagos_slice-final lagos_slice-views lagos_slice-pictures

grade-top-place: grade-slice $(GRADE_BUILD)/lagos_dmx/release_pins.tcl
	$(grade_make) lagos_dmx-place lagos_dmx-pictures

grade-top: grade-slice $(GRADE_BUILD)/lagos_dmx/release_pins.tcl
	$(grade_make) lagos_dmx-final lagos_dmx-trunk lagos_dmx-pictures

# release 1.4: both grade configurations, the partition first since the top reads its run, then the grade's
# own checks. Each step runs whatever the verdict before it, because the top's levels check reads the
# partition's report as it stands, and the target fails if any step failed. Each run has the machine to
# itself, so its thread count is pinned: 14 of 15 cores for the partition, and 12 for the top, whose runs
# need the most memory.
SIGNOFF_THREADS_lagos_slice_1200 ?= 14
SIGNOFF_THREADS_lagos_dmx_1200 ?= 12
.PHONY: signoff-grade signoff-lagos_slice_1200 signoff-lagos_dmx_1200 signoff-own-grade
signoff-grade: grade-slice grade-top $(ECO2_TOP)/6_final.def
	@status=0; for step in signoff-lagos_slice_1200 signoff-lagos_dmx_1200 signoff-own-grade; do \
	  $(MAKE) --no-print-directory $$step || status=1; done; exit $$status
signoff-own-grade:
	$(MAKE) --no-print-directory own-checks OWN_TOP=lagos_dmx_1200 > $(BUILD)/own_lagos_dmx_1200.log 2>&1; \
	  status=$$?; cat $(BUILD)/own_lagos_dmx_1200.log; exit $$status
signoff-lagos_slice_1200 signoff-lagos_dmx_1200: signoff-%:
	@echo "signoff $* started $$(date -u +%FT%TZ) at $$(git rev-parse --short HEAD)"
	signoff run signoff/$*.toml -j $(SIGNOFF_THREADS_$*) $(SIGNOFF_ARGS) \
	  > $(BUILD)/signoff_$*.log 2>&1; status=$$?; grep -v '^        note' $(BUILD)/signoff_$*.log; \
	  echo "signoff $* ended $$(date -u +%FT%TZ) with status $$status"; exit $$status

# utilization and core_clk slack at SS after each step of each grade level, for the run records; the
# utilization is the floorplan check's, of each step's database written as DEF
GRADE_STAGES = 2_floorplan:ideal 3_3_place_gp:ideal 3_4_place_resized:ideal 3_5_place_dp:ideal 4_1_cts:propagated \
  5_1_grt:propagated 6_final:propagated
stage_name = $(word 1,$(subst :, ,$(1)))
grade_stage_report = $(foreach entry,$(GRADE_STAGES),\
  $(call write_def,$(GRADE_BUILD)/$(1)/orfs/results/asap7/$(1)/base/$(call stage_name,$(entry)).odb,$(@D)/stages/$(call stage_name,$(entry)).def) && \
  STAGE_NAME=$(call stage_name,$(entry)) CLOCKS=$(word 2,$(subst :, ,$(entry))) \
  DATABASE=$(GRADE_BUILD)/$(1)/orfs/results/asap7/$(1)/base/$(call stage_name,$(entry)).odb CONSTRAINTS=$(2) \
  LAGOS_MODE=func PLATFORM_DIR=$(PLATFORM_DIR) LIBERTY="$(slow_LIBS) $(3)" $(LAYOUT) scripts/stage_report.tcl | grep '^stage' >> $@.new && \
  { python3 scripts/check_floorplan.py $(@D)/stages/$(call stage_name,$(entry)).def --config flow/$(1)_$(GRADE)/config.mk $(4) || true; } \
  | grep -A1 ' utilization' | grep -o '[0-9.]*% at this layout' | sed 's/^/      utilization /' >> $@.new &&) mv $@.new $@

.PHONY: grade-stages
grade-stages: $(GRADE_BUILD)/lagos_slice/stages.rpt $(GRADE_BUILD)/lagos_dmx/stages.rpt
	@cat $^

$(GRADE_BUILD)/lagos_slice/stages.rpt: $(GRADE_BUILD)/lagos_slice/6_final.odb scripts/stage_report.tcl
	@rm -f $@.new; mkdir -p $(@D)/stages
	@$(call grade_stage_report,lagos_slice,constraints/lagos_slice_$(GRADE).sdc,,)

$(GRADE_BUILD)/lagos_dmx/stages.rpt: $(GRADE_BUILD)/lagos_dmx/6_final.odb scripts/stage_report.tcl
	@rm -f $@.new; mkdir -p $(@D)/stages
	@$(call grade_stage_report,lagos_dmx,constraints/lagos_dmx_$(GRADE).sdc,$(GRADE_BUILD)/lagos_slice/abstract/lagos_slice_slow.lib,--lef $(GRADE_BUILD)/lagos_slice/abstract/lagos_slice.lef)

# the grade's hand-off views beside release 1.5's, from its own levels and constraints; both levels' LEFs
# must carry release 1.3's outline and pins, so their SIZE and PIN sections are compared with the LEFs of
# release 1.0's levels, whose outline and pins release 1.3 kept, and the comparison is seen to fail on a
# copy with one pin moved
GRADE_HANDOFF = $(BUILD)/handoff_$(GRADE)
lef_pins = sed -n '/^  SIZE /p;/^  PIN /,/^  END /p' $(1)
.PHONY: grade-handoff
grade-handoff: grade-slice grade-top $(SLICE_VIEWS)
	$(MAKE) --no-print-directory RELEASE_TOP=$(TOP) RELEASE_SLICE=$(SLICE) RELEASE_GDS=$(TOP)/6_final.gds $(TOP)/views/lagos_dmx.lef
	$(MAKE) --no-print-directory HANDOFF=$(GRADE_HANDOFF) RELEASE_TOP=$(GRADE_BUILD)/lagos_dmx RELEASE_SLICE=$(GRADE_BUILD)/lagos_slice \
	  RELEASE_GDS=$(GRADE_BUILD)/lagos_dmx/6_final.gds lagos_slice_SDC=constraints/lagos_slice_$(GRADE).sdc \
	  lagos_dmx_SDC=constraints/lagos_dmx_$(GRADE).sdc OWN_TOP=lagos_dmx_$(GRADE) handoff-views
	@for level in lagos_slice lagos_dmx; do \
	  release_lef=$(SLICE_ABSTRACT)/lagos_slice.lef; [ $$level = lagos_dmx ] && release_lef=$(TOP)/views/lagos_dmx.lef; \
	  $(call lef_pins,$$release_lef) > $(GRADE_HANDOFF)/$$level/release_pins.txt; \
	  $(call lef_pins,$(GRADE_HANDOFF)/$$level/$$level.lef) > $(GRADE_HANDOFF)/$$level/grade_pins.txt; \
	  test -s $(GRADE_HANDOFF)/$$level/release_pins.txt || { echo "FAIL $$level: no pins read from release 1.3's LEF"; exit 1; }; \
	  cmp -s $(GRADE_HANDOFF)/$$level/release_pins.txt $(GRADE_HANDOFF)/$$level/grade_pins.txt \
	    || { echo "FAIL $$level: the grade's LEF outline or pins differ from release 1.3's"; exit 1; }; \
	  sed '0,/RECT /s/RECT  *\([0-9.]*\)/RECT \1.5/' $(GRADE_HANDOFF)/$$level/grade_pins.txt > $(GRADE_HANDOFF)/$$level/moved_pin.txt; \
	  ! cmp -s $(GRADE_HANDOFF)/$$level/release_pins.txt $(GRADE_HANDOFF)/$$level/moved_pin.txt \
	    || { echo "FAIL $$level: a copy with one pin moved compared equal"; exit 1; }; \
	  echo "$$level: LEF outline and $$(grep -c '^  PIN ' $(GRADE_HANDOFF)/$$level/grade_pins.txt) pins equal to release 1.3's (a copy with one pin moved differs)"; \
	done

# the grade's routed top for the README, from its picture
doc/lagos_dmx_1200_routed.png: FORCE
	$(grade_make) $(GRADE_BUILD)/lagos_dmx/6_final.png
	convert $(GRADE_BUILD)/lagos_dmx/6_final.png -resize 560x -colors 64 \
	  -set comment "generated by make doc/lagos_dmx_1200_routed.png from $(GRADE_BUILD)/lagos_dmx/6_final.png" $@
