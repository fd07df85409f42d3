# ----------------------------------------------------------------------------
# report.mk : flat timing and clock trunk reports of the top
# ----------------------------------------------------------------------------

REPORT_PENDING ?= signoff/pending
REPORT_DIR     := build/skt_top/reports
REPORT_MODES   := func shift
REPORT_CORNERS := slow fast

# Neither target depends on the layout: both read whatever final database
# each level holds, so that a report never starts a layout run.
report_environment = FLOW_PLATFORM=$(FLOW_PLATFORM) FLOW_HOOKS=$(FLOW_HOOKS) FLOW_THREADS=$(THREADS)

# ============================================================================
# Flat timing
# ============================================================================

# Parasitics of each level, then one session for each corner and mode. A
# session that fails leaves its figures unknown, which the check refuses.
.PHONY: flat-timing
flat-timing:
	@mkdir -p $(REPORT_DIR)
	@for level in $(LAYOUT_LEVELS); do \
	  echo "parasitics of $$level"; \
	  $(report_environment) FLAT_STEP=extract FLOW_BUILD=build/$$level FLOW_LEVEL=$$level FLOW_LANE=$(LANE_VIEWS) \
	    $(call layout_run,flow/flat_timing.tcl,build/$$level/flat_extract.log) \
	    || { tail -20 build/$$level/flat_extract.log; exit 1; }; \
	done
	@rm -f $(REPORT_DIR)/flat_timing.*.txt
	@for corner in $(REPORT_CORNERS); do \
	  for mode in $(REPORT_MODES); do \
	    echo "flat timing, $$mode at $$corner"; \
	    $(report_environment) FLAT_STEP=time FLAT_CORNER=$$corner FLAT_MODE=$$mode \
	      FLAT_LANE=build/skt_lane FLAT_TOP=build/skt_top FLAT_SDC=constraints/skt_top_$$mode.sdc \
	      FLAT_OUT=$(REPORT_DIR)/flat_timing.$$mode.$$corner.txt \
	      $(call layout_run,flow/flat_timing.tcl,build/skt_top/flat_$${mode}_$$corner.log) \
	      || tail -20 build/skt_top/flat_$${mode}_$$corner.log; \
	  done; \
	done
	@for corner in $(REPORT_CORNERS); do for mode in $(REPORT_MODES); do \
	  cat $(REPORT_DIR)/flat_timing.$$mode.$$corner.txt 2>/dev/null || true; \
	done; done > $(REPORT_DIR)/flat_timing.txt
	python3 scripts/flat_check.py $(REPORT_DIR)/flat_timing.txt --pending $(REPORT_PENDING)

# The kept report has figures beyond their limits and one figure unknown,
# and the check must refuse each of them.
flat_case_faults := block_skew_ps/func/SS lane3_skew_ps/func/FF hold_wns_ps/shift/FF gate_enable_setup_ps/func/FF idle_share_pct/func/SS \
                    axil_hold_ps/shift/FF

.PHONY: flat-timing-case
flat-timing-case:
	@mkdir -p build/report_case
	@if python3 scripts/flat_check.py tests/cases/flat_timing_bad.txt \
	    --pending tests/cases/report_pending_unlisted > build/report_case/flat.log 2>&1; then \
	  cat build/report_case/flat.log; echo "the flat timing check passed figures beyond their limits"; exit 1; \
	fi
	@for item in $(flat_case_faults); do \
	  grep -q "^FAIL $$item:" build/report_case/flat.log \
	    || { cat build/report_case/flat.log; echo "the flat timing check missed $$item"; exit 1; }; \
	done
	@echo "the flat timing check refused the bad report on: $(flat_case_faults)"

# ============================================================================
# Clock trunk
# ============================================================================

.PHONY: trunk-report
trunk-report:
	@mkdir -p $(REPORT_DIR)
	@rm -f $(REPORT_DIR)/trunk.*.txt $(REPORT_DIR)/trunk.*.enables.rpt
	@if [[ ! -f build/skt_top/final.slow.spef || build/skt_top/final.odb -nt build/skt_top/final.slow.spef ]]; then \
	  echo "parasitics of skt_top"; \
	  $(report_environment) FLAT_STEP=extract FLOW_BUILD=build/skt_top FLOW_LEVEL=skt_top FLOW_LANE=$(LANE_VIEWS) \
	    $(call layout_run,flow/flat_timing.tcl,build/skt_top/flat_extract.log) \
	    || { tail -20 build/skt_top/flat_extract.log; exit 1; }; \
	fi
	@for corner in $(REPORT_CORNERS); do \
	  for mode in $(REPORT_MODES); do \
	    echo "trunk, $$mode at $$corner"; \
	    $(report_environment) TRUNK_CORNER=$$corner TRUNK_MODE=$$mode FLOW_BUILD=build/skt_top FLOW_LANE=$(LANE_VIEWS) \
	      TRUNK_SDC=constraints/skt_top_$$mode.sdc TRUNK_OUT=$(REPORT_DIR)/trunk.$$mode.$$corner.txt \
	      $(call layout_run,flow/trunk_report.tcl,build/skt_top/trunk_$${mode}_$$corner.log) \
	      || tail -20 build/skt_top/trunk_$${mode}_$$corner.log; \
	  done; \
	done
	@for corner in $(REPORT_CORNERS); do for mode in $(REPORT_MODES); do \
	  cat $(REPORT_DIR)/trunk.$$mode.$$corner.txt 2>/dev/null || true; \
	done; done > $(REPORT_DIR)/trunk.txt
	python3 scripts/trunk_wires.py build/skt_top/final.def --out $(REPORT_DIR)/trunk_wires.txt
	python3 scripts/trunk_check.py $(REPORT_DIR)/trunk.txt --pending $(REPORT_PENDING)

# The table of the integration notes, from the last trunk report. It is
# generated and kept with its generator.
TRUNK_TABLE := doc/trunk_table.rst

.PHONY: trunk-table
# TRUNK_RUN names the run and commit that built the routed top.
TRUNK_RUN ?= the routed top in build/ at commit $(shell git rev-parse --short HEAD 2>/dev/null)

trunk-table:
	python3 scripts/trunk_table.py $(REPORT_DIR)/trunk.txt --out $(TRUNK_TABLE) --pending $(REPORT_PENDING) \
	  --wires $(REPORT_DIR)/trunk_wires.txt --run "$(TRUNK_RUN)"

# The kept report plants faults in both modes: late lane pins, which pass
# 330 ps or the 25 ps spread, a forwarded clock off its flops, two regional
# gate enables short of setup and hold, a group spread that disagrees with
# its pins and a figure not measured. The check must refuse each of them and
# nothing else.
trunk_case_faults := lane_pins_max_ps/func/SS lane_pins_spread_ps/func/SS axi_clk_out_late_offset_ps/func/FF \
                     lane_gate_out_spread_ps/func/FF lane4_enable_setup_ps/func/SS decision_enable_hold_ps/func/FF \
                     lane_pins_spread_ps/shift/SS axi_clk_out_early_offset_ps/shift/FF top_tap_ps/shift/FF

.PHONY: trunk-report-case
trunk-report-case:
	@mkdir -p build/report_case
	@if python3 scripts/trunk_check.py tests/cases/trunk_bad.txt \
	    --pending tests/cases/report_pending_unlisted > build/report_case/trunk.log 2>&1; then \
	  cat build/report_case/trunk.log; echo "the trunk check passed arrivals beyond their limits"; exit 1; \
	fi
	@for item in $(trunk_case_faults); do \
	  grep -q "^FAIL $$item:" build/report_case/trunk.log \
	    || { cat build/report_case/trunk.log; echo "the trunk check missed $$item"; exit 1; }; \
	done
	@[[ $$(grep -c "^FAIL " build/report_case/trunk.log) -eq $(words $(trunk_case_faults)) ]] \
	  || { cat build/report_case/trunk.log; echo "the trunk check refused more than the planted faults"; exit 1; }
	@echo "the trunk check refused the bad report on: $(trunk_case_faults)"

# The kept routed trunk has a leg on M7 and a lane pin's net without wire,
# and the wire check must refuse both.
trunk_wires_case_faults := "has 1.0 um on M7" "lane 7 free pin) has no wire"

.PHONY: trunk-wires-case
trunk-wires-case:
	@mkdir -p build/report_case
	@if python3 scripts/trunk_wires.py tests/cases/trunk_wires_bad.def --out build/report_case/trunk_wires.txt \
	    > build/report_case/trunk_wires.log 2>&1; then \
	  cat build/report_case/trunk_wires.log; echo "the trunk wire check passed a bad trunk"; exit 1; \
	fi
	@for fault in $(trunk_wires_case_faults); do \
	  grep -q "^FAIL .*$$fault" build/report_case/trunk_wires.log \
	    || { cat build/report_case/trunk_wires.log; echo "the trunk wire check missed: $$fault"; exit 1; }; \
	done
	@echo "the trunk wire check refused the bad trunk"
