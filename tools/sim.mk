# Simulator commands for the testbench

SIM_BUILD ?= build/bench
SIM_THREADS ?= 2
PERIOD_NS ?= 0.909

BENCH_TOP := ekf_tracker_tb
BENCH_FILES ?= tb/ekf_tracker_tb.sv
# A run may name several cases, separated by commas, which the bench runs in turn
BENCH_RUNS ?= workload config_readback rotation,lightning_a,lightning_b,recovery lane_disable config_phase \
	short_blocks full_scale loss_of_signal forwarding reset short_loop,short_before reset_in_loop
BENCH_PLUSARGS ?=

RTL_FILES ?= rtl/macros/fakeregfile_64x64.v $(wildcard rtl/common/*.sv) \
	$(wildcard rtl/lane/*.sv) $(wildcard rtl/top/*.sv)
KIT_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

VERILATOR ?= verilator
VERILATOR_FLAGS := --binary --timing --assert -Wno-fatal -Werror-USERFATAL -Wno-lint -Wno-style -j $(SIM_THREADS) \
	--top-module $(BENCH_TOP) -o $(BENCH_TOP)
POPPY ?= poppy
POPPY_FLAGS := --top $(BENCH_TOP) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

.PHONY: bench bench-verilator bench-poppy bench-lanes

bench: bench-verilator

# Build the bench once, then run every case from the project's root
$(SIM_BUILD)/verilator/$(BENCH_TOP): $(BENCH_FILES) $(RTL_FILES)
	@echo "bench: building with Verilator in $(SIM_BUILD)/verilator"
	@mkdir -p $(SIM_BUILD)/verilator
	$(VERILATOR) $(VERILATOR_FLAGS) -Mdir $(SIM_BUILD)/verilator \
		$(BENCH_FILES) $(RTL_FILES) -v $(KIT_CELLS) > $(SIM_BUILD)/verilator/build.log 2>&1 \
		|| { tail -30 $(SIM_BUILD)/verilator/build.log; exit 1; }

bench-verilator: $(SIM_BUILD)/verilator/$(BENCH_TOP)
	@failed=0; total_start=$$(date +%s.%N); \
	for run in $(BENCH_RUNS); do \
		log=$(SIM_BUILD)/verilator/$$run.log; \
		start=$$(date +%s.%N); \
		$(SIM_BUILD)/verilator/$(BENCH_TOP) +test=$$run $(BENCH_PLUSARGS) +period_ns=$(PERIOD_NS) > $$log 2>&1 \
			&& status=0 || status=$$?; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		result=$$(grep -v '^- ' $$log | tail -1 || true); \
		test $$status -eq 0 || result="$$result (exit $$status)"; \
		printf '%-16s %6.2f s  %s\n' $$run $$seconds "$$result"; \
		grep -E '^bench: (follow from|lock in|lock again) ' $$log | sed 's/^bench: /    /' || true; \
		case "$$result" in "BENCH PASS") ;; *) failed=$$((failed + 1));; esac; \
	done; \
	printf 'total %.2f s, %d failed\n' $$(echo "$$(date +%s.%N) - $$total_start" | bc) $$failed; \
	test $$failed -eq 0

# Compile and run each case in four states
bench-poppy:
	@mkdir -p $(SIM_BUILD)/poppy
	@failed=0; \
	for run in $(BENCH_RUNS); do \
		log=$(SIM_BUILD)/poppy/$$run.log; \
		start=$$(date +%s.%N); \
		$(POPPY) sim $(POPPY_FLAGS) --cache $(SIM_BUILD)/poppy/cache $(BENCH_FILES) $(RTL_FILES) -v $(KIT_CELLS) \
			+test=$$run $(BENCH_PLUSARGS) +period_ns=$(PERIOD_NS) > $$log 2>&1 \
			&& status=0 || status=$$?; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		result=$$(grep 'BENCH ' $$log | tail -1 || true); \
		test $$status -eq 0 || result="$$result (exit $$status)"; \
		printf '%-16s %6.2f s  %s\n' $$run $$seconds "$$result"; \
		case "$$result" in "BENCH PASS") ;; *) failed=$$((failed + 1));; esac; \
	done; \
	test $$failed -eq 0

# Build at 7 and 8 lanes outside sign-off
# The bench takes its design module from a define, which here carries the
# lane count as a parameter of the six-lane top.
LANE_COUNTS ?= 7 8
LANE_RUNS_7 ?= workload_l7 reset_in_loop_l7 lightning_a_l7 lightning_b_l7 lane_disable_l7 short_before_l7
LANE_RUNS_8 ?= workload_l8 reset_in_loop_l8 lightning_a_l8 lightning_b_l8 recovery_l8 short_before_l8

.PHONY: bench-lanes

$(SIM_BUILD)/lanes%/$(BENCH_TOP): $(BENCH_FILES) $(RTL_FILES)
	@echo "bench: building with $* lanes in $(@D)"
	@mkdir -p $(@D)
	$(VERILATOR) $(VERILATOR_FLAGS) -Mdir $(@D) "-DTRACKER_MODULE=ekf_tracker #(.NUM_LANES($*))" \
		$(BENCH_FILES) $(RTL_FILES) -v $(KIT_CELLS) > $(@D)/build.log 2>&1 \
		|| { tail -30 $(@D)/build.log; exit 1; }

bench-lanes: $(foreach lanes,$(LANE_COUNTS),$(SIM_BUILD)/lanes$(lanes)/$(BENCH_TOP))
	@failed=0; total_start=$$(date +%s.%N); \
	for lanes in $(LANE_COUNTS); do \
		dir=$(SIM_BUILD)/lanes$$lanes; \
		case $$lanes in 7) runs="$(LANE_RUNS_7)";; 8) runs="$(LANE_RUNS_8)";; *) runs=;; esac; \
		test -n "$$runs" || { echo "bench: no runs listed for $$lanes lanes"; failed=$$((failed + 1)); }; \
		for run in $$runs; do \
			start=$$(date +%s.%N); \
			$$dir/$(BENCH_TOP) +test=$$run $(BENCH_PLUSARGS) +period_ns=$(PERIOD_NS) > $$dir/$$run.log 2>&1 \
				&& status=0 || status=$$?; \
			seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
			result=$$(grep -v '^- ' $$dir/$$run.log | tail -1 || true); \
			test $$status -eq 0 || result="$$result (exit $$status)"; \
			printf '%-16s %6.2f s  %s\n' $$run $$seconds "$$result"; \
			grep -E '^bench: (follow from|lock in|lock again) ' $$dir/$$run.log | sed 's/^bench: /    /' || true; \
			case "$$result" in "BENCH PASS") ;; *) failed=$$((failed + 1));; esac; \
		done; \
	done; \
	printf 'total %.2f s, %d failed\n' $$(echo "$$(date +%s.%N) - $$total_start" | bc) $$failed; \
	test $$failed -eq 0

# Force each clock gate's enable open or shut in a copy of the gate wrapper and see the gate assertions fail
GATE_FAULT_BUILD := $(SIM_BUILD)/gate_faults
GATE_FAULT_RTL := rtl/macros/fakeregfile_64x64.v tests/gating/clock_gate.sv rtl/common/sram_64x64.sv \
	$(wildcard rtl/lane/*.sv) $(wildcard rtl/top/*.sv)
GATE_FAULT_JOBS ?= 4

.PHONY: gate-faults

$(GATE_FAULT_BUILD)/$(BENCH_TOP): $(BENCH_FILES) $(GATE_FAULT_RTL)
	@echo "gate-faults: building with Verilator in $(GATE_FAULT_BUILD)"
	@mkdir -p $(GATE_FAULT_BUILD)
	$(VERILATOR) $(VERILATOR_FLAGS) -Mdir $(GATE_FAULT_BUILD) \
		$(BENCH_FILES) $(GATE_FAULT_RTL) -v $(KIT_CELLS) > $(GATE_FAULT_BUILD)/build.log 2>&1 \
		|| { tail -30 $(GATE_FAULT_BUILD)/build.log; exit 1; }

# The west half's hold register of the reduction exists only with seven lanes, so its gate runs in a bench of its own
$(GATE_FAULT_BUILD)/lanes%/$(BENCH_TOP): $(BENCH_FILES) $(GATE_FAULT_RTL)
	@echo "gate-faults: building with $* lanes in $(@D)"
	@mkdir -p $(@D)
	$(VERILATOR) $(VERILATOR_FLAGS) -Mdir $(@D) "-DTRACKER_MODULE=ekf_tracker #(.NUM_LANES($*))" \
		$(BENCH_FILES) $(GATE_FAULT_RTL) -v $(KIT_CELLS) > $(@D)/build.log 2>&1 \
		|| { tail -30 $(@D)/build.log; exit 1; }

gate-faults: $(GATE_FAULT_BUILD)/$(BENCH_TOP) $(GATE_FAULT_BUILD)/lanes7/$(BENCH_TOP)
	python3 scripts/gate_faults.py --bench $(GATE_FAULT_BUILD)/$(BENCH_TOP) \
		--lane-bench 7=$(GATE_FAULT_BUILD)/lanes7/$(BENCH_TOP) --cases tests/cases/gate_faults.txt \
		--out $(GATE_FAULT_BUILD)/runs --period-ns $(PERIOD_NS) --jobs $(GATE_FAULT_JOBS) \
		$(wildcard rtl/lane/*.sv) $(wildcard rtl/top/*.sv)
