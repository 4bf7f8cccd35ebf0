SHELL := /bin/bash
THREADS ?= 4
LEVEL ?= checker_partition
PYTHON ?= python3
STAGE := $(PYTHON) flow/stage.py

export FLOW_HOME
export PDK_ROOT
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export THREADS
PYTHON_EXE ?= python3

.PHONY: all synth floorplan pdn place cts route views check ci-partition test-floorplan-check test-floorplan-check-pins test-ci-checks test-eco-swaps test-view-lib
all: place

include flow/checker_partition.mk
checker_partition.floorplan_script := flow/partition/floorplan.py
checker_partition.makefile := flow/checker_partition.mk
# the routed views come from the timing ECO's final database
checker_partition.view_target := $(patsubst route,eco,$(checker_partition.view_target))
-include flow/fingerprint_checker.mk
-include flow/ci.mk
-include flow/checks.mk
-include flow/flat_clock.mk
-include flow/handoff.mk

# stages of one hardened level, from RTL to a routed database, its GDS and its views
define level_stages
$(1).build := build/$(1)
$(1).environment := DESIGN=$$($(1).design) BUILD_DIR=$$($(1).build) \
  MACROS='$$($(1).macros)' SDC_FILE=$$($(1).sdc) SHIFT_SDC_FILE=$$($(1).shift_sdc)$$(if $$($(1).extra_environment), $$($(1).extra_environment))
$(1).common := flow/stage.py flow/platform.tcl $$($(1).json) $$($(1).makefile)
$(1).run := taskset -c $$($(1).cpus)
$(1).openroad := $$($(1).run) openroad -exit -no_init -threads $$(THREADS)

.PHONY: $(1)-synth $(1)-floorplan $(1)-pdn $(1)-place $(1)-cts $(1)-grt $(1)-route $(1)-eco $(1)-views $(1)-check $(1)-ci-checks $(1)-early $(1)-ci

$(1)-synth:
	@$$(STAGE) 1_synth --build $$($(1).build) \
	  --inputs $$($(1).files) flow/synth.tcl $$($(1).common) \
	  --outputs $$($(1).build)/1_synth.v \
	  --setting threads=$$(THREADS) --setting cpus=$$($(1).cpus) \
	  "$$($(1).environment) VERILOG_FILES='$$($(1).files)' PERIOD_PS=$$($(1).period_ps) \
	   $$($(1).run) yosys -q -l $$($(1).build)/logs/1_synth.yosys.log -c flow/synth.tcl"

$(1)-floorplan: $(1)-synth
	@$$(STAGE) 2_floorplan --build $$($(1).build) \
	  --inputs $$($(1).build)/1_synth.v $$($(1).sdc) $$($(1).common) \
	    $$($(1).scripts)/floorplan.tcl $$($(1).floorplan_script) $$($(1).floorplan_inputs) \
	    $$($(1).scripts)/taps.tcl flow/scan_replace.py \
	  --outputs $$($(1).build)/2_floorplan.odb \
	  --setting threads=$$(THREADS) --setting cpus=$$($(1).cpus) \
	  "export $$($(1).environment); \
	   $$($(1).openroad) $$($(1).scripts)/floorplan.tcl; \
	   $$($(1).openroad) -python $$($(1).floorplan_script); \
	   $$($(1).openroad) $$($(1).scripts)/taps.tcl; \
	   $$($(1).openroad) -python flow/scan_replace.py"

$(1)-pdn: $(1)-floorplan
	@$$(STAGE) 3_pdn --build $$($(1).build) \
	  --inputs $$($(1).build)/2_floorplan.odb $$($(1).common) $$($(1).scripts)/pdn.tcl \
	  --outputs $$($(1).build)/3_pdn.odb \
	  --setting threads=$$(THREADS) --setting cpus=$$($(1).cpus) \
	  "export $$($(1).environment); \
	   $$($(1).openroad) $$($(1).scripts)/pdn.tcl"

$(1)-place: $(1)-pdn
	@$$(STAGE) 4_place --build $$($(1).build) \
	  --inputs $$($(1).build)/3_pdn.odb $$($(1).sdc) $$($(1).shift_sdc) $$($(1).common) \
	    $$($(1).scripts)/global_place.tcl flow/scan_stitch.py $$($(1).scripts)/place.tcl \
	    flow/layout_boxes.py flow/layout_image.py \
	  --outputs $$($(1).build)/4_place.odb $$($(1).build)/4_place.png \
	  --setting threads=$$(THREADS) --setting cpus=$$($(1).cpus) \
	  "export $$($(1).environment); \
	   $$($(1).openroad) $$($(1).scripts)/global_place.tcl; \
	   $$($(1).openroad) -python flow/scan_stitch.py; \
	   $$($(1).openroad) $$($(1).scripts)/place.tcl; \
	   $$($(1).run) openroad -exit -no_init -python flow/layout_boxes.py $$($(1).build)/4_place.odb $$($(1).build)/4_place.json; \
	   $$(PYTHON_EXE) flow/layout_image.py $$($(1).build)/4_place.json $$($(1).build)/4_place.png"

$(1)-cts: $(1)-place
	@$$(STAGE) 5_cts --build $$($(1).build) \
	  --inputs $$($(1).build)/4_place.odb $$($(1).sdc) $$($(1).common) $$($(1).scripts)/cts.tcl \
	    $$($(1).scripts)/core_hold.tcl flow/report_stage.tcl flow/scan_restitch.tcl \
	  --outputs $$($(1).build)/5_cts.odb \
	  --setting threads=$$(THREADS) --setting cpus=$$($(1).cpus) \
	  "export $$($(1).environment); \
	   $$($(1).openroad) $$($(1).scripts)/cts.tcl"

$(1)-grt: $(1)-cts
	@$$(STAGE) 6_1_global_route --build $$($(1).build) \
	  --inputs $$($(1).build)/5_cts.odb $$($(1).sdc) $$($(1).common) $$($(1).scripts)/global_route.tcl \
	    $$($(1).scripts)/core_hold.tcl flow/report_stage.tcl flow/hold_mend.tcl \
	  --outputs $$($(1).build)/6_1_global_route.odb $$($(1).build)/6_1_global_route.guide \
	  --setting threads=$$(THREADS) --setting cpus=$$($(1).cpus) \
	  "export $$($(1).environment); \
	   $$($(1).openroad) $$($(1).scripts)/global_route.tcl"

$(1)-route: $(1)-grt
	@$$(STAGE) 6_route --build $$($(1).build) \
	  --inputs $$($(1).build)/6_1_global_route.odb $$($(1).build)/6_1_global_route.guide $$($(1).sdc) \
	    $$($(1).common) $$($(1).scripts)/route.tcl flow/report_stage.tcl flow/gds.sh flow/gds_image.py \
	  --outputs $$($(1).build)/6_final.odb $$($(1).build)/6_final.gds $$($(1).build)/6_final.v \
	    $$($(1).build)/6_final.png \
	  --setting threads=$$($(1).route_threads) --setting cpus=$$($(1).route_cpus) \
	  "export $$($(1).environment); \
	   THREADS=$$($(1).route_threads) taskset -c $$($(1).route_cpus) openroad -exit -no_init \
	     -threads $$($(1).route_threads) $$($(1).scripts)/route.tcl; \
	   $$($(1).run) bash flow/gds.sh $$($(1).build) $$($(1).design) '$$($(1).macros)'; \
	   $$($(1).run) $$(PYTHON_EXE) flow/gds_image.py $$($(1).build)/6_final.gds $$($(1).build)/6_final.png"

# timing ECO on the routed database: threshold swaps planned in a session of
# their own and applied with every wire kept, then repair against extracted
# parasitics, legalize the new cells, reroute the nets they touch, then fill.
# It writes the final database, netlist, SPEF and GDS over the route stage's.
# A repair that fails or takes longer than ECO_TIME_LIMIT is not applied (the
# swaps alone are, where they can be), and reports/6_eco_status.txt says so
# (flow/eco_stage.sh). The limit is set for the slower of the machines the
# release runs have used, where a clean repair and route of the final
# partition took 39 minutes and the top's more.
ECO_TIME_LIMIT ?= 90m
# ECO_FULL=1, the default, runs the repair that routes after the threshold
# swaps; ECO_FULL=0 leaves it out, and the ECO applies its swaps only
# (flow/eco_stage.sh). A level may set its own (LEVEL.eco_full). If the
# repair's route ends with a violation or an open net, or runs out of
# ECO_TIME_LIMIT, the swaps alone are applied (runs/eco_reroute.rst).
ECO_FULL ?= 1
export ECO_FULL
$(1)-eco: $(1)-route
	@$$(STAGE) 6_3_eco --build $$($(1).build) \
	  --inputs $$($(1).build)/6_2_route.odb $$($(1).build)/6_1_global_route.guide $$($(1).sdc) \
	    $$($(1).common) flow/extract.tcl flow/eco.tcl $$($(1).scripts)/eco.tcl flow/eco_stage.sh \
	    $$($(1).scripts)/core_hold.tcl flow/hold_mend.tcl \
	    flow/report_stage.tcl flow/gds.sh \
	    flow/gds_image.py \
	  --outputs $$($(1).build)/6_final.odb $$($(1).build)/6_final.gds $$($(1).build)/6_final.v \
	    $$($(1).build)/6_final.spef $$($(1).build)/6_final.png \
	  --setting threads=$$($(1).route_threads) --setting cpus=$$($(1).route_cpus) --setting eco_full=$$(or $$($(1).eco_full),$$(ECO_FULL)) \
	  "export $$($(1).environment) $$($(1).eco_environment); \
	   EXTRACT_STAGE=6_2_route $$($(1).openroad) flow/extract.tcl; \
	   ECO_FULL=$$(or $$($(1).eco_full),$$(ECO_FULL)) bash flow/eco_stage.sh $$($(1).build) $$(ECO_TIME_LIMIT) \
	     env THREADS=$$($(1).route_threads) taskset -c $$($(1).route_cpus) openroad -exit -no_init \
	       -threads $$($(1).route_threads) $$($(1).scripts)/eco.tcl; \
	   $$($(1).run) bash flow/gds.sh $$($(1).build) $$($(1).design) '$$($(1).macros)'; \
	   $$($(1).run) $$(PYTHON_EXE) flow/gds_image.py $$($(1).build)/6_final.gds $$($(1).build)/6_final.png"

# timing and abstract views for the level above, one corner a session, each
# written by the timing model and then corrected by the partition's own timing
$(1)-views: $(1)-$$($(1).view_target)
	@$$(STAGE) views_$$($(1).view_stage) --build $$($(1).build) \
	  --inputs $$($(1).build)/$$($(1).view_stage).odb $$($(1).sdc) $$($(1).common) flow/views.tcl flow/view_timing.tcl flow/view_lib.tcl \
	  --outputs $$($(1).view_dir)/$$($(1).design).lef $$($(1).view_dir)/$$($(1).design)_slow.lib \
	    $$($(1).view_dir)/$$($(1).design)_fast.lib $$($(1).view_dir)/$$($(1).design)_typical.lib \
	  --setting threads=$$(THREADS) --setting cpus=$$($(1).cpus) --setting source=$$($(1).view_stage) \
	  "export $$($(1).environment) VIEW_SOURCE=$$($(1).view_stage) VIEW_DIR=$$($(1).view_dir); \
	   for corner in slow fast typical; do \
	     VIEW_CORNER=\$$$$corner $$($(1).openroad) flow/views.tcl && \
	     VIEW_CORNER=\$$$$corner $$($(1).openroad) flow/view_timing.tcl || exit 1; \
	   done"

# the placed database against the floorplan and scan targets
$(1)-check: $(1)-place
	openroad -exit -no_init -python checks/floorplan_check.py --odb $$($(1).build)/4_place.odb \
	  --floorplan-odb $$($(1).build)/2_floorplan.odb \
	  --design $$($(1).json) --settings $$($(1).settings)

# constraints, endpoints, macros and supplies, in each mode
$(1)-ci-checks: $(1)-place
	@for sdc in $$($(1).sdc) $$($(1).shift_sdc); do \
	  $$($(1).environment) CHECK_DB=$$($(1).build)/4_place.odb CHECK_SDC=$$$$sdc \
	    $$($(1).openroad) flow/ci_checks.tcl > $$($(1).build)/logs/ci_checks_$$$$(basename $$$$sdc .sdc).log 2>&1 \
	    || { grep -E "FAILED|ci_checks" $$($(1).build)/logs/ci_checks_$$$$(basename $$$$sdc .sdc).log; exit 1; }; \
	  grep "ci_checks:" $$($(1).build)/logs/ci_checks_$$$$(basename $$$$sdc .sdc).log; \
	done

$(1)-early: $(1)-place
	signoff run signoff/$(1).toml --early $$($(1).build)/4_place.odb

$(1)-ci: $(1)-ci-checks $(1)-check $(1)-early
endef

$(eval $(call level_stages,checker_partition))

# the final revision, built from the base's databases
include flow/final.mk

synth: $(LEVEL)-synth
floorplan: $(LEVEL)-floorplan
pdn: $(LEVEL)-pdn
place: $(LEVEL)-place
cts: $(LEVEL)-cts
route: $(LEVEL)-route
views: $(LEVEL)-views
check: $(LEVEL)-check

ci-partition: checker_partition-ci test-floorplan-check test-floorplan-check-pins test-ci-checks test-eco-swaps test-view-lib

# the floorplan check must fail on a settings file that routes on M7
test-floorplan-check: checker_partition-place
	@if openroad -exit -no_init -python checks/floorplan_check.py --odb build/checker_partition/4_place.odb \
	    --design designs/checker_partition.json \
	    --settings tests/cases/floorplan_routing_m7.tcl flow/partition/floorplan.tcl flow/partition/taps.tcl \
	    > build/checker_partition/logs/test_floorplan_check.log 2>&1; then \
	  echo "test-floorplan-check: the check passed a bad input"; exit 1; \
	fi
	@grep -q "routing layers reach M7" build/checker_partition/logs/test_floorplan_check.log \
	  || { echo "test-floorplan-check: the check failed for another reason"; tail build/checker_partition/logs/test_floorplan_check.log; exit 1; }
	@echo "test-floorplan-check: the check failed on the bad input, as it must"

# the floorplan check must fail on a pin moved onto a macro strap's track
test-floorplan-check-pins: checker_partition-place
	@openroad -exit -no_init -python tests/cases/floorplan_pin_on_strap.py build/checker_partition/4_place.odb \
	  build/checker_partition/test_pin_on_strap.odb > build/checker_partition/logs/test_floorplan_check_pins.log 2>&1 \
	  || { echo "test-floorplan-check-pins: the bad input was not written"; tail build/checker_partition/logs/test_floorplan_check_pins.log; exit 1; }
	@if openroad -exit -no_init -python checks/floorplan_check.py --odb build/checker_partition/test_pin_on_strap.odb \
	    --design designs/checker_partition.json --settings $(checker_partition.settings) \
	    >> build/checker_partition/logs/test_floorplan_check_pins.log 2>&1; then \
	  echo "test-floorplan-check-pins: the check passed a bad input"; exit 1; \
	fi
	@grep -q "lies on an M5 strap's track" build/checker_partition/logs/test_floorplan_check_pins.log \
	  || { echo "test-floorplan-check-pins: the check failed for another reason"; tail build/checker_partition/logs/test_floorplan_check_pins.log; exit 1; }
	@echo "test-floorplan-check-pins: the check failed on the bad input, as it must"

# the ECO's swap step applies a flavor swap and fails on a plan that changes
# a footprint or that it cannot read (flow/test_eco_swaps.tcl)
test-eco-swaps: checker_partition-place
	@$(checker_partition.environment) CHECK_DB=build/checker_partition/4_place.odb \
	  openroad -exit -no_init -threads $(THREADS) flow/test_eco_swaps.tcl \
	  > build/checker_partition/logs/test_eco_swaps.log 2>&1 \
	  || { echo "test-eco-swaps: failed"; grep test-eco-swaps build/checker_partition/logs/test_eco_swaps.log; \
	       tail build/checker_partition/logs/test_eco_swaps.log; exit 1; }
	@grep test-eco-swaps build/checker_partition/logs/test_eco_swaps.log

# the view edits that correct the partition's timing models move a table and
# set a constraint as they must, and fail on groups that they cannot read
# (flow/test_view_lib.tcl)
test-view-lib:
	@mkdir -p build/checker_partition/logs
	@openroad -exit -no_init flow/test_view_lib.tcl > build/checker_partition/logs/test_view_lib.log 2>&1 \
	  || { echo "test-view-lib: failed"; grep test-view-lib build/checker_partition/logs/test_view_lib.log; exit 1; }
	@grep test-view-lib build/checker_partition/logs/test_view_lib.log

# the CI checks must fail on constraints that name a missing port
test-ci-checks: checker_partition-place
	@if $(checker_partition.environment) CHECK_DB=build/checker_partition/4_place.odb \
	    CHECK_SDC=tests/cases/sdc_unmatched_port.sdc \
	    openroad -exit -no_init -threads $(THREADS) flow/ci_checks.tcl \
	    > build/checker_partition/logs/test_ci_checks.log 2>&1; then \
	  echo "test-ci-checks: the checks passed a bad input"; exit 1; \
	fi
	@grep -q "core_store_valdi' not found" build/checker_partition/logs/test_ci_checks.log \
	  || { echo "test-ci-checks: the checks failed for another reason"; tail build/checker_partition/logs/test_ci_checks.log; exit 1; }
	@echo "test-ci-checks: the checks failed on the bad input, as they must"
