.PHONY: handoff pin-compare pin-compare-fails

# views handed to chip integration, one folder per revision
REVISION ?= base
HANDOFF_ROOT ?= build/handoff
HANDOFF := $(HANDOFF_ROOT)/$(REVISION)
HANDOFF_CPUS ?= 8-10
handoff.run := taskset -c $(HANDOFF_CPUS)

# each revision's final databases and partition views; copies can stand in
HANDOFF_BASE_PARTITION ?= build/checker_partition
HANDOFF_BASE_VIEWS ?= build/checker_partition/views
HANDOFF_BASE_TOP ?= build/fingerprint_checker
HANDOFF_FINAL_PARTITION ?= build/checker_partition_final
HANDOFF_FINAL_VIEWS ?= build/checker_partition_final/views
HANDOFF_FINAL_TOP ?= build/fingerprint_checker_final

handoff.base.partition = $(HANDOFF_BASE_PARTITION)
handoff.base.views = $(HANDOFF_BASE_VIEWS)
handoff.base.top = $(HANDOFF_BASE_TOP)
handoff.base.sdc = $(checker_partition.sdc) $(checker_partition.shift_sdc)
handoff.base.stages := checker_partition-views top-gds
handoff.final.partition = $(HANDOFF_FINAL_PARTITION)
handoff.final.views = $(HANDOFF_FINAL_VIEWS)
handoff.final.top = $(HANDOFF_FINAL_TOP)
handoff.final.sdc = $(checker_partition_final.sdc) $(checker_partition_final.shift_sdc)
handoff.final.stages := final
handoff.base.top_sdc = $(fingerprint_checker.sdc) constraints/fingerprint_checker_shift.sdc
handoff.final.top_sdc = $(final.source)/$(fingerprint_checker.sdc) $(final.source)/constraints/fingerprint_checker_shift.sdc

# The stages build whatever is missing, which takes hours. HANDOFF_STAGES=
# collects what is built already, for example from copies named above.
HANDOFF_STAGES ?= $(handoff.$(REVISION).stages)

# The kit's one extraction rule set holds a single model, so OpenRCX has
# nothing to extract a second corner with (RCX-0222). Each level's SPEF is
# that one extraction, written once for each corner name.
handoff: $(HANDOFF_STAGES)
	@if [ "$(REVISION)" != base ] && [ "$(REVISION)" != final ]; then \
	  echo "handoff: REVISION must be base or final, not '$(REVISION)'"; exit 1; fi
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/checker_partition $(HANDOFF)/fingerprint_checker

	cp $(handoff.$(REVISION).partition)/6_final.gds $(HANDOFF)/checker_partition/checker_partition.gds
	cp $(handoff.$(REVISION).partition)/6_final.v $(HANDOFF)/checker_partition/checker_partition.v
	for corner in SS TT FF; do \
	  cp $(handoff.$(REVISION).partition)/6_final.spef $(HANDOFF)/checker_partition/checker_partition_$$corner.spef || exit 1; \
	done
	cp $(handoff.$(REVISION).views)/checker_partition.lef $(HANDOFF)/checker_partition/
	cp $(handoff.$(REVISION).views)/checker_partition_slow.lib $(HANDOFF)/checker_partition/checker_partition_SS.lib
	cp $(handoff.$(REVISION).views)/checker_partition_typical.lib $(HANDOFF)/checker_partition/checker_partition_TT.lib
	cp $(handoff.$(REVISION).views)/checker_partition_fast.lib $(HANDOFF)/checker_partition/checker_partition_FF.lib
	cp $(word 1,$(handoff.$(REVISION).sdc)) $(HANDOFF)/checker_partition/checker_partition_func.sdc
	cp $(word 2,$(handoff.$(REVISION).sdc)) $(HANDOFF)/checker_partition/checker_partition_shift.sdc
	$(handoff.run) openroad -exit -no_init -python flow/pin_order.py $(handoff.$(REVISION).partition)/6_final.odb \
	  $(HANDOFF)/checker_partition/checker_partition_pins.csv

	cp $(handoff.$(REVISION).top)/6_final.gds $(HANDOFF)/fingerprint_checker/fingerprint_checker.gds
	cp $(handoff.$(REVISION).top)/6_final.v $(HANDOFF)/fingerprint_checker/fingerprint_checker.v
	for corner in SS TT FF; do \
	  cp $(handoff.$(REVISION).top)/6_final.spef $(HANDOFF)/fingerprint_checker/fingerprint_checker_$$corner.spef || exit 1; \
	done
	cp $(word 1,$(handoff.$(REVISION).top_sdc)) $(HANDOFF)/fingerprint_checker/fingerprint_checker_func.sdc
	cp $(word 2,$(handoff.$(REVISION).top_sdc)) $(HANDOFF)/fingerprint_checker/fingerprint_checker_shift.sdc
	$(handoff.run) openroad -exit -no_init -python flow/pin_order.py $(handoff.$(REVISION).top)/6_final.odb \
	  $(HANDOFF)/fingerprint_checker/fingerprint_checker_pins.csv

	cd $(HANDOFF) && sha256sum checker_partition/* fingerprint_checker/* > SHA256SUMS
	@echo "handoff: views of the $(REVISION) revision in $(HANDOFF)"

# both revisions' pins, at both levels, from their hand-off folders
handoff.pin_files = \
  --pins $(HANDOFF_ROOT)/base/checker_partition/checker_partition_pins.csv \
    $(HANDOFF_ROOT)/final/checker_partition/checker_partition_pins.csv \
  --pins $(HANDOFF_ROOT)/base/fingerprint_checker/fingerprint_checker_pins.csv \
    $(HANDOFF_ROOT)/final/fingerprint_checker/fingerprint_checker_pins.csv \
  --lef $(HANDOFF_ROOT)/base/checker_partition/checker_partition.lef \
    $(HANDOFF_ROOT)/final/checker_partition/checker_partition.lef

pin-compare:
	@$(PYTHON) checks/pin_compare.py $(handoff.pin_files)

# the comparison must fail on a partition pin order file with one pin moved
# a track along the north edge and one west pin on M6 instead of M4
pin-compare-fails:
	@mkdir -p $(CHECKS_BUILD)/pin_compare; \
	$(PYTHON) checks/pin_compare.py --pins tests/cases/pin_compare_reference.csv tests/cases/pin_compare_moved.csv \
	  > $(CHECKS_BUILD)/pin_compare/fails.txt; \
	status=$$?; cat $(CHECKS_BUILD)/pin_compare/fails.txt; \
	if [ $$status -ne 1 ] || ! grep -q "^pin_compare: FAIL, 2 differences" $(CHECKS_BUILD)/pin_compare/fails.txt \
	    || ! grep -q "core_store_data\[5\] shape (13.488 76.210 13.512 76.410) -> (13.536 76.210 13.560 76.410)" \
	      $(CHECKS_BUILD)/pin_compare/fails.txt \
	    || ! grep -q "scan_in\[3\] layer M4 -> M6" $(CHECKS_BUILD)/pin_compare/fails.txt; then \
	  echo "pin-compare-fails: the comparison did not reject the moved pins"; exit 1; \
	fi; \
	echo "pin-compare-fails: the comparison rejected the moved pins, as it must"
