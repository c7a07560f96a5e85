CI = $(BUILD)/ci
SIGNOFF = signoff run -j $(THREADS)
# the bench checks and the mutants run side by side from the start, the mutants with more threads,
# since they take longest
BENCH_THREADS ?= $(THREADS)
MUTANT_THREADS ?= $(THREADS)
BENCH_CHECKS = lock,design,bench,coverage
CHECK_MODES = func shift
slice_clocks = $(shell python3 -c 'import json; print(*(clock["port"] for clock in json.load(open("designs/lagos_slice.json"))["clocks"]))')

# each step writes its log to $(CI)/logs and a line with its time and result to the summary,
# and the shell variable log names that log, so that a command can read what it printed
define ci_step
	@mkdir -p $(CI)/logs
	@log=$(CI)/logs/$(1).log; start=$$(date +%s); echo "ci: $(1) started"; \
	if { $(2); } > $$log 2>&1; then result=pass; else result=FAIL; fi; \
	line=$$(printf '%-16s %5d s  %s' $(1) $$(( $$(date +%s) - start )) $$result); \
	echo "$$line" >> $(CI)/summary; echo "ci: $$line"; \
	if [ $$result = FAIL ]; then tail -n 30 $$log | sed 's/^/  | /'; exit 1; fi
endef

# an early run passes only as SIGNOFF PARTIAL
ends_partial = tail -n 1 $$log | grep -q '^SIGNOFF PARTIAL'

.PHONY: ci ci-steps ci-bench ci-mutants ci-selftest ci-latency-selftest ci-handoff-selftest ci-model ci-place ci-checks ci-equiv ci-early ci-floorplan
.PHONY: ci-eco1-sources ci-bench-dmx ci-bench-slice ci-bench-eco1 ci-mutants-dmx ci-mutants-slice ci-mutants-eco1 ci-synth-dmx ci-early-dmx ci-early-slice
.PHONY: ci-eco2-sources ci-bench-slice-eco2 ci-bench-dmx-eco2 ci-mutants-slice-eco2 ci-mutants-dmx-eco2 ci-eco2-slice-bench
.PHONY: $(addprefix ci-checks-,$(CHECK_MODES))
.PHONY: ci-grade ci-bench-grade ci-grade-place ci-early-grade-slice ci-grade-synth ci-early-grade-dmx
.PHONY: ci-eco3-sources ci-eco4-sources ci-bench-slice-eco4 ci-bench-dmx-eco4 ci-mutants-slice-eco4 ci-mutants-dmx-eco4 ci-eco4-tests
.PHONY: ci-eco4-slice-bench ci-eco4-pins ci-eco4-place ci-early-eco4-slice ci-eco4-synth ci-early-eco4-dmx

ci:
	@rm -rf $(CI)/summary $(CI)/logs
	@mkdir -p $(CI)
	@status=0; $(MAKE) --no-print-directory ci-steps || status=$$?; \
	echo; echo "ci summary ($(CI)/logs)"; cat $(CI)/summary 2>/dev/null; \
	echo "ci: $$(grep -cs ' pass$$' $(CI)/summary) passed, $$(grep -cs ' FAIL$$' $(CI)/summary) failed"; \
	exit $$status

ci-steps: ci-mutants ci-bench ci-model ci-checks ci-selftest ci-latency-selftest ci-handoff-selftest ci-equiv ci-early ci-floorplan \
  ci-eco2-slice-bench ci-eco4 ci-grade

# sign-off of the sources, and the error injection once the bench passes. Release 1.6's configurations stand
# for ECO 1's to ECO 3's, whose patches they apply first.
ci-bench: ci-bench-dmx ci-bench-slice ci-bench-slice-eco4 ci-bench-dmx-eco4

ci-bench-dmx:
	$(call ci_step,bench-dmx,signoff run -j $(BENCH_THREADS) signoff/lagos_dmx.toml --only $(BENCH_CHECKS) --out $(CI)/dmx_bench)

ci-bench-slice:
	$(call ci_step,bench-slice,signoff run -j $(BENCH_THREADS) signoff/lagos_slice.toml --only $(BENCH_CHECKS) --out $(CI)/slice_bench)

# the mutants of both of release 1.6's configurations; those of earlier releases, whose RTL, bench and patches
# no longer change, were judged by their release runs
ci-mutants: ci-mutants-slice-eco4 ci-mutants-dmx-eco4

# the patched copies, once for both of the ECO's steps
ci-eco1-sources:
	$(call ci_step,eco1-sources,$(MAKE) --no-print-directory eco1-sources)

# ECO 1's lock, design and bench on the patched copies of the RTL and bench
ci-bench-eco1: ci-eco1-sources
	$(call ci_step,bench-eco1,signoff run -j $(BENCH_THREADS) signoff/lagos_dmx_eco1.toml --only $(BENCH_CHECKS) --out $(CI)/eco1_bench)

ci-mutants-eco1: ci-eco1-sources
	$(call ci_step,mutants-eco1,signoff run -j $(MUTANT_THREADS) signoff/lagos_dmx_eco1.toml --only mutants --out $(CI)/eco1_mutants)

# ECO 2's patched copies, then its two configurations' bench checks and mutants
ci-eco2-sources:
	$(call ci_step,eco2-sources,$(MAKE) --no-print-directory eco2-sources)

ci-bench-slice-eco2: ci-eco2-sources
	$(call ci_step,bench-slice-eco2,signoff run -j $(BENCH_THREADS) signoff/lagos_slice_eco2.toml --only $(BENCH_CHECKS) --out $(CI)/slice_eco2_bench)

ci-bench-dmx-eco2: ci-eco2-sources
	$(call ci_step,bench-dmx-eco2,signoff run -j $(BENCH_THREADS) signoff/lagos_dmx_eco2.toml --only $(BENCH_CHECKS) --out $(CI)/dmx_eco2_bench)

ci-mutants-slice-eco2: ci-eco2-sources
	$(call ci_step,mutants-slice-eco2,signoff run -j $(MUTANT_THREADS) signoff/lagos_slice_eco2.toml --only mutants --out $(CI)/slice_eco2_mutants)

ci-mutants-dmx-eco2: ci-eco2-sources
	$(call ci_step,mutants-dmx-eco2,signoff run -j $(MUTANT_THREADS) signoff/lagos_dmx_eco2.toml --only mutants --out $(CI)/dmx_eco2_mutants)

# the partition's own bench: stale words on release 1.2's partition, none on the patched one
ci-eco2-slice-bench: ci-eco2-sources
	$(call ci_step,eco2-slice-bench,$(MAKE) --no-print-directory eco2-slice-bench)

ci-mutants-dmx:
	$(call ci_step,mutants-dmx,signoff run -j $(MUTANT_THREADS) signoff/lagos_dmx.toml --only mutants --out $(CI)/dmx_mutants)

ci-mutants-slice:
	$(call ci_step,mutants-slice,signoff run -j $(MUTANT_THREADS) signoff/lagos_slice.toml --only mutants --out $(CI)/slice_mutants)

ci-model:
	$(call ci_step,model,python3 -m unittest discover -s model)

# the partition through placement, serially, because the stock flow's goals
# of one call (do-1_synth do-floorplan) race under a parallel make
ci-place:
	$(call ci_step,place,$(MAKE) --no-print-directory -j1 lagos_slice-place $(BUILD)/lagos_slice/2_floorplan.def)

# placed-design checks in each signed-off mode
ci-checks: $(addprefix ci-checks-,$(CHECK_MODES))

$(addprefix ci-checks-,$(CHECK_MODES)): ci-checks-%: ci-place
	@mkdir -p $(CI)/checks_$*
	$(call ci_step,checks-$*,LAGOS_MODE=$* LIBERTY="$(slow_LIBS)" CONSTRAINTS=$(lagos_slice_SDC) \
	  DATABASE=$(BUILD)/lagos_slice/3_place.odb REPORTS=$(CI)/checks_$* $(LAYOUT) $(SCRIPTS)/ci_checks.tcl)

# the checks must refuse a port that the design lacks, and the floorplan check its bad layout
ci-selftest: ci-place
	@mkdir -p $(CI)/selftest
	$(call ci_step,selftest, \
	  ! LAGOS_MODE=func LIBERTY="$(slow_LIBS)" CONSTRAINTS=tests/cases/lagos_slice_missing_port.sdc \
	    DATABASE=$(BUILD)/lagos_slice/3_place.odb REPORTS=$(CI)/selftest $(LAYOUT) $(SCRIPTS)/ci_checks.tcl \
	  && grep -q '^unmatched constraints *[1-9]' $$log \
	  && ! python3 scripts/check_floorplan.py tests/cases/floorplan_bad_slice.def --config flow/lagos_slice/config.mk \
	  && grep -q '^floorplan: .* [1-9][0-9]* failed' $$log)

# the latency check must stop the workload run once its limit is lowered from 10 to 8 cycles
LATENCY_SELFTEST = $(CI)/latency_selftest

ci-latency-selftest:
	@mkdir -p $(LATENCY_SELFTEST)
	$(call ci_step,latency-selftest, \
	  sed -E "s/(LATENCY_LIMIT = 16'd)10;/\18;/" rtl/dmx_datapath.sv > $(LATENCY_SELFTEST)/dmx_datapath.sv \
	  && grep -q "LATENCY_LIMIT = 16'd8;" $(LATENCY_SELFTEST)/dmx_datapath.sv \
	  && sed 's|^rtl/dmx_datapath.sv$$|$(LATENCY_SELFTEST)/dmx_datapath.sv|' tb/lagos_dmx_tb.f > $(LATENCY_SELFTEST)/bench.f \
	  && grep -qx '$(LATENCY_SELFTEST)/dmx_datapath.sv' $(LATENCY_SELFTEST)/bench.f \
	  && ! tools/scan_sim.sh $(LATENCY_SELFTEST)/bench.f lagos_dmx_tb \
	  && grep -Eq 'latency of [0-9]+ core cycles from T0 to the lane output. above the limit of 8$$' $$log)

# the check of the top's LEF must fail on an abstract with an obstruction in a stripe
ci-handoff-selftest:
	$(call ci_step,handoff-selftest,$(MAKE) --no-print-directory handoff-selftest)

# equivalence of the placed partition and its RTL
ci-equiv: ci-place
	$(call ci_step,equiv,TOP=lagos_slice DATABASE=$(BUILD)/lagos_slice/3_place.odb STAGES=$(BUILD)/lagos_slice/synth/stages \
	  RTL="$(RTL)" LIBERTY="$(slow_LIBS)" CLOCKS="$(slice_clocks)" HELD=scan_en REMOVED=scan_out \
	  THREADS=$(THREADS) LAYOUT="$(LAYOUT)" SYNTH_EXE=$(SYNTH_EXE) EQUIV_EXE=$(EQUIV_EXE) tools/equiv.sh $(CI)/equiv)

# constraints and taps of each level, the top from its synthesized netlist
ci-early: ci-early-slice ci-early-dmx

ci-early-slice: ci-place
	$(call ci_step,early-slice,$(SIGNOFF) signoff/lagos_slice.toml --early $(BUILD)/lagos_slice/3_place.def --out $(CI)/slice_early && $(ends_partial))

# the top's sign-off reads every corner's view of the partition
ci-synth-dmx: ci-place
	$(call ci_step,synth-dmx,$(MAKE) --no-print-directory lagos_slice-abstract lagos_dmx-synth)

ci-early-dmx: ci-synth-dmx
	$(call ci_step,early-dmx,$(SIGNOFF) signoff/lagos_dmx.toml --early $(BUILD)/lagos_dmx/synth/lagos_dmx.v --out $(CI)/dmx_early && $(ends_partial))

# floorplan and scan targets of the placed partition
ci-floorplan: ci-place
	$(call ci_step,floorplan,python3 scripts/check_floorplan.py $(BUILD)/lagos_slice/3_place.def \
	  --config flow/lagos_slice/config.mk --start $(BUILD)/lagos_slice/2_floorplan.def)

# the 1.2 GHz grade: its lock, design and bench at 0.833 ns, where test=jc_reject is a listed miss (signoff/pending),
# then its partition placed in release 1.3's pins and both levels' early checks, after the release levels that it reads
ci-grade: ci-bench-grade ci-early-grade-slice ci-early-grade-dmx

GRADE_BENCH_CHECKS = lock,design,bench
ci-bench-grade: ci-eco2-sources
	$(call ci_step,bench-grade,signoff run -j $(BENCH_THREADS) signoff/lagos_dmx_1200.toml --only $(GRADE_BENCH_CHECKS) --out $(CI)/grade_bench \
	  && tail -n 1 $$log | grep -q '^SIGNOFF PARTIAL' && grep -q '^PASS  design' $$log \
	  && grep -Eq '^[A-Z]+ +bench +19 of 20 items passed' $$log && grep -q 'fail run/test=jc_reject:' $$log)

# after release 1.6's partition, so that the two never check the release partition's stages at once
ci-grade-place: ci-synth-dmx ci-eco2-sources ci-eco4-place
	$(call ci_step,grade-place,$(MAKE) --no-print-directory -j1 grade-slice-place)

ci-early-grade-slice: ci-grade-place
	$(call ci_step,early-grade-slice,$(SIGNOFF) signoff/lagos_slice_1200.toml --early $(GRADE_BUILD)/lagos_slice/3_place.def \
	  --out $(CI)/grade_slice_early && $(ends_partial))

ci-grade-synth: ci-grade-place
	$(call ci_step,grade-synth,$(MAKE) --no-print-directory -j1 grade-slice && $(grade_make) lagos_dmx-synth)

ci-early-grade-dmx: ci-grade-synth
	$(call ci_step,early-grade-dmx,$(SIGNOFF) signoff/lagos_dmx_1200.toml --early $(GRADE_BUILD)/lagos_dmx/synth/lagos_dmx.v \
	  --out $(CI)/grade_dmx_early && $(ends_partial))

# release 1.6: ECO 4's patched copies, both configurations' bench checks and mutants, each new test failing on
# release 1.5's RTL and passing on release 1.6's, the partition's own bench, the committed pins against release
# 1.0's partition, and both levels laid out as far as their early checks
ci-eco4: ci-bench-slice-eco4 ci-bench-dmx-eco4 ci-eco4-tests ci-eco4-slice-bench ci-eco4-pins ci-early-eco4-slice ci-early-eco4-dmx

# ECO 3's copies after ECO 2's, and ECO 4's after both, since the new runs' check on release 1.5's RTL reads
# ECO 3's, so that no two steps write one key at once
ci-eco3-sources: ci-eco2-sources
	$(call ci_step,eco3-sources,$(MAKE) --no-print-directory eco3-sources)

ci-eco4-sources: ci-eco3-sources
	$(call ci_step,eco4-sources,$(MAKE) --no-print-directory eco4-sources)

ci-bench-slice-eco4: ci-eco4-sources
	$(call ci_step,bench-slice-eco4,signoff run -j $(BENCH_THREADS) signoff/lagos_slice_eco4.toml --only $(BENCH_CHECKS) --out $(CI)/slice_eco4_bench)

ci-bench-dmx-eco4: ci-eco4-sources
	$(call ci_step,bench-dmx-eco4,signoff run -j $(BENCH_THREADS) signoff/lagos_dmx_eco4.toml --only $(BENCH_CHECKS) --out $(CI)/dmx_eco4_bench)

ci-mutants-slice-eco4: ci-eco4-sources
	$(call ci_step,mutants-slice-eco4,signoff run -j $(MUTANT_THREADS) signoff/lagos_slice_eco4.toml --only mutants --out $(CI)/slice_eco4_mutants)

ci-mutants-dmx-eco4: ci-eco4-sources
	$(call ci_step,mutants-dmx-eco4,signoff run -j $(MUTANT_THREADS) signoff/lagos_dmx_eco4.toml --only mutants --out $(CI)/dmx_eco4_mutants)

ci-eco4-tests: ci-eco4-sources
	$(call ci_step,eco4-tests,$(MAKE) --no-print-directory eco4-tests)

ci-eco4-slice-bench: ci-eco4-sources
	$(call ci_step,eco4-slice-bench,$(MAKE) --no-print-directory $(BUILD)/eco4/slice_bench.f \
	  && PERIOD_NS=0.941 tests/partition_bench.sh $(BUILD)/eco4/slice_bench.f)

# the committed pin file against the routed release partition that the top's synthesis step built
ci-eco4-pins: ci-synth-dmx
	$(call ci_step,eco4-pins,$(MAKE) --no-print-directory eco4-pins-check)

# the partition in release 1.3's pins, and its floorplan targets, since its outline holds a new netlist. After
# the release partition's steps, so that the two never run at once
ci-eco4-place: ci-synth-dmx ci-eco4-sources
	$(call ci_step,eco4-place,$(MAKE) --no-print-directory -j1 eco4-slice-place \
	  && python3 scripts/check_floorplan.py $(ECO4)/lagos_slice/3_place.def --config flow/lagos_slice_eco4/config.mk \
	    --start $(ECO4)/lagos_slice/2_floorplan.def)

ci-early-eco4-slice: ci-eco4-place
	$(call ci_step,early-eco4-slice,$(SIGNOFF) signoff/lagos_slice_eco4.toml --early $(ECO4)/lagos_slice/3_place.def \
	  --out $(CI)/eco4_slice_early && $(ends_partial))

ci-eco4-synth: ci-eco4-place
	$(call ci_step,eco4-synth,$(MAKE) --no-print-directory -j1 eco4-slice && $(eco4_make) lagos_dmx-synth)

ci-early-eco4-dmx: ci-eco4-synth
	$(call ci_step,early-eco4-dmx,$(SIGNOFF) signoff/lagos_dmx_eco4.toml --early $(ECO4)/lagos_dmx/synth/lagos_dmx.v \
	  --out $(CI)/eco4_dmx_early && $(ends_partial))
