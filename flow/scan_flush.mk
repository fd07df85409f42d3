# ----------------------------------------------------------------------------
# scan_flush.mk : scan shift flush of the routed netlists
# ----------------------------------------------------------------------------

SCAN_FLUSH_DIR        := build/scan_flush
SCAN_FLUSH_LEVELS     := skt_lane skt_top
SCAN_FLUSH_LIBS       := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SCAN_FLUSH_BENCH      := tb/scan_flush_tb.sv
SCAN_FLUSH_SEED       := 1

# Chain ports of each level's own chains. At the top the lane ports cross
# stand-ins that wire scan_out to scan_in, so they must show length 0.
SCAN_OWN_skt_lane     := 0:3
SCAN_OWN_skt_top      := 32:35
SCAN_THROUGH_skt_lane :=
SCAN_THROUGH_skt_top  := 0:31
SCAN_STUBS_skt_lane   :=
SCAN_STUBS_skt_top    := tb/scan_flush_lane_stub.sv

# The simulator takes as many threads as the machine has cores, so it runs
# pinned to THREADS cores.
scan_flush_cores       = taskset -c 0-$$(($(THREADS) - 1))

# ============================================================================
# Flush of a netlist
# ============================================================================

# $(call scan_flush_simulate,LEVEL,NETLIST,FOLDER)
# Cell models, file list and pattern length, then the shift itself. A run
# that ends early is caught by the check, which wants the bench's last line.
define scan_flush_simulate
	@mkdir -p $3
	python3 scripts/scan_flush.py prepare --level $1 --netlist $2 --bench $(SCAN_FLUSH_BENCH) \
	  --models $(SCAN_STUBS_$1) $(addprefix macros/,$(addsuffix .v,$(MACROS_$1))) \
	  --own "$(SCAN_OWN_$1)" --through "$(SCAN_THROUGH_$1)" --lib-dir $(SCAN_FLUSH_LIBS) --out $3
	$(scan_flush_cores) $(call simulate,$3/files.f,scan_flush_tb,$(SCAN_FLUSH_SEED),$$(cat $3/plusargs)) \
	  > $3/run.log 2>&1 || echo "simulator exit $$?" >> $3/run.log
endef

scan_flush_check = python3 scripts/scan_flush.py check --expect $1/expect.json --log $1/run.log

# ============================================================================
# Levels
# ============================================================================

# The lane's own chains are flushed on the lane's netlist; the top's run
# replaces every lane by a stand-in.
.PHONY: $(addprefix scan-flush-,$(SCAN_FLUSH_LEVELS))
$(addprefix scan-flush-,$(SCAN_FLUSH_LEVELS)): scan-flush-%:
	@test -f build/$*/final.v || { echo "scan flush of $*: build/$*/final.v is missing"; exit 1; }
	@$(if $(SCAN_THROUGH_$*),echo "scan flush of $*: each lane replaced by a stand-in with scan_out wired to scan_in")
	$(call scan_flush_simulate,$*,build/$*/final.v,$(SCAN_FLUSH_DIR)/$*)
	$(call scan_flush_check,$(SCAN_FLUSH_DIR)/$*) | tee $(SCAN_FLUSH_DIR)/$*/report.txt

# ============================================================================
# Bad cases
# ============================================================================

# Each script plants one fault in a copy of the lane netlist, and the check
# must refuse the copy for the reason given (an extended regular expression).
SCAN_CASES                  := crossed broken unstitched
SCAN_CASE_REASON_crossed    := scan_out\[0\] carries scan_in\[1\] .*scan_out\[1\] carries scan_in\[0\]
SCAN_CASE_REASON_broken     := scan_out\[0\] reproduces no scan_in
SCAN_CASE_REASON_unstitched := chains hold [0-9]+ flops, the netlist has [0-9]+ scan flops

.PHONY: scan-flush-case
scan-flush-case: $(addprefix scan-flush-case-,$(SCAN_CASES))
	@echo "the scan flush refused every planted fault: $(SCAN_CASES)"

.PHONY: $(addprefix scan-flush-case-,$(SCAN_CASES))
$(addprefix scan-flush-case-,$(SCAN_CASES)): scan-flush-case-%:
	@mkdir -p $(SCAN_FLUSH_DIR)/case_$*
	sed -f tests/cases/scan_flush_$*.sed build/skt_lane/final.v > $(SCAN_FLUSH_DIR)/case_$*/skt_lane.v
	cmp -s build/skt_lane/final.v $(SCAN_FLUSH_DIR)/case_$*/skt_lane.v \
	  && { echo "the planted fault $* did not apply"; exit 1; } || true
	$(call scan_flush_simulate,skt_lane,$(SCAN_FLUSH_DIR)/case_$*/skt_lane.v,$(SCAN_FLUSH_DIR)/case_$*)
	@if $(call scan_flush_check,$(SCAN_FLUSH_DIR)/case_$*) > $(SCAN_FLUSH_DIR)/case_$*/report.txt; then \
	  cat $(SCAN_FLUSH_DIR)/case_$*/report.txt; echo "the scan flush passed the planted fault $*"; exit 1; \
	fi
	@cat $(SCAN_FLUSH_DIR)/case_$*/report.txt
	@grep -qE "$(SCAN_CASE_REASON_$*)" $(SCAN_FLUSH_DIR)/case_$*/report.txt \
	  || { echo "the scan flush refused $* for another reason than: $(SCAN_CASE_REASON_$*)"; exit 1; }
	@echo "the scan flush refused the planted fault $*"
