SHELL := /bin/bash
.DEFAULT_GOAL := help

SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8
, := ,

include flow/flow.mk
include model/model.mk
include scripts/scripts.mk
include scripts/handoff.mk

.PHONY: help
help:
	@echo "make test             CI: function sign-off, X check, partition flow, early checks, floorplan check"
	@echo "make model            Murphi models of the link and the partition pipeline"
	@echo "make partition-place  dsu_partition through detailed placement"
	@echo "make top-place        dsu_top through detailed placement"
	@echo "make xcheck           four-state simulation of the outputs after reset"
	@echo "make signoff          both levels to GDS, then signoff run on each and the own checks (hours)"

# FUNCTION
# Each level gets its own out folder, because a run empties it. The two runs
# go side by side, since each spends most of its time in one simulator build.
# The top's mutants take the longest (1,330 s at 7 jobs in a clean clone's
# make test, against the partition's whole run of 720 s), so the top gets
# more of the jobs.
FUNCTION_CORES ?= 7
FUNCTION_CORES_PARTITION ?= $(shell expr $(FUNCTION_CORES) \* 5 / 7)
FUNCTION_CORES_TOP ?= $(shell expr $(FUNCTION_CORES) \* 2 - $(FUNCTION_CORES_PARTITION))
.PHONY: function-signoff
function-signoff:
	mkdir -p build/logs
	$(SIGNOFF) run signoff/dsu_partition.toml --only lock,design,bench,coverage,mutants -j $(FUNCTION_CORES_PARTITION) --out build/signoff/dsu_partition.function > build/logs/function_partition.log 2>&1 & partition=$$!; \
	$(SIGNOFF) run signoff/dsu_top.toml --only lock,design,bench,coverage,mutants -j $(FUNCTION_CORES_TOP) --out build/signoff/dsu_top.function > build/logs/function_top.log 2>&1 & top=$$!; \
	wait $$partition; partition_status=$$?; wait $$top; top_status=$$?; \
	cat build/logs/function_partition.log build/logs/function_top.log; \
	test $$partition_status -eq 0 -a $$top_status -eq 0

.PHONY: xcheck
xcheck:
	FLOW_HOME=$(FLOW_HOME) scripts/xcheck.sh

# EARLY CHECKS
# The partition is judged on the database that CI placed, the top on its
# synthesized netlist. The two are separate targets, so that the top's starts
# once its synthesis ends: one after the other, they ended a clean clone's
# make test four minutes after the function runs.
.PHONY: early early-partition early-top
early: early-partition early-top
early-partition: ci-partition-place
	$(SIGNOFF) run signoff/dsu_partition.toml --early build/flow/dsu_partition/results/3_3_place_gp.odb -j $(SIGNOFF_CORES) --out build/signoff/dsu_partition.early
early-top: top-synth
	$(SIGNOFF) run signoff/dsu_top.toml --early build/flow/dsu_top/results/1_synth.v -j $(SIGNOFF_CORES) --out build/signoff/dsu_top.early

# CI
# The function runs, the X check and the partition's flow go side by side: each
# spends most of its time in one simulator build or one placer.
.PHONY: test test-parts
test:
	$(MAKE) --no-print-directory -j4 test-parts
test-parts: function-signoff xcheck ci-partition-place early-partition early-top check-floorplan-partition check-floorplan-bad-case tap-check tap-check-bad-case guide-pieces-test guide-pieces-route-test guide-pieces-route-bad-case route-resume-test route-resume-bad-case

# FULL SIGN-OFF
# Both levels to GDS, the partition's run first (the top's levels check reads
# it), the scan-shift IR variant of the top, the own scripts on the routed
# netlists, and last the hand-off views. A level that fails does not stop the
# others: each run leaves its exit status in build/signoff/status, and the
# verdict at the end fails on any status that is not 0, or missing.
signoff_runs := partition partition-shift top top-shift own-checks
signoff_status := build/signoff/status
# $(call record,NAME,COMMAND)
record = mkdir -p $(signoff_status) && { $(2); echo $$? > $(signoff_status)/$(1); }

.PHONY: signoff signoff-levels signoff-verdict signoff-partition signoff-partition-shift signoff-top signoff-top-shift own-checks
signoff:
	rm -rf $(signoff_status)
	$(MAKE) --no-print-directory signoff-levels; levels=$$?; \
	$(MAKE) --no-print-directory handoff; handoff=$$?; \
	$(MAKE) --no-print-directory signoff-verdict && test $$levels -eq 0 -a $$handoff -eq 0

signoff-levels: signoff-partition signoff-partition-shift signoff-top signoff-top-shift own-checks

signoff-verdict:
	@status=0; for run in $(signoff_runs); do \
	  result=$$(cat $(signoff_status)/$$run 2>/dev/null || echo missing); \
	  echo "signoff $$run: exit $$result"; \
	  test "$$result" = 0 || status=1; \
	done; exit $$status

signoff-partition: partition-abstract
	$(call record,partition,$(SIGNOFF) run signoff/dsu_partition.toml -j $(SIGNOFF_CORES) --out build/signoff/dsu_partition)

signoff-partition-shift: partition-abstract
	$(call record,partition-shift,$(SIGNOFF) run signoff/dsu_partition_shift.toml --only power$(,)ir -j $(SIGNOFF_CORES) --out build/signoff/dsu_partition-shift)

signoff-top: top-final signoff-partition
	$(call record,top,$(SIGNOFF) run signoff/dsu_top.toml -j $(SIGNOFF_CORES) --out build/signoff/dsu_top)

signoff-top-shift: top-final
	$(call record,top-shift,$(SIGNOFF) run signoff/dsu_top_shift.toml --only power$(,)ir -j $(SIGNOFF_CORES) --out build/signoff/dsu_top-shift)

own-checks: top-final
	$(call record,own-checks,$(MAKE) --no-print-directory scan-shift mbist-netlist flat-sta level-checks NETLIST_STAGE=6_final)

# BUMPS
# The top's IR feed points, generated from its floorplan database.
.PHONY: bump-sources
bump-sources: top-floorplan
	DATABASE=build/flow/dsu_top/results/2_floorplan.odb OUTPUT=signoff/dsu_top.bumps.toml \
		openroad -exit -no_splash -threads 1 scripts/bump_sources.tcl
