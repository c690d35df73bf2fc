SHELL := /bin/bash
.DEFAULT_GOAL := all

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR ?= build/lib/asap7
THREADS ?= 8
export FLOW_HOME PLATFORM_DIR LIB_DIR THREADS

# run-time liberty
# Yosys reads no compressed Liberty, so every corner and flavour in use is
# unpacked once into the build folder.
LIB_CORNERS := SS TT FF
LIB_FLAVOURS := L R SL
LIB_FILES := $(foreach vt,$(LIB_FLAVOURS),$(foreach corner,$(LIB_CORNERS),\
  asap7sc7p5t_AO_$(vt)VT_$(corner)_nldm_211120.lib \
  asap7sc7p5t_OA_$(vt)VT_$(corner)_nldm_211120.lib \
  asap7sc7p5t_SIMPLE_$(vt)VT_$(corner)_nldm_211120.lib \
  asap7sc7p5t_INVBUF_$(vt)VT_$(corner)_nldm_220122.lib \
  asap7sc7p5t_SEQ_$(vt)VT_$(corner)_nldm_220123.lib))

$(LIB_DIR)/%.lib:
	@mkdir -p $(@D)
	if [ -f $(PLATFORM_DIR)/lib/NLDM/$*.lib.gz ]; then \
	  gunzip -c $(PLATFORM_DIR)/lib/NLDM/$*.lib.gz > $@.tmp; \
	else \
	  cp $(PLATFORM_DIR)/lib/NLDM/$*.lib $@.tmp; \
	fi
	mv $@.tmp $@

libs: $(addprefix $(LIB_DIR)/,$(LIB_FILES))

# content stamps
# A stage's .inputs file lists the hashes of its inputs and settings, and is
# rewritten only when they change, so make reruns a stage on content alone.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

FORCE:

# GDS
# The DEF is streamed by the flow's def2stream.py with the platform's layer
# table. The run-time technology file names its LEFs relative to the DEF's
# folder, so it is written into that folder.
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
CELL_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
PYTHON_EXE ?= python3
define stream_gds
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(2)/klayout.lyt --lef-files $(CELL_LEF) $(4) --reference-dir $(2)
	klayout -zz -rd design_name=$(1) -rd in_def=$(2)/6_final.def -rd in_files="$(3)" -rd seal_file="" \
	  -rd out_file=$(@:.gds=.tmp.gds) -rd tech_file=$(2)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(2)/logs/6_gds.log 2>&1
	mv $(@:.gds=.tmp.gds) $@
endef

# tile
TILE_DIR ?= build/sgu_tile
TILE_JSON := designs/sgu_tile.json
ifndef TILE_RTL
TILE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(TILE_JSON)"))["files"]))')
endif
TILE_SDC ?= constraints/sgu_tile/func.sdc
TILE_UTILIZATION ?= 0.52
TILE_ASPECT ?= 1.6
export TILE_DIR TILE_RTL TILE_SDC TILE_UTILIZATION TILE_ASPECT

# tile outline
# Set from the first synthesis at DEPTH 12: 3,966 um2 of cells after the scan
# swap fill 52% of a 110.592 x 68.580 um core, with core margins of 0.864 um at
# the sides and 0.54 um at the south and north. An empty TILE_DIE derives the
# outline again from the netlist.
TILE_DIE ?= 112.320 70.144
export TILE_DIE

TILE_COMMON := flow/common.tcl $(addprefix $(LIB_DIR)/,$(LIB_FILES))
TILE_LOG = $(TILE_DIR)/logs

$(TILE_DIR)/1_synth.inputs: $(TILE_RTL) flow/tile/synth.tcl $(addprefix $(LIB_DIR)/,$(LIB_FILES)) FORCE
	$(call stamp,$(TILE_RTL))

$(TILE_DIR)/1_synth.v: $(TILE_DIR)/1_synth.inputs
	@mkdir -p $(TILE_LOG)
	yosys -q -l $(TILE_LOG)/1_synth.log -c flow/tile/synth.tcl

$(TILE_DIR)/2_floorplan.inputs: $(TILE_DIR)/1_synth.v flow/tile/floorplan.tcl $(TILE_COMMON) FORCE
	$(call stamp,$(TILE_DIE) $(TILE_UTILIZATION) $(TILE_ASPECT))

$(TILE_DIR)/2_floorplan.odb: $(TILE_DIR)/2_floorplan.inputs
	@mkdir -p $(TILE_LOG)
	openroad -no_init -no_splash -exit flow/tile/floorplan.tcl 2>&1 | tee $(TILE_LOG)/2_floorplan.log; exit $${PIPESTATUS[0]}

$(TILE_DIR)/3_pdn.inputs: $(TILE_DIR)/2_floorplan.odb flow/tile/pdn.tcl $(TILE_COMMON) FORCE
	$(call stamp,)

$(TILE_DIR)/3_pdn.odb: $(TILE_DIR)/3_pdn.inputs
	openroad -no_init -no_splash -exit flow/tile/pdn.tcl 2>&1 | tee $(TILE_LOG)/3_pdn.log; exit $${PIPESTATUS[0]}

$(TILE_DIR)/4_place.inputs: $(TILE_DIR)/3_pdn.odb flow/tile/place.tcl $(TILE_SDC) $(TILE_COMMON) FORCE
	$(call stamp,)

$(TILE_DIR)/4_place.odb: $(TILE_DIR)/4_place.inputs
	PLACE_STOP=detailed PLACE_DB=$@ openroad -no_init -no_splash -exit flow/tile/place.tcl 2>&1 | tee $(TILE_LOG)/4_place.log; exit $${PIPESTATUS[0]}

# CI subset
# It stops after global placement and still fails on an unconstrained endpoint,
# an SDC name that matches nothing or an unconnected supply.
$(TILE_DIR)/4_global.inputs: $(TILE_DIR)/3_pdn.odb flow/tile/place.tcl $(TILE_SDC) $(TILE_COMMON) FORCE
	$(call stamp,)

$(TILE_DIR)/4_global.odb: $(TILE_DIR)/4_global.inputs
	PLACE_STOP=global PLACE_DB=$@ openroad -no_init -no_splash -exit flow/tile/place.tcl 2>&1 | tee $(TILE_LOG)/4_global.log; exit $${PIPESTATUS[0]}

# after placement
$(TILE_DIR)/5_scan.inputs: $(TILE_DIR)/4_place.odb flow/tile/scan.tcl $(TILE_SDC) $(TILE_COMMON) FORCE
	$(call stamp,)

$(TILE_DIR)/5_scan.odb: $(TILE_DIR)/5_scan.inputs
	openroad -no_init -no_splash -exit flow/tile/scan.tcl 2>&1 | tee $(TILE_LOG)/5_scan.log; exit $${PIPESTATUS[0]}

# tile clock tree
# groups (the default): each gate cloned for every group of at most 16 of its
# registers, the free registers on leaf buffers, the tree built to those pins
# and the scan chains stitched again in clock order (flow/tile/cts_groups.tcl;
# runs 018 to 020).
# stock: the tree builder's tree from the pin to the 162 clock gates, with
# buffer levels below each gate (flow/tile/cts.tcl; release 1.0, run 017).
TILE_TREE ?= groups
ifeq ($(TILE_TREE),groups)
TILE_CTS := flow/tile/cts_groups.tcl flow/tile/clock_groups.tcl
else ifeq ($(TILE_TREE),stock)
TILE_CTS := flow/tile/cts.tcl
else
$(error TILE_TREE is stock or groups, not $(TILE_TREE))
endif
export TILE_TREE

$(TILE_DIR)/5_cts.inputs: flow/corners.tcl $(TILE_DIR)/5_scan.odb $(TILE_CTS) $(TILE_SDC) $(TILE_COMMON) FORCE
	$(call stamp,$(filter groups,$(TILE_TREE)))

$(TILE_DIR)/5_cts.odb: $(TILE_DIR)/5_cts.inputs
	CTS_CORNER=SS openroad -no_init -no_splash -exit $(firstword $(TILE_CTS)) 2>&1 | tee $(TILE_LOG)/5_cts.log; exit $${PIPESTATUS[0]}

$(TILE_DIR)/reports/5_cts_ff.hold: $(TILE_DIR)/5_cts.odb
	CTS_CORNER=FF openroad -no_init -no_splash -exit $(firstword $(TILE_CTS)) > $(TILE_LOG)/5_cts_ff.log 2>&1

$(TILE_DIR)/6_groute.inputs: flow/corners.tcl $(TILE_DIR)/5_cts.odb flow/tile/route.tcl $(TILE_SDC) $(TILE_COMMON) FORCE
	$(call stamp,)

$(TILE_DIR)/6_groute.odb: $(TILE_DIR)/6_groute.inputs
	openroad -no_init -no_splash -exit flow/tile/route.tcl 2>&1 | tee $(TILE_LOG)/6_groute.log; exit $${PIPESTATUS[0]}

$(TILE_DIR)/6_route.inputs: flow/corners.tcl $(TILE_DIR)/6_groute.odb flow/tile/route_detail.tcl $(TILE_SDC) $(TILE_COMMON) FORCE
	$(call stamp,)

$(TILE_DIR)/6_route.odb: $(TILE_DIR)/6_route.inputs
	openroad -no_init -no_splash -exit flow/tile/route_detail.tcl 2>&1 | tee $(TILE_LOG)/6_route.log; exit $${PIPESTATUS[0]}

$(TILE_DIR)/6_final.inputs: flow/corners.tcl $(TILE_DIR)/6_route.odb flow/tile/eco.tcl $(TILE_SDC) $(TILE_COMMON) FORCE
	$(call stamp,)

$(TILE_DIR)/6_final.odb: $(TILE_DIR)/6_final.inputs
	openroad -no_init -no_splash -exit flow/tile/eco.tcl 2>&1 | tee $(TILE_LOG)/6_final.log; exit $${PIPESTATUS[0]}

$(TILE_DIR)/6_final.gds: $(TILE_DIR)/6_final.odb
	$(call stream_gds,sgu_tile,$(TILE_DIR),$(CELL_GDS))

tile-synth: $(TILE_DIR)/1_synth.v
tile-floorplan: $(TILE_DIR)/2_floorplan.odb
tile-pdn: $(TILE_DIR)/3_pdn.odb
tile-place: $(TILE_DIR)/4_place.odb
ci-place: $(TILE_DIR)/4_global.odb
tile-scan: $(TILE_DIR)/5_scan.odb
tile-cts: $(TILE_DIR)/5_cts.odb $(TILE_DIR)/reports/5_cts_ff.hold
tile-groute: $(TILE_DIR)/6_groute.odb
tile-route: $(TILE_DIR)/6_route.odb
tile-final: $(TILE_DIR)/6_final.odb
tile-gds: $(TILE_DIR)/6_final.gds

# abstract views
# Each corner is written in a session of its own and from the SDC without its
# port driver, which write_timing_model would count into every arc.
TILE_VIEWS := $(TILE_DIR)/views
TILE_VIEW_DB ?= $(TILE_DIR)/6_final.odb

$(TILE_VIEWS)/sgu_tile.lef: $(TILE_VIEW_DB) flow/tile/views.tcl
	@mkdir -p $(@D) $(TILE_LOG)
	VIEW_DB=$< VIEW_CORNER=none openroad -no_init -no_splash -exit flow/tile/views.tcl > $(TILE_LOG)/views_lef.log 2>&1

$(TILE_VIEWS)/sgu_tile_%.lib: $(TILE_VIEW_DB) flow/tile/views.tcl $(TILE_SDC)
	@mkdir -p $(@D) $(TILE_LOG)
	VIEW_DB=$< VIEW_CORNER=$* openroad -no_init -no_splash -exit flow/tile/views.tcl > $(TILE_LOG)/views_$*.log 2>&1

tile-views: $(TILE_VIEWS)/sgu_tile.lef $(addprefix $(TILE_VIEWS)/sgu_tile_,$(addsuffix .lib,$(LIB_CORNERS)))

# The top's floorplan needs the outline, the pins and the supply pins before the tile is placed.
tile-lef-early: $(TILE_DIR)/3_pdn.odb
	$(MAKE) TILE_VIEW_DB=$< $(TILE_VIEWS)/sgu_tile.lef

tile-clean:
	rm -rf $(TILE_DIR)

.PHONY: libs tile-synth tile-floorplan tile-pdn tile-place ci-place tile-scan tile-cts tile-groute tile-route tile-final tile-gds tile-views tile-lef-early tile-clean FORCE
.SECONDARY:
.DELETE_ON_ERROR:

# reference vectors
# Contended traffic takes cycles that follow DEPTH, so the vectors are made
# again whenever the package, the model or the generator changes.
VECTORS := $(addprefix tests/cases/,random.vec hotspot.vec rules.vec conflict_free.vec)
VECTOR_INPUTS := rtl/sgu_pkg.sv model/sgu_model.py model/gen_vectors.py

build/model/vectors.inputs: $(VECTOR_INPUTS) FORCE
	$(call stamp,)

$(VECTORS) &: build/model/vectors.inputs
	python3 model/gen_vectors.py --out tests/cases

vectors: $(VECTORS)

# The committed vectors must be what the generator writes from the committed sources.
check-vectors:
	rm -rf build/model/check
	python3 model/gen_vectors.py --out build/model/check
	diff -r -q --exclude='*.inputs' build/model/check tests/cases

# floorplan and scan targets
CHECK_DB ?= $(TILE_DIR)/4_global.odb
check-floorplan-tile:
	openroad -python scripts/check_floorplan.py --level sgu_tile --db $(CHECK_DB) \
	  --settings flow/common.tcl --limits signoff/sgu_tile.limits.toml

CHECK_TOP_DB ?= $(TOP_DIR)/4_global.odb
check-floorplan-top:
	openroad -python scripts/check_floorplan.py --level sgu_top --db $(CHECK_TOP_DB) \
	  --settings flow/top/setup.tcl --limits signoff/sgu_top.limits.toml

# four-state reset simulation of both levels, on the RTL and the synthesized netlists
# The second run applies a reset fault to a copy of the RTL and must fail.
check-reset: tile-synth top-synth
	python3 scripts/reset_four_state.py --tile-netlist $(TILE_DIR)/1_synth.v \
	  --top-netlist $(TOP_DIR)/1_synth.v --out build/reset
	python3 scripts/reset_four_state.py --patch tests/faults/queue_head_reset.patch \
	  --expect-fail --out build/reset/fault

.PHONY: check-reset

# layout pictures for the README and the run records
runs/img/%_place.png: scripts/layout_boxes.py scripts/layout_picture.py
	@mkdir -p $(@D) build/pictures
	openroad -python scripts/layout_boxes.py build/$*/4_place.odb build/pictures/$*.boxes > build/pictures/$*.log 2>&1
	$${PYTHON_EXE:-python3} scripts/layout_picture.py build/pictures/$*.boxes $@

runs/img/%_final.png: scripts/layout_boxes.py scripts/layout_picture.py
	@mkdir -p $(@D) build/pictures
	openroad -python scripts/layout_boxes.py build/$*/6_final.odb build/pictures/$*_final.boxes > build/pictures/$*_final.log 2>&1
	$${PYTHON_EXE:-python3} scripts/layout_picture.py build/pictures/$*_final.boxes $@

pictures: runs/img/sgu_tile_place.png runs/img/sgu_top_place.png runs/img/sgu_tile_final.png runs/img/sgu_top_final.png

# sign-off
# Both levels are built to GDS and signed off, the tile first since the top
# reads its views, then the project's own checks run. The tile's sign-off
# runs beside the top's flow, and the top's sign-off beside the own checks:
# neither reads what the other writes, and each sign-off's output is shown
# once it ends. Every step runs even after a failure, and the target fails at
# the end if any step failed.
SIGNOFF_ARGS ?=
SIGNOFF_LOGS := build/logs
OWN_CHECKS := check-floorplan-tile check-floorplan-top check-reset check-scan-shift check-scan-shift-fault \
  check-flat-timing check-flat-timing-fault check-crossings check-crossings-fault check-vt-share check-vt-share-fault \
  check-power-cycle check-power-cycle-fault check-clock-levels check-drain-iso
signoff:
	@failed=""; \
	mkdir -p $(SIGNOFF_LOGS); \
	$(MAKE) tile-gds tile-views || failed="$$failed tile-flow"; \
	signoff run signoff/sgu_tile.toml $(SIGNOFF_ARGS) > $(SIGNOFF_LOGS)/signoff_sgu_tile.log 2>&1 & level=$$!; \
	$(MAKE) top-gds || failed="$$failed top-flow"; \
	wait $$level || failed="$$failed sgu_tile"; \
	cat $(SIGNOFF_LOGS)/signoff_sgu_tile.log; \
	signoff run signoff/sgu_top.toml $(SIGNOFF_ARGS) > $(SIGNOFF_LOGS)/signoff_sgu_top.log 2>&1 & level=$$!; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) $$check CHECK_DB=$(TILE_DIR)/4_place.odb CHECK_TOP_DB=$(TOP_DIR)/4_place.odb || failed="$$failed $$check"; \
	done; \
	wait $$level || failed="$$failed sgu_top"; \
	cat $(SIGNOFF_LOGS)/signoff_sgu_top.log; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every level and own check passed"

# skew and insertion delay across levels, on the flat routed netlists
CLOCK_LEVEL_FILES = TILE_NETLIST=$(TILE_DIR)/6_final.v TILE_SPEF=$(TILE_DIR)/6_final.spef \
  TOP_NETLIST=$(TOP_DIR)/6_final.v TOP_SPEF=$(TOP_DIR)/6_final.spef LIB_DIR=$(LIB_DIR)
check-clock-levels: libs
	@mkdir -p build/own/clock
	$(CLOCK_LEVEL_FILES) CORNER=SS REPORT=build/own/clock/levels_SS.txt sta -no_init -no_splash -exit scripts/clock_levels.tcl
	$(CLOCK_LEVEL_FILES) CORNER=FF REPORT=build/own/clock/levels_FF.txt sta -no_init -no_splash -exit scripts/clock_levels.tcl

.PHONY: signoff check-clock-levels

# everything the flow builds: the tile to GDS with its views, then the top to GDS
all:
	$(MAKE) tile-gds tile-views
	$(MAKE) top-gds

# continuous integration
CI_OUT := build/ci
ci: check-vectors
	signoff run signoff/sgu_top.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/sgu_top
	signoff run signoff/sgu_tile.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/sgu_tile
	$(MAKE) ci-place
	$(MAKE) check-floorplan-tile
	signoff run signoff/sgu_tile.toml --early $(TILE_DIR)/4_global.odb --out $(CI_OUT)/sgu_tile.early
	$(MAKE) $(TOP_DIR)/1_synth.v
	signoff run signoff/sgu_top.toml --early $(TOP_DIR)/1_synth.v --out $(CI_OUT)/sgu_top.early
	$(MAKE) check-reset

.PHONY: all pictures vectors check-vectors check-floorplan-tile check-floorplan-top ci

-include flow/top.mk
-include $(sort $(wildcard mk/*.mk))
