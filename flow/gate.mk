# ----------------------------------------------------------------------------
# gate.mk : layout gate of each level and its bad case
# ----------------------------------------------------------------------------

GATE_PENDING ?= signoff/pending

# ============================================================================
# Gate of each level
# ============================================================================

# The gate reads whatever the level's last stage left, so it runs after the
# layout and builds nothing itself.
define gate_rule
.PHONY: gate-$1
gate-$1:
	@mkdir -p build/$1/reports
	$(call flow_environment,$1) $$(call layout_run,flow/gate.tcl,build/$1/gate.log) \
	  || { tail -20 build/$1/gate.log; exit 1; }
	python3 scripts/flow_gate.py $1 --pending $(GATE_PENDING)
endef

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call gate_rule,$(level))))

# ============================================================================
# Bad case
# ============================================================================

# The kept counts hold router violations, slew violations, negative setup
# slack and negative hold slack in shift. Without rows for them the gate
# must refuse all four, and with the rows it must pass. A functional row
# for the same corner must not cover the miss in shift.
gate_case_faults := router_violations slew_violations setup_wns_slow_ps shift_hold_wns_fast_ps

.PHONY: gate-case
gate-case:
	@mkdir -p build/gate_case
	@if python3 scripts/flow_gate.py skt_lane --report tests/cases/gate_bad.txt \
	    --pending tests/cases/gate_pending_unlisted > build/gate_case/unlisted.log 2>&1; then \
	  cat build/gate_case/unlisted.log; echo "the gate passed unlisted problems"; exit 1; \
	fi
	@for fault in $(gate_case_faults); do \
	  grep -q "^FAIL $$fault:" build/gate_case/unlisted.log \
	    || { cat build/gate_case/unlisted.log; echo "the gate missed $$fault"; exit 1; }; \
	done
	@echo "the gate refused the unlisted problems: $(gate_case_faults)"
	@python3 scripts/flow_gate.py skt_lane --report tests/cases/gate_bad.txt \
	    --pending tests/cases/gate_pending_listed > build/gate_case/listed.log 2>&1 \
	  || { cat build/gate_case/listed.log; echo "the gate refused listed problems"; exit 1; }
	@echo "the gate passed the same problems once listed"
