FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= build/flow

# save_image draws without a display.
export QT_QPA_PLATFORM := offscreen

# One thread count, so that placement repeats from run to run.
NUM_CORES := 8

# DFFHQx4 and DFFLQx4 have no scan twin. The platform overwrites a list set in
# the design's configuration, so it goes on make's command line.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

# From the clock tree on, the HB delay cells are free for hold repair. With the
# platform's *xp* pattern, which bars them, the partition's post-tree repair
# ran out of buffers at 8,248 (RSZ-0060); with them it needed 2,666 (partition
# clock tree and routing trial). Every other xp33, xp5 and xp67 cell stays
# barred.
LATE_DONT_USE_CELLS := *x1p*_ASAP7* *xp33*_ASAP7* *xp5_ASAP7* [A-GI-Z]*xp67*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

# The partition's own files, so that an edit of the top's RTL leaves it placed.
PARTITION_RTL ?= $(sort $(wildcard rtl/dsu_partition.v rtl/dsu_part_*.v rtl/dsu_sram_*.v rtl/dsu_mbist_collar.v rtl/dsu_icg.v rtl/dsu_gated_register.v))
TOP_RTL ?= $(sort $(wildcard rtl/*.v))
PARTITION_CONFIG ?= flow/dsu_partition/config.mk
TOP_CONFIG ?= flow/dsu_top/config.mk

partition_build := $(FLOW_BUILD)/dsu_partition
top_build := $(FLOW_BUILD)/dsu_top

# ORFS IN A BUILD FOLDER
# $(call orfs,LEVEL,CONFIG,RTL[,DONT_USE[,THREADS]])
# Each call names several steps, and each step reads the database of the one
# before, so the call runs them one at a time even under make -j.
orfs = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(2)) \
	FLOW_HOME=$(FLOW_HOME) \
	WORK_HOME=$(abspath $(FLOW_BUILD)/$(1)) \
	RESULTS_DIR=$(abspath $(FLOW_BUILD)/$(1))/results \
	LOG_DIR=$(abspath $(FLOW_BUILD)/$(1))/logs \
	REPORTS_DIR=$(abspath $(FLOW_BUILD)/$(1))/reports \
	OBJECTS_DIR=$(abspath $(FLOW_BUILD)/$(1))/objects \
	NUM_CORES=$(or $(5),$(NUM_CORES)) \
	PARTITION_RESULTS=$(abspath $(partition_build))/results \
	DONT_USE_CELLS='$(or $(4),$(DONT_USE_CELLS))' \
	VERILOG_FILES='$(abspath $(3))'

# STAGE KEYS
# The checkout is laid anew each session while build/ survives, so a stage is
# redone when the content of its inputs changes, never for a date. Each stage's
# stamp is named by a hash of its own inputs and of the stage before it.
# $(call key,FILES,TEXT)
key = $(shell { cat $(1) /dev/null; printf '%s' '$(2)'; } | sha256sum | cut -c1-16)

partition_synth_key := $(call key,$(PARTITION_RTL) $(PARTITION_CONFIG) $(wildcard constraints/dsu_partition/*.sdc),$(PARTITION_RTL) $(DONT_USE_CELLS) $(NUM_CORES))
partition_floorplan_key := $(call key,flow/scripts/pre_floorplan.tcl scripts/scan_swap.tcl flow/scripts/partition_macros.tcl flow/scripts/partition_pdn.tcl,$(partition_synth_key))
partition_global_place_key := $(call key,flow/scripts/partition_pins.tcl scripts/scan_stitch.tcl,$(partition_floorplan_key))
partition_place_key := $(call key,flow/scripts/post_detail_place.tcl,$(partition_global_place_key))
partition_cts_key := $(call key,flow/scripts/pre_cts.tcl flow/scripts/post_cts.tcl,$(partition_place_key) $(LATE_DONT_USE_CELLS))
# Repair at global route keeps margins for what detailed routing adds: the
# first routed partition missed setup by 31.8 ps at SS, and 10 pins were up to
# 14 ps over the 320 ps slew limit (partition sign-off run).
# Hold keeps the tree stage's 10 ps there. With 20, the repair met 8,213
# endpoints and put up to two HB4xp67 cells on each pin register's input, whose
# 334 ps at SS left the routed inputs 84 ps short of setup (partition input
# path record); the routed-database repair takes the few hold misses that
# routing leaves.
partition_route_settings := SETUP_SLACK_MARGIN=20 SLEW_MARGIN=15 HOLD_SLACK_MARGIN=10
partition_grt_key := $(call key,,$(partition_cts_key)$(partition_route_settings))
# The partition's detailed route runs on the flow's thread count, under the
# key of its global route.
partition_route_cores := $(NUM_CORES)
partition_route_hook :=
partition_route_key := $(partition_grt_key)
# The routed-database repair recovers what detailed routing took from setup
# (the hold margin cost 13 ps at SS in the trial) and what it added to slew.
# Its router stops after its eleventh pass. The seventh day's repair ended its
# passes at 2,609 violations that no pass after the second reduced, most of
# them against the clock nets' double-spacing rule that sign-off's routing
# check does not apply, and the stage took four and a half hours with the final
# stage and the views (partition input path record). Stopped after its fourth
# pass on the thirteenth day, it left 26 violations, and sign-off's LVS found
# one of its shorts (VSS, an entry's enable and a gated clock).
# The router stopped on DRT-1231 at the same three scan pins on the seventh
# and twelfth days, and started again from its first pass each time, so their
# nets lose their wires before it starts (partition route record).
partition_eco_settings := DETAILED_ROUTE_END_ITERATION=10 ECO_UNROUTE_PINS_FILE=$(abspath flow/dsu_partition/eco_unroute_pins.txt)
partition_eco_key := $(call key,flow/scripts/eco_extract.tcl flow/scripts/eco.tcl flow/scripts/layer_rc.tcl flow/dsu_partition/eco_unroute_pins.txt,$(partition_route_key) $(partition_eco_settings))
partition_final_key := $(call key,flow/scripts/layer_rc.tcl,$(partition_eco_key))
partition_abstract_key := $(call key,flow/scripts/write_abstract.tcl,$(partition_final_key))

top_synth_key := $(call key,$(TOP_RTL) $(TOP_CONFIG) $(wildcard constraints/dsu_top/*.sdc),$(TOP_RTL) $(DONT_USE_CELLS) $(NUM_CORES))
partition_views := $(addprefix $(partition_build)/results/,dsu_partition.lef dsu_partition_slow.lib dsu_partition_fast.lib)
top_floorplan_key := $(call key,flow/scripts/pre_floorplan.tcl scripts/scan_swap.tcl flow/scripts/top_macros.tcl flow/scripts/top_channels.tcl flow/scripts/top_pdn.tcl $(wildcard $(partition_views)),$(top_synth_key))
top_global_place_key := $(call key,flow/scripts/top_pins.tcl flow/scripts/top_post_global_place.tcl flow/scripts/top_regions.tcl flow/scripts/top_enable_cone.tcl scripts/scan_stitch.tcl,$(top_floorplan_key))
top_place_key := $(call key,flow/scripts/post_detail_place.tcl,$(top_global_place_key))
top_cts_key := $(call key,flow/scripts/pre_cts.tcl flow/scripts/post_cts.tcl flow/scripts/top_pre_cts.tcl flow/scripts/top_clock_tree.tcl flow/scripts/top_post_cts.tcl,$(top_place_key) $(LATE_DONT_USE_CELLS))
# Repair at global route. The first top's repair there worked on scan-enable
# paths and had not finished after an hour (-760 ps, TNS -213 ns); scan_en now
# has four core periods into the hclk and tck registers in the flow's
# constraints, as into clk's. The top
# routed without it had 881 pins over the slew limit at SS and 772 ps of
# unrepaired wire on the broadcast to the far partitions (top sign-off run), so
# it repairs with the partition's slew margin, and its setup repair works on
# the worst tenth of the failing endpoints only, without the last-gasp pass, to
# keep the stage's time bounded.
# Global route stops after five extra iterations and leaves what remains to
# detailed routing. With the capacity below, the ninth day's run was down to
# 24 gcells after ten (overflow 828), and 808 of it sat in four gcells of no
# capacity at the partitions' clock and scan pins on their corners, where
# iterations change nothing.
# The kit has no antenna diode cell, so the stage's antenna repair can insert
# nothing (GRT-0246); on the tenth day's run, whose routes ended with overflow,
# the parasitics estimate right after it found no global routes (EST-0005) and
# stopped the stage after 78 minutes. Antennas are judged at sign-off.
top_route_settings := SLEW_MARGIN=15 TNS_END_PERCENT=10 SKIP_LAST_GASP=1 SKIP_ANTENNA_REPAIR=1 GLOBAL_ROUTE_ARGS="-congestion_iterations 5 -congestion_report_iter_step 5 -allow_congestion -verbose"
top_grt_hook := PRE_GLOBAL_ROUTE_TCL=$(abspath flow/scripts/top_pre_global_route.tcl)
top_grt_key := $(call key,flow/scripts/top_pre_global_route.tcl flow/scripts/allow_congestion.tcl,$(top_cts_key)$(top_route_settings))
# The top's detailed routing runs on 14 threads: on 8 it took 107 minutes on
# the third day, and nothing else runs beside it in the top's part of the flow.
# Its thread count is part of its key, so that it repeats.
top_route_cores := 14
# The router works on the guides in pieces of at most 16 gcells
# (flow/scripts/guide_pieces.tcl): on the whole guides, the nineteenth day's
# trial stopped in its first guides tiles iteration (top route record).
top_guide_pieces := GUIDE_PIECE_GCELLS=16
# Its router writes the database after each iteration, and a later run of
# the stage resumes from the last of those snapshots that reads whole
# (flow/scripts/route_resume.sh): the route takes hours, and a stop of the
# machine ends every run. A resumed route is not the same as one that ran
# through; the route record says which routes were resumed.
top_route_hook := PRE_DETAIL_ROUTE_TCL=$(abspath flow/scripts/top_detail_route.tcl) $(top_guide_pieces)
top_route_key := $(call key,flow/scripts/top_detail_route.tcl flow/scripts/guide_pieces.tcl flow/scripts/route_resume.sh,$(top_grt_key) $(top_route_cores) $(top_guide_pieces))
top_route_run := flow/scripts/route_resume.sh $(abspath $(top_build))/route_snapshots/$(top_route_key) $(abspath $(top_build))/results $(abspath $(top_build))/logs --
partition_route_run :=
# The top's routed-database repair is the partition's, on the detailed
# route's thread count: setup, hold and slew misses that routing leaves. Its
# setup repair stops after 300 passes: the tree stage's repair took 1,700
# passes and 12 minutes with hold, and left its worst class, the distributor
# entries' clock-gate enables, where it found it (top clock tree record).
# Its router works on guides in pieces, as the detailed route's.
top_eco_settings := ECO_SETUP_PASSES=300 $(top_guide_pieces)
top_eco_key := $(call key,flow/scripts/eco_extract.tcl flow/scripts/top_eco.tcl flow/scripts/allow_congestion.tcl flow/scripts/port_hold_pads.tcl flow/scripts/guide_pieces.tcl flow/scripts/eco.tcl flow/scripts/layer_rc.tcl,$(top_route_key) $(top_eco_settings))
top_final_key := $(call key,flow/scripts/layer_rc.tcl $(wildcard $(partition_build)/results/6_final.gds),$(top_eco_key))

# $(call stage,LEVEL,STAGE) runs before a stage's commands: it drops the stamps
# of this stage and every later one, and starts the stage's clock.
after_synth := floorplan global_place place cts grt route eco final abstract
after_floorplan := global_place place cts grt route eco final abstract
after_global_place := place cts grt route eco final abstract
after_place := cts grt route eco final abstract
after_cts := grt route eco final abstract
after_grt := route eco final abstract
after_route := eco final abstract
after_eco := final abstract
after_final := abstract
stage = mkdir -p $(FLOW_BUILD)/$(1)/stamps && \
	rm -f $(foreach s,$(2) $(after_$(2)),$(FLOW_BUILD)/$(1)/stamps/$(s).*) && \
	date +%s > $(FLOW_BUILD)/$(1)/stamps/start
finish = echo "$(2) $$(( $$(date +%s) - $$(cat $(FLOW_BUILD)/$(1)/stamps/start) )) s" >> $(FLOW_BUILD)/$(1)/run_times.txt && \
	touch $@

# PARTITION
$(partition_build)/stamps/synth.$(partition_synth_key):
	$(call stage,dsu_partition,synth)
	$(call orfs,dsu_partition,$(PARTITION_CONFIG),$(PARTITION_RTL)) do-yosys-canonicalize do-yosys do-1_synth
	cp $(partition_build)/results/1_2_yosys.v $(partition_build)/results/1_synth.v
	$(call finish,dsu_partition,synth)

$(partition_build)/stamps/floorplan.$(partition_floorplan_key): | $(partition_build)/stamps/synth.$(partition_synth_key)
	$(call stage,dsu_partition,floorplan)
	$(call orfs,dsu_partition,$(PARTITION_CONFIG),$(PARTITION_RTL)) do-floorplan
	$(call finish,dsu_partition,floorplan)

$(partition_build)/stamps/global_place.$(partition_global_place_key): | $(partition_build)/stamps/floorplan.$(partition_floorplan_key)
	$(call stage,dsu_partition,global_place)
	$(call orfs,dsu_partition,$(PARTITION_CONFIG),$(PARTITION_RTL)) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(call finish,dsu_partition,global_place)

$(partition_build)/stamps/place.$(partition_place_key): | $(partition_build)/stamps/global_place.$(partition_global_place_key)
	$(call stage,dsu_partition,place)
	$(call orfs,dsu_partition,$(PARTITION_CONFIG),$(PARTITION_RTL)) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(call orfs,dsu_partition,$(PARTITION_CONFIG),$(PARTITION_RTL)) run REPORT_STAGE=placed RUN_SCRIPT=$(abspath flow/scripts/report_stage.tcl) RUN_LOG_NAME_STEM=3_report
	$(call finish,dsu_partition,place)

# STAGE REPORTS
# The reports change no database, so their script is no stage input; these
# targets write them again.
.PHONY: partition-report top-report
partition-report:
	$(call orfs,dsu_partition,$(PARTITION_CONFIG),$(PARTITION_RTL),$(LATE_DONT_USE_CELLS)) run REPORT_STAGE=final RUN_SCRIPT=$(abspath flow/scripts/report_stage.tcl) RUN_LOG_NAME_STEM=6_own_report
top-report:
	$(call orfs,dsu_top,$(TOP_CONFIG),$(TOP_RTL),$(LATE_DONT_USE_CELLS)) run REPORT_STAGE=final RUN_SCRIPT=$(abspath flow/scripts/report_stage.tcl) RUN_LOG_NAME_STEM=6_own_report

# $(call late_stages,LEVEL,CONFIG,RTL) makes the clock tree, global route, detailed
# route and final stages of a level, each restarting from the database of the
# stage before.
define late_stages
$$($(1)_build)/stamps/cts.$$($(1)_cts_key): | $$($(1)_build)/stamps/place.$$($(1)_place_key)
	$$(call stage,$$($(1)_name),cts)
	$$(call orfs,$$($(1)_name),$(2),$(3),$$(LATE_DONT_USE_CELLS)) do-4_1_cts do-4_cts
	$$(call finish,$$($(1)_name),cts)

$$($(1)_build)/stamps/grt.$$($(1)_grt_key): | $$($(1)_build)/stamps/cts.$$($(1)_cts_key)
	$$(call stage,$$($(1)_name),grt)
	$$(call orfs,$$($(1)_name),$(2),$(3),$$(LATE_DONT_USE_CELLS)) do-5_1_grt $$($(1)_route_settings) $$($(1)_grt_hook)
	$$(call finish,$$($(1)_name),grt)

$$($(1)_build)/stamps/route.$$($(1)_route_key): | $$($(1)_build)/stamps/grt.$$($(1)_grt_key)
	$$(call stage,$$($(1)_name),route)
	$$($(1)_route_run) $$(call orfs,$$($(1)_name),$(2),$(3),$$(LATE_DONT_USE_CELLS),$$($(1)_route_cores)) do-5_2_route $$($(1)_route_hook)
	$$(call orfs,$$($(1)_name),$(2),$(3),$$(LATE_DONT_USE_CELLS),$$($(1)_route_cores)) do-5_3_fillcell do-5_route do-5_route.sdc
	$$(call finish,$$($(1)_name),route)

$$($(1)_build)/stamps/final.$$($(1)_final_key): | $$($(1)_build)/stamps/$$($(1)_before_final).$$($(1)_before_final_key)
	$$(call stage,$$($(1)_name),final)
	$$(call orfs,$$($(1)_name),$(2),$(3),$$(LATE_DONT_USE_CELLS)) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$$(call orfs,$$($(1)_name),$(2),$(3),$$(LATE_DONT_USE_CELLS)) do-gds
	$$(call orfs,$$($(1)_name),$(2),$(3),$$(LATE_DONT_USE_CELLS)) run REPORT_STAGE=final RUN_SCRIPT=$$(abspath flow/scripts/report_stage.tcl) RUN_LOG_NAME_STEM=6_own_report
	$$(call finish,$$($(1)_name),final)

.PHONY: $(1)-cts$$($(1)_goal) $(1)-grt$$($(1)_goal) $(1)-route$$($(1)_goal) $(1)-final$$($(1)_goal)
$(1)-cts$$($(1)_goal): $$($(1)_build)/stamps/cts.$$($(1)_cts_key)
$(1)-grt$$($(1)_goal): $$($(1)_build)/stamps/grt.$$($(1)_grt_key)
$(1)-route$$($(1)_goal): $$($(1)_build)/stamps/route.$$($(1)_route_key)
$(1)-final$$($(1)_goal): $$($(1)_build)/stamps/final.$$($(1)_final_key)
endef
partition_name := dsu_partition
top_name := dsu_top
# The top's stamps from its floorplan on are made by its *-stage goals, which
# the top's public goals run in a make of their own (TOP).
partition_goal :=
top_goal := -stage
partition_before_final := eco
partition_before_final_key := $(partition_eco_key)
top_before_final := eco
top_before_final_key := $(top_eco_key)
$(eval $(call late_stages,partition,$(PARTITION_CONFIG),$(PARTITION_RTL)))

# ROUTED ECO
# flow/scripts/eco.tcl reads the routed database with its extracted
# parasitics, repairs slew, setup and hold, routes again and writes
# 5_route.odb, which the final stage reads.
# $(call eco_stage,LEVEL,CONFIG,RTL,CORES,SCRIPT)
define eco_stage
$$($(1)_build)/stamps/eco.$$($(1)_eco_key): | $$($(1)_build)/stamps/route.$$($(1)_route_key)
	$$(call stage,$$($(1)_name),eco)
	$$(call orfs,$$($(1)_name),$(2),$(3),$$(LATE_DONT_USE_CELLS),$(4)) run RUN_SCRIPT=$$(abspath flow/scripts/eco_extract.tcl) RUN_LOG_NAME_STEM=5_4_eco_extract
	$$(call orfs,$$($(1)_name),$(2),$(3),$$(LATE_DONT_USE_CELLS),$(4)) run RUN_SCRIPT=$$(abspath flow/scripts/$(5)) RUN_LOG_NAME_STEM=5_4_eco $$($(1)_eco_settings)
	$$(call finish,$$($(1)_name),eco)

.PHONY: $(1)-eco$$($(1)_goal)
$(1)-eco$$($(1)_goal): $$($(1)_build)/stamps/eco.$$($(1)_eco_key)
endef
$(eval $(call eco_stage,partition,$(PARTITION_CONFIG),$(PARTITION_RTL),,eco.tcl))
$(eval $(call eco_stage,top,$(TOP_CONFIG),$(TOP_RTL),$(top_route_cores),top_eco.tcl))

# Each timing view is written from the routed partition in a session with its
# corner alone: with both loaded, the fast view takes the slow clock-to-output.
# The three sessions run side by side, each with its own log, scratch folder
# and Liberty file (only the slow one writes the LEF), and the stage fails if
# any of them fails.
abstract_run = $(call orfs,dsu_partition,$(PARTITION_CONFIG),$(PARTITION_RTL),$(LATE_DONT_USE_CELLS)) run CORNERS=$(1) RUN_SCRIPT=$(abspath flow/scripts/write_abstract.tcl) RUN_LOG_NAME_STEM=abstract_$(1)
$(partition_build)/stamps/abstract.$(partition_abstract_key): | $(partition_build)/stamps/final.$(partition_final_key)
	$(call stage,dsu_partition,abstract)
	$(call abstract_run,slow) & slow=$$!; \
	$(call abstract_run,fast) & fast=$$!; \
	$(call abstract_run,typ); typ=$$?; \
	wait $$slow; slow=$$?; wait $$fast; fast=$$?; \
	echo "views: slow $$slow, fast $$fast, typ $$typ"; \
	test "$$slow$$fast$$typ" = 000
	$(call finish,dsu_partition,abstract)

.PHONY: partition-synth partition-floorplan partition-place partition-abstract
partition-synth: $(partition_build)/stamps/synth.$(partition_synth_key)
partition-floorplan: $(partition_build)/stamps/floorplan.$(partition_floorplan_key)
partition-place: $(partition_build)/stamps/place.$(partition_place_key)
partition-abstract: $(partition_build)/stamps/abstract.$(partition_abstract_key)

# TOP
# The netlist needs no partition views, so early checks can read it before the
# partition is placed. The database is made with the floorplan, from the views
# of the routed partition: the top is redone when their content changes.
# TOP_EARLY=1 takes the views as they stand, so that the top's floorplan and
# placement can be tried while the partition is still being routed.
ifeq ($(TOP_EARLY),1)
$(partition_views) &:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) partition-abstract
else
$(partition_views) &: | $(partition_build)/stamps/abstract.$(partition_abstract_key)
	@true
endif

$(top_build)/stamps/synth.$(top_synth_key):
	$(call stage,dsu_top,synth)
	$(call orfs,dsu_top,$(TOP_CONFIG),$(TOP_RTL)) do-yosys-canonicalize do-yosys
	cp $(top_build)/results/1_2_yosys.v $(top_build)/results/1_synth.v
	$(call finish,dsu_top,synth)

$(top_build)/stamps/floorplan.$(top_floorplan_key): | $(top_build)/stamps/synth.$(top_synth_key) $(partition_views)
	$(call stage,dsu_top,floorplan)
	$(call orfs,dsu_top,$(TOP_CONFIG),$(TOP_RTL)) do-1_synth do-floorplan
	$(call finish,dsu_top,floorplan)

$(top_build)/stamps/global_place.$(top_global_place_key): | $(top_build)/stamps/floorplan.$(top_floorplan_key)
	$(call stage,dsu_top,global_place)
	$(call orfs,dsu_top,$(TOP_CONFIG),$(TOP_RTL)) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(call finish,dsu_top,global_place)

$(top_build)/stamps/place.$(top_place_key): | $(top_build)/stamps/global_place.$(top_global_place_key)
	$(call stage,dsu_top,place)
	$(call orfs,dsu_top,$(TOP_CONFIG),$(TOP_RTL)) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(call orfs,dsu_top,$(TOP_CONFIG),$(TOP_RTL)) run REPORT_STAGE=placed RUN_SCRIPT=$(abspath flow/scripts/report_stage.tcl) RUN_LOG_NAME_STEM=3_report
	$(call finish,dsu_top,place)

$(eval $(call late_stages,top,$(TOP_CONFIG),$(TOP_RTL)))

.PHONY: top-synth top-floorplan-stage top-place-stage
top-synth: $(top_build)/stamps/synth.$(top_synth_key)
top-floorplan-stage: $(top_build)/stamps/floorplan.$(top_floorplan_key)
top-place-stage: $(top_build)/stamps/place.$(top_place_key)

# The top's keys from its floorplan on hash the partition's views, and make
# works them out when it reads this file. From a build folder without the
# views, one make that ran on to the top named the top's stamps with keys of
# no views, so the next make found none of them and would have run the top
# again from its floorplan (top route record, nineteenth day). Each public
# goal of the top therefore has the views made first, and then makes the
# top's stamps in a make of its own, which reads the views' content.
# TOP_EARLY=1 takes the views as they stand.
top_goals := top-floorplan top-place top-cts top-grt top-route top-eco top-final
.PHONY: $(top_goals)
$(top_goals):
ifneq ($(TOP_EARLY),1)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) partition-abstract
endif
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $@-stage

# CI
# The partition through global placement, then its constraints, macros and
# supplies on that database.
.PHONY: ci-partition-place
ci-partition-place: $(partition_build)/stamps/global_place.$(partition_global_place_key)
	$(call orfs,dsu_partition,$(PARTITION_CONFIG),$(PARTITION_RTL)) run RUN_SCRIPT=$(abspath flow/scripts/ci_check.tcl) RUN_LOG_NAME_STEM=ci_check

# The piece arithmetic of flow/scripts/guide_pieces.tcl on good spans and on
# bad pieces, which its check must refuse.
.PHONY: guide-pieces-test guide-pieces-route-test guide-pieces-route-bad-case route-resume-test route-resume-bad-case
guide-pieces-test:
	openroad -no_init -no_splash -exit flow/scripts/guide_pieces_test.tcl

# The flow's small example design routed on whole guides and on pieces must
# come out the same; with pieces one gcell too wide it must not.
guide-pieces-route-test:
	flow/scripts/guide_pieces_route_test.sh build/guide_pieces

guide-pieces-route-bad-case:
	mkdir -p build
	GUIDE_PIECES_HOOK=tests/cases/guide_pieces_widened.tcl flow/scripts/guide_pieces_route_test.sh build/guide_pieces_bad > build/guide_pieces_bad.log 2>&1; \
	cat build/guide_pieces_bad.log; grep -q "FAIL: the routes differ" build/guide_pieces_bad.log

# The flow's small example design: a detailed route stopped after its second
# snapshot must resume from a snapshot that reads whole, end clean and leave
# the global route's guides; with one net's saved guides taken out, the
# guides must differ.
route-resume-test:
	flow/scripts/route_resume_test.sh build/route_resume

route-resume-bad-case:
	mkdir -p build
	ROUTE_RESUME_DROP_NET=1 flow/scripts/route_resume_test.sh build/route_resume_bad > build/route_resume_bad.log 2>&1; \
	cat build/route_resume_bad.log; grep -q "FAIL: the routed database's guides are not the global route's" build/route_resume_bad.log

# FLOORPLAN AND SCAN TARGETS
# $(call check_floorplan,LEVEL,CONFIG,RTL,LOG)
check_floorplan = $(call orfs,$(1),$(2),$(3)) run RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) RUN_LOG_NAME_STEM=$(4)

.PHONY: check-floorplan check-floorplan-partition check-floorplan-top check-floorplan-bad-case
check-floorplan: check-floorplan-partition check-floorplan-top

# The partition is checked on its global placement, where CI's flow ends.
check-floorplan-partition: ci-partition-place
	$(call check_floorplan,dsu_partition,$(PARTITION_CONFIG),$(PARTITION_RTL),check_floorplan) CHECK_DATABASE=3_3_place_gp.odb

# The top is checked on its global route, whose hook sets the routing layers.
check-floorplan-top: top-grt
	$(call check_floorplan,dsu_top,$(TOP_CONFIG),$(TOP_RTL),check_floorplan) CHECK_DATABASE=5_1_grt.odb

# A configuration that puts the partition's data pins on the south edge. The
# check must fail on it.
check-floorplan-bad-case: ci-partition-place
	! $(call check_floorplan,dsu_partition,tests/cases/floorplan_wrong_pin_side/config.mk,$(PARTITION_RTL),check_floorplan_bad_case) CHECK_DATABASE=3_3_place_gp.odb
