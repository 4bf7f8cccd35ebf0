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

# views from the routed database; VIEW_STAGE=4_place gives early ones
VIEW_STAGE ?= 6_final
checker_partition.view_stage := $(VIEW_STAGE)
checker_partition.view_target := $(if $(filter 4_place,$(VIEW_STAGE)),place,route)

# routing alone takes eight threads
checker_partition.route_threads ?= 8
checker_partition.route_cpus ?= 0-7
