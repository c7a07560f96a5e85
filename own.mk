# the top that the checks read: lagos_dmx as released, lagos_dmx_eco1, the top after ECO 1, lagos_dmx_eco2,
# that top with the partition after ECO 2, lagos_dmx_1200, the 1.2 GHz grade's top on its own partition, or
# lagos_dmx_eco3, release 1.5's top on its own partition, or lagos_dmx_eco4, release 1.6's
OWN_TOP ?= lagos_dmx
OWN_GRADE = $(if $(filter lagos_dmx_1200,$(OWN_TOP)),1200)
# a top laid out again from its own synthesis, with its own partition, constraints and settings
OWN_AGAIN = $(if $(OWN_GRADE),$(OWN_GRADE),$(if $(filter lagos_dmx_eco3 lagos_dmx_eco4,$(OWN_TOP)),$(OWN_TOP:lagos_dmx_%=%)))
OWN_SLICE = $(if $(filter lagos_dmx_eco2,$(OWN_TOP)),lagos_slice_eco2,$(if $(OWN_AGAIN),lagos_slice_$(OWN_AGAIN),lagos_slice))
# the patched copies of the RTL and the bench that the simulations read
OWN_SOURCES = $(if $(filter lagos_dmx_eco1,$(OWN_TOP)),$(BUILD)/eco1,$(if $(filter lagos_dmx_eco2 lagos_dmx_1200,$(OWN_TOP)),$(BUILD)/eco2,$(if $(filter lagos_dmx_eco3 lagos_dmx_eco4,$(OWN_TOP)),$(BUILD)/$(OWN_AGAIN))))
OWN = $(BUILD)/own$(if $(filter-out lagos_dmx,$(OWN_TOP)),_$(OWN_TOP))
# the grade's levels, constraints and flow settings, and its core_clk period for the simulations
OWN_LEVELS = $(if $(OWN_GRADE),$(BUILD)/g$(OWN_GRADE),$(if $(OWN_AGAIN),$(BUILD)/$(OWN_AGAIN),$(BUILD)))
# release 1.6 keeps release 1.5's partition constraints
OWN_SLICE_SDC = $(if $(OWN_AGAIN),constraints/lagos_slice_$(OWN_AGAIN:eco4=eco3).sdc,$(lagos_slice_SDC))
OWN_TOP_SDC = $(if $(OWN_GRADE),constraints/lagos_dmx_$(OWN_GRADE).sdc,$(lagos_dmx_SDC))
OWN_SLICE_CONFIG = $(if $(OWN_AGAIN),flow/lagos_slice_$(OWN_AGAIN)/config.mk,flow/lagos_slice/config.mk)
OWN_TOP_CONFIG = $(if $(OWN_AGAIN),flow/lagos_dmx_$(OWN_AGAIN)/config.mk,flow/lagos_dmx/config.mk)
OWN_PERIOD_NS = $(if $(OWN_GRADE),0.833,0.941)
SCAN_SIM = tools/scan_sim.sh
# final: the sign-off runs' netlists and parasitics; placed: written here from the placed databases
OWN_STAGE ?= final
SLOW_CORNER ?= SS
FAST_CORNER ?= FF
SLICE_LEF = $(if $(filter lagos_slice_eco2,$(OWN_SLICE)),$(BUILD)/eco2/slice/abstract,$(OWN_LEVELS)/lagos_slice/abstract)/lagos_slice.lef
CELL_LIBS_SLOW = $(filter-out $(SRAM_LIB),$(slow_LIBS))

ifeq ($(OWN_STAGE),placed)
own_netlist = $(OWN)/placed/$(1:_$(OWN_AGAIN)=).v
own_parasitics = $(OWN)/placed/$(1:_$(OWN_AGAIN)=).spef
own_def = $(OWN_LEVELS)/$(1:_$(OWN_AGAIN)=)/3_place.def
OWN_INPUTS = $(OWN)/placed/lagos_slice.v $(OWN)/placed/lagos_dmx.v
else ifeq ($(OWN_STAGE),final)
own_netlist = $(BUILD)/signoff/$(1)/layout/final.v
own_parasitics = $(BUILD)/signoff/$(1)/parasitics/$(2).spef
own_def = $(if $(filter lagos_dmx_eco1 lagos_dmx_eco2,$(1)),$(BUILD)/eco1,$(if $(filter lagos_slice_eco2,$(1)),$(BUILD)/eco2/slice,$(if $(filter %_1200,$(1)),$(BUILD)/g1200/$(1:_1200=),$(if $(filter %_eco3,$(1)),$(BUILD)/eco3/$(1:_eco3=),$(if $(filter %_eco4,$(1)),$(BUILD)/eco4/$(1:_eco4=),$(BUILD)/$(1))))))/6_final.def
OWN_INPUTS =
else
$(error OWN_STAGE is final or placed, not $(OWN_STAGE))
endif

# runs a check, keeps its whole log and shows the lines that carry its verdicts and figures
define own_run
	@mkdir -p $(OWN)
	@status=0; { $(2); } > $(OWN)/$(1).log 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL|ok  |stage|flat timing|floorplan|core_clk|enable flops|port budgets|setup misses|hold misses|u_slice|  [a-z]|   *[0-9.]+ um)' $(OWN)/$(1).log || tail -n 5 $(OWN)/$(1).log; \
	exit $$status
endef

.PHONY: own-checks own-inputs own-flat-timing own-flat-timing-slow own-flat-timing-fast own-flat-timing-shift own-flat-timing-shift-slow
.PHONY: own-flat-timing-shift-fast own-gate-spread own-gated-share
.PHONY: own-slvt-share own-sram-power own-channels own-floorplan own-scan-shift own-scan-slice own-scan-dmx own-x-reset own-random-start own-selftest
.PHONY: own-slice-bench

OWN_CHECKS = own-flat-timing-slow own-flat-timing-fast own-flat-timing-shift-slow own-flat-timing-shift-fast own-gate-spread own-gated-share own-slvt-share own-sram-power \
  own-channels own-floorplan own-scan-slice own-scan-dmx own-x-reset own-random-start $(if $(OWN_AGAIN),own-slice-bench)

# every check runs, and the summary names those that failed
own-checks:
	@failed=""; for check in $(OWN_CHECKS); do \
	  echo "== $$check"; $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	echo; if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; echo "own checks passed"

own-inputs: $(OWN_INPUTS)

# netlists and estimated parasitics of the placed databases as they stand. The databases are no prerequisite,
# because their own rules would rebuild them from the sources, and these checks only read the layout.
$(OWN)/placed/%.v: FORCE
	@mkdir -p $(@D)
	@test -f $(OWN_LEVELS)/$*/3_place.odb || { echo "FAIL $(OWN_LEVELS)/$*/3_place.odb is missing"; exit 1; }
	LIBERTY="$(slow_LIBS)" DATABASE=$(OWN_LEVELS)/$*/3_place.odb PLATFORM_DIR=$(PLATFORM_DIR) NETLIST=$@ PARASITICS=$(@D)/$*.spef \
	  $(LAYOUT) scripts/write_netlist.tcl > $(@D)/$*.log 2>&1

flat_inputs = STAGE=$(OWN_STAGE) CONSTRAINTS=$(OWN_TOP_SDC) PARTITION_CONSTRAINTS=$(OWN_SLICE_SDC) \
  TOP_NETLIST=$(call own_netlist,$(OWN_TOP)) SLICE_NETLIST=$(call own_netlist,$(OWN_SLICE)) \
  TOP_PARASITICS=$(call own_parasitics,$(OWN_TOP),$(1)) SLICE_PARASITICS=$(call own_parasitics,$(OWN_SLICE),$(1))

# flat timing across the levels, each corner in a session of its own
own-flat-timing: own-flat-timing-slow own-flat-timing-fast

own-flat-timing-slow: own-inputs
	$(call own_run,flat_timing_slow,CORNER_NAME=$(SLOW_CORNER) CORNER_ROLE=slow LIBERTY="$(slow_LIBS)" \
	  $(call flat_inputs,$(SLOW_CORNER)) $(LAYOUT) scripts/flat_timing.tcl)

own-flat-timing-fast: own-inputs
	$(call own_run,flat_timing_fast,CORNER_NAME=$(FAST_CORNER) CORNER_ROLE=fast LIBERTY="$(fast_LIBS)" \
	  $(call flat_inputs,$(FAST_CORNER)) $(LAYOUT) scripts/flat_timing.tcl)

# the same in scan shift, both levels' constraints in that mode
own-flat-timing-shift: own-flat-timing-shift-slow own-flat-timing-shift-fast

own-flat-timing-shift-slow: own-inputs
	$(call own_run,flat_timing_shift_slow,FLAT_MODE=shift CORNER_NAME=$(SLOW_CORNER) CORNER_ROLE=slow LIBERTY="$(slow_LIBS)" \
	  $(call flat_inputs,$(SLOW_CORNER)) $(LAYOUT) scripts/flat_timing.tcl)

own-flat-timing-shift-fast: own-inputs
	$(call own_run,flat_timing_shift_fast,FLAT_MODE=shift CORNER_NAME=$(FAST_CORNER) CORNER_ROLE=fast LIBERTY="$(fast_LIBS)" \
	  $(call flat_inputs,$(FAST_CORNER)) $(LAYOUT) scripts/flat_timing.tcl)

own-gate-spread: own-inputs
	$(call own_run,gate_spread,CORNER_NAME=$(SLOW_CORNER) LIBERTY="$(slow_LIBS)" \
	  $(call flat_inputs,$(SLOW_CORNER)) $(LAYOUT) scripts/gate_spread.tcl)

own-gated-share: own-inputs
	$(call own_run,gated_share,python3 scripts/gated_share.py --stage $(OWN_STAGE) \
	  $(call own_netlist,$(OWN_TOP)) $(call own_netlist,$(OWN_SLICE)))

own-slvt-share: own-inputs
	$(call own_run,slvt_share,python3 scripts/slvt_share.py --stage $(OWN_STAGE) \
	  $(call own_netlist,$(OWN_TOP)) $(call own_netlist,$(OWN_SLICE)))

# from the sign-off runs alone, whatever the stage
own-sram-power:
	$(call own_run,sram_power,python3 scripts/sram_power.py $(BUILD)/signoff/$(OWN_TOP)/power/instances.tsv \
	  --top-report $(BUILD)/signoff/$(OWN_TOP)/report.json --slice-report $(BUILD)/signoff/$(OWN_SLICE)/report.json)

own-channels:
	$(call own_run,channels,python3 scripts/channel_width.py --stage $(OWN_STAGE) $(call own_def,$(OWN_TOP)) \
	  $(addprefix --lef ,$(CELL_LEFS) $(SRAM_LEF) $(SLICE_LEF)))

# each level's floorplan as built, for the starting utilization, the partitions' places and the M7 stripes. It is
# written here from the database, because a rebuild leaves the floorplan's own DEF as it was.
$(OWN)/floorplan/%.def: FORCE
	@mkdir -p $(@D)
	@test -f $(OWN_LEVELS)/$*/2_floorplan.odb || { echo "FAIL $(OWN_LEVELS)/$*/2_floorplan.odb is missing"; exit 1; }
	@$(call write_def,$(OWN_LEVELS)/$*/2_floorplan.odb,$@)

own-floorplan: $(OWN)/floorplan/lagos_slice.def $(OWN)/floorplan/lagos_dmx.def
	$(call own_run,floorplan,python3 scripts/check_floorplan.py $(call own_def,$(OWN_SLICE)) --config $(OWN_SLICE_CONFIG) \
	  --start $(OWN)/floorplan/lagos_slice.def && python3 scripts/check_floorplan.py $(call own_def,$(OWN_TOP)) \
	  --config $(OWN_TOP_CONFIG) --start $(OWN)/floorplan/lagos_dmx.def --lef $(SLICE_LEF))

# scan shift through every chain: the partition alone, then the top with the partition's netlist in each copy
own-scan-shift: own-scan-slice own-scan-dmx

own-scan-slice: own-inputs
	$(call own_run,scan_slice,python3 scripts/scan_shift.py lagos_slice $(call own_netlist,$(OWN_SLICE)) \
	  --stage $(OWN_STAGE) --liberty $(CELL_LIBS_SLOW) --out $(OWN)/scan_slice --simulator $(SCAN_SIM))

own-scan-dmx: own-inputs
	$(call own_run,scan_dmx,python3 scripts/scan_shift.py lagos_dmx $(call own_netlist,$(OWN_TOP)) $(call own_netlist,$(OWN_SLICE)) \
	  --stage $(OWN_STAGE) --liberty $(CELL_LIBS_SLOW) --out $(OWN)/scan_dmx --simulator $(SCAN_SIM))

# no control output unknown after reset, four-state from an unknown start
own-x-reset: $(if $(OWN_SOURCES),$(OWN_SOURCES)/x_after_reset.f)
	$(call own_run,x_reset,$(if $(OWN_SOURCES),XCHECK_FILES=$(OWN_SOURCES)/x_after_reset.f) \
	  $(if $(OWN_GRADE),PERIOD_NS=$(OWN_PERIOD_NS)) tests/x_after_reset.sh)

# all resets together from random flop and memory contents, then the first access and traffic, three seeds
own-random-start: $(if $(OWN_SOURCES),$(OWN_SOURCES)/lagos_dmx_tb.f)
	$(call own_run,random_start,$(if $(OWN_SOURCES),RANDOM_START_FILES=$(OWN_SOURCES)/lagos_dmx_tb.f) \
	  PERIOD_NS=$(OWN_PERIOD_NS) tests/random_start.sh)

# the partition's own bench, the only one that sees a stale fifo word, at the level's period
OWN_SLICE_BENCH = $(if $(filter eco3 eco4,$(OWN_AGAIN)),$(BUILD)/$(OWN_AGAIN)/slice_bench.f,$(BUILD)/eco2/slice_bench/patched.f)
own-slice-bench: $(OWN_SLICE_BENCH)
	$(call own_run,slice_bench,PERIOD_NS=$(OWN_PERIOD_NS) tests/partition_bench.sh $(OWN_SLICE_BENCH))

# each check fails on its bad case, and says why
OWN_SELFTEST = $(OWN)/selftest
expect_failure = ! { $(1); } > $(OWN_SELFTEST)/$(2).log 2>&1 && grep -q '$(3)' $(OWN_SELFTEST)/$(2).log && echo "selftest $(2): failed as it should"

floorplan_bad_top = python3 scripts/check_floorplan.py tests/cases/floorplan_top_bad.def --start tests/cases/floorplan_top_bad.def \
  --config flow/lagos_dmx/config.mk --lef $(SLICE_LEF)

own-selftest: own-inputs
	@mkdir -p $(OWN_SELFTEST)
	@$(call expect_failure,CORNER_NAME=$(SLOW_CORNER) CORNER_ROLE=slow LIBERTY="$(slow_LIBS)" \
	  EXTRA_CONSTRAINTS=tests/cases/flat_slow_partition.sdc $(call flat_inputs,$(SLOW_CORNER)) \
	  $(LAYOUT) scripts/flat_timing.tcl,flat_timing,^FAIL core_clk skew across levels)
	@$(call expect_failure,CORNER_NAME=$(SLOW_CORNER) CORNER_ROLE=slow LIBERTY="$(slow_LIBS)" \
	  EXTRA_CONSTRAINTS=tests/cases/flat_slow_partition_gates.sdc $(call flat_inputs,$(SLOW_CORNER)) \
	  $(LAYOUT) scripts/flat_timing.tcl,flat_timing_gates,^FAIL core_clk skew in u_slice2)
	@$(call expect_failure,CORNER_NAME=$(SLOW_CORNER) CORNER_ROLE=slow LIBERTY="$(slow_LIBS)" \
	  EXTRA_CONSTRAINTS=tests/own_cases/flat_slow_read_word.sdc $(call flat_inputs,$(SLOW_CORNER)) \
	  $(LAYOUT) scripts/flat_timing.tcl,flat_timing_family,^FAIL family: register read word)
	@$(call expect_failure,CORNER_NAME=$(SLOW_CORNER) CORNER_ROLE=slow LIBERTY="$(slow_LIBS)" \
	  $(call flat_inputs,$(SLOW_CORNER)) SLICE_PARASITICS=tests/cases/missing.spef \
	  $(LAYOUT) scripts/flat_timing.tcl,flat_timing_missing,^FAIL flat timing: .* is missing)
	@$(call expect_failure,CORNER_NAME=$(SLOW_CORNER) CORNER_ROLE=slow LIBERTY="$(slow_LIBS)" \
	  $(call flat_inputs,$(SLOW_CORNER)) PARTITION_CONSTRAINTS=tests/cases/flat_partition_unmapped.sdc \
	  $(LAYOUT) scripts/flat_timing.tcl,flat_timing_unmapped,^FAIL flat timing: .*set_disable_timing has no mapping)
	@$(call expect_failure,CORNER_NAME=$(SLOW_CORNER) LIBERTY="$(slow_LIBS)" \
	  EXTRA_CONSTRAINTS=tests/cases/gate_spread_slow_gate.sdc $(call flat_inputs,$(SLOW_CORNER)) \
	  $(LAYOUT) scripts/gate_spread.tcl,gate_spread,^FAIL gate output spread)
	@$(call expect_failure,python3 scripts/gated_share.py tests/cases/census_top.v tests/cases/census_slice.v,gated_share,^FAIL gated flop share)
	@$(call expect_failure,python3 scripts/slvt_share.py tests/cases/census_top.v tests/cases/census_slice.v,slvt_share,^FAIL slvt share)
	@$(call expect_failure,python3 scripts/sram_power.py tests/cases/sram_power_low.tsv \
	  --top-report tests/cases/sram_power_top_report.json --slice-report tests/cases/sram_power_slice_report.json,sram_power,^FAIL partition load: u_slice3)
	@$(call expect_failure,python3 scripts/channel_width.py tests/cases/channel_wide.def \
	  $(addprefix --lef ,$(word 1,$(CELL_LEFS)) $(SRAM_LEF)),channels,^FAIL widest plain channel 20.00 um)
	@$(call expect_failure,$(floorplan_bad_top),floorplan_stripe,^     net stripe_wire has M7 metal .* inside the stripe)
	@$(call expect_failure,$(floorplan_bad_top),floorplan_strip,^     rx_clk0 reaches u_slice0/rx_clk .*not a buffer)
	@$(call expect_failure,$(floorplan_bad_top),floorplan_grid,^     u_slice0 stands at y = 1.000 um.* off the M4 track grid)
	@$(call expect_failure,python3 scripts/scan_shift.py lagos_slice tests/cases/scan_broken_slice.v \
	  --liberty $(CELL_LIBS_SLOW) --out $(OWN_SELFTEST)/scan --simulator $(SCAN_SIM),scan_shift,^FAIL chain 3:)
	@sed '/port_state *<= PORT_IDLE;/d' rtl/dmx_reg_port.sv > $(OWN_SELFTEST)/dmx_reg_port.sv
	@sed 's|^rtl/dmx_reg_port.sv$$|$(OWN_SELFTEST)/dmx_reg_port.sv|' tb/lagos_dmx_tb.f > $(OWN_SELFTEST)/random_start.f
	@grep -qx '$(OWN_SELFTEST)/dmx_reg_port.sv' $(OWN_SELFTEST)/random_start.f
	@$(call expect_failure,RANDOM_START_FILES=$(OWN_SELFTEST)/random_start.f tests/random_start.sh,random_start,^FAIL random start 1 )
	@echo "own selftest passed"
