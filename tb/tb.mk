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

# Idle finish cycles of the resolver, from a monitor bound to the resolver
# A finish cycle is idle when it raises no link or reclaim request, awaits no link read, does not pop, and has
# no word item or release handshake outstanding. Any resolver source can be given in place of the RTL's.
FINISH_BUILD ?= build/tb_finish
FINISH_RESOLVER ?= rtl/tre_resolver.sv
FINISH_TESTS ?= workload headers overlap limits close random random2
FINISH_TIMEOUT ?= 600

# Build the testbench with the monitor and one resolver source
# Usage: $(call finish_binary,BUILD FOLDER,RESOLVER SOURCE)
define finish_binary
$(1)/obj/Vcancan_tre_tb: $(TB_SOURCES) $(TB_INCLUDES) $(TB_RTL) $(TB_MODELS) $(2) tb/finish_monitor.sv
	@mkdir -p $(1)
	@echo "finish-idle: building the testbench with the finish monitor and $(2)"
	$$(TB_VERILATOR) $$(TB_FLAGS) --top-module cancan_tre_tb -Mdir $(1)/obj $$(TB_MODELS) \
	  $$(filter-out rtl/tre_resolver.sv,$$(TB_RTL)) $(2) $$(TB_SOURCES) tb/finish_monitor.sv \
	  > $(1)/build.log 2>&1 || (tail -40 $(1)/build.log; exit 1)
endef

# Judge one run's log
# Every run must end with exactly one summary line, which the monitor writes only when the simulation reaches its
# end. With expect=none the run must also pass, reach the finish steps and count no idle cycle.
define FINISH_JUDGE
/^BENCH PASS$$/ { passed = 1 }
/^BENCH FAIL/ { failed = 1 }
NF && !/^- / && !/^finish idle/ { last = $$0 }
/^finish idle: [0-9]+ cycles \(.*\) in [0-9]+ finish cycles$$/ { summaries++; idle = $$3; finish = $$(NF - 2); line = $$0 }
END {
  if (summaries != 1) { printf "%s: run %s: %d summary lines, not one (exit %s)\n", target, run, summaries, status; exit 1 }
  sub(/^finish idle: /, "", line)
  sub(/ cycles \(/, " idle cycles (", line)
  printf "%s: run %s: %s\n", target, run, line
  if (expect != "none") exit 0
  if (status != 0 || !passed || failed || last != "BENCH PASS") { printf "%s: run %s did not pass (exit %s)\n", target, run, status; exit 1 }
  if (finish == 0) { printf "%s: run %s never reached the finish steps\n", target, run; exit 1 }
  exit idle != 0
}
endef
export FINISH_JUDGE

# Run one entry and judge it
# Usage: $(call finish_run,BUILD FOLDER,RUN,EXPECT)
finish_run = timeout $(FINISH_TIMEOUT) $(1)/obj/Vcancan_tre_tb $(TB_RUN_$(2)) +period_ns=$(TB_PERIOD) > $(1)/$(2).log 2>&1; \
  status=$$?; awk -v target=$@ -v run=$(2) -v expect=$(3) -v status=$$status "$$FINISH_JUDGE" $(1)/$(2).log

.PHONY: finish-idle finish-idle-bad

$(eval $(call finish_binary,$(FINISH_BUILD),$(FINISH_RESOLVER)))

finish-idle: $(FINISH_BUILD)/obj/Vcancan_tre_tb
	@failed=0; \
	$(foreach t,$(FINISH_TESTS),echo "finish-idle: run $(t): $(TB_RUN_$(t))"; { $(call finish_run,$(FINISH_BUILD),$(t),none); } || failed=1;) \
	if [ $$failed = 0 ]; then echo "finish-idle: PASS"; else echo "finish-idle: FAIL"; fi; exit $$failed

# The bad case is a resolver copy that enters the head-write step for a decision with frees and no head write,
# which then spends one idle cycle there. The headers run has no such decision, so the overlap run is added, and
# the count is judged over both runs.
FINISH_BAD_BUILD ?= build/tb_finish_bad
FINISH_BAD_RESOLVER := $(FINISH_BAD_BUILD)/tre_resolver.sv
FINISH_BAD_TESTS ?= headers overlap

$(FINISH_BAD_RESOLVER): rtl/tre_resolver.sv tb/finish_idle_mutant.sed checks/mutant_copy.sh
	checks/mutant_copy.sh $< tre_resolver tre_resolver tb/finish_idle_mutant.sed $@

$(eval $(call finish_binary,$(FINISH_BAD_BUILD),$(FINISH_BAD_RESOLVER)))

finish-idle-bad: $(FINISH_BAD_BUILD)/obj/Vcancan_tre_tb
	@failed=0; \
	$(foreach t,$(FINISH_BAD_TESTS),echo "finish-idle-bad: run $(t): $(TB_RUN_$(t))"; { $(call finish_run,$(FINISH_BAD_BUILD),$(t),any); } || failed=1;) \
	if [ $$failed != 0 ]; then echo "finish-idle-bad: a run of the bad copy did not reach its end"; exit 1; fi; \
	total=$$(cat $(foreach t,$(FINISH_BAD_TESTS),$(FINISH_BAD_BUILD)/$(t).log) | awk '/^finish idle: [0-9]+ cycles \(/ { total += $$3 } END { print total + 0 }'); \
	if [ "$$total" -gt 0 ]; then echo "finish-idle-bad: the monitor found $$total idle cycles in the bad copy, as it must"; \
	else echo "finish-idle-bad: the monitor found no idle cycle in the bad copy"; exit 1; fi

# Rate table of every rate kind over seeds, with sessions on 64-byte boundaries and at random offsets, outside CI
# Each run is the headers run with +all_rates, so the same runs give the worst headers phase of each seed. A run
# with every kind takes some 220,000 cycles, so the watchdog limit is raised for these runs only.
RATE_BUILD ?= build/rate_table
RATE_SEEDS ?= $(shell seq 1 64)
RATE_OFFSETS ?= aligned random
RATE_JOBS ?= 6
RATE_ARGS ?= +test=headers +all_rates +max_cycles=400000
RATE_LISTED ?= tests/cases/rate_listed_offsets.txt
RATE_LOGS = $(foreach o,$(RATE_OFFSETS),$(foreach s,$(RATE_SEEDS),$(RATE_BUILD)/$(o)_$(s).log)) $(RATE_BUILD)/listed_1.log

# Gather the figures of every log, lowest and highest per kind and offset, and list the runs that did not pass
define RATE_TABLE
FNR == 1 {
  runs++
  name = FILENAME; sub(/^.*\//, "", name); sub(/\.log$$/, "", name)
  split(name, part, "_"); offset = part[1]; seed = part[2]
  if (!(offset in seen_offset)) { seen_offset[offset] = 1; offsets[++offset_count] = offset }
  waits = 0
}
/^BENCH PASS$$/ { passed[FILENAME] = 1 }
/^BENCH FAIL/ { failed[FILENAME] = 1; if (fails[FILENAME]++ < 3) message[FILENAME] = message[FILENAME] "\n    " $$0 }
NF && !/^- / { last[FILENAME] = $$0 }
/waits for rest$$/ { waits = $$(NF - 3) }
/^FIGURE headers_per_kcycle / { headers[offset, seed] = $$3 }
/^FIGURE rate_/ {
  kind = substr($$2, 6); key = kind SUBSEP offset
  if (!(kind in seen_kind)) { seen_kind[kind] = 1; kinds[++kind_count] = kind }
  if (!(key in low) || $$3 < low[key]) low[key] = $$3
  if (!(key in high) || $$3 > high[key]) high[key] = $$3
  count[key]++; rests[key] += waits; waits = 0
}
END {
  printf "%-16s %-8s %6s %8s %8s %6s\n", "kind", "offsets", "seeds", "lowest", "highest", "waits"
  for (k = 1; k <= kind_count; k++)
    for (o = 1; o <= offset_count; o++) {
      key = kinds[k] SUBSEP offsets[o]
      if (key in count) printf "%-16s %-8s %6d %8d %8d %6d\n", kinds[k], offsets[o], count[key], low[key], high[key], rests[key]
    }
  for (o = 1; o <= offset_count; o++) {
    line = ""; worst = ""
    for (s = 1; s <= 1000; s++)
      if ((offsets[o], s) in headers) {
        line = line " " s ":" headers[offsets[o], s]
        if (worst == "" || headers[offsets[o], s] < worst) worst = headers[offsets[o], s]
      }
    if (line != "") printf "headers_per_kcycle %s, seed:figure%s, lowest %s\n", offsets[o], line, worst
  }
  bad = 0
  missing = runs != ARGC - 1 || kind_count == 0
  for (i = 1; i < ARGC; i++) {
    f = ARGV[i]
    if (!passed[f] || failed[f] || last[f] != "BENCH PASS") { printf "rate-table: %s did not pass%s\n", f, message[f]; bad++ }
  }
  if (missing) print "rate-table: a log is missing or empty, or no log holds a rate figure"
  if (bad || missing) { printf "rate-table: FAIL, %d of %d runs did not pass\n", bad, ARGC - 1; exit 1 }
  printf "rate-table: PASS, %d runs\n", ARGC - 1
}
endef
export RATE_TABLE

.PHONY: rate-table

rate-table: $(TB_BIN)
	@mkdir -p $(RATE_BUILD)
	@rm -f $(RATE_BUILD)/*.log
	@echo "rate-table: seeds $(firstword $(RATE_SEEDS)) to $(lastword $(RATE_SEEDS)) at $(RATE_OFFSETS) offsets, $(RATE_JOBS) runs at a time"
	@for o in $(RATE_OFFSETS); do for s in $(RATE_SEEDS); do echo $$o $$s; done; done | \
	  xargs -n 2 -P $(RATE_JOBS) sh -c '$(TB_BIN) $(RATE_ARGS) +session_offset=$$0 +seed=$$1 +period_ns=$(TB_PERIOD) \
	    > $(RATE_BUILD)/$$0_$$1.log 2>&1; echo "rate-table: run $$0 seed $$1: $$(grep -c "^FIGURE rate_" $(RATE_BUILD)/$$0_$$1.log) rate figures"'
	@echo "rate-table: sessions opened at the sequence numbers in $(RATE_LISTED)"
	@$(TB_BIN) +test=headers +seed=1 +offset_list=$(RATE_LISTED) +period_ns=$(TB_PERIOD) > $(RATE_BUILD)/listed_1.log 2>&1 || true
	@awk "$$RATE_TABLE" $(RATE_LOGS) > $(RATE_BUILD)/table.txt; status=$$?; cat $(RATE_BUILD)/table.txt; exit $$status
