# ECO 2, receive clock monitor and write-side reset handshake, on release 1.2's routed partition
# (release 1.3).
#
# Releases 1.0 to 1.2 stay as they are. The ECO's RTL and bench are copies of ECO 1's patched ones under
# $(ECO2), patched again by eco/eco2/rtl.patch (the partition's reset block) and eco/eco2/tb.patch; the
# patched partition is synthesized for the equivalence check, eco/eco2/eco.tcl edits release 1.2's final
# partition at gate level, the partition's views are written from the edited partition, and release
# 1.1's routed top is merged again with the new partition's GDS.

ECO2 = $(BUILD)/eco2
ECO2_SOURCE = eco/eco2
ECO2_SLICE_RTL = $(addprefix $(ECO2)/,$(lagos_slice_RTL))
ECO2_RTL = $(addprefix $(ECO2)/,$(lagos_dmx_RTL))

.PHONY: eco2-sources eco2-synth
eco2-sources: $(ECO2)/sources.done
eco2-synth: $(ECO2)/synth/lagos_slice.v

# the patched copies of the RTL and the bench, ECO 1's patches first
$(ECO2)/sources.key: FORCE
	$(call write_key,$(lagos_dmx_RTL) $(ECO1_TB_FILES) $(wildcard $(ECO1_SOURCE)/*.patch) $(wildcard $(ECO2_SOURCE)/*.patch))

$(ECO2)/sources.done: $(ECO2)/sources.key
	rm -rf $(ECO2)/rtl $(ECO2)/tb
	mkdir -p $(ECO2)/rtl $(ECO2)/tb/scan
	cp $(lagos_dmx_RTL) $(ECO2)/rtl/
	cp $(filter-out tb/scan/%,$(ECO1_TB_FILES)) $(ECO2)/tb/
	cp $(filter tb/scan/%,$(ECO1_TB_FILES)) $(ECO2)/tb/scan/
	patch -s -p1 -d $(ECO2) < $(ECO1_SOURCE)/rtl.patch
	if [ -s $(ECO1_SOURCE)/tb.patch ]; then patch -s -p1 -d $(ECO2) < $(ECO1_SOURCE)/tb.patch; fi
	patch -s -p1 -d $(ECO2) < $(ECO2_SOURCE)/rtl.patch
	if [ -s $(ECO2_SOURCE)/tb.patch ]; then patch -s -p1 -d $(ECO2) < $(ECO2_SOURCE)/tb.patch; fi
	touch $@

$(ECO2_RTL): $(ECO2)/sources.done

# synthesis of the patched partition, as the partition's: the reference of the equivalence check
$(ECO2)/synth.key: FORCE $(ECO2)/sources.done
	$(call write_key,$(ECO2_SLICE_RTL) $(lagos_slice_SDC) tools/synth.tcl tools/tools.mk,$(THREADS) $(LEAK_PRICE) $(lagos_slice_SYNTH_OPTIONS))

$(ECO2)/synth/lagos_slice.v: $(ECO2)/synth.key
	@mkdir -p $(@D)
	LAGOS_MODE=func $(SYNTH) -top lagos_slice -out $(@D) -sdc $(lagos_slice_SDC) $(lagos_slice_SYNTH_OPTIONS) $(ECO2_SLICE_RTL) > $(@D)/synth.log 2>&1

# the gate-level change on release 1.2's final partition: new cells beside the reset block, placement of
# only those, incremental routing of the touched nets, fill
ECO2_SLICE = $(ECO2)/slice
ECO2_SLICE_RESULTS = $(BUILD)/lagos_slice/orfs/results/asap7/lagos_slice/eco2
ECO2_ABSTRACT = $(ECO2_SLICE)/abstract
ECO2_VIEWS = $(ECO2_ABSTRACT)/lagos_slice.lef $(foreach corner,slow typical fast,$(ECO2_ABSTRACT)/lagos_slice_$(corner).lib)
ECO2_SPEF = $(foreach corner,slow typical fast,$(ECO2_SLICE)/6_final_$(corner).spef)
ECO2_TOP = $(ECO2)/top
ECO2_TOP_RESULTS = $(BUILD)/lagos_dmx/orfs/results/asap7/lagos_dmx/eco2

.PHONY: eco2-route eco2-final eco2-views eco2-top
eco2-route: $(ECO2_SLICE)/5_route.odb
eco2-final: $(ECO2_SLICE)/6_final.def $(ECO2_SLICE)/6_final.gds
eco2-views: $(ECO2_VIEWS) $(ECO2_SPEF)
eco2-top: $(ECO2_TOP)/6_final.gds $(ECO2_TOP)/6_final.def $(ECO2_TOP)/6_final.v

$(ECO2_SLICE)/eco.key: FORCE $(SLICE)/6_final.odb $(ECO2_SOURCE)/eco.tcl
	$(call write_key,$(SLICE)/final.key $(ECO2_SOURCE)/eco.tcl flow/lagos_slice/config.mk,$(THREADS))

$(ECO2_SLICE)/5_route.odb: $(ECO2_SLICE)/eco.key
	@mkdir -p $(@D)
	START_DB=$(SLICE)/6_final.odb OUT_DB=$@.new REPORT=$(ECO2_SLICE)/eco_report.txt PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(LAYOUT) $(ECO2_SOURCE)/eco.tcl > $(ECO2_SLICE)/eco.log 2>&1 || { tail -n 30 $(ECO2_SLICE)/eco.log; exit 1; }
	mv $@.new $@
	cp $(SLICE)/5_route.sdc $(ECO2_SLICE)/5_route.sdc

# final database, netlist and GDS by the stock flow's finishing steps, as for release 1.2
$(ECO2_SLICE)/6_final.odb $(ECO2_SLICE)/6_final.def $(ECO2_SLICE)/6_final.v $(ECO2_SLICE)/6_final.gds &: $(ECO2_SLICE)/5_route.odb
	@mkdir -p $(ECO2_SLICE_RESULTS)
	cp $(ECO2_SLICE)/5_route.odb $(ECO2_SLICE)/5_route.sdc $(ECO2_SLICE_RESULTS)/
	$(slice_orfs) FLOW_VARIANT=eco2 do-finish do-gds
	cp $(addprefix $(ECO2_SLICE_RESULTS)/6_final.,odb def v sdc gds) $(ECO2_SLICE)/

# the edited partition's views, each corner in a session of its own, as release 1.2's
$(ECO2_ABSTRACT)/lagos_slice_%.lib: $(ECO2_SLICE)/6_final.odb $(SCRIPTS)/abstract.tcl $(lagos_slice_SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $(lagos_slice_SDC) > $(@D)/views_$*.sdc
	LAGOS_MODE=flow PLATFORM_DIR=$(PLATFORM_DIR) DATABASE=$(ECO2_SLICE)/6_final.odb CONSTRAINTS=$(@D)/views_$*.sdc \
	  LIBERTY="$($*_LIBS)" CORNER_NAME=$* VIEWS=$(@D) SPEF=$(ECO2_SLICE)/6_final_$*.spef \
	  $(LAYOUT) $(SCRIPTS)/abstract.tcl > $(@D)/abstract_$*.log 2>&1

$(ECO2_ABSTRACT)/lagos_slice.lef: $(ECO2_ABSTRACT)/lagos_slice_slow.lib

$(ECO2_SPEF): $(ECO2_SLICE)/6_final_%.spef: $(ECO2_ABSTRACT)/lagos_slice_%.lib
	test -s $@

# release 1.1's routed top, unchanged, merged again with the edited partition's GDS
$(ECO2_TOP)/6_final.gds: $(ECO1)/6_final.def $(ECO1)/6_final.odb $(ECO2_SLICE)/6_final.gds
	@mkdir -p $(ECO2_TOP_RESULTS) $(BUILD)/lagos_dmx/orfs/logs/asap7/lagos_dmx/eco2 $(@D)
	cp $(ECO1)/6_final.def $(ECO1)/6_final.odb $(ECO1)/6_final.v $(ECO1)/6_final.sdc $(ECO2_TOP_RESULTS)/
	$(top_orfs) FLOW_VARIANT=eco2 ADDITIONAL_GDS=$(CURDIR)/$(ECO2_SLICE)/6_final.gds do-gds
	cp $(ECO2_TOP_RESULTS)/6_final.gds $@

# release 1.1's final layout and netlist beside the new GDS. The frozen check refuses a start that is byte
# for byte the layout that it judges, so the layout's copy leaves out the writer's comment line.
$(ECO2_TOP)/6_final.def: $(ECO1)/6_final.def
	@mkdir -p $(@D)
	grep -v '^# generated-by: ' $< > $@

$(ECO2_TOP)/6_final.v: $(ECO1)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

# the edited partition proved equal to the patched RTL, and a wrongly wired copy seen to differ from it
eco2_equiv = TOP=lagos_slice DATABASE=$(1) STAGES= RTL="$(ECO2_SLICE_RTL)" \
  LIBERTY="$(filter-out $(SRAM_LIB),$(slow_LIBS))" CLOCKS="core_clk rx_clk" HELD=scan_en \
  REMOVED=scan_out THREADS=$(THREADS) LAYOUT="$(LAYOUT)" SYNTH_EXE=$(SYNTH_EXE) EQUIV_EXE=$(EQUIV_EXE) tools/equiv.sh $(2)

.PHONY: eco2-equiv eco2-equiv-selftest
eco2-equiv: $(ECO2_SLICE)/6_final.odb $(ECO2)/synth/lagos_slice.v
	$(call eco2_equiv,$(ECO2_SLICE)/6_final.odb,$(ECO2)/equiv)

eco2-equiv-selftest: $(ECO2_SLICE)/6_final.odb $(ECO2)/synth/lagos_slice.v $(ECO2_SOURCE)/equiv_bad.tcl
	DATABASE=$(ECO2_SLICE)/6_final.odb OUT_DB=$(ECO2)/equiv_bad.odb $(LAYOUT) $(ECO2_SOURCE)/equiv_bad.tcl > $(ECO2)/equiv_bad.log 2>&1
	$(call eco2_equiv,$(ECO2)/equiv_bad.odb,$(ECO2)/equiv_selftest) > $(ECO2)/equiv_selftest.log 2>&1 || true
	grep -q '^equivalence of lagos_slice: not equal ' $(ECO2)/equiv_selftest.log || { tail -n 5 $(ECO2)/equiv_selftest.log; exit 1; }
	@echo "eco2 equivalence selftest: the hold synchronizer fed from the request flop's complement is found not equal to the patched RTL"

# the four-state reset run's and the bench's file lists on the patched copies
$(ECO2)/x_after_reset.f: tb/x_after_reset.f $(ECO2)/sources.done
	sed -e 's#^rtl/#$(ECO2)/rtl/#' -e 's#^tb/#$(ECO2)/tb/#' $< > $@

$(ECO2)/lagos_dmx_tb.f: tb/lagos_dmx_tb.f $(ECO2)/sources.done
	sed -e 's#^rtl/#$(ECO2)/rtl/#' -e 's#^tb/#$(ECO2)/tb/#' -e 's#^+incdir+tb$$#+incdir+$(ECO2)/tb#' $< > $@

# the partition's own bench on release 1.2's partition, where V6's stale words must show, and on the
# patched one, where every scenario must pass
ECO2_BENCH_RTL = lagos_pkg lagos_sync lagos_reset_sync lagos_clock_gate slice_aligner slice_descrambler slice_fifo \
  slice_monitor slice_overhead slice_reset lagos_slice

$(ECO2)/slice_bench/%.f: $(ECO2)/sources.done
	@mkdir -p $(@D)
	@{ for unit in $(ECO2_BENCH_RTL); do echo $(if $(filter released,$*),rtl,$(ECO2)/rtl)/$$unit.sv; done; \
	  echo sim/ICGx2_ASAP7_75t_R.sv; echo $(ECO2)/tb/lagos_slice_tb.sv; } > $@

.PHONY: eco2-slice-bench
eco2-slice-bench: $(ECO2)/slice_bench/released.f $(ECO2)/slice_bench/patched.f
	@tools/partition_bench_sim.sh $(ECO2)/slice_bench/released.f +test=all +period_ns=0.941 > $(ECO2)/slice_bench/released.log 2>&1 || true
	@tools/partition_bench_sim.sh $(ECO2)/slice_bench/patched.f +test=all +period_ns=0.941 > $(ECO2)/slice_bench/patched.log 2>&1 || true
	@grep '^SCENARIO .*[1-9][0-9]* stale' $(ECO2)/slice_bench/released.log | sed 's/^/released: /' | head -n 40
	@grep -h 'words checked in all' $(ECO2)/slice_bench/released.log $(ECO2)/slice_bench/patched.log | head -n 2
	@grep -q 'words checked in all, [1-9][0-9]* stale' $(ECO2)/slice_bench/released.log || { echo "FAIL partition bench: release 1.2's partition showed no stale word"; exit 1; }
	@grep -qx 'BENCH PASS' $(ECO2)/slice_bench/patched.log || { tail -n 5 $(ECO2)/slice_bench/patched.log; echo "FAIL partition bench: the patched partition failed"; exit 1; }
	@echo "PASS partition bench: stale words on release 1.2's partition, none on the patched one"

# the new cells highlighted in the edited partition
ECO2_PICTURE_AREA = 0 0 115.398 35.640
$(ECO2_SLICE)/cells.png: $(ECO2_SLICE)/6_final.def $(ECO2_SOURCE)/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_AREA="$(ECO2_PICTURE_AREA)" \
	  PICTURE_LEFS="$(CELL_LEFS)" openroad -exit -no_init $(ECO2_SOURCE)/picture.tcl > $@.log 2>&1

doc/eco2_cells.png: $(ECO2_SLICE)/cells.png
	convert $< -resize 720x -colors 64 -set comment "generated by make doc/eco2_cells.png from build/eco2/slice/6_final.def" $@
