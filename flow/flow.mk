# Sorrel-SRSC physical design: OpenROAD-flow-scripts stages driven by make.
# Each stage runs again only when the content of its inputs has changed: its
# stamp holds a hash of those files, of the stage before and of the settings
# given on the command line.
#
#   make synth floorplan global_place place cts grt route eco finish
#   make flow-ci    through global placement, then the flow's checks
#   make early      early sign-off of the placed design
#   make floorplan-check flow-image flow-units flow-timing

FLOW_WORK    ?= build/flow
FLOW_VARIANT ?= base
FLOW_ARGS    ?=
FLOW_RESULTS  = $(FLOW_WORK)/results/asap7/srsc/$(FLOW_VARIANT)
FLOW_STAMPS   = $(FLOW_WORK)/stamps/$(FLOW_VARIANT)

# The platform overwrites DONT_USE_CELLS, so it goes on the command line.
# DFFHQx4 has no scan twin; scan flops and ICG cells are placed by our own
# scripts. Synthesis maps to RVT and LVT only, and SLVT comes in by repair, on
# the critical paths alone, which keeps it well under its share of the cells.
# From the clock tree on, the rising-edge scan flops SDFHx1 to x4 are usable,
# so that repair can size a scan flop that drives a wide select: in run r06
# an SDFHx1 took 133 ps from clock to QN into 8 loads at SS on the worst setup
# path. Before the tree they stay out: with them usable, the timing-driven
# repair in global placement ran for over 40 minutes, where the whole global
# placement had taken 17.
FLOW_PLACE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
FLOW_SYNTH_DONT_USE = $(FLOW_PLACE_DONT_USE) *_ASAP7_75t_SL
FLOW_DONT_USE       = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(FLOW_WORK)) \
  FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=8 $(FLOW_ARGS)

FLOW_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Inputs of each stage, beside the stage before it. The sources come from
# design.json's file list; the rest of that file serves the bench.
FLOW_SYNTH_INPUTS      = flow/config.mk flow/synth.mk $(FLOW_RTL) constraints/srsc_flow.sdc
FLOW_FLOORPLAN_INPUTS  = flow/floorplan.mk flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/scan_swap.tcl flow/pdn.tcl
FLOW_GLOBAL_INPUTS     = flow/place.mk flow/scan_stitch.tcl
FLOW_PLACE_INPUTS      = flow/place.mk flow/place_repair.tcl
FLOW_CTS_INPUTS        = flow/cts.mk flow/cts_pre.tcl flow/cts_post.tcl constraints/srsc_flow.sdc
FLOW_GRT_INPUTS        = flow/route.mk flow/grt_pre.tcl
FLOW_ROUTE_INPUTS      = flow/route.mk flow/route_passes.tcl
FLOW_ECO_INPUTS        = flow/eco.tcl flow/eco_repair.tcl flow/eco_route.tcl flow/eco_wires.py flow/eco_extract.tcl flow/clock_vt.tcl flow/clock_leaves.tcl flow/eco_slew.tcl flow/route_passes.tcl constraints/srsc_flow.sdc
FLOW_FINISH_INPUTS     = flow/route.mk flow/layer_rc.tcl flow/finish_vt.tcl flow/clock_vt.tcl

# $(1) stage, $(2) stage before, $(3) input files, $(4) ORFS steps, $(5) cells not to use,
# $(6) settings that change the result and go into the hash (the thread count)
define flow_stage
.PHONY: $(1)
$(1): $(2)
	@mkdir -p $(FLOW_STAMPS)
	@cat $(3) > /dev/null || exit 1; \
	hash=$$$$( { cat $(if $(2),$(FLOW_STAMPS)/$(2).hash) $(3); echo '$(5) $(FLOW_ARGS)$(if $(6), $(6))'; } | sha256sum | cut -c1-64 ); \
	if [ -f $(FLOW_STAMPS)/$(1).hash ] && [ "$$$$(cat $(FLOW_STAMPS)/$(1).hash)" = "$$$$hash" ]; then \
	  echo "flow: $(1) is up to date"; \
	else \
	  rm -f $(FLOW_STAMPS)/$(1).hash && $(ORFS) DONT_USE_CELLS='$(5)' $(4) && echo $$$$hash > $(FLOW_STAMPS)/$(1).hash; \
	fi
endef

$(eval $(call flow_stage,synth,,$(FLOW_SYNTH_INPUTS),do-yosys-canonicalize do-yosys do-1_synth,$(FLOW_SYNTH_DONT_USE)))
$(eval $(call flow_stage,floorplan,synth,$(FLOW_FLOORPLAN_INPUTS),do-floorplan,$(FLOW_PLACE_DONT_USE)))
$(eval $(call flow_stage,global_place,floorplan,$(FLOW_GLOBAL_INPUTS),do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,$(FLOW_PLACE_DONT_USE)))
$(eval $(call flow_stage,place,global_place,$(FLOW_PLACE_INPUTS),do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc,$(FLOW_PLACE_DONT_USE)))
$(eval $(call flow_stage,cts,place,$(FLOW_CTS_INPUTS),do-cts,$(FLOW_DONT_USE)))
$(eval $(call flow_stage,grt,cts,$(FLOW_GRT_INPUTS),do-grt,$(FLOW_DONT_USE)))
# Every stage runs at a pinned thread count, which ORFS passes to openroad, so
# that a rerun repeats exactly: 8 threads, and 12 for detailed routing and the
# ECO stage, the two that the router dominates.
#
# Detailed routing's memory: the router splits each pass into four
# checkerboard phases and each phase into batches of at most 1,024 workers (a
# figure fixed in this release of the router), and every worker of a batch
# keeps its routing grid until the whole batch has routed. A worker covers
# 7 x 7 global-routing cells of 0.57 um plus a 2 um margin, and on this die a
# phase is about 1,100 workers, so a batch holds some 40 MB a worker and the
# peak follows the densest batch, not the thread count: 47.6 GB at 14 threads
# (r05), 47.8 GB at 12 (r06), 47.6 GB at 12 (r08). The route and ECO stages
# therefore route pass by pass (flow/route_passes.tcl), with workers of 14 x 14
# cells in the three passes that route every net: a phase is then about 280
# workers, one batch of about 41,000 um2 of worker area against 65,000.
# glibc's malloc also kept the freed workers' memory after each batch, so the
# process stayed near its peak for the rest of the stage; with jemalloc
# (Debian's libjemalloc2) preloaded it falls back to about 5 GB after every
# batch (trial on r08's placed design at 3 threads: 15.7 GB with glibc and
# 5.5 GB with jemalloc at 30% of the first pass, with the same violations),
# which leaves the machine free between batches but does not lower the peak.
FLOW_JEMALLOC ?= /usr/lib/x86_64-linux-gnu/libjemalloc.so.2
FLOW_MALLOC = LD_PRELOAD=$(FLOW_JEMALLOC) MALLOC_CONF=background_thread:true,dirty_decay_ms:2000,muzzy_decay_ms:0
FLOW_ROUTE_THREADS = NUM_CORES=12
.PHONY: flow-jemalloc
flow-jemalloc:
	@test -f $(FLOW_JEMALLOC) || { echo "flow: $(FLOW_JEMALLOC) is missing (Debian package libjemalloc2); detailed routing and the ECO stage preload it"; exit 1; }
route eco: flow-jemalloc
$(eval $(call flow_stage,route,grt,$(FLOW_ROUTE_INPUTS),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc PRE_DETAIL_ROUTE_TCL=$(CURDIR)/flow/route_passes.tcl $(FLOW_MALLOC) $(FLOW_ROUTE_THREADS),$(FLOW_DONT_USE),$(FLOW_ROUTE_THREADS)))
$(eval $(call flow_stage,eco,route,$(FLOW_ECO_INPUTS),run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco $(FLOW_MALLOC) $(FLOW_ROUTE_THREADS),$(FLOW_DONT_USE),$(FLOW_ROUTE_THREADS)))
# The finish stage mends the last slew misses by Vt swaps after the fill step's
# copy of the ECO's database (flow/finish_vt.tcl), before the final report.
$(eval $(call flow_stage,finish,eco,$(FLOW_FINISH_INPUTS),do-finish do-gds POST_DENSITY_FILL_TCL=$(CURDIR)/flow/finish_vt.tcl,$(FLOW_DONT_USE)))

# CI: through global placement, then the flow's checks: unconstrained endpoints
# under the flow's SDC, constraints that match nothing in any SDC, macros and
# supplies
.PHONY: flow-ci flow-check
flow-ci: global_place
	$(MAKE) --no-print-directory -f flow/flow.mk flow-check FLOW_CHECK_ODB=3_3_place_gp.odb FLOW_CHECK_GRID_ONLY=1

FLOW_CHECK_ODB ?= 3_place.odb
FLOW_CHECK_GRID_ONLY ?= 0
FLOW_CHECK = $(ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' run RUN_SCRIPT=$(CURDIR)/flow/check_ci.tcl SRSC_CHECK_ODB=$(FLOW_CHECK_ODB) SRSC_CHECK_GRID_ONLY=$(FLOW_CHECK_GRID_ONLY)
flow-check:
	logs=$(FLOW_WORK)/logs/asap7/srsc/$(FLOW_VARIANT); \
	rm -f $$logs/check_flow.log $$logs/check_func.log $$logs/check_shift.log; \
	status=0; \
	$(FLOW_CHECK) RUN_LOG_NAME_STEM=check_flow SRSC_CHECK_SDC=$(CURDIR)/constraints/srsc_flow.sdc SRSC_CHECK_ENDPOINTS=1 > /dev/null & flow=$$!; \
	$(FLOW_CHECK) RUN_LOG_NAME_STEM=check_func SRSC_CHECK_SDC=$(CURDIR)/constraints/srsc_func.sdc SRSC_CHECK_ENDPOINTS=0 > /dev/null & func=$$!; \
	$(FLOW_CHECK) RUN_LOG_NAME_STEM=check_shift SRSC_CHECK_SDC=$(CURDIR)/constraints/srsc_shift.sdc SRSC_CHECK_ENDPOINTS=0 > /dev/null & scan_shift=$$!; \
	wait $$flow || status=1; \
	wait $$func || status=1; \
	wait $$scan_shift || status=1; \
	grep -h -e '^Flow check with' -e '^FAIL ' -e '^FLOW CHECK PASS' $$logs/check_flow.log $$logs/check_func.log $$logs/check_shift.log; \
	exit $$status

# Early sign-off of the placed design
EARLY_ODB ?= $(FLOW_RESULTS)/3_place.odb

.PHONY: early flow-image
early:
	signoff run signoff/srsc.toml --early $(EARLY_ODB) --out $(FLOW_WORK)/early

# Floorplan and scan targets of the placed design
.PHONY: floorplan-check
floorplan-check:
	SRSC_RESULTS=$(FLOW_RESULTS) SRSC_ODB=$(FLOW_RESULTS)/$(FLOW_CHECK_ODB) SRSC_CONFIG=flow/config.mk SRSC_MACROS=flow/macros.tcl \
	  openroad -no_splash -exit scripts/check_floorplan.tcl

# Picture of a placed database, its cells coloured by unit
FLOW_IMAGE_ODB ?= 3_place.odb
FLOW_LEF = $(FLOW_HOME)/platforms/asap7/lef
flow-image:
	$(ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' $(FLOW_IMAGE_ODB).def
	$(PYTHON_EXE) flow/layout_image.py $(FLOW_RESULTS)/$(FLOW_IMAGE_ODB).def $(FLOW_RESULTS)/$(basename $(FLOW_IMAGE_ODB)).png \
	  $(FLOW_LEF)/asap7_tech_1x_201209.lef $(FLOW_LEF)/asap7sc7p5t_28_R_1x_220121a.lef $(FLOW_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
	  $(FLOW_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef $(FLOW_LEF)/fakeram_256x128.lef

# Cells and area of each unit, from a quick hierarchical synthesis
.PHONY: flow-units
flow-units:
	UNIT_CELLS_OUT=$(FLOW_WORK)/unit_cells.txt yosys -c flow/unit_cells.tcl

# Timing of a database under one SDC: WNS and TNS at both corners, worst paths
FLOW_TIMING_ODB ?= 3_place.odb
FLOW_TIMING_SDC ?= constraints/srsc_flow.sdc
.PHONY: flow-timing
flow-timing:
	$(ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=timing_$(basename $(FLOW_TIMING_ODB)) \
	  SRSC_TIMING_ODB=$(FLOW_TIMING_ODB) SRSC_TIMING_SDC=$(CURDIR)/$(FLOW_TIMING_SDC)

# The whole flow from a clean checkout, the views, the sign-off command and
# the project's own checks; outside CI
.PHONY: signoff
signoff:
	scripts/signoff.sh
