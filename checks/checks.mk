# Design checks beside sign-off

.PHONY: check-proof check-proof-bad checks checks-bad check-scan check-scan-bad check-reset check-reset-bad check-slvt check-slvt-bad check-clocks check-clocks-bad \
  check-mutant-copy-bad

CHECKS := build/checks
KIT_DIR := $(FLOW_HOME)/platforms/asap7
SRAM_MODELS := tb/models/fakeram_256x128.sv tb/models/fakeram7_256x32.sv
KIT_LEFS = $(shell tclsh flow/kit_list.tcl lef)
export SIMULATOR_GATES_RUN
export PYTHONDONTWRITEBYTECODE := 1

# Inputs, by default from the latest stage that exists
CHECK_NETLIST ?= $(lastword $(wildcard $(FLOW)/7_place.v $(FLOW)/9_groute.v $(FLOW)/final/cancan_tre.v))
CHECK_SCAN_REPORT ?= $(FLOW)/scan_chains.rpt
CHECK_DATABASE ?= $(lastword $(wildcard $(FLOW)/8_cts.odb $(FLOW)/9_groute.odb $(FLOW)/10_route.odb $(FLOW)/11_eco.odb))
CHECK_SPEF ?=

# Kit cell models in every flavour
# The kit ships RVT models only; the other flavours have the same functions under their own names.
CELL_MODELS := $(CHECKS)/cells/asap7_cells.v
$(CELL_MODELS): $(wildcard $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_*.v) $(KIT_DIR)/verilog/stdcell/empty.v
	@mkdir -p $(dir $@)
	for flavour in R L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $^; done > $@.part
	mv $@.part $@

checks: check-scan check-reset check-slvt check-clocks
checks-bad: check-scan-bad check-reset-bad check-slvt-bad check-clocks-bad

# Scan: trace every chain in the netlist, then shift a flush and a pattern through all of them
SCAN_CHAIN_COUNT := $(shell awk '$$2 == "scan_chain_count" {print $$3}' flow/settings.tcl)
SCAN_CHECK = checks/scan_check.sh $(1) $(CHECK_SCAN_REPORT) $(SCAN_CHAIN_COUNT) $(2) $(CELL_MODELS) $(SRAM_MODELS)

check-scan: $(CELL_MODELS)
	$(call SCAN_CHECK,$(CHECK_NETLIST),$(CHECKS)/scan)

# Each bad case plants its fault in a copy of the netlist, where the check must fail
SCAN_BAD_CASES := scan_reordered scan_unhooked
check-scan-bad: $(CELL_MODELS)
	@for case in $(SCAN_BAD_CASES); do \
	  mkdir -p $(CHECKS)/$$case; \
	  python3 checks/netlist_fault.py --netlist $(CHECK_NETLIST) --report $(CHECK_SCAN_REPORT) \
	    --fault tests/cases/$$case/fault.txt --output $(CHECKS)/$$case/netlist.v || exit 1; \
	  if $(call SCAN_CHECK,$(CHECKS)/$$case/netlist.v,$(CHECKS)/$$case) > $(CHECKS)/$$case/check.log 2>&1; then \
	    tail -5 $(CHECKS)/$$case/check.log; echo "check-scan-bad: the check passed $$case"; exit 1; \
	  fi; \
	  grep -E 'FAIL' $(CHECKS)/$$case/check.log | head -4; \
	  echo "check-scan-bad: the check failed $$case, as it must"; \
	done

# Reset: both resets for their minimum lengths from unknown state, then every control output must be known
RESET_CHECK = checks/run_logged.sh $(2)/reset.log "reset: PASS" \
  $(SIMULATOR_GATES_RUN) reset_tb checks/reset_tb.sv $(CELL_MODELS) $(SRAM_MODELS) $(1)

check-reset: $(CELL_MODELS)
	@test -f "$(CHECK_NETLIST)" || { echo "check-reset: no netlist '$(CHECK_NETLIST)'"; exit 1; }
	$(call RESET_CHECK,$(CHECK_NETLIST),$(CHECKS)/reset)

# The bad case cuts the register behind one control output off from reset
RESET_BAD := reset_unreached
check-reset-bad: $(CELL_MODELS)
	@mkdir -p $(CHECKS)/$(RESET_BAD)
	@python3 checks/netlist_fault.py --netlist $(CHECK_NETLIST) --fault tests/cases/$(RESET_BAD)/fault.txt \
	  --output $(CHECKS)/$(RESET_BAD)/netlist.v $(KIT_LEFS)
	@if $(call RESET_CHECK,$(CHECKS)/$(RESET_BAD)/netlist.v,$(CHECKS)/$(RESET_BAD)) > $(CHECKS)/$(RESET_BAD)/check.log 2>&1; then \
	  tail -5 $(CHECKS)/$(RESET_BAD)/check.log; echo "check-reset-bad: the check passed $(RESET_BAD)"; exit 1; \
	fi; \
	grep -E 'FAIL' $(CHECKS)/$(RESET_BAD)/check.log | head -4; \
	echo "check-reset-bad: the check failed $(RESET_BAD), as it must"

# SLVT share of the standard cells, ties counted, with taps, fill, decap and macros set aside
SLVT_LIMIT_PCT := 32
SLVT_CHECK = python3 checks/slvt_share.py --netlist $(1) --limit $(SLVT_LIMIT_PCT) $(KIT_LEFS)

check-slvt:
	@test -f "$(CHECK_NETLIST)" || { echo "check-slvt: no netlist '$(CHECK_NETLIST)'"; exit 1; }
	@$(call SLVT_CHECK,$(CHECK_NETLIST))

SLVT_BAD := tests/cases/slvt_over/netlist.v
check-slvt-bad:
	@if $(call SLVT_CHECK,$(SLVT_BAD)); then \
	  echo "check-slvt-bad: the check passed $(SLVT_BAD)"; exit 1; \
	else echo "check-slvt-bad: the check failed $(SLVT_BAD), as it must"; fi

# Clock trees: arrival at every register and memory clock pin at each corner, port registers on the north and
# south edges near their mean, and the axil_clk tree against the clk tree at the control registers.
# The SDC sets no slew limit on clock paths, so no clock slew check is made here.
CLOCK_LIMIT_PS := 30
CLOCK_CORNERS := SS FF
CLOCK_CHECK = CHECK_DATABASE=$(CHECK_DATABASE) CHECK_SPEF=$(CHECK_SPEF) CHECK_CORNER=$(2) \
  CHECK_SKEW_LIMIT=$(CLOCK_LIMIT_PS) CHECK_OUTPUT=$(1)/$(2).txt CHECK_FAULT='$(3)' \
  checks/run_logged.sh $(1)/$(2).log "clock tree: PASS" $(ROUTER_RUN) checks/clock_tree.tcl

check-clocks:
	@test -f "$(CHECK_DATABASE)" || { echo "check-clocks: no clock tree database (8_cts.odb or later) in $(FLOW)"; exit 1; }
	@failed=0; for corner in $(CLOCK_CORNERS); do \
	  $(call CLOCK_CHECK,$(CHECKS)/clock,$$corner) | grep -E '^(clock tree|run )'; \
	  test "$$(cat $(CHECKS)/clock/$$corner.log.status)" = 0 && grep -q '^clock tree: PASS' $(CHECKS)/clock/$$corner.log \
	    || failed=1; \
	done; exit $$failed

# The bad case clocks one north port register through a chain of extra buffers
CLOCK_BAD := clock_late_register
check-clocks-bad:
	@test -f "$(CHECK_DATABASE)" || { echo "check-clocks-bad: no clock tree database (8_cts.odb or later) in $(FLOW)"; exit 1; }
	@for corner in $(CLOCK_CORNERS); do \
	  $(call CLOCK_CHECK,$(CHECKS)/$(CLOCK_BAD),$$corner,$(shell grep -v '^#' tests/cases/$(CLOCK_BAD)/fault.txt)) > /dev/null; \
	  if grep -E '^clock tree: north ports .* FAIL$$' $(CHECKS)/$(CLOCK_BAD)/$$corner.log; then \
	    echo "check-clocks-bad: the check failed $(CLOCK_BAD) at $$corner, as it must"; \
	  else tail -12 $(CHECKS)/$(CLOCK_BAD)/$$corner.log; echo "check-clocks-bad: the check passed $(CLOCK_BAD) at $$corner"; exit 1; fi; \
	done

# Proofs, each as file, task and a variant task that must fail
# chunk_fits: the lanes' chunk check equals the arithmetic over the range of the lane's copy, and fails
# without that range. chunk_reserve: the copy's timing keeps the reserve in every run from reset, and fails
# without the reservation of one cycle earlier. finish_wait: the resolver waits for the finish's link read
# only in that step, the step always has a read to make or to await, and the proof fails from any start state. byte_gate: a byte count's amount is zero while its
# gate is shut, and fails with a one-cycle core reset. interval_limit: no held interval lies both below and
# above an out-of-order segment, and fails on unordered intervals. top_reset: the top's copy without its own
# core reset gives the units the same ready flag and lane order, and fails with a one-cycle core reset.
PROOFS := chunk_fits_proof:proof:wide chunk_reserve_check:bounded:stale finish_wait_proof:proof:anystart \
  byte_gate_proof:proof:short interval_limit_proof:proof:invalid top_reset_proof:proof:short

# Mutated copies that the side-by-side proofs read, each from its module and a file of edits
MUTANTS := $(CHECKS)/mutants
MUTANT_COPIES := $(MUTANTS)/cancan_tre_unreset.sv

$(MUTANTS)/cancan_tre_unreset.sv: rtl/cancan_tre.sv checks/top_reset_mutant.sed checks/mutant_copy.sh
	checks/mutant_copy.sh $< cancan_tre cancan_tre_unreset checks/top_reset_mutant.sed $@

# The script must refuse an edit that no longer matches a line of its source
MUTANT_COPY_BAD := tests/cases/mutant_edit_stale
check-mutant-copy-bad:
	@mkdir -p $(MUTANTS)
	@if checks/mutant_copy.sh rtl/cancan_tre.sv cancan_tre cancan_tre_stale $(MUTANT_COPY_BAD)/edits.sed \
	  $(MUTANTS)/cancan_tre_stale.sv > $(MUTANTS)/stale.log 2>&1; then \
	  echo "check-mutant-copy-bad: the script wrote a copy from $(MUTANT_COPY_BAD)"; exit 1; \
	fi; \
	if ! grep 'changed 0 lines' $(MUTANTS)/stale.log; then \
	  cat $(MUTANTS)/stale.log; echo "check-mutant-copy-bad: the script failed for another reason"; exit 1; \
	fi; \
	echo "check-mutant-copy-bad: the script refused $(MUTANT_COPY_BAD), as it must"

check-proof: $(MUTANT_COPIES)
	@mkdir -p $(CHECKS)
	@failed=0; for entry in $(PROOFS); do \
	  file=$${entry%%:*}; rest=$${entry#*:}; task=$${rest%%:*}; \
	  echo "check-proof: $$file"; \
	  if (cd checks && sby -f -d $(abspath $(CHECKS))/$${file}_$$task $$file.sby $$task) > $(CHECKS)/$${file}_$$task.log 2>&1; then \
	    echo "check-proof: $$file holds"; \
	  else tail -5 $(CHECKS)/$${file}_$$task.log; echo "check-proof: $$file FAIL"; failed=1; fi; \
	done; exit $$failed

check-proof-bad: $(MUTANT_COPIES) check-mutant-copy-bad
	@mkdir -p $(CHECKS)
	@failed=0; for entry in $(PROOFS); do \
	  file=$${entry%%:*}; bad=$${entry##*:}; \
	  log=$(CHECKS)/$${file}_$$bad.log; \
	  if (cd checks && sby -f -d $(abspath $(CHECKS))/$${file}_$$bad $$file.sby $$bad) > $$log 2>&1; then \
	    echo "check-proof-bad: $$file passed its variant $$bad"; failed=1; \
	  elif grep -q 'DONE (FAIL' $$log; then \
	    echo "check-proof-bad: $$file failed its variant $$bad, as it must"; \
	  else tail -5 $$log; echo "check-proof-bad: $$file did not run its variant $$bad"; failed=1; fi; \
	done; exit $$failed
