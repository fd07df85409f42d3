# ----------------------------------------------------------------------------
# flow.mk : layout stages of the lane partition and the top
# ----------------------------------------------------------------------------

THREADS        ?= 4
FLOW_PLATFORM  ?= $(FLOW_HOME)/platforms/asap7
FLOW_HOOKS     ?= tools/pnr_hooks.tcl
LAYOUT_LEVELS  := skt_lane skt_top

# ============================================================================
# Inputs of each stage
# ============================================================================

flow_common        := flow/lib.tcl flow/setup.tcl $(FLOW_HOOKS)
flow_inputs_floorplan = $(flow_common) flow/scan.tcl flow/$1/settings.tcl \
                        flow/$1/floorplan.tcl flow/$1/pdn.tcl flow/skt_top/settings.tcl \
                        $(if $(filter skt_top,$1),flow/skt_top/trunk.tcl) \
                        build/$1/synth/$1.v constraints/$1_func.sdc
flow_inputs_place     = $(flow_common) flow/scan.tcl flow/$1/settings.tcl flow/place.tcl
flow_inputs_cts       = $(flow_common) flow/$1/settings.tcl flow/cts.tcl
flow_inputs_shift     = $(flow_common) flow/$1/settings.tcl flow/shift.tcl constraints/$1_shift.sdc
flow_inputs_trunk_route = $(flow_common) flow/$1/settings.tcl flow/trunk_route.tcl
flow_inputs_route     = $(flow_common) flow/$1/settings.tcl flow/route.tcl
flow_inputs_eco       = $(flow_common) flow/$1/settings.tcl flow/eco.tcl flow/extract.tcl scripts/extract_spef.tcl
flow_inputs_finish    = $(flow_common) flow/$1/settings.tcl flow/finish.tcl flow/extract.tcl scripts/extract_spef.tcl \
                        scripts/merge_gds.py $(flow_shift_views_$1)

flow_previous_place   := floorplan
flow_previous_cts     := place
flow_previous_shift   := cts
flow_previous_route   := shift
flow_previous_trunk_route := shift

# The top routes its clock trunk in a stage of its own before the signal
# nets.
flow_stages_skt_lane  := place cts shift route eco finish
flow_stages_skt_top   := place cts shift trunk_route route eco finish
flow_route_input_skt_lane := shift
flow_route_input_skt_top  := trunk_route
flow_previous_eco     := route
flow_previous_finish  := eco

# The top reads the lane's abstract and timing views, which the lane's last
# stage writes. LANE_VIEWS may name another folder holding the same files,
# such as an early abstract of a placed lane. The top's own shift views are
# written from the lane's, so only its last stage reads those.
LANE_VIEWS            ?= build/skt_lane
lane_view_files       := skt_lane.lef skt_lane_slow.lib skt_lane_fast.lib
lane_shift_view_files := skt_lane_shift_slow.lib skt_lane_shift_fast.lib skt_lane_shift_typical.lib
flow_views_skt_top    := $(addprefix $(LANE_VIEWS)/,$(lane_view_files))
flow_shift_views_skt_top := $(addprefix $(LANE_VIEWS)/,$(lane_shift_view_files))

$(addprefix build/skt_lane/,$(lane_view_files) $(lane_shift_view_files)): build/skt_lane/final.odb ;

# ============================================================================
# Content stamps
# ============================================================================

# A stamp holds the sums of its stage's inputs and of the stage before, and
# is rewritten only when they change, so that a stage reruns on new content
# and not on a new file date.
define flow_stamp
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out flow_force,$^) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

# ============================================================================
# Stage rules
# ============================================================================

flow_environment = FLOW_LEVEL=$1 FLOW_BUILD=build/$1 FLOW_PLATFORM=$(FLOW_PLATFORM) \
                   FLOW_NETLIST=build/$1/synth/$1.v FLOW_SDC=constraints/$1_func.sdc \
                   FLOW_LANE=$(LANE_VIEWS) FLOW_HOOKS=$(FLOW_HOOKS) FLOW_THREADS=$(THREADS) \
                   FLOW_SHIFT_SDC=constraints/$1_shift.sdc FLOW_ROUTE_INPUT=$(flow_route_input_$1)

define flow_level_rules

build/$1/floorplan.hash: $(call flow_inputs_floorplan,$1) flow_force $(flow_views_$1)
	$$(flow_stamp)

build/$1/floorplan.odb: build/$1/floorplan.hash
	$(call flow_environment,$1) $$(call layout_run,flow/$1/floorplan.tcl,build/$1/floorplan.log) \
	  || { tail -20 build/$1/floorplan.log; exit 1; }

$(foreach stage,$(flow_stages_$1),$(call flow_stage_rule,$1,$(stage),$(if $(filter route,$(stage)),$(flow_route_input_$1),$(flow_previous_$(stage)))))

.PHONY: layout-$1 floorplan-$1 place-$1 cts-$1 shift-$1 trunk_route-$1 route-$1 eco-$1
trunk_route-$1: build/$1/trunk_route.odb
floorplan-$1: build/$1/floorplan.odb
place-$1: build/$1/place.odb
cts-$1: build/$1/cts.odb
shift-$1: build/$1/shift.odb
route-$1: build/$1/route.odb
eco-$1: build/$1/eco.odb
layout-$1: build/$1/final.odb
endef

# $(call flow_stage_rule,LEVEL,STAGE,PREVIOUS_STAGE)
define flow_stage_rule
build/$1/$2.hash: $(call flow_inputs_$2,$1) build/$1/$3.hash flow_force
	$$(flow_stamp)

build/$1/$(if $(filter finish,$2),final,$2).odb: build/$1/$2.hash build/$1/$3.odb
	$(call flow_environment,$1) $$(call layout_run,flow/$2.tcl,build/$1/$2.log) \
	  || { tail -20 build/$1/$2.log; exit 1; }
	$(if $(filter finish,$2),$$(call flow_finish_views,$1))

endef

# ============================================================================
# Hand-off views
# ============================================================================

# Each view is written by a timer run of its own, one mode and corner at a
# time, so that no corner's delays leak into another's view. A shift view
# reads the parasitics of its corner's functional view, which comes first.
flow_finish_views = $(foreach view,lef slow fast typical shift_slow shift_fast shift_typical, \
	$(call flow_environment,$1) FLOW_VIEW=$(view) $(call layout_run,flow/finish.tcl,build/$1/finish_$(view).log) \
	  || { tail -20 build/$1/finish_$(view).log; exit 1; };) \
	klayout -zz -r scripts/merge_gds.py -rd platform=$(FLOW_PLATFORM) -rd def=build/$1/final.def \
	  -rd top=$1 -rd out=build/$1/$1.gds $(if $(filter skt_top,$1),-rd blocks=build/skt_lane/skt_lane.gds) \
	  > build/$1/merge_gds.log 2>&1 || { tail -20 build/$1/merge_gds.log; exit 1; }

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call flow_level_rules,$(level))))

build/%.def: build/%.odb ;

# ============================================================================
# Pictures and checks
# ============================================================================

LAYOUT_IMAGE_STAGE ?= final

doc/images/%_layout.png: build/%/$(LAYOUT_IMAGE_STAGE).def scripts/layout_image.tcl
	@mkdir -p $(dir $@)
	FLOW_DEF=$< FLOW_PLATFORM=$(FLOW_PLATFORM) FLOW_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  $(if $(filter skt_top,$*),FLOW_BLOCK_LEF=$(LANE_VIEWS)/skt_lane.lef) \
	  openroad -no_init -no_splash -exit -threads $(THREADS) scripts/layout_image.tcl

# Make applies no pattern rule to a phony target, so each level gets an
# explicit rule.
define flow_check_rule
.PHONY: check-floorplan-$1
check-floorplan-$1: build/$1/place.def
	python3 scripts/check_floorplan.py --level $1 --def $$< --flow flow $(if $(filter skt_top,$1),--lef $(LANE_VIEWS)/skt_lane.lef)
endef

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call flow_check_rule,$(level))))

.PHONY: check-floorplan-case

# The kept bad placement has one planted fault for each check, and every
# one of them must be reported.
floorplan_case_faults := utilization keepouts pin_sides macro_orientation scan_chains scan_tails \
                         scan_gating routing_layers

# The kept good chains pass repeaters of a repaired net, a lockup latch and
# the scan_en gates, and must be traced whole.
floorplan_case_chains := scan_chains scan_tails scan_gating

check-floorplan-case:
	@mkdir -p build
	@if python3 scripts/check_floorplan.py --level skt_lane --def tests/cases/floorplan_bad_lane.def \
	    --flow flow > build/check_floorplan_case.log 2>&1; then \
	  cat build/check_floorplan_case.log; echo "check_floorplan passed a bad placement"; exit 1; \
	fi
	@for fault in $(floorplan_case_faults); do \
	  grep -q "^FAIL $$fault:" build/check_floorplan_case.log \
	    || { cat build/check_floorplan_case.log; echo "check_floorplan missed $$fault"; exit 1; }; \
	done
	@echo "check_floorplan refused the bad placement on: $(floorplan_case_faults)"
	@python3 scripts/check_floorplan.py --level skt_lane --def tests/cases/scan_chains_lane.def \
	    --flow flow > build/check_floorplan_chains.log 2>&1 || true
	@for check in $(floorplan_case_chains); do \
	  grep -q "^PASS $$check:" build/check_floorplan_chains.log \
	    || { cat build/check_floorplan_chains.log; echo "check_floorplan refused good chains on $$check"; exit 1; }; \
	done
	@echo "check_floorplan traced the good chains: $(floorplan_case_chains)"

.PHONY: flow_force
flow_force:

# ============================================================================
# Hand-off views
# ============================================================================

# Every view of both levels, gathered for the chip team. Each timing view
# has the mean clock arrival at its registers beside it, and the top's own
# constraints for the chip stand beside the modes' SDC.
VIEW_CORNERS := slow fast typical
VIEW_MODES   := func shift
VIEW_NAMES   := $(VIEW_CORNERS) $(addprefix shift_,$(VIEW_CORNERS))

define view_rules
.PHONY: views-$1
views-$1: build/$1/final.odb
	@mkdir -p build/views/$1
	cp build/$1/$1.gds build/$1/$1.lef build/views/$1/
	cp build/$1/final.v build/views/$1/$1.v
	$$(foreach corner,$(VIEW_CORNERS),cp build/$1/$1_$$(corner).spef build/views/$1/;)
	$$(foreach view,$(VIEW_NAMES),cp build/$1/$1_$$(view).lib build/$1/$1_$$(view)_reference.tcl build/views/$1/;)
	$$(foreach mode,$(VIEW_MODES),cp constraints/$1_$$(mode).sdc build/views/$1/;)
	$$(if $$(filter skt_top,$1),cp constraints/skt_top_chip.sdc build/views/$1/)
	@ls build/views/$1
endef

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call view_rules,$(level))))

.PHONY: views
views: views-skt_lane views-skt_top
