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

# release 1.3's pins, from its partition after ECO 2 and its top after ECO 1, which the grade keeps
$(GRADE_BUILD)/lagos_slice/release_pins.tcl: $(ECO2_SLICE)/6_final.odb $(SCRIPTS)/write_pins.tcl
	@mkdir -p $(@D)
	DATABASE=$< PINS=$@ $(LAYOUT) $(SCRIPTS)/write_pins.tcl > $@.log 2>&1

$(GRADE_BUILD)/lagos_dmx/release_pins.tcl: $(RELEASE_TOP)/6_final.odb $(SCRIPTS)/write_pins.tcl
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
# own checks. Each run has the machine to itself, so its thread count is pinned at 14 of 15 cores.
SIGNOFF_THREADS_lagos_slice_1200 ?= 14
SIGNOFF_THREADS_lagos_dmx_1200 ?= 14
.PHONY: signoff-grade signoff-lagos_slice_1200 signoff-lagos_dmx_1200 signoff-own-grade
signoff-grade: grade-slice grade-top $(ECO2_TOP)/6_final.def
	$(MAKE) --no-print-directory signoff-own-grade
signoff-lagos_dmx_1200: signoff-lagos_slice_1200
signoff-own-grade: signoff-lagos_dmx_1200
	$(MAKE) --no-print-directory own-checks OWN_TOP=lagos_dmx_1200 > $(BUILD)/own_lagos_dmx_1200.log 2>&1; \
	  status=$$?; cat $(BUILD)/own_lagos_dmx_1200.log; exit $$status
signoff-lagos_slice_1200 signoff-lagos_dmx_1200: signoff-%:
	@echo "signoff $* started $$(date -u +%FT%TZ) at $$(git rev-parse --short HEAD)"
	signoff run signoff/$*.toml -j $(SIGNOFF_THREADS_$*) $(SIGNOFF_ARGS) \
	  > $(BUILD)/signoff_$*.log 2>&1; status=$$?; grep -v '^        note' $(BUILD)/signoff_$*.log; \
	  echo "signoff $* ended $$(date -u +%FT%TZ) with status $$status"; exit $$status
