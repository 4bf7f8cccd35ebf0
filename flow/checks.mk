.PHONY: top-check-final four-state scan-partition scan-top scan-check-fails flat-timing flat-timing-fails level-report level-report-fails signoff unit-pictures test-eco-route

CHECKS_BUILD := build/checks
# three cores beside the partition's and the top's flows
CHECKS_CPUS ?= 8-10
CHECKS_JOBS ?= 3
CHECKS_RUN := taskset -c $(CHECKS_CPUS)

# newest scan-stitched database of a level: routed, with its tree, or placed
newest_odb = $$(ls -t $(foreach stage,6_final 5_cts 4_place,$(1)/$(stage).odb) 2>/dev/null | head -1)

# The four-state run, the scan shift, the flat timing, the routed flat clock and the level report read
# one revision: REVISION=base (default, the handoff's variable) or final, whose levels are named with
# _final and whose RTL and top constraints come with its patched sources.
checks.suffix = $(if $(filter final,$(REVISION)),_final)
checks.top_sdc_dir = $(if $(filter final,$(REVISION)),build/final/src/constraints,constraints)
checks.revision_valid = if [ "$(REVISION)" != base ] && [ "$(REVISION)" != final ]; then \
	  echo "$@: REVISION must be base or final, not '$(REVISION)'"; exit 1; fi

# no control output unknown after reset, rtl in Icarus
four-state:
	@$(checks.revision_valid); \
	if [ "$(REVISION)" = final ]; then \
	  design=build/final/src/designs/fingerprint_checker.json; \
	  if [ ! -f $$design ]; then echo "four_state: FAIL, no $$design (make final-sources)"; exit 1; fi; \
	  files=$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $$design) || exit 1; \
	fi; \
	$(CHECKS_RUN) bash checks/four_state.sh $(CHECKS_BUILD)/four_state$(checks.suffix) $$files

# every chain flushed at scan_out, against the chain traced in the netlist
scan-partition:
	@$(checks.revision_valid); \
	odb=$(call newest_odb,build/checker_partition$(checks.suffix)); \
	if [ -z "$$odb" ]; then echo "scan_shift: FAIL, no placed database of checker_partition$(checks.suffix)"; exit 1; fi; \
	$(CHECKS_RUN) $(PYTHON) checks/scan_shift.py --odb $$odb \
	  --build $(CHECKS_BUILD)/scan/checker_partition$(checks.suffix) --jobs $(CHECKS_JOBS)

scan-top:
	@$(checks.revision_valid); \
	odb=$(call newest_odb,build/fingerprint_checker$(checks.suffix)); \
	partition=$(call newest_odb,build/checker_partition$(checks.suffix)); \
	if [ -z "$$odb" ]; then echo "scan_shift: FAIL, no scan-stitched (placed) database of fingerprint_checker$(checks.suffix)"; exit 1; fi; \
	if [ -z "$$partition" ]; then echo "scan_shift: FAIL, no placed database of checker_partition$(checks.suffix)"; exit 1; fi; \
	$(CHECKS_RUN) $(PYTHON) checks/scan_shift.py --odb $$odb --partition-odb $$partition \
	  --build $(CHECKS_BUILD)/scan/fingerprint_checker$(checks.suffix) --jobs $(CHECKS_JOBS)

# the check must fail on a partition whose chain 3 takes its scan input from chain 4
scan-check-fails:
	@odb=$(call newest_odb,build/checker_partition); \
	if [ -z "$$odb" ]; then echo "scan-check-fails: no placed database of checker_partition to break"; exit 1; fi; \
	mkdir -p $(CHECKS_BUILD)/scan_broken; \
	if $(CHECKS_RUN) $(PYTHON) checks/scan_shift.py --odb $$odb --build $(CHECKS_BUILD)/scan_broken --break-chain 3 \
	    --jobs $(CHECKS_JOBS) > $(CHECKS_BUILD)/scan_broken/check.log 2>&1; then \
	  cat $(CHECKS_BUILD)/scan_broken/check.log; echo "scan-check-fails: the check passed a broken chain"; exit 1; \
	fi; \
	grep -E "moved from|FAIL|netlist: |simulation: " $(CHECKS_BUILD)/scan_broken/check.log; \
	grep -q "simulation: scan_out\[3\] shows no delayed copy of scan_in\[3\]" $(CHECKS_BUILD)/scan_broken/check.log \
	  || { echo "scan-check-fails: the check failed for another reason"; exit 1; }; \
	echo "scan-check-fails: the check failed on the broken chain, as it must"

# worst setup and hold across both levels' final netlists, one mode and corner a session
flat-timing:
	@$(checks.revision_valid); \
	work=$(CHECKS_BUILD)/flat_timing$(checks.suffix); mkdir -p $$work; \
	failed=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    log=$$work/$${mode}_$${corner}.log; \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_REVISION=$(REVISION) FLAT_WORK_DIR=$$work \
	      $(CHECKS_RUN) sta -exit -no_init -threads $(CHECKS_JOBS) checks/flat_timing.tcl > $$log 2>&1; \
	    status=$$?; \
	    grep "^flat_timing:" $$log; \
	    if [ $$status -ne 0 ] || ! grep -q "^flat_timing: PASS" $$log; then \
	      grep -q "^flat_timing: FAIL" $$log || { tail -5 $$log; echo "flat_timing: FAIL, $$mode $$corner: no verdict, see $$log"; }; \
	      failed=1; \
	    fi; \
	  done; \
	done; \
	echo "flat_timing: timed the top's and the partition's signoff netlists and SPEF flat (setup and hold at SS and FF, func and shift); not judged here: transition, capacitance and port budgets, which signoff judges per level"; \
	exit $$failed

# the check must fail on a top net whose parasitics were dropped from the SPEF
flat-timing-fails:
	@mkdir -p $(CHECKS_BUILD)/flat_timing/dropped; \
	log=$(CHECKS_BUILD)/flat_timing/dropped/func_slow.log; \
	if FLAT_MODE=func FLAT_CORNER=slow FLAT_CASE=tests/cases/flat_timing_dropped_net.txt \
	    FLAT_WORK_DIR=$(CHECKS_BUILD)/flat_timing/dropped $(CHECKS_RUN) sta -exit -no_init -threads $(CHECKS_JOBS) \
	    checks/flat_timing.tcl > $$log 2>&1; then \
	  grep "^flat_timing:" $$log; echo "flat-timing-fails: the check passed with a net's parasitics dropped"; exit 1; \
	fi; \
	grep "^flat_timing:" $$log; \
	grep -q "^flat_timing: unextracted: " $$log && grep -q "^flat_timing: FAIL, func slow: unextracted nets with loads: [1-9]" $$log \
	  || { echo "flat-timing-fails: the check failed for another reason"; exit 1; }; \
	echo "flat-timing-fails: the check failed on the dropped net, as it must"

# the top's floorplan rules on its final database
top-check-final:
	@$(CHECKS_RUN) $(PYTHON) checks/top_floorplan_check.py --settings flow/fingerprint_checker.mk \
	  --odb $(TOP_BUILD)/6_final.odb

# utilization, channels, slvt share, clock figures and core pin order of both levels
level-report:
	@$(checks.revision_valid); \
	mkdir -p $(CHECKS_BUILD)/level_report; \
	$(CHECKS_RUN) openroad -exit -no_init -threads 1 -python checks/level_report.py \
	  --partition-build build/checker_partition$(checks.suffix) --top-build build/fingerprint_checker$(checks.suffix) \
	  --facts $(CHECKS_BUILD)/level_report/facts$(checks.suffix).json

# the report must fail on a partition over the slvt share, a wide channel and swapped pins above partition 2
level-report-fails:
	@mkdir -p $(CHECKS_BUILD)/level_report; \
	$(PYTHON) checks/level_report.py --case tests/cases/level_report_bad.json > $(CHECKS_BUILD)/level_report/fails.txt; \
	status=$$?; grep -E "miss:|FAIL|PASS" $(CHECKS_BUILD)/level_report/fails.txt; \
	if [ $$status -ne 1 ] || ! grep -q "miss: core2 pin order differs from u_partition2's" $(CHECKS_BUILD)/level_report/fails.txt \
	    || ! grep -q "miss: checker_partition slvt share 31.2% over 28%" $(CHECKS_BUILD)/level_report/fails.txt; then \
	  echo "level-report-fails: the report did not reject the bad levels"; exit 1; \
	fi; \
	echo "level-report-fails: the report rejected the bad levels, as it must"

# every level of both revisions to GDS, their signoff runs and the project's own scripts; runs every
# step and fails if any step failed, outside CI (hours). After the base partition's floorplan and
# power grid, the final revision's partition (built from them) runs in the background on cores of
# its own, beside the base partition and the top (routed against the base partition's global-route
# views); a failure of one does not stop the other. Then the top's ECO beside the partition's signoff
# run, the final top's ECO beside the final partition's signoff run once that partition is built,
# the tops' signoff runs side by side, and the own scripts. SIGNOFF_FLAGS=--record writes the figures
# to runs/signoff.csv. Each step's wall time, each flow stage's and each ECO's outcome
# (reports/6_eco_status.txt) go to build/checks/signoff_steps.txt, each step's output to
# build/checks/signoff_logs/. SIGNOFF_REVISIONS=base leaves the final revision's steps out (its
# partition is the longest step, and the base levels' run then takes about two and a half hours); the record
# then lists each left-out step as SKIP.
SIGNOFF_FLAGS ?=
SIGNOFF_REVISIONS ?= base final
ifeq ($(filter final,$(SIGNOFF_REVISIONS)),final)
signoff.final = step
else
signoff.final = skip
endif
signoff:
	@mkdir -p $(CHECKS_BUILD)/signoff_logs; \
	record=$(CHECKS_BUILD)/signoff_steps.txt; : > $$record; \
	step() { \
	  log=$(CHECKS_BUILD)/signoff_logs/$$1.log; shift; \
	  echo "== $$*"; start=$$SECONDS; \
	  "$$@" > $$log 2>&1; status=$$?; \
	  { grep -E "^[0-9a-z_]+: (done in [0-9]+ s|failed after)" $$log | sed 's/^/      stage /'; \
	    if [ $$status -eq 0 ]; then echo "PASS  $$* ($$((SECONDS - start)) s)"; \
	    else echo "FAIL  $$* ($$((SECONDS - start)) s)"; fi; } >> $$record; \
	  tail -n 3 $$log; \
	}; \
	skip() { shift; echo "SKIP  $$* (SIGNOFF_REVISIONS=$(SIGNOFF_REVISIONS))" >> $$record; }; \
	eco_status() { \
	  for status in "$$@"; do \
	    echo "      $$status: $$(cat $$status 2>/dev/null || echo missing)" >> $$record; \
	  done; \
	}; \
	step base_floorplan $(MAKE) --no-print-directory checker_partition-pdn; \
	$(signoff.final) final_partition $(MAKE) --no-print-directory final-partition & final=$$!; \
	step build $(MAKE) --no-print-directory -j2 checker_partition-views top-route; \
	eco_status build/checker_partition/reports/6_eco_status.txt; \
	step top $(MAKE) --no-print-directory top-gds & top=$$!; \
	step signoff_partition signoff run signoff/checker_partition.toml $(SIGNOFF_FLAGS) & partition=$$!; \
	wait $$final; \
	$(if $(filter final,$(SIGNOFF_REVISIONS)),eco_status build/checker_partition_final/reports/6_eco_status.txt,:); \
	$(signoff.final) final_top $(MAKE) --no-print-directory final-top-gds & final_top=$$!; \
	$(signoff.final) signoff_partition_final signoff run signoff/checker_partition_final.toml $(SIGNOFF_FLAGS) & \
	  partition_final=$$!; \
	wait $$top $$partition $$final_top $$partition_final; \
	eco_status build/fingerprint_checker/reports/6_eco_status.txt \
	  $(if $(filter final,$(SIGNOFF_REVISIONS)),build/fingerprint_checker_final/reports/6_eco_status.txt); \
	step signoff_top signoff run signoff/fingerprint_checker.toml $(SIGNOFF_FLAGS) & \
	$(signoff.final) signoff_top_final signoff run signoff/fingerprint_checker_final.toml $(SIGNOFF_FLAGS) & \
	wait; \
	for target in four-state scan-partition scan-top scan-check-fails flat-timing flat-timing-fails \
	    flat-clock-routed flat-clock-fails level-report level-report-fails checker_partition-check \
	    test-floorplan-check test-floorplan-check-pins top-check-final top-check-fails top-ir-total \
	    top-ir-total-fails pin-compare-fails; do \
	  step $$target $(MAKE) --no-print-directory $$target; \
	done; \
	$(signoff.final) four-state-final $(MAKE) --no-print-directory four-state REVISION=final; \
	$(signoff.final) scan-partition-final $(MAKE) --no-print-directory scan-partition REVISION=final; \
	$(signoff.final) scan-top-final $(MAKE) --no-print-directory scan-top REVISION=final; \
	$(signoff.final) flat-timing-final $(MAKE) --no-print-directory flat-timing REVISION=final; \
	$(signoff.final) flat-clock-routed-final $(MAKE) --no-print-directory flat-clock-routed REVISION=final; \
	$(signoff.final) level-report-final $(MAKE) --no-print-directory level-report REVISION=final; \
	step handoff_base $(MAKE) --no-print-directory handoff REVISION=base; \
	$(signoff.final) handoff_final $(MAKE) --no-print-directory handoff REVISION=final; \
	$(signoff.final) pin-compare $(MAKE) --no-print-directory pin-compare; \
	echo; cat $$record; \
	! grep -q "^FAIL" $$record

# cells of each revision's final partition coloured by unit, with its memories and pins
# (runs/checker_partition_units.png, runs/checker_partition_final_units.png)
unit-pictures:
	@for level in checker_partition checker_partition_final; do \
	  odb=build/$$level/6_final.odb; \
	  if [ ! -f $$odb ]; then echo "unit-pictures: FAIL, no $$odb"; exit 1; fi; \
	  $(CHECKS_RUN) openroad -exit -no_init -python flow/partition/unit_boxes.py $$odb build/checks/$$level.units.json || exit 1; \
	  $(PYTHON_EXE) flow/partition/unit_picture.py build/checks/$$level.units.json runs/$${level}_units.png 1200 || exit 1; \
	done

# The ECO's rerouting step on the routed base partition (flow/test_eco_route.tcl), after its ECO stage has
# written 6_2_route.spef: 20 inserted buffers must route clean, and a new net without guides (open) or a
# route cut to two passes (capped) must fail it. About 15 minutes a case on three threads.
ECO_TEST_ENVIRONMENT := DESIGN=checker_partition BUILD_DIR=build/checker_partition \
  MACROS='$(checker_partition.macros)' SDC_FILE=$(checker_partition.sdc) SHIFT_SDC_FILE=$(checker_partition.shift_sdc)
test-eco-route:
	@for case in buffers open capped; do \
	  log=build/checker_partition/test_eco_route_$$case.log; \
	  env $(ECO_TEST_ENVIRONMENT) ECO_TEST=$$case THREADS=3 $(CHECKS_RUN) openroad -exit -no_init -threads 3 \
	    flow/test_eco_route.tcl > $$log 2>&1; status=$$?; \
	  grep "^test-eco-route:" $$log; \
	  if [ $$status -ne 0 ] || ! grep -qE "^test-eco-route: (the route fails as it must|20 buffers routed clean)" $$log; then \
	    echo "test-eco-route: FAIL in case $$case ($$log)"; exit 1; \
	  fi; \
	done; \
	echo "test-eco-route: PASS, the buffers routed clean and both bad cases failed"
