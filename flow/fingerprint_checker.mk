fingerprint_checker.json := designs/fingerprint_checker.json
fingerprint_checker.files := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/fingerprint_checker.json"))["files"]))')
fingerprint_checker.partition_files := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/checker_partition.json"))["files"]))')

# the top's own rtl and the partition's header, which is all that synthesis reads
fingerprint_checker.own_files := $(filter-out $(filter-out %_pkg.sv,$(fingerprint_checker.partition_files)),\
  $(fingerprint_checker.files)) rtl/checker_partition.sv
# TOP_BUILD keeps a trial run apart from the top's own build folder
TOP_BUILD ?= build/fingerprint_checker
fingerprint_checker.build := $(TOP_BUILD)
fingerprint_checker.sdc := constraints/fingerprint_checker_func.sdc
fingerprint_checker.period_ps := 937

# The top is planned, clocked and routed against the partition's views from
# its global route, which have the routed views' abstract (pins and
# obstructions are fixed at the partition's floorplan) and come two hours
# earlier. Its timing ECO, GDS and sign-off take the routed partition's views.
PARTITION_VIEWS ?= build/checker_partition/views_grt
PARTITION_FINAL_VIEWS ?= build/checker_partition/views
fingerprint_checker.partition := $(PARTITION_VIEWS)/checker_partition.lef \
  $(PARTITION_VIEWS)/checker_partition_slow.lib

# strip arithmetic (floorplan.py): partitions of the abstract's size, 6 um
# channels, a 10 um west end, a 70 um center, a 6 um east end that takes
# partition 3's scan outputs to the top's chain segments, a 72-row south
# channel and the port buffer band, whose rows floorplan.py derives from the
# abstract's north pins and the buffer's width.
# The partitions' west and east pins are on M4, so their y must be a
# multiple of both the row (0.27 um) and the M4 pitch (0.048 um), which is
# 2.16 um: 69 rows (18.63 um) left every such pin 6 nm off the top's tracks
# and the router found no access point (DRT-0073).
TOP_WEST_END_UM ?= 10
TOP_CHANNEL_UM ?= 6
TOP_CENTER_UM ?= 70
TOP_SOUTH_CHANNEL_ROWS ?= 72
TOP_EAST_END_UM ?= 6
TOP_PLACE_DENSITY ?= 0.60

# one buffer of the top's own for each core port, in the band under its pin;
# SLVT keeps it inside the partitions' 30 ps for the top's side at SS
TOP_PORT_BUFFER ?= BUFx3_ASAP7_75t_SL

# the top routes up to M7, and over the partitions only on M7, which their
# abstracts leave open; M8 and M9 carry the supply mesh
TOP_MIN_ROUTING_LAYER ?= M2
TOP_MAX_ROUTING_LAYER ?= M7

# supply bumps over the M8 and M9 mesh: 16 um pads, each net's bumps 50 um
# apart, made supply pins on the M9 straps under them by bumps.py
TOP_BUMP_PITCH_UM ?= 50
TOP_BUMP_PAD_UM ?= 16

# The tree balances each partition by the clock latency of its views
# (max_clock_tree_path); 0 balances at the partition pins, for placement
# views, whose arcs assume an ideal clock.
TOP_VIEW_LATENCY ?= 1

# four threads, pinned to their own cores
TOP_CPUS ?= 11-14
TOP_RUN := taskset -c $(TOP_CPUS)
TOP_OPENROAD := $(TOP_RUN) openroad -exit -no_init -threads $(THREADS)

top.environment := DESIGN=fingerprint_checker BUILD_DIR=$(fingerprint_checker.build) \
  MACROS=fakeregfile_128x64 SDC_FILE=$(fingerprint_checker.sdc) \
  PARTITION_LEF=$(PARTITION_VIEWS)/checker_partition.lef PARTITION_VIEWS=$(PARTITION_VIEWS) \
  TOP_RTL=rtl/fingerprint_checker.sv WEST_END_UM=$(TOP_WEST_END_UM) CHANNEL_UM=$(TOP_CHANNEL_UM) \
  CENTER_UM=$(TOP_CENTER_UM) EAST_END_UM=$(TOP_EAST_END_UM) SOUTH_CHANNEL_ROWS=$(TOP_SOUTH_CHANNEL_ROWS) \
  PORT_BUFFER=$(TOP_PORT_BUFFER) PLACE_DENSITY=$(TOP_PLACE_DENSITY) \
  MIN_ROUTING_LAYER=$(TOP_MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(TOP_MAX_ROUTING_LAYER) \
  BUMP_PITCH_UM=$(TOP_BUMP_PITCH_UM) BUMP_PAD_UM=$(TOP_BUMP_PAD_UM)
top.common := flow/stage.py flow/platform.tcl flow/top/load.tcl $(fingerprint_checker.json) \
  flow/fingerprint_checker.mk

.PHONY: top-synth top-floorplan top-pdn top-place top-cts top-grt top-route top-eco top-gds top-pictures top-picture
.PHONY: top-ir-total top-ir-total-fails top-check top-check-fails top-early
.PHONY: fingerprint_checker-synth fingerprint_checker-floorplan fingerprint_checker-pdn
.PHONY: fingerprint_checker-place fingerprint_checker-check

top-synth:
	@$(STAGE) 1_synth --build $(fingerprint_checker.build) \
	  --inputs $(fingerprint_checker.own_files) designs/checker_partition.json flow/top/synth.tcl $(top.common) \
	  --outputs $(fingerprint_checker.build)/1_synth.v \
	  --setting threads=$(THREADS) --setting cpus=$(TOP_CPUS) \
	  "$(top.environment) BLACKBOX_MODULES=checker_partition \
	   BLACKBOX_FILES='$(fingerprint_checker.partition_files)' VERILOG_FILES='$(fingerprint_checker.files)' \
	   PERIOD_PS=$(fingerprint_checker.period_ps) \
	   $(TOP_RUN) yosys -q -l $(fingerprint_checker.build)/logs/1_synth.yosys.log -c flow/top/synth.tcl"

# the partition's views that the top is built against, when they are its own
.PHONY: top-partition-views top-partition-final-views
top-partition-views: $(if $(filter build/checker_partition/views_grt,$(PARTITION_VIEWS)),checker_partition-grt)
	$(if $(filter build/checker_partition/views_grt,$(PARTITION_VIEWS)),@$(MAKE) --no-print-directory \
	  checker_partition-views VIEW_STAGE=6_1_global_route VIEW_DIR=build/checker_partition/views_grt)
top-partition-final-views: $(if $(filter build/checker_partition/views,$(PARTITION_FINAL_VIEWS)),checker_partition-eco)
	$(if $(filter build/checker_partition/views,$(PARTITION_FINAL_VIEWS)),@$(MAKE) --no-print-directory \
	  checker_partition-views)

top-floorplan: top-synth top-partition-views
	@$(STAGE) 2_floorplan --build $(fingerprint_checker.build) \
	  --inputs $(fingerprint_checker.build)/1_synth.v $(fingerprint_checker.sdc) $(top.common) \
	    $(fingerprint_checker.partition) flow/top/floorplan.tcl flow/top/floorplan.py flow/top/taps.tcl \
	    flow/top/scan_replace.py flow/top/port_buffers.py \
	  --outputs $(fingerprint_checker.build)/2_floorplan.odb \
	  --setting threads=$(THREADS) --setting cpus=$(TOP_CPUS) \
	  --setting strip=$(TOP_WEST_END_UM),$(TOP_CHANNEL_UM),$(TOP_CENTER_UM),$(TOP_EAST_END_UM),$(TOP_SOUTH_CHANNEL_ROWS) \
	  --setting port_buffer=$(TOP_PORT_BUFFER) \
	  "export $(top.environment); \
	   $(TOP_OPENROAD) flow/top/floorplan.tcl; \
	   $(TOP_OPENROAD) -python flow/top/floorplan.py; \
	   $(TOP_OPENROAD) flow/top/taps.tcl; \
	   $(TOP_OPENROAD) -python flow/top/scan_replace.py; \
	   $(TOP_OPENROAD) -python flow/top/port_buffers.py"

top-pdn: top-floorplan
	@$(STAGE) 3_pdn --build $(fingerprint_checker.build) \
	  --inputs $(fingerprint_checker.build)/2_floorplan.odb $(top.common) flow/top/pdn.tcl flow/top/band_supply.py \
	    flow/top/bumps.py \
	  --outputs $(fingerprint_checker.build)/3_pdn.odb \
	  --setting threads=$(THREADS) --setting cpus=$(TOP_CPUS) \
	  --setting bumps=$(TOP_BUMP_PITCH_UM),$(TOP_BUMP_PAD_UM) \
	  "export $(top.environment); $(TOP_OPENROAD) flow/top/pdn.tcl; \
	   $(TOP_OPENROAD) -python flow/top/band_supply.py; \
	   $(TOP_OPENROAD) -python flow/top/bumps.py"

top-place: top-pdn
	@$(STAGE) 4_place --build $(fingerprint_checker.build) \
	  --inputs $(fingerprint_checker.build)/3_pdn.odb $(fingerprint_checker.sdc) $(top.common) \
	    $(fingerprint_checker.partition) flow/top/global_place.tcl flow/top/scan_stitch.py flow/top/place.tcl \
	  --outputs $(fingerprint_checker.build)/4_place.odb \
	  --setting threads=$(THREADS) --setting cpus=$(TOP_CPUS) --setting density=$(TOP_PLACE_DENSITY) \
	  --setting layers=$(TOP_MIN_ROUTING_LAYER)-$(TOP_MAX_ROUTING_LAYER) \
	  "export $(top.environment); \
	   $(TOP_OPENROAD) flow/top/global_place.tcl; \
	   $(TOP_OPENROAD) -python flow/top/scan_stitch.py; \
	   $(TOP_OPENROAD) flow/top/place.tcl"

top-cts: top-place
	@$(STAGE) 5_cts --build $(fingerprint_checker.build) \
	  --inputs $(fingerprint_checker.build)/4_place.odb $(fingerprint_checker.sdc) $(top.common) \
	    $(fingerprint_checker.partition) $(PARTITION_VIEWS)/checker_partition_fast.lib \
	    flow/top/cts.tcl flow/top/report.tcl \
	  --outputs $(fingerprint_checker.build)/5_cts.odb \
	  --setting threads=$(THREADS) --setting cpus=$(TOP_CPUS) \
	  --setting view_latency=$(TOP_VIEW_LATENCY) \
	  "export $(top.environment) VIEW_LATENCY=$(TOP_VIEW_LATENCY); $(TOP_OPENROAD) flow/top/cts.tcl"

# global routing alone, where routing ideas are judged
top-grt: top-cts
	@$(STAGE) 6_1_global_route --build $(fingerprint_checker.build) \
	  --inputs $(fingerprint_checker.build)/5_cts.odb $(fingerprint_checker.sdc) $(top.common) \
	    $(fingerprint_checker.partition) $(PARTITION_VIEWS)/checker_partition_fast.lib \
	    flow/top/global_route.tcl flow/top/report.tcl flow/hold_mend.tcl \
	  --outputs $(fingerprint_checker.build)/6_1_global_route.odb $(fingerprint_checker.build)/6_1_global_route.guide \
	  --setting threads=$(THREADS) --setting cpus=$(TOP_CPUS) \
	  "export $(top.environment); $(TOP_OPENROAD) flow/top/global_route.tcl"

# detailed routing, fill and the GDS with the routed partition merged in
PARTITION_GDS ?= build/checker_partition/6_final.gds
top-route: top-grt
	@$(STAGE) 6_route --build $(fingerprint_checker.build) \
	  --inputs $(fingerprint_checker.build)/6_1_global_route.odb $(fingerprint_checker.build)/6_1_global_route.guide \
	    $(fingerprint_checker.sdc) $(top.common) $(fingerprint_checker.partition) \
	    $(PARTITION_VIEWS)/checker_partition_fast.lib flow/top/detail_route.tcl flow/top/report.tcl \
	  --outputs $(fingerprint_checker.build)/6_2_route.odb \
	  --setting threads=$(THREADS) --setting cpus=$(TOP_CPUS) \
	  "export $(top.environment); $(TOP_OPENROAD) flow/top/detail_route.tcl"

# timing ECO on the routed database against extracted parasitics, then fill;
# ECO_REPAIR=0 fills the routed database without repair
ECO_REPAIR ?= 1
top-eco: top-route top-partition-final-views
	@$(STAGE) 6_3_eco --build $(fingerprint_checker.build) \
	  --inputs $(fingerprint_checker.build)/6_2_route.odb $(fingerprint_checker.build)/6_1_global_route.guide \
	    $(fingerprint_checker.sdc) $(top.common) $(PARTITION_FINAL_VIEWS)/checker_partition.lef \
	    $(PARTITION_FINAL_VIEWS)/checker_partition_slow.lib $(PARTITION_FINAL_VIEWS)/checker_partition_fast.lib \
	    flow/extract.tcl flow/eco.tcl flow/top/eco.tcl \
	    flow/hold_mend.tcl flow/top/report.tcl flow/eco_stage.sh \
	  --outputs $(fingerprint_checker.build)/6_final.odb $(fingerprint_checker.build)/6_final.def \
	    $(fingerprint_checker.build)/6_final.v $(fingerprint_checker.build)/6_final.spef \
	  --setting threads=$(THREADS) --setting cpus=$(TOP_CPUS) --setting eco_repair=$(ECO_REPAIR) \
	  --setting eco_full=$(ECO_FULL) \
	  "export $(top.environment) ECO_REPAIR=$(ECO_REPAIR) PARTITION_VIEWS=$(PARTITION_FINAL_VIEWS) \
	     PARTITION_LEF=$(PARTITION_FINAL_VIEWS)/checker_partition.lef; \
	   bash flow/eco_stage.sh $(fingerprint_checker.build) $(ECO_TIME_LIMIT) $(TOP_OPENROAD) flow/top/eco.tcl"

top-gds: top-eco
	@$(STAGE) 6_gds --build $(fingerprint_checker.build) \
	  --inputs $(fingerprint_checker.build)/6_final.def $(PARTITION_FINAL_VIEWS)/checker_partition.lef $(PARTITION_GDS) \
	    flow/top/gds.sh $(top.common) \
	  --outputs $(fingerprint_checker.build)/6_final.gds \
	  --setting cpus=$(TOP_CPUS) \
	  "$(TOP_RUN) bash flow/top/gds.sh $(fingerprint_checker.build) $(PARTITION_FINAL_VIEWS)/checker_partition.lef $(PARTITION_GDS)"

top-pictures: top-picture top-eco
	@$(STAGE) pictures --build $(fingerprint_checker.build) \
	  --inputs $(fingerprint_checker.build)/6_final.odb $(top.common) flow/layout_boxes.py flow/top/picture.py \
	  --outputs $(fingerprint_checker.build)/6_final.png \
	  --setting cpus=$(TOP_CPUS) \
	  "$(TOP_OPENROAD) -python flow/layout_boxes.py $(fingerprint_checker.build)/6_final.odb \
	     $(fingerprint_checker.build)/6_final_boxes.json; \
	   $(TOP_RUN) $(PYTHON_EXE) flow/top/picture.py $(fingerprint_checker.build)/6_final_boxes.json \
	     $(fingerprint_checker.build)/6_final.png 1600"

top-picture: top-place
	@$(STAGE) picture --build $(fingerprint_checker.build) \
	  --inputs $(fingerprint_checker.build)/4_place.odb $(top.common) flow/layout_boxes.py flow/top/picture.py \
	  --outputs $(fingerprint_checker.build)/4_place.png \
	  --setting threads=$(THREADS) --setting cpus=$(TOP_CPUS) \
	  "$(TOP_OPENROAD) -python flow/layout_boxes.py $(fingerprint_checker.build)/4_place.odb \
	     $(fingerprint_checker.build)/4_place_boxes.json; \
	   $(TOP_RUN) $(PYTHON_EXE) flow/top/picture.py $(fingerprint_checker.build)/4_place_boxes.json \
	     $(fingerprint_checker.build)/4_place.png 1600"

top-check: top-place
	$(PYTHON) checks/top_floorplan_check.py --settings flow/fingerprint_checker.mk \
	  --odb $(fingerprint_checker.build)/4_place.odb

# the check must reject a placement that breaks the floorplan rules, and one
# that breaks the port buffer band's
top-check-fails:
	@mkdir -p $(fingerprint_checker.build); \
	$(PYTHON) checks/top_floorplan_check.py --settings flow/fingerprint_checker.mk \
	  --case tests/cases/top_floorplan_bad.json > $(fingerprint_checker.build)/check_fails.txt; \
	status=$$?; cat $(fingerprint_checker.build)/check_fails.txt; \
	if [ $$status -ne 1 ] || ! grep -q "^top_floorplan_check: FAIL, " $(fingerprint_checker.build)/check_fails.txt; then \
	  echo "top-check-fails: the check did not reject the bad floorplan"; exit 1; \
	fi; \
	echo "top-check-fails: the check rejected the bad floorplan, as it must"; \
	$(PYTHON) checks/top_floorplan_check.py --settings flow/fingerprint_checker.mk \
	  --case tests/cases/top_floorplan_band_bad.json > $(fingerprint_checker.build)/check_band_fails.txt; \
	status=$$?; cat $(fingerprint_checker.build)/check_band_fails.txt; \
	if [ $$status -ne 1 ] || ! grep -q "^top_floorplan_check: FAIL, 9 misses" $(fingerprint_checker.build)/check_band_fails.txt \
	    || ! grep -q "core ports that meet their partition pin with no buffer: 1" $(fingerprint_checker.build)/check_band_fails.txt; then \
	  echo "top-check-fails: the check did not reject the bad port buffer band"; exit 1; \
	fi; \
	echo "top-check-fails: the check rejected the bad port buffer band, as it must"

# static drop of both levels added per rail, from their signoff reports
top-ir-total:
	$(PYTHON) checks/ir_total.py --top build/signoff/fingerprint_checker/report.json \
	  --partition build/signoff/checker_partition/report.json

# the check must reject drops whose sum breaks the limit
top-ir-total-fails:
	@mkdir -p $(fingerprint_checker.build); \
	$(PYTHON) checks/ir_total.py --top tests/cases/ir_total_bad_top.json \
	  --partition tests/cases/ir_total_bad_partition.json > $(fingerprint_checker.build)/ir_total_fails.txt; \
	status=$$?; cat $(fingerprint_checker.build)/ir_total_fails.txt; \
	if [ $$status -ne 1 ] || ! grep -q "^ir_total: FAIL, VDD total 3.300% over 3.0%" $(fingerprint_checker.build)/ir_total_fails.txt; then \
	  echo "top-ir-total-fails: the check did not reject the bad drops"; exit 1; \
	fi; \
	echo "top-ir-total-fails: the check rejected the bad drops, as it must"

# constraints and taps before routing, on the placed top or else its netlist
top-early:
	signoff run signoff/fingerprint_checker.toml --early \
	  $(if $(wildcard $(fingerprint_checker.build)/4_place.odb),$(fingerprint_checker.build)/4_place.odb,$(fingerprint_checker.build)/1_synth.v)

fingerprint_checker-synth: top-synth
fingerprint_checker-floorplan: top-floorplan
fingerprint_checker-pdn: top-pdn
fingerprint_checker-place: top-place
fingerprint_checker-check: top-check
