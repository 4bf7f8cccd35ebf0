.PHONY: flat-clock flat-clock-routed flat-clock-fails

# clock skew and insertion delay over every register of both levels
FLAT_CLOCK_LIMITS ?= checks/flat_clock_limits.txt
FLAT_CLOCK_CPUS ?= 8-10
FLAT_CLOCK_WORK ?= build/checks/flat_clock
# the top's build and the partition views that it was built against
FLAT_CLOCK_TOP ?= $(or $(TOP_BUILD),build/fingerprint_checker)
FLAT_CLOCK_VIEWS ?= $(or $(PARTITION_VIEWS),build/checker_partition/views_grt)
# the clock tree stage's database with the placement estimate, or any
# database with its own SPEF as FLAT_CLOCK_PARASITICS
FLAT_CLOCK_STAGE ?= 5_cts
FLAT_CLOCK_PARASITICS ?= placement
FLAT_CLOCK_SIGNOFF ?= build/signoff

flat_clock.views = FLAT_CLOCK_SDC=constraints/fingerprint_checker_func.sdc FLAT_CLOCK_LIMITS=$(FLAT_CLOCK_LIMITS) \
  FLAT_CLOCK_DB=$(FLAT_CLOCK_TOP)/$(FLAT_CLOCK_STAGE).odb FLAT_CLOCK_VIEWS=$(FLAT_CLOCK_VIEWS) \
  FLAT_CLOCK_PARASITICS=$(FLAT_CLOCK_PARASITICS)

# the top's database with the partitions' timing views, one corner a session
flat-clock:
	@mkdir -p $(FLAT_CLOCK_WORK); \
	failed=0; \
	for corner in slow typical fast; do \
	  log=$(FLAT_CLOCK_WORK)/$(FLAT_CLOCK_STAGE)_$$corner.log; \
	  $(flat_clock.views) FLAT_CLOCK_CORNER=$$corner taskset -c $(FLAT_CLOCK_CPUS) \
	    openroad -exit -no_init -threads 1 checks/flat_clock.tcl > $$log 2>&1; \
	  status=$$?; \
	  grep "^flat_clock:" $$log; \
	  if [ $$status -ne 0 ] || ! grep -q "^flat_clock: PASS" $$log; then \
	    grep -q "^flat_clock: FAIL" $$log || { tail -5 $$log; echo "flat_clock: FAIL, $$corner: no verdict, see $$log"; }; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed

# both levels' signoff netlists and SPEF, every partition register timed
# (REVISION=final reads the final revision's levels, flow/checks.mk)
flat-clock-routed:
	@$(checks.revision_valid); \
	mkdir -p $(FLAT_CLOCK_WORK); \
	failed=0; \
	for corner in slow typical fast; do \
	  process=SS; [ $$corner = typical ] && process=TT; [ $$corner = fast ] && process=FF; \
	  log=$(FLAT_CLOCK_WORK)/routed$(checks.suffix)_$$corner.log; \
	  FLAT_CLOCK_SDC=$(checks.top_sdc_dir)/fingerprint_checker_func.sdc FLAT_CLOCK_LIMITS=$(FLAT_CLOCK_LIMITS) \
	  FLAT_CLOCK_CORNER=$$corner \
	  FLAT_CLOCK_TOP_NETLIST=$(FLAT_CLOCK_SIGNOFF)/fingerprint_checker$(checks.suffix)/layout/final.v \
	  FLAT_CLOCK_TOP_SPEF=$(FLAT_CLOCK_SIGNOFF)/fingerprint_checker$(checks.suffix)/parasitics/$$process.spef \
	  FLAT_CLOCK_PARTITION_NETLIST=$(FLAT_CLOCK_SIGNOFF)/checker_partition$(checks.suffix)/layout/final.v \
	  FLAT_CLOCK_PARTITION_SPEF=$(FLAT_CLOCK_SIGNOFF)/checker_partition$(checks.suffix)/parasitics/$$process.spef \
	    taskset -c $(FLAT_CLOCK_CPUS) sta -exit -no_init -threads 1 checks/flat_clock.tcl > $$log 2>&1; \
	  status=$$?; \
	  grep "^flat_clock:" $$log; \
	  if [ $$status -ne 0 ] || ! grep -q "^flat_clock: PASS" $$log; then \
	    grep -q "^flat_clock: FAIL" $$log || { tail -5 $$log; echo "flat_clock: FAIL, $$corner: no verdict, see $$log"; }; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed

# the check must reject a partition whose clock branch is late
flat-clock-fails:
	@mkdir -p $(FLAT_CLOCK_WORK); \
	log=$(FLAT_CLOCK_WORK)/late_branch.log; \
	if $(flat_clock.views) FLAT_CLOCK_CORNER=slow FLAT_CLOCK_CASE=tests/cases/flat_clock_late_branch.tcl \
	    taskset -c $(FLAT_CLOCK_CPUS) openroad -exit -no_init -threads 1 checks/flat_clock.tcl > $$log 2>&1; then \
	  grep "^flat_clock:" $$log; echo "flat-clock-fails: the check passed a late partition branch"; exit 1; \
	fi; \
	grep "^flat_clock:" $$log; \
	grep -q "^flat_clock: FAIL, slow: .*u_partition2's registers are [0-9.]* ps off the top's mean" $$log \
	  || { echo "flat-clock-fails: the check failed for another reason"; exit 1; }; \
	echo "flat-clock-fails: the check rejected the late partition branch, as it must"
