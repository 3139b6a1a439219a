# Testbench build and runs

TB_BUILD ?= build/tb
TB_RTL ?= rtl/tre_pkg.sv $(filter-out rtl/tre_pkg.sv,$(wildcard rtl/*.sv))
TB_MODELS ?= $(wildcard tb/models/*.sv)
TB_SOURCES ?= tb/tre_model.sv tb/cancan_tre_tb.sv
TB_INCLUDES ?= $(wildcard tb/*.svh)
TB_BIN := $(TB_BUILD)/obj/Vcancan_tre_tb
TB_PERIOD ?= 0.869
TB_VERILATOR ?= verilator
TB_FLAGS ?= --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -Itb -j 4

# one entry per run, exactly as the sign-off runs them
TB_RUN_workload := +test=workload +seed=1
TB_RUN_headers := +test=headers +seed=1
TB_RUN_latency := +test=latency +seed=1
TB_RUN_overlap := +test=overlap +seed=1
TB_RUN_limits := +test=limits +seed=1
TB_RUN_framing := +test=framing +seed=1
TB_RUN_csr := +test=csr +seed=1
TB_RUN_close := +test=close +seed=1
TB_RUN_reset := +test=reset +seed=1
TB_RUN_reset_random := +test=reset_random +seed=3 +verilator+rand+reset+2 +verilator+seed+3
TB_RUN_random := +test=random +seed=1
TB_RUN_random2 := +test=random +seed=2
TB_TESTS := workload headers latency overlap limits framing csr close reset reset_random random random2

.PHONY: sim sim-one sim-build

sim-build: $(TB_BIN)

$(TB_BIN): $(TB_SOURCES) $(TB_INCLUDES) $(TB_RTL) $(TB_MODELS)
	@mkdir -p $(TB_BUILD)
	$(TB_VERILATOR) $(TB_FLAGS) --top-module cancan_tre_tb -Mdir $(TB_BUILD)/obj $(TB_MODELS) $(TB_RTL) $(TB_SOURCES) > $(TB_BUILD)/build.log 2>&1 || (tail -40 $(TB_BUILD)/build.log; exit 1)

# Run every entry and fail unless each ends with BENCH PASS
sim: $(TB_BIN)
	@failed=0; for t in $(TB_TESTS); do $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) sim-one TEST=$$t || failed=1; done; exit $$failed

sim-one: $(TB_BIN)
	@test -n "$(TB_RUN_$(TEST))" || (echo "unknown TEST=$(TEST), one of: $(TB_TESTS)"; exit 2)
	@echo "run $(TEST): $(TB_RUN_$(TEST))"
	@start=$$(date +%s%N); \
	$(TB_BIN) $(TB_RUN_$(TEST)) +period_ns=$(TB_PERIOD) > $(TB_BUILD)/$(TEST).log 2>&1; \
	end=$$(date +%s%N); \
	grep -E '^(FIGURE|BENCH)' $(TB_BUILD)/$(TEST).log | head -20; \
	echo "run $(TEST) took $$(( (end - start) / 1000000 )) ms"; \
	grep -v '^- ' $(TB_BUILD)/$(TEST).log | tail -n 1 | grep -qx 'BENCH PASS'
