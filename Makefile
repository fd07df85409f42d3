# ----------------------------------------------------------------------------
# Makefile : synthesis, layout, tests and sign-off of Kampen-SKT
# ----------------------------------------------------------------------------

SHELL          := /bin/bash
.SHELLFLAGS    := -eo pipefail -c
.DEFAULT_GOAL  := test

# Each step runs up to THREADS threads of its own, so steps run one at a time.
.NOTPARALLEL:

THREADS        ?= 4
FLOW_HOME      ?= /opt/orfs/flow
PDK_ROOT       ?= /opt/pdk
export FLOW_HOME PDK_ROOT

include tools/tools.mk
include flow/flow.mk
include flow/gate.mk
include flow/report.mk
include flow/chip.mk
include flow/scan_flush.mk
include flow/power.mk

# ============================================================================
# Levels
# ============================================================================

LEVELS              := skt_lane skt_top

DESIGN_skt_lane     := designs/skt_lane.json
DESIGN_skt_top      := design.json

MACROS_skt_lane     := fakeregfile_64x64 fakeregfile_128x64 fakeram7_128x64
MACROS_skt_top      := fakeram7_2048x39 fakeram_256x128 fakeram_256x64

# The top is synthesized with the hardened lanes as black boxes.
BOXES_skt_lane      :=
BOXES_skt_top       := skt_lane

# Timing views of the black boxes, which synthesis reads. They are targets,
# so that the lane's layout is finished before the top is synthesized, and
# one clean build synthesizes each level once.
VIEWS_skt_lane      :=
VIEWS_skt_top       := build/skt_lane/skt_lane_slow.lib

# Threshold flavours offered to synthesis (R, L, SL).
VT_skt_lane         ?= R L
VT_skt_top          ?= R L

# Fields of a design description, as a Python expression in d, lists joined by spaces
json_field   = $(shell python3 -c 'import json,sys; v = eval(sys.argv[2], {"d": json.load(open(sys.argv[1]))}); print(" ".join(map(str, v)) if isinstance(v, list) else v)' $1 '$2')
RTL_skt_lane        := $(call json_field,$(DESIGN_skt_lane),d["files"])
RTL_skt_top         := $(call json_field,$(DESIGN_skt_top),d["files"])
CLOCKS_skt_lane     := $(call json_field,$(DESIGN_skt_lane),[c["port"] for c in d["clocks"]])
CLOCKS_skt_top      := $(call json_field,$(DESIGN_skt_top),[c["port"] for c in d["clocks"]])

# ============================================================================
# Content stamps
# ============================================================================

# A stamp lists the sums of its inputs and the settings in $2, and is
# rewritten only when they change, so that a stage reruns on new content and
# not on a new file date.
define content_stamp
	@mkdir -p $(@D)
	@{ echo "settings: $2"; sha256sum $1; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# ============================================================================
# Synthesis
# ============================================================================

define synth_rules
build/$1/synth/inputs.sha: $$(RTL_$1) constraints/$1_func.sdc tools/synth.tcl $$(VIEWS_$1) FORCE
	$$(call content_stamp,$$(filter-out FORCE,$$^),$$(SYNTH_VERSION) $(MACROS_$1) / $(BOXES_$1) / $(VT_$1))

build/$1/synth/rtl.f: build/$1/synth/inputs.sha
	printf '%s\n' $$(RTL_$1) > $$@

build/$1/synth/$1.v: build/$1/synth/inputs.sha build/$1/synth/rtl.f
	$$(call synthesize,$1,build/$1/synth/rtl.f,constraints/$1_func.sdc,$(MACROS_$1),$(BOXES_$1),$(VT_$1))
	$$(call synth_summary,$1) | tee build/$1/synth/summary.txt
endef

$(foreach level,$(LEVELS),$(eval $(call synth_rules,$(level))))

.PHONY: synth synth-lane synth-top
synth-lane: build/skt_lane/synth/skt_lane.v
synth-top: build/skt_top/synth/skt_top.v
synth: synth-lane synth-top

# ============================================================================
# Equivalence
# ============================================================================

# The last netlist that the flow wrote for a level, else the synthesized one.
last_netlist = $(firstword $(wildcard build/$1/final.v build/$1/route.v build/$1/cts.v build/$1/place.v) \
	build/$1/synth/$1.v)

# Resets that the proof holds for its first cycles, where the netlist's
# registers could otherwise start in states that the RTL never reaches.
RESETS_skt_lane     :=
RESETS_skt_top      := core_rst_n axi_rst_n

# A proof that fails or ends undecided fails the step. The synthesized
# netlist is made first, so that a layout netlist older than the RTL fails
# the second stage rather than pass against old RTL.
define equiv_rules
.PHONY: equiv-$1
equiv-$1: build/$1/synth/$1.v
	$$(call prove,$1,$$(call last_netlist,$1),build/$1/synth/rtl.f,$(MACROS_$1),$(BOXES_$1),$(CLOCKS_$1),$(RESETS_$1))
endef

$(foreach level,$(LEVELS),$(eval $(call equiv_rules,$(level))))

.PHONY: equiv
equiv: equiv-skt_lane equiv-skt_top

# ============================================================================
# Testbench
# ============================================================================

BENCH_TOP      := $(call json_field,design.json,d["bench"]["top"])
BENCH_FILES    := $(call json_field,design.json,d["bench"]["files"])
BENCH_RUNS     := $(shell python3 -c 'import json; [print(r.replace(" ", ",")) for r in json.load(open("design.json"))["bench"]["plusargs"]]')
BENCH_PERIOD   := $(call json_field,design.json,d["clocks"][0]["period_ns"])
# Memories and the kit cells that the RTL instantiates need models here.
MACRO_MODELS   := $(wildcard macros/*.v) $(wildcard tb/cells/*.v)

# Test cases included into the bench's top module are inputs too.
BENCH_INCLUDES := $(wildcard tb/skt_tb_*_cases.sv)

build/bench/inputs.sha: design.json $(RTL_skt_top) $(BENCH_FILES) $(BENCH_INCLUDES) $(MACRO_MODELS) FORCE
	$(call content_stamp,$(filter-out FORCE,$^),$(BENCH_TOP))

build/bench/$(BENCH_TOP): build/bench/inputs.sha
	verilator --binary --timing -j $(THREADS) -Wno-fatal --top-module $(BENCH_TOP) \
	  -Mdir build/bench/obj -o ../$(BENCH_TOP) $(MACRO_MODELS) $(RTL_skt_top) $(BENCH_FILES) \
	  > build/bench/build.log 2>&1 || { tail -30 build/bench/build.log; exit 1; }

# Every run of the bench, as sign-off runs it; each must end with BENCH PASS.
# Verilator's own closing lines start with "- " and are skipped.
.PHONY: bench
bench: build/bench/$(BENCH_TOP)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=build/bench/run$${run//[+=,]/_}.log; \
	  build/bench/$(BENCH_TOP) $${run//,/ } +period_ns=$(BENCH_PERIOD) > $$log 2>&1 || true; \
	  if [[ "$$(grep -v "^- " $$log | tail -1)" == "BENCH PASS" ]] && ! grep -q "BENCH FAIL" $$log; then \
	    echo "pass  $$run"; else echo "FAIL  $$run ($$log)"; failed=1; fi; \
	done; \
	exit $$failed

# The bench's readout run on a copy of the RTL whose arbiter never loads its
# third wait stage must lose a record.
READOUT_CASE_RTL := $(subst rtl/skt_arbiter.sv,build/readout_case/skt_arbiter.sv,$(RTL_skt_top))

.PHONY: readout-case
readout-case:
	@mkdir -p build/readout_case
	sed -f tests/cases/arbiter_ready_wait_held.sed rtl/skt_arbiter.sv > build/readout_case/skt_arbiter.sv
	cmp -s rtl/skt_arbiter.sv build/readout_case/skt_arbiter.sv \
	  && { echo "the planted fault did not apply"; exit 1; } || true
	verilator --binary --timing -j $(THREADS) -Wno-fatal --top-module $(BENCH_TOP) \
	  -Mdir build/readout_case/obj -o ../$(BENCH_TOP) $(MACRO_MODELS) $(READOUT_CASE_RTL) $(BENCH_FILES) \
	  > build/readout_case/build.log 2>&1 || { tail -30 build/readout_case/build.log; exit 1; }
	build/readout_case/$(BENCH_TOP) +test=readout +period_ns=$(BENCH_PERIOD) > build/readout_case/run.log 2>&1 || true
	@grep -m1 "BENCH FAIL lane [0-7] sweep [0-9]* holds 255 bin records" build/readout_case/run.log \
	  || { tail -5 build/readout_case/run.log; echo "the readout run did not see the arbiter lose a record"; exit 1; }
	@echo "the readout run caught the planted fault"

# Testbench runs too long for sign-off's bench limit, each judged as above.
# power_shift_rate takes about 500,000 core cycles, and drain_rate over 24
# sweeps of every lane about 160,000.
LONG_RUNS      := +test=power_shift_rate +test=drain_rate,+drain_sweeps=24

.PHONY: bench-long
bench-long: build/bench/$(BENCH_TOP)
	@failed=0; \
	for run in $(LONG_RUNS); do \
	  log=build/bench/run$${run//[+=,]/_}.log; \
	  build/bench/$(BENCH_TOP) $${run//,/ } +period_ns=$(BENCH_PERIOD) > $$log 2>&1 || true; \
	  if [[ "$$(grep -v "^- " $$log | tail -1)" == "BENCH PASS" ]] && ! grep -q "BENCH FAIL" $$log; then \
	    echo "pass  $$run"; else grep -m1 "BENCH FAIL" $$log || tail -3 $$log; echo "FAIL  $$run ($$log)"; failed=1; fi; \
	done; \
	exit $$failed

# ============================================================================
# Unit test of the readout links
# ============================================================================

# The lanes' readout queues, the stages beside them and the arbiter, wired as
# in the top, with lone item pairs 1 to 30 cycles apart among the bursts.
# Every item must leave the arbiter once and in order, and a link's rd_ready
# must rise at most once in six cycles. The same test on a copy of the
# arbiter whose third wait stage never loads must lose items.
ARBITER_UNIT_RTL := rtl/skt_pkg.sv rtl/skt_readout.sv rtl/skt_lane_stage.sv rtl/skt_arbiter.sv

arbiter_unit = verilator --binary --timing -j $(THREADS) -Wno-fatal --timescale 1ns/1ps \
	--top-module arbiter_link_tb -Mdir $2/obj -o ../arbiter_link_tb $1 tb/unit/arbiter_link_tb.sv \
	> $2/build.log 2>&1 || { tail -20 $2/build.log; exit 1; }

.PHONY: arbiter-unit arbiter-unit-case
arbiter-unit:
	@mkdir -p build/arbiter_unit/good
	$(call arbiter_unit,$(ARBITER_UNIT_RTL),build/arbiter_unit/good)
	build/arbiter_unit/good/arbiter_link_tb > build/arbiter_unit/good/run.log 2>&1 || true
	@grep "^UNIT" build/arbiter_unit/good/run.log
	@[[ "$$(grep '^UNIT' build/arbiter_unit/good/run.log | tail -1)" == "UNIT PASS" ]]

arbiter-unit-case:
	@mkdir -p build/arbiter_unit/case
	sed -f tests/cases/arbiter_ready_wait_held.sed rtl/skt_arbiter.sv > build/arbiter_unit/case/skt_arbiter.sv
	cmp -s rtl/skt_arbiter.sv build/arbiter_unit/case/skt_arbiter.sv \
	  && { echo "the planted fault did not apply"; exit 1; } || true
	$(call arbiter_unit,$(subst rtl/skt_arbiter.sv,build/arbiter_unit/case/skt_arbiter.sv,$(ARBITER_UNIT_RTL)),build/arbiter_unit/case)
	build/arbiter_unit/case/arbiter_link_tb > build/arbiter_unit/case/run.log 2>&1 || true
	@grep -m1 "UNIT FAIL lane [0-7] lost [0-9]* queued items" build/arbiter_unit/case/run.log \
	  || { tail -5 build/arbiter_unit/case/run.log; echo "the link test did not see the arbiter lose an item"; exit 1; }
	@echo "the link test caught the planted fault"

# ============================================================================
# Unit test of the stream port's register slice
# ============================================================================

# A scoreboard with random backpressure, a full-rate phase and resets in
# traffic. The same test on a copy of the slice that drops a beat under
# backpressure must fail.
slice_unit = verilator --binary --timing -j $(THREADS) -Wno-fatal --timescale 1ns/1ps \
	--top-module stream_slice_tb -Mdir $2/obj -o ../stream_slice_tb $1 tb/unit/stream_slice_tb.sv \
	> $2/build.log 2>&1 || { tail -20 $2/build.log; exit 1; }

.PHONY: slice-unit slice-unit-case
slice-unit:
	@mkdir -p build/slice_unit/good
	$(call slice_unit,rtl/skt_stream_slice.sv,build/slice_unit/good)
	build/slice_unit/good/stream_slice_tb

slice-unit-case:
	@mkdir -p build/slice_unit/case
	sed -f tests/cases/stream_slice_drop.sed rtl/skt_stream_slice.sv > build/slice_unit/case/skt_stream_slice.sv
	cmp -s rtl/skt_stream_slice.sv build/slice_unit/case/skt_stream_slice.sv \
	  && { echo "the planted fault did not apply"; exit 1; } || true
	$(call slice_unit,build/slice_unit/case/skt_stream_slice.sv,build/slice_unit/case)
	@if build/slice_unit/case/stream_slice_tb > build/slice_unit/case/run.log 2>&1; then \
	  tail -5 build/slice_unit/case/run.log; echo "the slice test passed a slice that drops beats"; exit 1; \
	fi
	@grep -m1 "STREAM SLICE FAIL" build/slice_unit/case/run.log
	@echo "the slice test caught the planted fault"

# ============================================================================
# Unit testbenches of the lane and the decision pipeline
# ============================================================================

# The lane benches print their own PASS line and end without an exit
# status, so the log is judged: it must hold the PASS line and no failure.
unit_judge = grep -q "^PASS $2" $1 && ! grep -q "^FAIL\|^ERROR\|%Error\|%Fatal" $1 \
	|| { tail -20 $1; echo "$2 failed, see $1"; exit 1; }

.PHONY: unit fifo-unit accum-unit lane-unit datapath-unit decision-unit
unit: fifo-unit accum-unit lane-unit datapath-unit decision-unit

fifo-unit accum-unit lane-unit: %-unit:
	@mkdir -p build/unit_lane
	sh tb/unit/lc_run.sh lc_$*_tb > build/unit_lane/lc_$*_tb.log 2>&1 || true
	@$(call unit_judge,build/unit_lane/lc_$*_tb.log,lc_$*_tb)

# Overlap buffer, window, transform and power against the Python reference,
# three stimulus seeds at four power shifts
datapath-unit:
	sh tb/unit/dp_run.sh

# Arbiter, decision pipeline and record queue against the reference model,
# three vector sets with eight lanes and one with the stream held off
decision-unit:
	sh tb/unit/top_decision_run.sh

# ============================================================================
# Four-state reset check
# ============================================================================

# The simulator runs the RTL in four states from unknown memories and
# registers; no control output may stay unknown after the resets.
XCHECK_FILES   := $(RTL_skt_top) $(MACRO_MODELS) tb/skt_xcheck_tb.sv

.PHONY: xcheck
xcheck:
	@mkdir -p build/xcheck
	printf '%s\n' $(XCHECK_FILES) > build/xcheck/files.f
	$(call simulate,build/xcheck/files.f,skt_xcheck_tb,1,) > build/xcheck/run.log 2>&1 \
	  || { tail -20 build/xcheck/run.log; exit 1; }
	@grep -q "^XCHECK PASS" build/xcheck/run.log || { tail -20 build/xcheck/run.log; exit 1; }
	@grep "^XCHECK" build/xcheck/run.log

# The same check on a copy of the RTL with a planted fault must fail.
XCHECK_CASE_RTL := rtl/skt_regfile.sv

.PHONY: xcheck-case
xcheck-case:
	@mkdir -p build/xcheck_case
	sed -f tests/cases/xcheck_unreset_bvalid.sed $(XCHECK_CASE_RTL) > build/xcheck_case/$(notdir $(XCHECK_CASE_RTL))
	cmp -s $(XCHECK_CASE_RTL) build/xcheck_case/$(notdir $(XCHECK_CASE_RTL)) \
	  && { echo "the planted fault did not apply"; exit 1; } || true
	printf '%s\n' $(subst $(XCHECK_CASE_RTL),build/xcheck_case/$(notdir $(XCHECK_CASE_RTL)),$(XCHECK_FILES)) \
	  > build/xcheck_case/files.f
	$(call simulate,build/xcheck_case/files.f,skt_xcheck_tb,1,) > build/xcheck_case/run.log 2>&1 || true
	@grep -q "^XCHECK FAIL" build/xcheck_case/run.log \
	  || { echo "the four-state check missed the planted fault"; exit 1; }
	@echo "the four-state check caught the planted fault"

# ============================================================================
# Slot parity of the in-flight match
# ============================================================================

# The arbiter reads the decision's hazard only in slot cycles, and a lane-bin
# stands in an odd flight stage only in slot cycles, so the last-flag test of
# an odd stage never reaches a grant. The proof holds for any reset pattern
# after the first reset edge. The same proof on a copy whose stages all take
# the end-of-sweep items must fail.
FLIGHT_RTL     := rtl/skt_pkg.sv rtl/skt_arbiter.sv rtl/skt_decision_delay.sv rtl/skt_decision_multiply.sv \
                  rtl/skt_recip_rom.sv rtl/skt_decision_kurtosis.sv rtl/skt_decision_power.sv rtl/skt_decision.sv
FLIGHT_PROOF   := tb/formal/flight_parity.sv tb/formal/flight_parity.sby

flight_prove = (cd $1 && sby -f flight_parity.sby > run.log 2>&1)

.PHONY: flight-parity flight-parity-case
flight-parity:
	@rm -rf build/flight_parity/good && mkdir -p build/flight_parity/good
	cp $(FLIGHT_RTL) $(FLIGHT_PROOF) build/flight_parity/good/
	$(call flight_prove,build/flight_parity/good) || { tail -20 build/flight_parity/good/run.log; exit 1; }
	@grep -m1 "DONE (PASS" build/flight_parity/good/run.log

flight-parity-case:
	@rm -rf build/flight_parity/case && mkdir -p build/flight_parity/case
	cp $(FLIGHT_RTL) $(FLIGHT_PROOF) build/flight_parity/case/
	sed -i -f tests/cases/flight_last_inverted.sed build/flight_parity/case/skt_decision.sv
	cmp -s rtl/skt_decision.sv build/flight_parity/case/skt_decision.sv \
	  && { echo "the planted fault did not apply"; exit 1; } || true
	@if $(call flight_prove,build/flight_parity/case); then echo "the proof passed a match without its even stages"; exit 1; fi
	@grep -m1 "failed assertion" build/flight_parity/case/run.log \
	  || { tail -20 build/flight_parity/case/run.log; echo "the proof ended without a counterexample"; exit 1; }
	@echo "the slot parity proof caught the planted fault"

# ============================================================================
# Busy-term proof
# ============================================================================

# The overlap buffer is busy only while a pass runs or the window is busy,
# so the sequencer's overlap terms decide no window write, flush start or
# gate_en. The proof starts in reset from any register values.
.PHONY: busy-proof busy-proof-case
busy-proof:
	@mkdir -p build/busy_terms
	sby -f -d build/busy_terms/good tb/formal/busy_terms.sby good > build/busy_terms/good.log 2>&1 \
	  || { tail -20 build/busy_terms/good.log; exit 1; }
	@grep "DONE (PASS" build/busy_terms/good.log

# The same proof on a window that reports only its coefficient update as
# busy must fail.
busy-proof-case:
	@mkdir -p build/busy_terms/planted
	sed -f tests/cases/busy_window_update_only.sed rtl/skt_window.sv > build/busy_terms/planted/skt_window.sv
	cmp -s rtl/skt_window.sv build/busy_terms/planted/skt_window.sv \
	  && { echo "the planted fault did not apply"; exit 1; } || true
	@if sby -f -d build/busy_terms/planted_run tb/formal/busy_terms.sby planted > build/busy_terms/planted.log 2>&1; then \
	  tail -5 build/busy_terms/planted.log; echo "the busy-term proof passed a window without its stage terms"; exit 1; \
	fi
	@grep -q "failed assertion" build/busy_terms/planted.log \
	  || { tail -10 build/busy_terms/planted.log; echo "the busy-term proof ended without a failed assertion"; exit 1; }
	@echo "the busy-term proof caught the planted fault"

# ============================================================================
# Sweep tag proof of lane mutant 111
# ============================================================================

# Mutant 111 reloads the transform's fft_sweep in every cycle. The proof
# runs the design's transform, power stage and accumulator beside the
# mutant's (tests/cases/fft_sweep_every_cycle.sed on a copy of the
# transform), with the transforms' data path cut, from any common state:
# every output of the transform and the power stage but the sweep flag
# stays equal, the sweep flag wherever the first flag beside it is high, and
# so does the accumulator's s0_clear. A yosys check on the lane first shows
# that nothing else reads the sweep flag.
FFT_TAG_RTL    := rtl/skt_pkg.sv rtl/skt_fft_twiddle_rom.sv rtl/skt_fft_twiddle.sv rtl/skt_fft_butterfly.sv \
                  rtl/skt_fft_delay.sv rtl/skt_fft_commutator.sv rtl/skt_fft.sv rtl/skt_square.sv \
                  rtl/skt_power.sv rtl/skt_accum.sv
FFT_TAG_PROOF  := tb/formal/fft_tag.sv tb/formal/fft_tag.sby

# The proof's folder $1, with the mutant written and checked
define fft_tag_setup
	@rm -rf $1 && mkdir -p $1
	cp $(FFT_TAG_RTL) $(FFT_TAG_PROOF) $1/
	sed -f tests/cases/fft_sweep_every_cycle.sed rtl/skt_fft.sv > $1/skt_fft_mutant.sv
	@grep -qx 'module skt_fft_mutant' $1/skt_fft_mutant.sv \
	  && grep -qxF '      fft_sweep <= tag_slot[tag_read][0];' $1/skt_fft_mutant.sv \
	  && ! grep -qF '{fft_kind, fft_keep, fft_sweep} <=' $1/skt_fft_mutant.sv \
	  || { echo "the mutant did not apply"; exit 1; }
endef

fft_tag_prove = (cd $1 && sby -f fft_tag.sby > run.log 2>&1)

.PHONY: fft-tag-proof fft-tag-proof-case
fft-tag-proof:
	@mkdir -p build/fft_tag
	yosys -p "plugin -i slang; read_slang --best-effort-hierarchy --top skt_lane $(RTL_skt_lane) $(MACRO_MODELS); \
	  script tb/formal/fft_tag_readers.ys" > build/fft_tag/readers.log 2>&1 \
	  || { grep -m1 -A2 "ERROR" build/fft_tag/readers.log; echo "the lane reads the sweep flag elsewhere"; exit 1; }
	$(call fft_tag_setup,build/fft_tag/good)
	$(call fft_tag_prove,build/fft_tag/good) || { tail -20 build/fft_tag/good/run.log; exit 1; }
	@grep -m1 "DONE (PASS" build/fft_tag/good/run.log

# The same proof with an accumulator that reads the sweep flag without the
# first flag must fail with a trace from a common state.
fft-tag-proof-case:
	$(call fft_tag_setup,build/fft_tag/case)
	sed -i -f tests/cases/fft_tag_sweep_without_first.sed build/fft_tag/case/skt_accum.sv
	cmp -s rtl/skt_accum.sv build/fft_tag/case/skt_accum.sv \
	  && { echo "the planted fault did not apply"; exit 1; } || true
	@if $(call fft_tag_prove,build/fft_tag/case); then echo "the proof passed a sweep start read without the first flag"; exit 1; fi
	@grep -q "DONE (FAIL" build/fft_tag/case/run.log && grep -m1 "failed assertion" build/fft_tag/case/run.log \
	  || { tail -20 build/fft_tag/case/run.log; echo "the proof ended without a counterexample"; exit 1; }
	@echo "the sweep tag proof caught the planted fault"

# ============================================================================
# Power-reset proof (top survivor 109)
# ============================================================================

# Lane 3's power delay line without its reset term (survivor 109) holds the
# same values as the design's whenever the lane's core reset is released,
# under the interface specification's reset rule: core_rst_n low for 16
# core_clk cycles with core_clk running, in functional mode. The proof runs
# the design's skt_power beside the mutant, made here by sed, behind the
# top's clock root, the lane's reset synchronizer, the sequencer's gate_en
# and the transform's fft_valid, from any register values.
# $(call power_mutant,design copy,mutant copy)
power_mutant = sed 's/^module skt_power$$/module skt_power_mutant/' $1 > $2.renamed; \
	cmp -s $1 $2.renamed && { echo "the mutant's module was not renamed"; exit 1; } || true; \
	sed -f tb/formal/power_reset_mutant.sed $2.renamed > $2; \
	cmp -s $2.renamed $2 && { echo "the mutation of survivor 109 did not apply"; exit 1; } || true

.PHONY: power-reset-proof power-reset-proof-case
power-reset-proof:
	@rm -rf build/power_reset/good build/power_reset/good_run && mkdir -p build/power_reset/good
	@$(call power_mutant,rtl/skt_power.sv,build/power_reset/good/skt_power_mutant.sv)
	sby -f -d build/power_reset/good_run tb/formal/power_reset.sby good > build/power_reset/good.log 2>&1 \
	  || { tail -20 build/power_reset/good.log; exit 1; }
	@grep "DONE (PASS" build/power_reset/good.log

# The same proof on a power unit whose reset clears every stage of the
# valid delay line but the last must fail: the mutant made from that copy
# flushes the last stage by shifting, so the two differ after a reset.
power-reset-proof-case:
	@rm -rf build/power_reset/planted build/power_reset/planted_run && mkdir -p build/power_reset/planted
	sed -f tests/cases/power_reset_partial_flush.sed rtl/skt_power.sv > build/power_reset/planted/skt_power.sv
	cmp -s rtl/skt_power.sv build/power_reset/planted/skt_power.sv \
	  && { echo "the planted fault did not apply"; exit 1; } || true
	@$(call power_mutant,build/power_reset/planted/skt_power.sv,build/power_reset/planted/skt_power_mutant.sv)
	@if sby -f -d build/power_reset/planted_run tb/formal/power_reset.sby planted > build/power_reset/planted.log 2>&1; then \
	  tail -5 build/power_reset/planted.log; echo "the power-reset proof passed a delay line that keeps its last stage"; exit 1; \
	fi
	@grep -q "failed assertion" build/power_reset/planted.log \
	  || { tail -10 build/power_reset/planted.log; echo "the power-reset proof ended without a failed assertion"; exit 1; }
	@echo "the power-reset proof caught the planted fault"

# ============================================================================
# Lane mutant 97: the stage 4 switch held active
# ============================================================================

# A miter of the transform against a copy with the stage 4 switch held active
# (lane mutant 97), from reset on free inputs: every output but the bins is
# equal in every cycle, and the bins whenever fft_valid is high. The power
# unit and the accumulator read the bins only with fft_valid. The mutated
# copy is made here by sed. The same miter on a copy whose stage 4 switch
# ends its count one input early must fail on the bins, and the reader proof
# on an accumulator that adds a power outside pw_valid must fail.
FFT_SWITCH_RTL   := rtl/skt_pkg.sv rtl/skt_fft.sv rtl/skt_fft_commutator.sv rtl/skt_fft_butterfly.sv \
                    rtl/skt_fft_delay.sv rtl/skt_fft_twiddle.sv rtl/skt_fft_twiddle_rom.sv \
                    rtl/skt_regfile_64x64.sv rtl/skt_power.sv rtl/skt_square.sv rtl/skt_accum.sv \
                    rtl/skt_regfile_128x64.sv
FFT_SWITCH_PROOF := tb/formal/fft_switch.sv tb/formal/fft_switch_reader.sv tb/formal/fft_switch_memories.sv \
                    tb/formal/fft_switch.sby

# Folder $1 gets the sources and skt_fft_m97.sv, made from rtl/skt_fft.sv by
# the sed script $2 and renamed
define fft_switch_copy
	@rm -rf $1 && mkdir -p $1
	cp $(FFT_SWITCH_RTL) $(FFT_SWITCH_PROOF) $1/
	sed -f $2 rtl/skt_fft.sv > $1/skt_fft_m97.sv
	cmp -s rtl/skt_fft.sv $1/skt_fft_m97.sv && { echo "$2 did not change rtl/skt_fft.sv"; exit 1; } || true
	sed -i 's/^module skt_fft$$/module skt_fft_m97/' $1/skt_fft_m97.sv
	@grep -q '^module skt_fft_m97$$' $1/skt_fft_m97.sv || { echo "the mutated copy was not renamed"; exit 1; }
endef

fft_switch_prove = (cd $1 && sby -f fft_switch.sby $2 > $2.log 2>&1)

.PHONY: fft-switch-proof fft-switch-proof-case
fft-switch-proof:
	$(call fft_switch_copy,build/fft_switch/good,tests/cases/fft_switch_m97.sed)
	$(call fft_switch_prove,build/fft_switch/good,mutant) || { tail -20 build/fft_switch/good/mutant.log; exit 1; }
	@grep -m1 "DONE (PASS" build/fft_switch/good/mutant.log
	$(call fft_switch_prove,build/fft_switch/good,reader) || { tail -20 build/fft_switch/good/reader.log; exit 1; }
	@grep -m1 "DONE (PASS" build/fft_switch/good/reader.log

fft-switch-proof-case:
	$(call fft_switch_copy,build/fft_switch/case,tests/cases/fft_switch_early_end.sed)
	@if $(call fft_switch_prove,build/fft_switch/case,planted); then \
	  echo "the proof passed a stage 4 switch that ends early"; exit 1; fi
	@grep -m1 -E "failed assertion .*bins_[ab]_equal" build/fft_switch/case/planted.log \
	  || { tail -20 build/fft_switch/case/planted.log; echo "the proof ended without a failed assertion on the bins"; exit 1; }
	sed -i -f tests/cases/fft_switch_reader_unqualified.sed build/fft_switch/case/skt_accum.sv
	cmp -s rtl/skt_accum.sv build/fft_switch/case/skt_accum.sv \
	  && { echo "tests/cases/fft_switch_reader_unqualified.sed did not change rtl/skt_accum.sv"; exit 1; } || true
	@if $(call fft_switch_prove,build/fft_switch/case,reader); then \
	  echo "the reader proof passed an accumulator that adds powers outside pw_valid"; exit 1; fi
	@grep -m1 "failed assertion" build/fft_switch/case/reader.log \
	  || { tail -20 build/fft_switch/case/reader.log; echo "the reader proof ended without a failed assertion"; exit 1; }
	@echo "the fft switch proofs caught both planted faults"

# ============================================================================
# Threshold flavours
# ============================================================================

# SLVT share of the cells in the last netlist of a level; the specification
# caps it at 28%.
define vt_rules
.PHONY: vt-share-$1
vt-share-$1:
	python3 scripts/vt_share.py $$(call last_netlist,$1) --limit-pct 28
endef

$(foreach level,$(LEVELS),$(eval $(call vt_rules,$(level))))

.PHONY: vt-share-case
vt-share-case:
	! python3 scripts/vt_share.py tests/cases/vt_share_over.v --limit-pct 28

# ============================================================================
# Reference model
# ============================================================================

.PHONY: model
model:
	cd model && python3 -m pytest -q -p no:cacheprovider

# ============================================================================
# Sign-off
# ============================================================================

# Sign-off's own job count is set apart from the layout's pinned THREADS, so
# that the checks can use more of the machine without changing any layout.
SIGNOFF_THREADS ?= $(THREADS)
SIGNOFF_JOBS    := -j $(SIGNOFF_THREADS)

# SIGNOFF_FLAGS=--record writes the verdicts into runs/signoff.csv.
SIGNOFF_FLAGS  ?=

# Mutants need a passing testbench: with no mutant on, every run must pass.
define function_rules
.PHONY: function-$1 coverage-$1 mutants-$1
function-$1:
	signoff run signoff/$1.toml --only lock,design,bench $(SIGNOFF_JOBS) --out build/signoff/$1.function

# Line and branch coverage of the testbench, judged by the sign-off run.
coverage-$1:
	signoff run signoff/$1.toml --only coverage $(SIGNOFF_JOBS) --out build/signoff/$1.coverage
	@python3 -c 'import json,sys; sys.exit(json.load(open(sys.argv[1]))["checks"]["coverage"]["status"] != "pass")' \
	  build/signoff/$1.coverage/report.json || { echo "coverage of $1 below the limit or not measured"; exit 1; }

mutants-$1:
	@python3 -c 'import json,sys; sys.exit(json.load(open(sys.argv[1]))["checks"]["bench"]["status"] != "pass")' \
	  build/signoff/$1.function/report.json 2>/dev/null \
	  || { echo "mutants of $1 not run: the testbench of $1 has not passed"; exit 1; }
	signoff run signoff/$1.toml --only mutants $(SIGNOFF_JOBS) --out build/signoff/$1.mutants
endef

$(foreach level,$(LEVELS),$(eval $(call function_rules,$(level))))

# Constraints and taps on the placed DEF, else on the synthesized netlist.
early_input = $$(ls build/$1/place.def 2>/dev/null || echo build/$1/synth/$1.v)

define early_rules
.PHONY: early-$1
early-$1: build/$1/synth/$1.v
	signoff run signoff/$1.toml --early $$(call early_input,$1) $(SIGNOFF_JOBS)
endef

$(foreach level,$(LEVELS),$(eval $(call early_rules,$(level))))

# The whole sign-off of both levels, from the layout up, with the project's
# own checks of each level first. The top's run reads the lane's, so the
# lane comes first. Steps run one at a time (see .NOTPARALLEL above).
LANE_CHECKS := check-floorplan-skt_lane gate-skt_lane vt-share-skt_lane scan-flush-skt_lane equiv-skt_lane
TOP_CHECKS  := check-floorplan-skt_top gate-skt_top vt-share-skt_top xcheck flat-timing trunk-report \
               scan-flush-skt_top equiv-skt_top idle-power idle-power-case trunk-table

.PHONY: signoff signoff-skt_lane signoff-skt_top
signoff-skt_lane: layout-skt_lane
	$(MAKE) -j1 $(LANE_CHECKS)
	signoff run signoff/skt_lane.toml $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-skt_top: signoff-skt_lane layout-skt_top
	$(MAKE) -j1 $(TOP_CHECKS)
	signoff run signoff/skt_top.toml $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff: signoff-skt_top

# ============================================================================
# Continuous integration
# ============================================================================

CI_STEPS := model slice-unit slice-unit-case arbiter-unit arbiter-unit-case readout-case xcheck xcheck-case flight-parity flight-parity-case busy-proof busy-proof-case \
            fft-tag-proof fft-tag-proof-case power-reset-proof power-reset-proof-case \
            fft-switch-proof fft-switch-proof-case \
            vt-share-case gate-case check-floorplan-case \
            flat-timing-case trunk-report-case trunk-wires-case \
            function-skt_lane function-skt_top bench-long coverage-skt_top mutants-skt_top \
            layout-skt_lane gate-skt_lane early-skt_lane equiv-skt_lane \
            vt-share-skt_lane check-floorplan-skt_lane scan-flush-skt_lane scan-flush-case \
            layout-skt_top chip-timing chip-timing-case gate-skt_top early-skt_top equiv-skt_top \
            vt-share-skt_top check-floorplan-skt_top scan-flush-skt_top

# Each step runs whatever failed before it; the summary line comes last.
.PHONY: test ci
test ci:
	@mkdir -p build/ci
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  start=$$SECONDS; \
	  if $(MAKE) --no-print-directory $$step > build/ci/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); echo "pass  $$step ($$((SECONDS - start)) s)"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL  $$step ($$((SECONDS - start)) s)"; tail -15 build/ci/$$step.log | sed 's/^/      /'; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[[ $$failed -eq 0 ]]
