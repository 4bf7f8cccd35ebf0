.PHONY: handoff

# views handed to chip integration, one folder per revision
REVISION ?= base
HANDOFF := build/handoff/$(REVISION)

handoff: checker_partition-views top-gds
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/checker_partition $(HANDOFF)/fingerprint_checker
	cp build/checker_partition/6_final.gds build/checker_partition/6_final.v build/checker_partition/6_final.spef \
	  $(HANDOFF)/checker_partition/
	cp build/checker_partition/views/checker_partition.lef build/checker_partition/views/checker_partition_*.lib \
	  $(HANDOFF)/checker_partition/
	cp constraints/checker_partition_func.sdc constraints/checker_partition_shift.sdc $(HANDOFF)/checker_partition/
	cp build/fingerprint_checker/6_final.gds build/fingerprint_checker/6_final.v $(HANDOFF)/fingerprint_checker/
	cp constraints/fingerprint_checker_func.sdc constraints/fingerprint_checker_shift.sdc $(HANDOFF)/fingerprint_checker/
	openroad -exit -no_init -python flow/pin_order.py build/fingerprint_checker/6_final.odb $(HANDOFF)/pin_order.csv
	@echo "handoff: views of the $(REVISION) revision in $(HANDOFF)"
