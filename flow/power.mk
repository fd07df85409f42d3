# ----------------------------------------------------------------------------
# power.mk : idle power of the routed levels from simulated activity
# ----------------------------------------------------------------------------

POWER_DIR          ?= build/power
POWER_LANE         ?= build/skt_lane
POWER_TOP          ?= build/skt_top
POWER_CORNERS      ?= typical slow
POWER_FLAT         ?= build/skt_top/reports/flat_timing.txt
POWER_SDC          := constraints/skt_top_func.sdc

# The specification's limit on the parked share, and the least share of
# register outputs that must find their activity
POWER_LIMIT_PCT    := 15
POWER_COVERAGE_PCT := 97

# Runs of the report and the bench tests they measure
POWER_WINDOWS      := full:workload parked:parked

# Clock ports take their activity from the constraints.
POWER_CLOCK_PORTS  := core_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3 lane_clk4 lane_clk5 lane_clk6 lane_clk7

power_period_ns     = $(call json_field,design.json,d["clocks"][0]["period_ns"])
power_period_ps     = $(call json_field,design.json,round(1000 * d["clocks"][0]["period_ns"]))
power_environment   = FLOW_PLATFORM=$(FLOW_PLATFORM) FLOW_THREADS=$(THREADS)

# ============================================================================
# Bench with an activity window
# ============================================================================

# The testbench is wrapped, not edited.
$(POWER_DIR)/bench/inputs.sha: FORCE
	@mkdir -p $(@D)
	python3 scripts/idle_power_bench.py --out $(@D)
	$(call content_stamp,design.json $(RTL_skt_top) $(BENCH_FILES) $(MACRO_MODELS) \
	  $(@D)/skt_power_tb.sv $(@D)/trace.vlt,$(BENCH_TOP) saif)

# Arrays up to 1024 words are dumped, which takes in every register array
# and leaves out the floor memory's model.
$(POWER_DIR)/bench/skt_power_tb: $(POWER_DIR)/bench/inputs.sha
	verilator --binary --timing -j $(THREADS) -Wno-fatal --trace-saif --trace-max-array 1024 \
	  --trace-max-width 65536 --top-module skt_power_tb -Mdir $(@D)/obj -o ../skt_power_tb \
	  $(@D)/trace.vlt $(MACRO_MODELS) $(RTL_skt_top) $(BENCH_FILES) $(@D)/skt_power_tb.sv \
	  > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

# ============================================================================
# Activity
# ============================================================================

# $(call power_windows,FOLDER)
# A plain run of each test, then a run that stops where its window starts
# and one that stops where the window ends.
define power_windows
	@mkdir -p $1/activity
	@for window in $(POWER_WINDOWS); do \
	  test=$${window#*:}; \
	  grep -q "\"+test=$$test\"" design.json || { echo "idle power: +test=$$test is not a run of the bench"; exit 1; }; \
	done
	@for window in $(POWER_WINDOWS); do \
	  run=$${window%%:*}; test=$${window#*:}; \
	  echo "activity of $$run: +test=$$test"; \
	  $(POWER_DIR)/bench/skt_power_tb +test=$$test +period_ns=$(power_period_ns) \
	    > $1/activity/$$run.bench.log 2>&1 || true; \
	  for stop in start end; do \
	    log=$1/activity/$$run.$$stop.log; \
	    $(POWER_DIR)/bench/skt_power_tb +test=$$test +period_ns=$(power_period_ns) +activity_window=$$test \
	      +activity_stop=$$stop +activity_file=$1/activity/$$run.$$stop.saif > $$log 2>&1 || true; \
	    if ! grep -q "^ACTIVITY $$stop " $$log || grep -q "BENCH FAIL\|%Fatal\|%Error" $$log; then \
	      tail -5 $$log; echo "idle power: the $$run window did not reach its $$stop ($$log)"; exit 1; \
	    fi; \
	    grep "^ACTIVITY $$stop " $$log; \
	  done; \
	done
endef

# $(call power_annotate,FOLDER,RUN)
power_annotate = python3 scripts/idle_power_activity.py --run $2 \
	--start $1/activity/$2.start.saif --end $1/activity/$2.end.saif \
	--lane-netlist $(POWER_LANE)/final.v --top-netlist $(POWER_TOP)/final.v --macro-dir macros \
	--clock-ports $(POWER_CLOCK_PORTS) --period-ps $(power_period_ps) \
	--min-coverage-pct $(POWER_COVERAGE_PCT) --tcl $1/activity/$2.tcl --summary $1/activity/$2.json \
	--missed $1/activity/$2.missed

# ============================================================================
# Parasitics
# ============================================================================

# Each level is extracted from its own final database when the database is
# newer than the last extraction, so that the parasitics match the netlist
# written beside it. Like the other reports, this never starts a layout run.
define power_parasitics
	@mkdir -p $(POWER_DIR)/parasitics
	@for level in skt_lane:$(POWER_LANE) skt_top:$(POWER_TOP); do \
	  name=$${level%%:*}; folder=$${level#*:}; spef=$(POWER_DIR)/parasitics/$$name.spef; \
	  for file in final.odb final.v; do \
	    test -f $$folder/$$file || { echo "idle power: $$folder/$$file is missing"; exit 1; }; \
	  done; \
	  if [[ ! -f $$spef || $$folder/final.odb -nt $$spef || $$folder/final.v -nt $$spef ]]; then \
	    echo "parasitics of $$name"; \
	    $(power_environment) POWER_STEP=extract POWER_DB=$$folder/final.odb POWER_SPEF=$$spef \
	      $(call layout_run,flow/power.tcl,$(POWER_DIR)/parasitics/extract_$$name.log) \
	      || { tail -20 $(POWER_DIR)/parasitics/extract_$$name.log; rm -f $$spef; exit 1; }; \
	  fi; \
	done
endef

# ============================================================================
# Power and report
# ============================================================================

# $(call power_sessions,FOLDER,CORNERS)
# A session that fails leaves its figures unknown, which the report refuses.
# Without both annotations no session runs, so no figure is reported.
define power_sessions
	@rm -f $1/power.*.txt
	@for corner in $2; do \
	  if [[ ! -f $1/activity/full.tcl || ! -f $1/activity/parked.tcl ]]; then \
	    echo "idle power: an annotation is missing, so no power is reported"; break; \
	  fi; \
	  echo "power at $$corner"; \
	  $(power_environment) POWER_STEP=power POWER_CORNER=$$corner POWER_OUT=$1/power.$$corner.txt \
	    POWER_LANE_NETLIST=$(POWER_LANE)/final.v POWER_TOP_NETLIST=$(POWER_TOP)/final.v \
	    POWER_LANE_SPEF=$(POWER_DIR)/parasitics/skt_lane.spef POWER_TOP_SPEF=$(POWER_DIR)/parasitics/skt_top.spef \
	    POWER_SDC=$(POWER_SDC) POWER_ACTIVITY_DIR=$1/activity \
	    $(call layout_run,flow/power.tcl,$1/power_$$corner.log) || tail -20 $1/power_$$corner.log; \
	done
endef

# $(call power_report,FOLDER,CORNERS)
power_runs   = $(foreach window,$(POWER_WINDOWS),$(firstword $(subst :, ,$(window))))
power_report = python3 scripts/idle_power_report.py --dir $1 --corners $2 \
	--bench $(foreach run,$(power_runs),$(run)=$1/activity/$(run).bench.log) \
	--flat $(POWER_FLAT) --stamps $(POWER_LANE)/synth/inputs.sha $(POWER_TOP)/synth/inputs.sha --sources $(RTL_skt_top) \
	--limit-pct $(POWER_LIMIT_PCT) --min-coverage-pct $(POWER_COVERAGE_PCT) --out $1/idle_power.txt

.PHONY: idle-power
idle-power: $(POWER_DIR)/bench/skt_power_tb
	$(power_parasitics)
	$(call power_windows,$(POWER_DIR))
	$(foreach run,$(power_runs),$(call power_annotate,$(POWER_DIR),$(run)) || true;)
	$(call power_sessions,$(POWER_DIR),$(POWER_CORNERS))
	$(call power_report,$(POWER_DIR),$(POWER_CORNERS))

# ============================================================================
# Bad cases
# ============================================================================

# The planted parked window toggles every net about every other core cycle,
# and the report must refuse its share. The planted lane names match no
# register, and the annotation must stop on its coverage.
POWER_CASE_DIR := $(POWER_DIR)/case

.PHONY: idle-power-case
idle-power-case: $(POWER_DIR)/bench/skt_power_tb
	$(power_parasitics)
	$(call power_windows,$(POWER_CASE_DIR))
	sed -f tests/cases/idle_power_busy.sed $(POWER_CASE_DIR)/activity/parked.end.saif > $(POWER_CASE_DIR)/activity/busy.saif
	cmp -s $(POWER_CASE_DIR)/activity/parked.end.saif $(POWER_CASE_DIR)/activity/busy.saif \
	  && { echo "the planted activity did not apply"; exit 1; } || true
	mv $(POWER_CASE_DIR)/activity/busy.saif $(POWER_CASE_DIR)/activity/parked.end.saif
	$(foreach run,$(power_runs),$(call power_annotate,$(POWER_CASE_DIR),$(run)) || true;)
	$(call power_sessions,$(POWER_CASE_DIR),typical)
	@if $(call power_report,$(POWER_CASE_DIR),typical) > $(POWER_CASE_DIR)/report.log 2>&1; then \
	  cat $(POWER_CASE_DIR)/idle_power.txt; echo "the idle power check passed a busy parked window"; exit 1; \
	fi
	@grep -q "^FAIL share at typical" $(POWER_CASE_DIR)/idle_power.txt \
	  || { cat $(POWER_CASE_DIR)/report.log; echo "the idle power check missed the busy parked window"; exit 1; }
	@grep "^FAIL share at typical" $(POWER_CASE_DIR)/idle_power.txt
	@for stop in start end; do \
	  sed -f tests/cases/idle_power_unmatched.sed $(POWER_CASE_DIR)/activity/full.$$stop.saif \
	    > $(POWER_CASE_DIR)/activity/unmatched.$$stop.saif; \
	done
	@if $(call power_annotate,$(POWER_CASE_DIR),unmatched) > $(POWER_CASE_DIR)/unmatched.log 2>&1; then \
	  cat $(POWER_CASE_DIR)/unmatched.log; echo "the annotation passed names that match no lane register"; exit 1; \
	fi
	@grep -q "^FAIL unmatched:" $(POWER_CASE_DIR)/unmatched.log \
	  || { cat $(POWER_CASE_DIR)/unmatched.log; echo "the annotation failed for another reason"; exit 1; }
	@grep "^FAIL unmatched:" $(POWER_CASE_DIR)/unmatched.log
	@test ! -f $(POWER_CASE_DIR)/activity/unmatched.tcl || { echo "the unmatched annotation left activity behind"; exit 1; }
	@echo "the idle power check refused the busy parked window and the unmatched annotation"
