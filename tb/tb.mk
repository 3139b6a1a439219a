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
	grep -E '^(FIGURE|BENCH)' $(TB_BUILD)/$(TEST).log | head -40; \
	echo "run $(TEST) took $$(( (end - start) / 1000000 )) ms"; \
	grep -v '^- ' $(TB_BUILD)/$(TEST).log | tail -n 1 | grep -qx 'BENCH PASS'

# Resolver stall causes on the workload, from a monitor bound to the resolver
# The monitor is not part of the sign-off bench, so its build stays apart from the one above.
STALL_BUILD ?= build/tb_stalls
STALL_BIN := $(STALL_BUILD)/obj/Vcancan_tre_tb
STALL_LOG := $(STALL_BUILD)/workload.log
STALL_TRACE := $(STALL_BUILD)/stall_trace.txt

# Cut the trace to the testbench's steady window and count each cause, with the cycles in which a word item
# was offered and not taken
define STALL_TABLE
FNR == NR {
  if (match($$0, /beats in [0-9]+ cycles from cycle [0-9]+/)) { window = $$(NF - 4); first = $$NF + 1 }
  next
}
function add(upto,   lo, hi) {
  lo = since > first ? since : first
  hi = upto < first + window ? upto : first + window
  if (hi > lo) { cycles[cause] += hi - lo; held[cause] += waiting * (hi - lo); total += hi - lo }
}
$$1 == "cause" { causes = $$2 + 1; line = $$0; sub(/^cause [0-9]+ /, "", line); name[$$2] = line; next }
$$1 == "end" { if (started) add($$2); ended = 1; next }
{ if (started) add($$1); since = $$1; cause = $$2; waiting = $$3; started = 1 }
END {
  if (!window) { print "stalls: no steady window in the workload log"; exit 1 }
  if (!ended || !causes) { print "stalls: the trace is incomplete"; exit 1 }
  if (total != window) { printf "stalls: the trace covers %d of the %d window cycles\n", total, window; exit 1 }
  printf "stalls: steady window of %d cycles from cycle %d\n", window, first
  printf "%-30s %8s %8s %12s\n", "cause", "cycles", "share", "item waiting"
  for (i = 0; i < causes; i++)
    printf "%-30s %8d %7.2f%% %12d\n", name[i], cycles[i], 100 * cycles[i] / window, held[i]
}
endef
export STALL_TABLE

.PHONY: stalls

$(STALL_BIN): $(TB_SOURCES) $(TB_RTL) $(TB_MODELS) tb/stall_monitor.sv
	@mkdir -p $(STALL_BUILD)
	@echo "stalls: building the testbench with the stall monitor"
	$(TB_VERILATOR) $(TB_FLAGS) --top-module cancan_tre_tb -Mdir $(STALL_BUILD)/obj $(TB_MODELS) $(TB_RTL) $(TB_SOURCES) tb/stall_monitor.sv > $(STALL_BUILD)/build.log 2>&1 || (tail -40 $(STALL_BUILD)/build.log; exit 1)

stalls: $(STALL_BIN)
	@echo "stalls: run workload: $(TB_RUN_workload)"
	@rm -f $(STALL_TRACE)
	@$(STALL_BIN) $(TB_RUN_workload) +period_ns=$(TB_PERIOD) +stall_trace=$(STALL_TRACE) > $(STALL_LOG) 2>&1; \
	grep -v '^- ' $(STALL_LOG) | tail -n 1 | grep -qx 'BENCH PASS' || { echo "stalls: the workload run did not pass"; tail -5 $(STALL_LOG); exit 1; }
	@grep '^FIGURE beats_per_kcycle' $(STALL_LOG)
	@test -s $(STALL_TRACE) || { echo "stalls: the monitor wrote no trace"; exit 1; }
	@awk "$$STALL_TABLE" $(STALL_LOG) $(STALL_TRACE)

# The table must refuse a trace that ends inside the steady window
STALL_BAD := tests/cases/stall_trace_cut
.PHONY: stalls-bad
stalls-bad:
	@if awk "$$STALL_TABLE" $(STALL_BAD)/workload.log $(STALL_BAD)/stall_trace.txt; then \
	  echo "stalls-bad: the table passed a trace cut inside the window"; exit 1; \
	else echo "stalls-bad: the table refused the cut trace, as it must"; fi

# Payload words read twice with no write between, from a monitor bound to the payload banks
# A write enable held high through reads changes only such a word, so every run must find none.
REREAD_BUILD ?= build/tb_rereads
REREAD_BIN := $(REREAD_BUILD)/obj/Vcancan_tre_tb

# Judge the run logs, each of which must pass and count some reads and no reread
define REREAD_JUDGE
FNR == 1 { files++ }
/^BENCH PASS$$/ { passed[FILENAME] = 1 }
/^BENCH FAIL/ { failed[FILENAME] = 1 }
/^rereads: [0-9]+ of [0-9]+ payload reads$$/ { counted[FILENAME]++; rereads[FILENAME] = $$2; reads[FILENAME] = $$4 }
END {
  bad = 0
  for (i = 1; i < ARGC; i++) {
    f = ARGV[i]
    if (!passed[f] || failed[f]) { printf "rereads: %s did not pass\n", f; bad = 1; continue }
    if (counted[f] != 1) { printf "rereads: %s holds %d count lines, not one\n", f, counted[f]; bad = 1; continue }
    if (reads[f] == 0) { printf "rereads: %s counts no payload read\n", f; bad = 1; continue }
    printf "rereads: %s: %d of %d payload reads\n", f, rereads[f], reads[f]
    if (rereads[f] != 0) bad = 1
  }
  if (files != ARGC - 1) { print "rereads: a log is missing or empty"; bad = 1 }
  exit bad
}
endef
export REREAD_JUDGE

.PHONY: rereads rereads-bad

$(REREAD_BIN): $(TB_SOURCES) $(TB_INCLUDES) $(TB_RTL) $(TB_MODELS) tb/reread_monitor.sv
	@mkdir -p $(REREAD_BUILD)
	@echo "rereads: building the testbench with the reread monitor"
	$(TB_VERILATOR) $(TB_FLAGS) --top-module cancan_tre_tb -Mdir $(REREAD_BUILD)/obj $(TB_MODELS) $(TB_RTL) $(TB_SOURCES) tb/reread_monitor.sv > $(REREAD_BUILD)/build.log 2>&1 || (tail -40 $(REREAD_BUILD)/build.log; exit 1)

rereads: $(REREAD_BIN)
	@$(foreach t,$(TB_TESTS),echo "rereads: run $(t): $(TB_RUN_$(t))"; \
	  $(REREAD_BIN) $(TB_RUN_$(t)) +period_ns=$(TB_PERIOD) > $(REREAD_BUILD)/$(t).log 2>&1;)
	@awk "$$REREAD_JUDGE" $(addprefix $(REREAD_BUILD)/,$(addsuffix .log,$(TB_TESTS)))

# The judge must refuse a run that read a word again
REREAD_BAD := tests/cases/reread_found
rereads-bad:
	@if awk "$$REREAD_JUDGE" $(REREAD_BAD)/workload.log; then \
	  echo "rereads-bad: the judge passed a run with a reread"; exit 1; \
	else echo "rereads-bad: the judge refused the reread, as it must"; fi
