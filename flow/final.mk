# final revision: a copy of the frozen sources with every ECO patch applied in name order
final.source := build/final/src
final.directories := rtl macros tb model tests constraints designs
final.patches := $(sort $(wildcard eco/*.patch))

.PHONY: final-sources

# --force and --forward make patch ask nothing: a patch that looks applied or reversed, or whose file is
# missing, fails like a hunk that does not match
final-sources:
	rm -rf $(final.source)
	mkdir -p $(final.source)
	cp -R $(final.directories) $(final.source)/
	for patch in $(final.patches); do \
	  echo "final-sources: applying $$patch"; \
	  patch -p1 --no-backup-if-mismatch --force --forward -d $(final.source) < $$patch || exit 1; \
	done
	python3 flow/final_designs.py $(final.source)

# The final revision's partition is implemented in the base revision's
# database: its outline, pins, macro places and blockages are copied from
# the base's power-grid database (flow/final/floorplan.py), and every later
# stage is the base's, its own grid built by the same script. No later base
# stage moves any of them, so the final revision is built beside the base
# one rather than after it; its sign-off compares ports, pins, pin order and
# outline with the base's final database ([frozen]). Its sources exist only
# after final-sources, so final-partition reads them in a nested make.
# It runs on cores of its own, beside the base partition and the top.
FINAL_DESIGNS := $(final.source)/designs
checker_partition_final.design := checker_partition
checker_partition_final.json := $(FINAL_DESIGNS)/checker_partition.json
checker_partition_final.files := $(if $(wildcard $(FINAL_DESIGNS)/checker_partition.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("$(FINAL_DESIGNS)/checker_partition.json"))["files"]))'))
checker_partition_final.macros := $(checker_partition.macros)
checker_partition_final.period_ps := $(checker_partition.period_ps)
checker_partition_final.sdc := $(final.source)/$(checker_partition.sdc)
checker_partition_final.shift_sdc := $(final.source)/$(checker_partition.shift_sdc)
checker_partition_final.scripts := flow/partition
checker_partition_final.makefile := flow/final.mk
checker_partition_final.floorplan_script := flow/final/floorplan.py
checker_partition_final.floorplan_inputs := build/checker_partition/3_pdn.odb
# The final partition repairs hold with the kit's hold buffers as well, since
# with the flow's buffers alone its tree stage inserts far more hold buffers
# and global routing overflows.
# The scan inputs give theirs up for the flow's buffers at the tree stage,
# since the top's shift paths into the partition need the setup.
# HOLD_CELLS is a pattern (HB1xp67 to HB4xp67) with no space in it, since make
# passes the environment inside a quoted command.
# Its chains are stitched again after the tree in clock-leaf order
# (SCAN_RESTITCH), so that most shift paths join two flops of one leaf and
# need no hold buffer, which leaves the address array's band room to route.
# Each memory's clock pins get a BUFx12f leaf (MACRO_CLOCK_BUFFER), since the
# two pins' 50 fF behind a BUFx8 broke the 60 ps clock slew limit once the
# crowded pin channel lengthened its net.
# Its core inputs are repaired against a 555 ps setup budget
# (CORE_INPUT_BUDGET, flow/partition/core_hold.tcl).
checker_partition_final.extra_environment := BASE_DB=build/checker_partition/3_pdn.odb \
  HOLD_CELLS=HB?xp67_ASAP7_75t_R SCAN_RESTITCH=1 MACRO_CLOCK_BUFFER=BUFx12f_ASAP7_75t_L \
  CORE_INPUT_BUDGET=555
# The ECO splits the nets that the extracted wires take over the slew limit
# and repairs what is left with new buffers (eco_full), and its swap plan
# gives the release requests, which the frozen top reads short of their
# hold budget, more hold (ECO_PORT_MARGINS, flow/partition/eco.tcl).
checker_partition_final.eco_full := 1
checker_partition_final.eco_environment := ECO_PORT_MARGINS=1
checker_partition_final.settings := $(checker_partition.settings)
checker_partition_final.cpus ?= 4-7
checker_partition_final.route_threads := $(checker_partition.route_threads)
checker_partition_final.route_cpus ?= 7-13
checker_partition_final.view_stage := 6_final
checker_partition_final.view_dir := build/checker_partition_final/views
checker_partition_final.view_target := eco

$(eval $(call level_stages,checker_partition_final))

.PHONY: final-partition
final-partition: final-sources checker_partition-pdn
	$(MAKE) --no-print-directory checker_partition_final-views

# The final revision's top is the base top's routed database: its timing ECO
# runs against the final partition's views, and its GDS merges the final
# partition's. The top's own logic and pins are the base's.
FINAL_TOP_BUILD := build/fingerprint_checker_final
FINAL_VIEWS := $(checker_partition_final.view_dir)
final.top_sdc := $(final.source)/$(fingerprint_checker.sdc)
final.top_environment := $(top.environment) BUILD_DIR=$(FINAL_TOP_BUILD) SDC_FILE=$(final.top_sdc) \
  PARTITION_LEF=$(FINAL_VIEWS)/checker_partition.lef PARTITION_VIEWS=$(FINAL_VIEWS) ECO_REPAIR=1

.PHONY: final-top-eco final-top-gds final
# cores of its own, beside the base top's ECO (make signoff runs both at once)
FINAL_TOP_CPUS ?= 0-3
FINAL_TOP_RUN := taskset -c $(FINAL_TOP_CPUS)
FINAL_TOP_OPENROAD := $(FINAL_TOP_RUN) openroad -exit -no_init -threads $(THREADS)
final-top-eco:
	@mkdir -p $(FINAL_TOP_BUILD)
	@$(STAGE) 6_3_eco --build $(FINAL_TOP_BUILD) \
	  --inputs $(fingerprint_checker.build)/6_2_route.odb $(fingerprint_checker.build)/6_1_global_route.guide \
	    $(final.top_sdc) $(top.common) \
	    $(FINAL_VIEWS)/checker_partition.lef $(FINAL_VIEWS)/checker_partition_slow.lib \
	    $(FINAL_VIEWS)/checker_partition_fast.lib flow/extract.tcl flow/eco.tcl flow/top/eco.tcl \
	    flow/hold_mend.tcl flow/top/report.tcl flow/eco_stage.sh \
	  --outputs $(FINAL_TOP_BUILD)/6_final.odb $(FINAL_TOP_BUILD)/6_final.def \
	    $(FINAL_TOP_BUILD)/6_final.v $(FINAL_TOP_BUILD)/6_final.spef \
	  --setting threads=$(THREADS) --setting cpus=$(FINAL_TOP_CPUS) --setting eco_full=$(ECO_FULL) \
	  "cp $(fingerprint_checker.build)/6_2_route.odb $(fingerprint_checker.build)/6_1_global_route.guide \
	     $(FINAL_TOP_BUILD)/; \
	   export $(final.top_environment); \
	   bash flow/eco_stage.sh $(FINAL_TOP_BUILD) $(ECO_TIME_LIMIT) $(FINAL_TOP_OPENROAD) flow/top/eco.tcl"

final-top-gds: final-top-eco
	@$(STAGE) 6_gds --build $(FINAL_TOP_BUILD) \
	  --inputs $(FINAL_TOP_BUILD)/6_final.def $(FINAL_VIEWS)/checker_partition.lef \
	    build/checker_partition_final/6_final.gds flow/top/gds.sh $(top.common) \
	  --outputs $(FINAL_TOP_BUILD)/6_final.gds \
	  --setting cpus=$(FINAL_TOP_CPUS) \
	  "$(FINAL_TOP_RUN) bash flow/top/gds.sh $(FINAL_TOP_BUILD) $(FINAL_VIEWS)/checker_partition.lef \
	     build/checker_partition_final/6_final.gds"

# both levels of the final revision, from the base revision's databases
final: final-partition
	$(MAKE) --no-print-directory final-top-gds
