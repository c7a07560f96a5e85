# Hand-off views of both levels, from their final databases, into one folder: the GDS (the top's merged with
# its partitions'), the LEF abstract, Liberty at SS, TT and FF (each corner in a session of its own, from the
# constraints without set_driving_cell), the final netlist, SPEF of each corner, the constraints of each mode
# as signed off, the top's trunk report from the routed layout, a check of the top's LEF, and a manifest.
# Nothing here is committed; `make handoff` rebuilds it.

HANDOFF = $(BUILD)/handoff
HANDOFF_MODES = func shift
HANDOFF_CORNERS = slow typical fast

level_views = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))
SLICE_HANDOFF = $(call level_views,lagos_slice)
TOP_HANDOFF = $(call level_views,lagos_dmx) $(HANDOFF)/lagos_dmx/trunk.rpt

.PHONY: handoff handoff-views handoff-selftest
handoff-views: $(HANDOFF)/manifest.txt

# every file with its size and digest, and the check of the top's LEF, which must pass
$(HANDOFF)/manifest.txt: $(SLICE_HANDOFF) $(TOP_HANDOFF) $(HANDOFF)/lef_stripes.log
	cd $(HANDOFF) && { echo "hand-off views of lagos_slice from $(RELEASE_SLICE) and lagos_dmx from $(RELEASE_TOP) and $(RELEASE_GDS), written by make handoff"; \
	  for file in $(patsubst $(HANDOFF)/%,%,$(SLICE_HANDOFF) $(TOP_HANDOFF)); do \
	    test -s $$file || { echo "FAIL $$file is empty" >&2; exit 1; }; \
	    echo "$$(sha256sum $$file | cut -d' ' -f1) $$(stat -c %s $$file) $$file"; done; } > manifest.txt.new
	mv $(HANDOFF)/manifest.txt.new $@
	@echo "handoff: $$(($$(wc -l < $@) - 1)) views in $(HANDOFF)"

# the top's abstract leaves the reserved M7 stripes free and shows its M9 supply pins
$(HANDOFF)/lef_stripes.log: $(HANDOFF)/lagos_dmx/lagos_dmx.lef $(OWN)/floorplan/lagos_dmx.def scripts/check_lef_stripes.py
	python3 scripts/check_lef_stripes.py $< --floorplan $(OWN)/floorplan/lagos_dmx.def > $@.new 2>&1 || { cat $@.new; exit 1; }
	mv $@.new $@
	cat $@

# the check fails on an abstract with an M7 obstruction in a stripe
handoff-selftest:
	@mkdir -p $(HANDOFF)
	! python3 scripts/check_lef_stripes.py tests/cases/lef_stripes_bad.lef --floorplan tests/cases/floorplan_top_bad.def \
	  > $(HANDOFF)/lef_stripes_selftest.log 2>&1
	grep -q '^FAIL reserved stripes: 1 of 24 overlap an M7 obstruction' $(HANDOFF)/lef_stripes_selftest.log
	@echo "handoff selftest: the LEF check failed on a stripe with an obstruction, as it should"

define copy_view
	@mkdir -p $(@D)
	cp $< $@
endef

# the partition, from its final database and the views that the top was built on
$(HANDOFF)/lagos_slice/lagos_slice.gds: $(RELEASE_SLICE)/6_final.gds
	$(copy_view)
$(HANDOFF)/lagos_slice/lagos_slice.v: $(RELEASE_SLICE)/6_final.v
	$(copy_view)
$(HANDOFF)/lagos_slice/lagos_slice.lef: $(RELEASE_ABSTRACT)/lagos_slice.lef
	$(copy_view)
$(HANDOFF)/lagos_slice/lagos_slice_%.lib: $(RELEASE_ABSTRACT)/lagos_slice_%.lib
	$(copy_view)
$(HANDOFF)/lagos_slice/lagos_slice_%.spef: $(RELEASE_SLICE)/6_final_%.spef
	$(copy_view)

# the top, from its views
$(HANDOFF)/lagos_dmx/lagos_dmx.gds: $(TOP_VIEWS)/lagos_dmx.gds
	$(copy_view)
$(HANDOFF)/lagos_dmx/lagos_dmx.v: $(TOP_VIEWS)/lagos_dmx.v
	$(copy_view)
$(HANDOFF)/lagos_dmx/lagos_dmx.lef: $(TOP_VIEWS)/lagos_dmx.lef
	$(copy_view)
$(HANDOFF)/lagos_dmx/lagos_dmx_%.lib: $(TOP_VIEWS)/lagos_dmx_%.lib
	$(copy_view)
$(HANDOFF)/lagos_dmx/lagos_dmx_%.spef: $(TOP_VIEWS)/lagos_dmx_%.spef
	$(copy_view)
$(HANDOFF)/lagos_dmx/lagos_dmx_%.sdc: $(TOP_VIEWS)/lagos_dmx_%.sdc
	$(copy_view)

# the constraints of each mode, as the sign-off reads them, written out resolved on the final database
$(HANDOFF)/lagos_slice/lagos_slice_%.sdc: $(RELEASE_SLICE)/6_final.odb $(SCRIPTS)/mode_sdc.tcl $(lagos_slice_SDC)
	@mkdir -p $(@D)
	LAGOS_MODE=$* DATABASE=$< CONSTRAINTS=$(lagos_slice_SDC) SDC_OUT=$@ LIBERTY="$(slow_LIBS)" \
	  $(LAYOUT) $(SCRIPTS)/mode_sdc.tcl > $(@D)/sdc_$*.log 2>&1

# the trunk report of the routed top, at SS and FF, with extracted parasitics
$(HANDOFF)/lagos_dmx/trunk.rpt: TRUNK_STAGE = 6_final
$(HANDOFF)/lagos_dmx/trunk.rpt: TRUNK_ABSTRACT = $(RELEASE_ABSTRACT)
$(HANDOFF)/lagos_dmx/trunk.rpt: $(RELEASE_TOP)/6_final.odb $(SCRIPTS)/trunk_report.tcl $(SCRIPTS)/clock_regions.tcl $(lagos_dmx_SDC)
	@mkdir -p $(@D)
	$(call trunk_report,slow)
	$(call trunk_report,fast)
	sed -s -n '/^trunk report/,$$p' $@.slow.log $@.fast.log | grep -v '^\[' > $@
	test -s $@
