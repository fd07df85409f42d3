# ----------------------------------------------------------------------------
# chip.mk : chip-level timing of the top's views
# ----------------------------------------------------------------------------

CHIP_SDC     ?= constraints/skt_top_chip.sdc
CHIP_VIEWS   ?= build/skt_top
CHIP_MODES   := func shift
CHIP_CORNERS := slow fast

chip_environment = FLOW_PLATFORM=$(FLOW_PLATFORM) FLOW_THREADS=$(THREADS) CHIP_VIEWS=$(CHIP_VIEWS)

# $(call chip_runs,SDC,FOLDER): one timer run for each mode and corner,
# then the figures of all of them in FOLDER/chip_timing.txt. A run that
# fails leaves its figures unknown, which the check refuses.
define chip_runs
	@mkdir -p $2
	@rm -f $2/chip_timing.*
	@for corner in $(CHIP_CORNERS); do \
	  for mode in $(CHIP_MODES); do \
	    echo "chip timing, $$mode at $$corner"; \
	    $(chip_environment) CHIP_SDC=$1 CHIP_MODE=$$mode CHIP_CORNER=$$corner \
	      CHIP_OUT=$2/chip_timing.$$mode.$$corner.txt \
	      $(call layout_run,flow/chip_timing.tcl,$2/chip_timing.$$mode.$$corner.log) \
	      || tail -20 $2/chip_timing.$$mode.$$corner.log; \
	  done; \
	done
	@for corner in $(CHIP_CORNERS); do for mode in $(CHIP_MODES); do \
	  cat $2/chip_timing.$$mode.$$corner.txt 2>/dev/null || true; \
	done; done > $2/chip_timing.txt
endef

# The views of the last layout of the top, with the hand-off constraints.
# The target does not depend on the layout, so that it never starts one.
.PHONY: chip-timing
chip-timing:
	$(call chip_runs,$(CHIP_SDC),build/skt_top/chip)
	python3 scripts/chip_check.py build/skt_top/chip/chip_timing.txt --pending $(REPORT_PENDING)

# Release 1.1's hand-off constraints on the same views: the AXI4-Lite
# paths dropped between asynchronous groups, delays on pins of the other
# direction, the AXI4-Stream and the shift ports counted from the clock
# pins, and the scan ports without functional budgets. The check must
# refuse each of them.
chip_case_faults := axil_inputs_setup_untimed/func/SS axil_outputs_hold_untimed/func/FF \
                    wrong_direction_delays/func/SS wrong_direction_delays/shift/FF \
                    stream_outputs_setup_ps/func/SS stream_inputs_hold_ps/func/FF \
                    stream_inputs_hold_ps/shift/SS scan_inputs_hold_ps/shift/FF lane_links_hold_ps/shift/FF \
                    scan_inputs_hold_untimed/func/SS

.PHONY: chip-timing-case
chip-timing-case:
	$(call chip_runs,tests/cases/chip_release_1_1.sdc,build/chip_case)
	@if python3 scripts/chip_check.py build/chip_case/chip_timing.txt \
	    --pending tests/cases/report_pending_unlisted > build/chip_case/check.log 2>&1; then \
	  cat build/chip_case/check.log; echo "the chip timing check passed release 1.1's constraints"; exit 1; \
	fi
	@for item in $(chip_case_faults); do \
	  grep -q "^FAIL $$item:" build/chip_case/check.log \
	    || { cat build/chip_case/check.log; echo "the chip timing check missed $$item"; exit 1; }; \
	done
	@echo "the chip timing check refused release 1.1's constraints on: $(chip_case_faults)"
