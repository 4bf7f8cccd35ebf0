checker_partition.design := checker_partition
checker_partition.json := designs/checker_partition.json
checker_partition.files := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/checker_partition.json"))["files"]))')
checker_partition.macros := fakeregfile_64x64
checker_partition.period_ps := 937
checker_partition.sdc := constraints/checker_partition_func.sdc
checker_partition.shift_sdc := constraints/checker_partition_shift.sdc
checker_partition.scripts := flow/partition
checker_partition.settings := flow/partition/floorplan.tcl flow/partition/taps.tcl flow/partition/global_place.tcl

# four threads, pinned to their own cores
checker_partition.cpus ?= 0-3

# views from the routed database; VIEW_STAGE=4_place or 6_1_global_route
# gives early ones, which VIEW_DIR keeps apart from the routed views
VIEW_STAGE ?= 6_final
VIEW_DIR ?= build/checker_partition/views
checker_partition.view_stage := $(VIEW_STAGE)
checker_partition.view_dir := $(VIEW_DIR)
checker_partition.view_target := $(if $(filter 4_place,$(VIEW_STAGE)),place,$(if $(filter 6_1_global_route,$(VIEW_STAGE)),grt,route))

# Routing takes seven threads, on cores of its own beside the final
# revision's partition (7-13) and the top (11-14), which make signoff builds
# at the same time; the two partitions' routes and the top's overlap on
# three cores for about the top's detailed route.
# The count reaches the scripts as THREADS too, since flow/platform.tcl sets
# the session's thread count from it rather than the tool's default.
checker_partition.route_threads ?= 7
checker_partition.route_cpus ?= 0-6
