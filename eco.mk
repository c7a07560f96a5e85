# ECO 1, JC rejection per client, on release 1.0's routed top (release 1.1).
#
# Release 1.0's RTL, bench and scripts stay as they are. The ECO's RTL and bench are copies under
# $(ECO1), patched by eco/eco1/rtl.patch and eco/eco1/tb.patch; the patched RTL is synthesized for the
# equivalence check, and eco/eco1/eco.tcl edits release 1.0's final top at gate level. The stock flow's
# finishing steps then write the final database, netlist and merged GDS, as for release 1.0.

ECO1 = $(BUILD)/eco1
ECO1_SOURCE = eco/eco1
ECO1_RTL = $(addprefix $(ECO1)/,$(lagos_dmx_RTL))
ECO1_TB_FILES = $(sort $(wildcard tb/*.sv tb/*.svh tb/*.f tb/scan/*.sv))
ECO1_RESULTS = $(BUILD)/lagos_dmx/orfs/results/asap7/lagos_dmx/eco1

.PHONY: eco1-sources eco1-synth eco1-route eco1-final eco1-paths
eco1-sources: $(ECO1)/sources.done
eco1-synth: $(ECO1)/synth/lagos_dmx.v
eco1-route: $(ECO1)/5_route.odb
eco1-final: $(ECO1)/6_final.def $(ECO1)/6_final.gds

# the patched copies of the RTL and the bench
$(ECO1)/sources.key: FORCE
	$(call write_key,$(lagos_dmx_RTL) $(ECO1_TB_FILES) $(wildcard $(ECO1_SOURCE)/*.patch))

$(ECO1)/sources.done: $(ECO1)/sources.key
	rm -rf $(ECO1)/rtl $(ECO1)/tb
	mkdir -p $(ECO1)/rtl $(ECO1)/tb/scan
	cp $(lagos_dmx_RTL) $(ECO1)/rtl/
	cp $(filter-out tb/scan/%,$(ECO1_TB_FILES)) $(ECO1)/tb/
	cp $(filter tb/scan/%,$(ECO1_TB_FILES)) $(ECO1)/tb/scan/
	patch -s -p1 -d $(ECO1) < $(ECO1_SOURCE)/rtl.patch
	if [ -s $(ECO1_SOURCE)/tb.patch ]; then patch -s -p1 -d $(ECO1) < $(ECO1_SOURCE)/tb.patch; fi
	touch $@

$(ECO1_RTL): $(ECO1)/sources.done

# the four-state reset run's file list on the patched copies
$(ECO1)/x_after_reset.f: tb/x_after_reset.f $(ECO1)/sources.done
	sed -e 's#^rtl/#$(ECO1)/rtl/#' -e 's#^tb/#$(ECO1)/tb/#' $< > $@

# the bench's file list on the patched copies, for the random-start run
$(ECO1)/lagos_dmx_tb.f: tb/lagos_dmx_tb.f $(ECO1)/sources.done
	sed -e 's#^rtl/#$(ECO1)/rtl/#' -e 's#^tb/#$(ECO1)/tb/#' -e 's#^+incdir+tb$$#+incdir+$(ECO1)/tb#' $< > $@

# synthesis of the patched RTL, as the top's: the reference of the equivalence check
$(ECO1)/synth.key: FORCE $(ECO1)/sources.done $(lagos_dmx_SYNTH_INPUTS)
	$(call write_key,$(ECO1_RTL) $(lagos_dmx_SDC) tools/synth.tcl tools/tools.mk $(lagos_dmx_SYNTH_INPUTS),$(THREADS) $(LEAK_PRICE) $(lagos_dmx_SYNTH_OPTIONS))

$(ECO1)/synth/lagos_dmx.v: $(ECO1)/synth.key
	@mkdir -p $(@D)
	LAGOS_MODE=func $(SYNTH) -top lagos_dmx -out $(@D) -sdc $(lagos_dmx_SDC) $(lagos_dmx_SYNTH_OPTIONS) $(ECO1_RTL) > $(@D)/synth.log 2>&1

# the gate-level change on release 1.0's final top: new cells, placement of only those, incremental
# routing of the touched nets, fill
$(ECO1)/eco.key: FORCE $(TOP)/6_final.odb $(ECO1_SOURCE)/eco.tcl
	$(call write_key,$(TOP)/final.key $(ECO1_SOURCE)/eco.tcl flow/lagos_dmx/config.mk,$(THREADS))

$(ECO1)/5_route.odb: $(ECO1)/eco.key
	@mkdir -p $(@D)
	START_DB=$(TOP)/6_final.odb OUT_DB=$@.new REPORT=$(ECO1)/eco_report.txt PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(LAYOUT) $(ECO1_SOURCE)/eco.tcl > $(ECO1)/eco.log 2>&1 || { tail -n 30 $(ECO1)/eco.log; exit 1; }
	mv $@.new $@
	cp $(TOP)/5_route.sdc $(ECO1)/5_route.sdc

# final database, netlist and the GDS merged with the partition's, by the stock flow's finishing steps
$(ECO1)/6_final.odb $(ECO1)/6_final.def $(ECO1)/6_final.v $(ECO1)/6_final.gds &: $(ECO1)/5_route.odb $(BUILD)/lagos_slice/6_final.gds
	@mkdir -p $(ECO1_RESULTS)
	cp $(ECO1)/5_route.odb $(ECO1)/5_route.sdc $(ECO1_RESULTS)/
	$(top_orfs) FLOW_VARIANT=eco1 do-finish do-gds
	cp $(addprefix $(ECO1_RESULTS)/6_final.,odb def v sdc gds) $(ECO1)/

# slack of the new paths at SS and FF in both modes, from the ECO's sign-off run
ECO1_SIGNOFF = $(BUILD)/signoff/lagos_dmx_eco1
ECO1_PATHS_RUN ?= $(ECO1_SIGNOFF)
eco1_paths = NETLIST=$(ECO1_PATHS_RUN)/layout/final.v PARASITICS=$(ECO1_PATHS_RUN)/parasitics/$(2).spef MODE=$(3) \
  CORNER_NAME=$(2) CONSTRAINTS=$(lagos_dmx_SDC) LIBERTY="$($(1)_LIBS) $(SLICE_ABSTRACT)/lagos_slice_$(1).lib" \
  $(LAYOUT) $(ECO1_SOURCE)/paths.tcl

eco1-paths:
	@mkdir -p $(ECO1)
	@{ $(call eco1_paths,slow,SS,func) && $(call eco1_paths,fast,FF,func) && \
	  $(call eco1_paths,slow,SS,shift) && $(call eco1_paths,fast,FF,shift); } > $(ECO1)/paths.log 2>&1 \
	  || { tail -n 20 $(ECO1)/paths.log; exit 1; }
	@grep -A16 '^new paths' $(ECO1)/paths.log | grep -v '^\[' 

# the edited top proved equal to the patched RTL, and a wrongly wired copy seen to differ from it
eco1_equiv = TOP=lagos_dmx DATABASE=$(1) STAGES=$(ECO1)/synth/stages RTL="$(ECO1_RTL)" \
  LIBERTY="$(slow_LIBS) $(abspath $(SLICE_ABSTRACT)/lagos_slice_slow.lib)" CLOCKS="$(ECO1_CLOCKS)" HELD=scan_en \
  REMOVED=scan_out THREADS=$(THREADS) LAYOUT="$(LAYOUT)" SYNTH_EXE=$(SYNTH_EXE) EQUIV_EXE=$(EQUIV_EXE) tools/equiv.sh $(2)
ECO1_CLOCKS = core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 reg_clk

.PHONY: eco1-equiv eco1-equiv-selftest
eco1-equiv: $(ECO1)/6_final.odb $(ECO1)/synth/lagos_dmx.v
	$(call eco1_equiv,$(ECO1)/6_final.odb,$(ECO1)/equiv)

eco1-equiv-selftest: $(ECO1)/6_final.odb $(ECO1)/synth/lagos_dmx.v $(ECO1_SOURCE)/equiv_bad.tcl
	DATABASE=$(ECO1)/6_final.odb OUT_DB=$(ECO1)/equiv_bad.odb $(LAYOUT) $(ECO1_SOURCE)/equiv_bad.tcl > $(ECO1)/equiv_bad.log 2>&1
	$(call eco1_equiv,$(ECO1)/equiv_bad.odb,$(ECO1)/equiv_selftest) > $(ECO1)/equiv_selftest.log 2>&1 || true
	grep -q '^equivalence of lagos_dmx: not equal ' $(ECO1)/equiv_selftest.log || { tail -n 5 $(ECO1)/equiv_selftest.log; exit 1; }
	@echo "eco1 equivalence selftest: read data bit 15 taken from its register's complement is found not equal to the patched RTL"

# the new cells highlighted in the routed top, between the demapper and the register block
ECO1_PICTURE_AREA = 115 60 180 160
$(ECO1)/cells.png: $(ECO1)/6_final.def $(ECO1_SOURCE)/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_AREA="$(ECO1_PICTURE_AREA)" \
	  PICTURE_LEFS="$(CELL_LEFS) $(SRAM_LEF) $(SLICE_ABSTRACT)/lagos_slice.lef" \
	  openroad -exit -no_init $(ECO1_SOURCE)/picture.tcl > $@.log 2>&1

doc/eco1_cells.png: $(ECO1)/cells.png
	convert $< -resize 520x -colors 64 -set comment "generated by make doc/eco1_cells.png from build/eco1/6_final.def" $@
