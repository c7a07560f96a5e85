# release 1.5: release 1.3's RTL with ECO 3's repairs, both levels laid out again at 0.941 ns from their own
# synthesis. The RTL and bench are copies patched by ECO 1's, ECO 2's and then ECO 3's patches under
# $(ECO3); the partition keeps release 1.3's outline and pins, and the top is sized again at 52%. The same
# rules build it as the releases, run again with ECO 3's files in place of theirs.
ECO3 = $(BUILD)/eco3
ECO3_SOURCE = eco/eco3
ECO3_SLICE_RTL = $(addprefix $(ECO3)/,$(lagos_slice_RTL))
ECO3_RTL = $(addprefix $(ECO3)/,$(lagos_dmx_RTL))
ECO3_PATCHES = $(ECO1_SOURCE)/rtl.patch $(ECO1_SOURCE)/tb.patch $(ECO2_SOURCE)/rtl.patch $(ECO2_SOURCE)/tb.patch \
  $(ECO3_SOURCE)/rtl.patch $(ECO3_SOURCE)/tb.patch

.PHONY: eco3-sources
eco3-sources: $(ECO3)/sources.done

$(ECO3)/sources.key: FORCE
	$(call write_key,$(lagos_dmx_RTL) $(ECO1_TB_FILES) $(ECO3_PATCHES))

$(ECO3)/sources.done: $(ECO3)/sources.key
	rm -rf $(ECO3)/rtl $(ECO3)/tb
	mkdir -p $(ECO3)/rtl $(ECO3)/tb/scan
	cp $(lagos_dmx_RTL) $(ECO3)/rtl/
	cp $(filter-out tb/scan/%,$(ECO1_TB_FILES)) $(ECO3)/tb/
	cp $(filter tb/scan/%,$(ECO1_TB_FILES)) $(ECO3)/tb/scan/
	for patch in $(ECO3_PATCHES); do if [ -s $$patch ]; then patch -s -p1 -d $(ECO3) < $$patch || exit 1; fi; done
	touch $@

$(ECO3_RTL): $(ECO3)/sources.done

# the bench's and the four-state reset run's file lists on the patched copies
$(ECO3)/lagos_dmx_tb.f: tb/lagos_dmx_tb.f $(ECO3)/sources.done
	sed -e 's#^rtl/#$(ECO3)/rtl/#' -e 's#^tb/#$(ECO3)/tb/#' -e 's#^+incdir+tb$$#+incdir+$(ECO3)/tb#' $< > $@

$(ECO3)/x_after_reset.f: tb/x_after_reset.f $(ECO3)/sources.done
	sed -e 's#^rtl/#$(ECO3)/rtl/#' -e 's#^tb/#$(ECO3)/tb/#' $< > $@

# both levels, by the releases' rules with ECO 3's sources, constraints and settings. The partition reads
# its pins back from release 1.0's partition, whose pins release 1.3 kept.
eco3_make = $(MAKE) --no-print-directory BUILD=$(ECO3) \
  lagos_slice_CONFIG=flow/lagos_slice_eco3/config.mk lagos_dmx_CONFIG=flow/lagos_dmx_eco3/config.mk \
  lagos_slice_SDC=constraints/lagos_slice_eco3.sdc lagos_dmx_SDC=$(lagos_dmx_SDC) \
  lagos_slice_RTL="$(ECO3_SLICE_RTL)" lagos_dmx_RTL="$(ECO3_RTL)" \
  lagos_slice_PINS=$(ECO3)/lagos_slice/release_pins.tcl

$(ECO3)/lagos_slice/release_pins.tcl: $(SLICE)/6_final.odb $(SCRIPTS)/write_pins.tcl
	@mkdir -p $(@D)
	DATABASE=$< PINS=$@ $(LAYOUT) $(SCRIPTS)/write_pins.tcl > $@.log 2>&1

ECO3_INPUTS = $(ECO3)/sources.done $(ECO3)/lagos_slice/release_pins.tcl

.PHONY: eco3-synth eco3-slice-place eco3-slice eco3-top-synth eco3-top-floorplan eco3-top-place eco3-top eco3
eco3: eco3-slice eco3-top

eco3-synth: $(ECO3_INPUTS)
	$(eco3_make) lagos_slice-synth

eco3-slice-place: $(ECO3_INPUTS)
	$(eco3_make) lagos_slice-place lagos_slice-pictures

eco3-slice: $(ECO3_INPUTS)
	$(eco3_make) lagos_slice-final lagos_slice-views lagos_slice-pictures

eco3-top-floorplan: eco3-slice
	$(eco3_make) lagos_dmx-floorplan

eco3-top-synth: eco3-slice
	$(eco3_make) lagos_dmx-synth

eco3-top-place: eco3-slice
	$(eco3_make) lagos_dmx-place lagos_dmx-pictures

eco3-top: eco3-slice
	$(eco3_make) lagos_dmx-final lagos_dmx-trunk lagos_dmx-pictures

# release 1.5: the partition first, since the top reads its run, then the own checks. Each step runs
# whatever the verdict before it, and the target fails if any step failed. Each run has the machine to
# itself, so its thread count is pinned.
SIGNOFF_THREADS_lagos_slice_eco3 ?= 14
SIGNOFF_THREADS_lagos_dmx_eco3 ?= 12
.PHONY: signoff-eco3 signoff-lagos_slice_eco3 signoff-lagos_dmx_eco3 signoff-own-eco3
signoff-eco3: eco3-slice eco3-top $(SLICE)/6_final.def $(TOP)/6_final.def
	@status=0; for step in signoff-lagos_slice_eco3 signoff-lagos_dmx_eco3 signoff-own-eco3; do \
	  $(MAKE) --no-print-directory $$step || status=1; done; exit $$status
signoff-own-eco3:
	$(MAKE) --no-print-directory own-checks OWN_TOP=lagos_dmx_eco3 > $(BUILD)/own_lagos_dmx_eco3.log 2>&1; \
	  status=$$?; cat $(BUILD)/own_lagos_dmx_eco3.log; exit $$status
signoff-lagos_slice_eco3 signoff-lagos_dmx_eco3: signoff-%:
	@echo "signoff $* started $$(date -u +%FT%TZ) at $$(git rev-parse --short HEAD)"
	signoff run signoff/$*.toml -j $(SIGNOFF_THREADS_$*) $(SIGNOFF_ARGS) \
	  > $(BUILD)/signoff_$*.log 2>&1; status=$$?; grep -v '^        note' $(BUILD)/signoff_$*.log; \
	  echo "signoff $* ended $$(date -u +%FT%TZ) with status $$status"; exit $$status

# each new test on release 1.3's RTL, where it must fail, and on the repaired RTL, where it must pass
ECO3_TESTS = jc_first_slot stale_snapshot bip_disabled msi_mfas_error
$(ECO3)/released_tb.f: tb/lagos_dmx_tb.f $(ECO3)/sources.done $(ECO2)/sources.done
	sed -e 's#^rtl/#$(ECO2)/rtl/#' -e 's#^tb/#$(ECO3)/tb/#' -e 's#^+incdir+tb$$#+incdir+$(ECO3)/tb#' $< > $@

.PHONY: eco3-tests
eco3-tests: $(ECO3)/released_tb.f $(ECO3)/lagos_dmx_tb.f
	@mkdir -p $(ECO3)/tests
	@status=0; for test in $(ECO3_TESTS); do \
	  tools/bench_sim.sh $(ECO3)/released_tb.f +test=$$test > $(ECO3)/tests/$$test.released.log 2>&1; \
	  grep -q '^BENCH FAIL' $(ECO3)/tests/$$test.released.log \
	    && echo "ok   $$test fails on release 1.3: $$(grep -m1 '^BENCH FAIL' $(ECO3)/tests/$$test.released.log)" \
	    || { echo "FAIL $$test did not fail its checks on release 1.3: $$(tail -n 1 $(ECO3)/tests/$$test.released.log)"; status=1; }; \
	  tools/bench_sim.sh $(ECO3)/lagos_dmx_tb.f +test=$$test > $(ECO3)/tests/$$test.log 2>&1 && grep -qx 'BENCH PASS' $(ECO3)/tests/$$test.log \
	    && echo "ok   $$test passes on release 1.5" || { echo "FAIL $$test on release 1.5: $$(tail -n 2 $(ECO3)/tests/$$test.log)"; status=1; }; \
	done; exit $$status

# utilization and core_clk slack at SS after each step of each level, for the run records: build, level,
# settings, constraints, the partition's view and the floorplan check's options
level_stage_report = $(foreach entry,$(GRADE_STAGES),\
  $(call write_def,$(1)/$(2)/orfs/results/asap7/$(2)/base/$(call stage_name,$(entry)).odb,$(@D)/stages/$(call stage_name,$(entry)).def) && \
  STAGE_NAME=$(call stage_name,$(entry)) CLOCKS=$(word 2,$(subst :, ,$(entry))) \
  DATABASE=$(1)/$(2)/orfs/results/asap7/$(2)/base/$(call stage_name,$(entry)).odb CONSTRAINTS=$(4) \
  LAGOS_MODE=func PLATFORM_DIR=$(PLATFORM_DIR) LIBERTY="$(slow_LIBS) $(5)" $(LAYOUT) scripts/stage_report.tcl | grep '^stage' >> $@.new && \
  { python3 scripts/check_floorplan.py $(@D)/stages/$(call stage_name,$(entry)).def --config $(3) $(6) || true; } \
  | grep -A1 ' utilization' | grep -o '[0-9.]*% at this layout' | sed 's/^/      utilization /' >> $@.new &&) mv $@.new $@

.PHONY: eco3-stages
eco3-stages: $(ECO3)/lagos_slice/stages.rpt $(ECO3)/lagos_dmx/stages.rpt
	@cat $^

$(ECO3)/lagos_slice/stages.rpt: $(ECO3)/lagos_slice/6_final.odb scripts/stage_report.tcl
	@rm -f $@.new; mkdir -p $(@D)/stages
	@$(call level_stage_report,$(ECO3),lagos_slice,flow/lagos_slice_eco3/config.mk,constraints/lagos_slice_eco3.sdc,,)

$(ECO3)/lagos_dmx/stages.rpt: $(ECO3)/lagos_dmx/6_final.odb scripts/stage_report.tcl
	@rm -f $@.new; mkdir -p $(@D)/stages
	@$(call level_stage_report,$(ECO3),lagos_dmx,flow/lagos_dmx_eco3/config.mk,$(lagos_dmx_SDC),$(ECO3)/lagos_slice/abstract/lagos_slice_slow.lib,--lef $(ECO3)/lagos_slice/abstract/lagos_slice.lef)

# the routed top for the README, from its picture
doc/lagos_dmx_eco3_routed.png: FORCE
	$(eco3_make) $(ECO3)/lagos_dmx/6_final.png
	convert $(ECO3)/lagos_dmx/6_final.png -resize 560x -colors 64 \
	  -set comment "generated by make doc/lagos_dmx_eco3_routed.png from $(ECO3)/lagos_dmx/6_final.png" $@

# the partition's own bench on the repaired partition
$(ECO3)/slice_bench.f: $(ECO3)/sources.done
	@{ for unit in $(ECO2_BENCH_RTL); do echo $(ECO3)/rtl/$$unit.sv; done; \
	  echo sim/ICGx2_ASAP7_75t_R.sv; echo $(ECO3)/tb/lagos_slice_tb.sv; } > $@

# release 1.5's hand-off views into the hand-off folder (make handoff writes release 1.6's). The
# partition's LEF must carry release 1.3's outline and pins, so its SIZE and PIN sections are compared with
# release 1.0's partition, whose outline and pins release 1.3 kept
.PHONY: eco3-handoff
eco3-handoff: eco3-slice eco3-top $(SLICE_VIEWS)
	$(MAKE) --no-print-directory RELEASE_TOP=$(ECO3)/lagos_dmx RELEASE_SLICE=$(ECO3)/lagos_slice \
	  RELEASE_GDS=$(ECO3)/lagos_dmx/6_final.gds lagos_slice_SDC=constraints/lagos_slice_eco3.sdc \
	  OWN_TOP=lagos_dmx_eco3 handoff-views
	@$(call lef_pins,$(SLICE_ABSTRACT)/lagos_slice.lef) > $(HANDOFF)/lagos_slice/release13_pins.txt
	@$(call lef_pins,$(HANDOFF)/lagos_slice/lagos_slice.lef) > $(HANDOFF)/lagos_slice/release15_pins.txt
	@test -s $(HANDOFF)/lagos_slice/release13_pins.txt || { echo "FAIL lagos_slice: no pins read from release 1.3's LEF"; exit 1; }
	@cmp -s $(HANDOFF)/lagos_slice/release13_pins.txt $(HANDOFF)/lagos_slice/release15_pins.txt \
	  || { echo "FAIL lagos_slice: release 1.5's LEF outline or pins differ from release 1.3's"; exit 1; }
	@echo "lagos_slice: LEF outline and $$(grep -c '^  PIN ' $(HANDOFF)/lagos_slice/release15_pins.txt) pins equal to release 1.3's"
