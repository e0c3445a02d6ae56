LEVEL   ?= dfu_partition
THREADS ?= 4

LEVELS        = dfu_partition chitwan_dfu
BLOCKS_dfu_partition =
BLOCKS_chitwan_dfu   = dfu_partition

PLATFORM_DIR  = $(FLOW_HOME)/platforms/asap7
FLOW_DIR      = flow
PLATFORM_LIBS = build/platform/lib

.DEFAULT_GOAL := help
.PHONY: help synth floorplan pdn place cts groute route eco final views place-partition clock-arrivals FORCE
.DELETE_ON_ERROR:

help:
	@echo "make synth|floorplan|pdn|place|cts|groute|route|eco|final LEVEL=dfu_partition|chitwan_dfu"
	@echo "                               one stage and the ones before it ($(LEVEL) now)"
	@echo "make views                     LEF abstract and Liberty models of the routed dfu_partition"
	@echo "make place-partition           dfu_partition from synthesis through global placement (CI)"
	@echo "make signoff                   every level to GDS, sign-off of each level and the own checks"
	@echo "make clock-arrivals            the top's clock arrivals at SS and FF (ARRIVALS_DATABASE=...)"
	@echo "make runs/LEVEL_place.png      placed layout picture of a level"
	@echo "make runs/LEVEL_final.png      routed layout picture of a level"
	@echo "variables: THREADS=$(THREADS) ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) RTL_FILES=... (default: rtl/*.sv)"

# RTL
RTL_FILES ?= rtl/dfu_pkg.sv $(filter-out rtl/dfu_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# LIBRARIES
# Synthesis maps logic to LVT and RVT. SLVT enters only through repair, since the specification caps it at 28% of cells.
MAP_VT    ?= RVT LVT
ALL_VT     = RVT LVT SLVT
VT_TAG     = $(patsubst %VT,%,$(1))
CELL_LIBS  = $(foreach vt,$(2),$(foreach group,AO_$(vt)_$(1)_nldm_211120 INVBUF_$(vt)_$(1)_nldm_220122 \
               OA_$(vt)_$(1)_nldm_211120 SIMPLE_$(vt)_$(1)_nldm_211120,$(PLATFORM_LIBS)/asap7sc7p5t_$(group).lib) \
               $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
MACROS     = fakeram_256x128 fakeram7_128x64 fakeram7_256x256
MACRO_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
LEFS       = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
             $(foreach vt,$(ALL_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call VT_TAG,$(vt))_1x_220121a.lef) \
             $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
DONT_USE   = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

$(PLATFORM_LIBS)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	zcat $< > $@

export PLATFORM_DIR FLOW_DIR THREADS DONT_USE LEFS MACRO_LIBS
export STD_LIBS  = $(call CELL_LIBS,SS,$(ALL_VT))
export MAP_LIBS  = $(call CELL_LIBS,SS,$(MAP_VT))
export DFF_LIB   = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
export SLOW_LIBS = $(STD_LIBS) $(MACRO_LIBS)
export FAST_LIBS = $(call CELL_LIBS,FF,$(ALL_VT)) $(MACRO_LIBS)
export TYPICAL_LIBS = $(call CELL_LIBS,TT,$(ALL_VT)) $(MACRO_LIBS)
export CLOCK_PERIOD_PS = 943
PYTHON_EXE ?= python3
# From the clock tree on, setup is repaired at the slow corner and hold at the fast one in one session.
LATE_CORNERS = slow fast
# The ECO after detailed routing also loads the typical corner, at which sign-off reads clock pin slew.
ECO_CORNERS  = slow fast typical
ROUTE_ITERATIONS ?= 64
ECO_ROUNDS   ?= 1
ROUTED_dfu_partition ?= 6_route
ROUTED_chitwan_dfu   ?= 6_route
HANDOFF_MODES = func mbist shift
GDS_FILES  = $(foreach vt,$(ALL_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call VT_TAG,$(vt))_220121a.gds)
export GDS_FILES
export TMPDIR = /tmp

# CONTENT STAMPS
# The checkout is laid anew each session, so a stage reruns when the content of its inputs changes, not their dates.
define stamp
	@mkdir -p $(@D)
	@{ md5sum $(1); echo '$(strip $(2))'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@ changed"; fi
endef

OPENROAD = openroad -no_init -exit -threads $(THREADS)

# STAGES OF ONE LEVEL
# $(1) is the level. Each stage restarts from the checkpoint of the stage before it.
define level_rules
build/$(1)/synth.md5: FORCE | $(STD_LIBS)
	$$(call stamp,$(FLOW_DIR)/synth.tcl $(FLOW_DIR)/abc.script $(RTL_FILES),$(RTL_FILES) $(MAP_VT) $(DONT_USE) $(BLOCKS_$(1)))

build/$(1)/1_synth.v: build/$(1)/synth.md5
	LEVEL=$(1) LEVEL_DIR=build/$(1) BLOCKS="$(BLOCKS_$(1))" RTL_FILES="$(RTL_FILES)" \
	  yosys -q -l build/$(1)/1_synth.log -c $(FLOW_DIR)/synth.tcl

build/$(1)/floorplan.md5: FORCE
	$$(call stamp,$(FLOW_DIR)/platform.tcl $(FLOW_DIR)/$(1)/floorplan.tcl $(FLOW_DIR)/scan_swap.tcl constraints/$(1)/func.sdc constraints/$(1)/flow.sdc,)

build/$(1)/2_floorplan.odb: build/$(1)/1_synth.v build/$(1)/floorplan.md5 $(foreach block,$(BLOCKS_$(1)),build/$(block)/views.done) \
                            | $(SLOW_LIBS) $(FAST_LIBS) $(TYPICAL_LIBS)
	LEVEL=$(1) LEVEL_DIR=build/$(1) BLOCKS="$(BLOCKS_$(1))" \
	  $(OPENROAD) -log build/$(1)/2_floorplan.log $(FLOW_DIR)/$(1)/floorplan.tcl

build/$(1)/pdn.md5: FORCE
	$$(call stamp,$(FLOW_DIR)/platform.tcl $(FLOW_DIR)/$(1)/pdn.tcl,)

build/$(1)/3_pdn.odb: build/$(1)/2_floorplan.odb build/$(1)/pdn.md5
	LEVEL=$(1) LEVEL_DIR=build/$(1) BLOCKS="$(BLOCKS_$(1))" \
	  $(OPENROAD) -log build/$(1)/3_pdn.log $(FLOW_DIR)/$(1)/pdn.tcl

build/$(1)/place.md5: FORCE
	$$(call stamp,$(FLOW_DIR)/platform.tcl $(FLOW_DIR)/place.tcl $(FLOW_DIR)/scan_stitch.tcl $(FLOW_DIR)/fanout_trees.tcl constraints/$(1)/func.sdc constraints/$(1)/flow.sdc,)

build/$(1)/4_place.odb: build/$(1)/3_pdn.odb build/$(1)/place.md5
	LEVEL=$(1) LEVEL_DIR=build/$(1) BLOCKS="$(BLOCKS_$(1))" \
	  $(OPENROAD) -log build/$(1)/4_place.log $(FLOW_DIR)/place.tcl

build/$(1)/cts.md5: FORCE
	$$(call stamp,$(FLOW_DIR)/platform.tcl $(FLOW_DIR)/cts.tcl $(wildcard $(FLOW_DIR)/$(1)/tree_*.tcl) $(FLOW_DIR)/clock_balance.tcl $(FLOW_DIR)/partition_clocks.tcl $(FLOW_DIR)/view_latency.tcl constraints/$(1)/func.sdc constraints/$(1)/flow.sdc,$(LATE_CORNERS))

build/$(1)/5_cts.odb: build/$(1)/4_place.odb build/$(1)/cts.md5
	LEVEL=$(1) LEVEL_DIR=build/$(1) BLOCKS="$(BLOCKS_$(1))" CORNERS="$(LATE_CORNERS)" \
	  $(OPENROAD) -log build/$(1)/5_cts.log $(FLOW_DIR)/cts.tcl

build/$(1)/groute.md5: FORCE
	$$(call stamp,$(FLOW_DIR)/platform.tcl $(FLOW_DIR)/global_route.tcl $(FLOW_DIR)/overflow.tcl $(FLOW_DIR)/groute.tcl constraints/$(1)/func.sdc constraints/$(1)/flow.sdc,$(LATE_CORNERS))

build/$(1)/6_groute.odb: build/$(1)/5_cts.odb build/$(1)/groute.md5
	LEVEL=$(1) LEVEL_DIR=build/$(1) BLOCKS="$(BLOCKS_$(1))" CORNERS="$(LATE_CORNERS)" \
	  $(OPENROAD) -log build/$(1)/6_groute.log $(FLOW_DIR)/groute.tcl

build/$(1)/route.md5: FORCE
	$$(call stamp,$(FLOW_DIR)/platform.tcl $(FLOW_DIR)/global_route.tcl $(FLOW_DIR)/overflow.tcl $(FLOW_DIR)/route.tcl constraints/$(1)/func.sdc constraints/$(1)/flow.sdc,$(LATE_CORNERS) $(ROUTE_ITERATIONS))

build/$(1)/6_route.odb: build/$(1)/6_groute.odb build/$(1)/route.md5
	LEVEL=$(1) LEVEL_DIR=build/$(1) BLOCKS="$(BLOCKS_$(1))" CORNERS="$(LATE_CORNERS)" ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) \
	  $(OPENROAD) -log build/$(1)/6_route.log $(FLOW_DIR)/route.tcl

# The ECO stage stands outside the chain until a round of it has been routed and judged better than
# the routed database it starts from (T27E was not). ROUTED_level names the database that the final
# stage of that level loads.
build/$(1)/eco.md5: FORCE
	$$(call stamp,$(FLOW_DIR)/platform.tcl $(FLOW_DIR)/global_route.tcl $(FLOW_DIR)/overflow.tcl $(FLOW_DIR)/eco.tcl constraints/$(1)/func.sdc constraints/$(1)/flow.sdc,$(ECO_CORNERS) $(ROUTE_ITERATIONS) $(ECO_ROUNDS))

build/$(1)/6_eco.odb: build/$(1)/6_route.odb build/$(1)/eco.md5
	LEVEL=$(1) LEVEL_DIR=build/$(1) BLOCKS="$(BLOCKS_$(1))" CORNERS="$(ECO_CORNERS)" ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) ECO_ROUNDS=$(ECO_ROUNDS) \
	  $(OPENROAD) -log build/$(1)/6_eco.log $(FLOW_DIR)/eco.tcl

# The hand-off constraints are the sign-off modes, each written in a session of its own from the final
# database as 7_final_MODE.sdc.
build/$(1)/final.md5: FORCE
	$$(call stamp,$(FLOW_DIR)/platform.tcl $(FLOW_DIR)/final.tcl $(FLOW_DIR)/handoff.tcl constraints/$(1)/flow.sdc $(foreach mode,$(HANDOFF_MODES),constraints/$(1)/$(mode).sdc),$(LATE_CORNERS) $(ROUTED_$(1)))

build/$(1)/7_final.odb: build/$(1)/$(ROUTED_$(1)).odb build/$(1)/final.md5
	LEVEL=$(1) LEVEL_DIR=build/$(1) BLOCKS="$(BLOCKS_$(1))" CORNERS="$(LATE_CORNERS)" ROUTED=$(ROUTED_$(1)) \
	  $(OPENROAD) -log build/$(1)/7_final.log $(FLOW_DIR)/final.tcl
	for mode in $(HANDOFF_MODES); do \
	  LEVEL=$(1) LEVEL_DIR=build/$(1) BLOCKS="$(BLOCKS_$(1))" CORNERS="$(LATE_CORNERS)" MODE=$$$$mode \
	    $(OPENROAD) -log build/$(1)/7_final_$$$$mode.log $(FLOW_DIR)/handoff.tcl || exit 1; \
	done

build/$(1)/gds.md5: FORCE
	$$(call stamp,$(FLOW_DIR)/gds.py,$(GDS_FILES) $(foreach block,$(BLOCKS_$(1)),build/$(block)/7_final.gds))

build/$(1)/7_final.gds: build/$(1)/7_final.odb build/$(1)/gds.md5 $(foreach block,$(BLOCKS_$(1)),build/$(block)/7_final.gds)
	LEVEL=$(1) LEVEL_DIR=build/$(1) BLOCKS="$(BLOCKS_$(1))" \
	  $(PYTHON_EXE) $(FLOW_DIR)/gds.py > build/$(1)/7_gds.log 2>&1 || { tail -20 build/$(1)/7_gds.log; exit 1; }
endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

synth:     build/$(LEVEL)/1_synth.v
floorplan: build/$(LEVEL)/2_floorplan.odb
pdn:       build/$(LEVEL)/3_pdn.odb
place:     build/$(LEVEL)/4_place.odb
cts:       build/$(LEVEL)/5_cts.odb
groute:    build/$(LEVEL)/6_groute.odb
route:     build/$(LEVEL)/6_route.odb
eco:       build/$(LEVEL)/6_eco.odb
final:     build/$(LEVEL)/7_final.odb build/$(LEVEL)/7_final.gds

place-partition:
	$(MAKE) place LEVEL=dfu_partition

# PARTITION VIEWS
# One OpenROAD session for each corner: with several corners loaded, every model gets the slow clock-to-output.
build/dfu_partition/views.md5: FORCE
	$(call stamp,$(FLOW_DIR)/platform.tcl $(FLOW_DIR)/views.tcl constraints/dfu_partition/views.sdc,)

build/dfu_partition/views.done: build/dfu_partition/7_final.odb build/dfu_partition/views.md5
	for corner in slow fast typical; do \
	  LEVEL=dfu_partition LEVEL_DIR=build/dfu_partition BLOCKS= CORNER=$$corner \
	    $(OPENROAD) -log build/dfu_partition/views_$$corner.log $(FLOW_DIR)/views.tcl || exit 1; \
	done
	touch $@

views: build/dfu_partition/views.done

# CLOCK ARRIVALS
# The top's clock arrivals at its registers, SRAMs and partitions, with each partition's own tree taken
# from its view, one corner a session on placement estimates.
ARRIVALS_DATABASE ?= build/chitwan_dfu/5_cts.odb
clock-arrivals:
	for corner in slow fast; do \
	  LEVEL=chitwan_dfu LEVEL_DIR=build/chitwan_dfu BLOCKS=dfu_partition CORNER=$$corner DATABASE=$(ARRIVALS_DATABASE) \
	    $(OPENROAD) -log build/chitwan_dfu/clock_arrivals_$$corner.log scripts/clock_arrivals.tcl > /dev/null || exit 1; \
	  sed -n '/^clock arrivals at/,$$p' build/chitwan_dfu/clock_arrivals_$$corner.log; \
	done

# LAYOUT PICTURES
# Placement saves build/LEVEL/4_place.png. The copy in runs/ is cut to 700 pixels and 64 colours to
# stay small, and its comment names the database that it shows.
runs/%_place.png: build/%/4_place.odb
	@mkdir -p runs
	convert build/$*/4_place.png -resize 700x700 -colors 64 \
	  -set comment "Generated by make $@ from build/$*/4_place.odb (flow/place.tcl)" $@

# The routed pictures are drawn from the final database.
runs/%_final.png: build/%/7_final.odb
	@mkdir -p runs
	DATABASE=$< IMAGE=build/$*/7_final.png $(OPENROAD) -log build/$*/7_final_png.log scripts/layout_picture.tcl
	convert build/$*/7_final.png -resize 700x700 -colors 64 \
	  -set comment "Generated by make $@ from build/$*/7_final.odb (scripts/layout_picture.tcl)" $@

FORCE:

-include model/model.mk
-include tb/tb.mk
-include scripts/check.mk

# CONTINUOUS INTEGRATION
# Each step runs even when one before it failed, and the last line counts them.
CI_STEPS = ci-function-partition ci-function-top ci-place-partition ci-floorplan-partition \
           ci-early-partition ci-early-top
.PHONY: ci $(CI_STEPS)

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "ci: $$step passed"; \
	  else failed=$$((failed + 1)); echo "ci: $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-function-partition:
	signoff run signoff/dfu_partition.toml --only lock,design,bench,coverage -j $(THREADS) --out build/ci/dfu_partition-function

ci-function-top:
	signoff run signoff/chitwan_dfu.toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out build/ci/chitwan_dfu-function

ci-place-partition: place-partition

ci-floorplan-partition: ci-place-partition
	$(MAKE) --no-print-directory check-floorplan LEVEL=dfu_partition

ci-early-partition: ci-place-partition
	signoff run signoff/dfu_partition.toml --early build/dfu_partition/4_place.odb -j $(THREADS) --out build/ci/dfu_partition-early

ci-early-top:
	$(MAKE) --no-print-directory synth LEVEL=chitwan_dfu
	signoff run signoff/chitwan_dfu.toml --early build/chitwan_dfu/1_synth.v -j $(THREADS) --out build/ci/chitwan_dfu-early

# FULL SIGN-OFF
# Every level from the checkout to GDS, its views, the sign-off command at each level and the project's
# own checks on the final databases. It takes hours and runs outside CI. The partition's sign-off comes
# first, since the top's configuration reads its report. Each step runs even when one before it failed,
# and the last line counts them.
FINAL_NETLISTS = build/chitwan_dfu/7_final.v build/dfu_partition/7_final.v
SIGNOFF_STEPS  = signoff-dfu_partition signoff-chitwan_dfu final-floorplan-dfu_partition \
                 final-floorplan-chitwan_dfu final-flat-timing final-scan-shift final-four-state \
                 final-bench-gate final-ir-sum
.PHONY: signoff signoff-build bump-sources $(SIGNOFF_STEPS)

signoff-build:
	$(MAKE) final LEVEL=dfu_partition
	$(MAKE) views
	$(MAKE) final LEVEL=chitwan_dfu

signoff: signoff-build
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "signoff: $$step passed"; \
	  else failed=$$((failed + 1)); echo "signoff: $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# BUMPS
# The top's sign-off feeds its grid at the bumps, not over every M9 strap. The feed points follow from
# the power grid, and the generated list is committed beside the configuration that includes it.
bump-sources: build/chitwan_dfu/3_pdn.odb
	DATABASE=$< OUTPUT=signoff/chitwan_dfu.bumps.toml $(OPENROAD) scripts/bump_sources.tcl

define signoff_rules
signoff-$(1):
	signoff run signoff/$(1).toml -j $$(THREADS)

final-floorplan-$(1):
	$$(MAKE) --no-print-directory check-floorplan LEVEL=$(1) CHECK_DATABASE=build/$(1)/7_final.odb
endef
$(foreach level,$(LEVELS),$(eval $(call signoff_rules,$(level))))

final-flat-timing:
	$(MAKE) --no-print-directory check-flat-timing

final-scan-shift:
	$(MAKE) --no-print-directory check-scan-shift LEVEL=chitwan_dfu \
	  SCAN_PARTITION_DATABASE=build/dfu_partition/7_final.odb SCAN_TOP_DATABASE=build/chitwan_dfu/7_final.odb

final-four-state:
	$(MAKE) --no-print-directory four-state FOUR_STATE_NETLIST="$(FINAL_NETLISTS)"

final-bench-gate:
	$(MAKE) --no-print-directory bench-gate GATE_TOP=build/chitwan_dfu/7_final.v GATE_PARTITION=build/dfu_partition/7_final.v

final-ir-sum:
	$(MAKE) --no-print-directory check-ir-sum
