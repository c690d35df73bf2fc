# top level
# The top reads the tile's abstract views and keeps its own build folder. A
# stage's .inputs file holds the hashes of its inputs, as for the tile.
TOP_DIR ?= build/sgu_top
TOP_THREADS ?= 8
TOP_TILE_VIEWS ?= $(TILE_VIEWS)
TOP_JSON := design.json
TOP_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(TOP_JSON)"))["files"]))')
TOP_MODES := func func_off shift shift_off
TOP_SDC := $(foreach mode,$(TOP_MODES),constraints/sgu_top/$(mode).sdc) \
  constraints/sgu_top/clocks.sdc constraints/sgu_top/interface.sdc
TOP_UPF := upf/sgu_top.upf
TOP_TILE_LEF := $(TOP_TILE_VIEWS)/sgu_tile.lef
TOP_TILE_LIB := $(TOP_TILE_VIEWS)/sgu_tile_SS.lib
export TOP_DIR TOP_THREADS TOP_TILE_VIEWS TOP_RTL

# The tile's views are hashed into a stage's inputs but are no prerequisite,
# so that a top target never starts the tile's own flow. Only their content
# is hashed, so views read from another folder rerun nothing.
top_tile_hash = $(shell for view in $(1); do if [ -f $$view ]; then sha256sum < $$view; else echo "missing $$view"; fi; done)

TOP_COMMON := flow/top/setup.tcl $(addprefix $(LIB_DIR)/,$(LIB_FILES))
TOP_LOG = $(TOP_DIR)/logs
TOP_OPENROAD = openroad -no_init -no_splash -exit

$(TOP_DIR)/1_synth.inputs: $(TOP_JSON) $(TOP_RTL) flow/top/synth.tcl $(TOP_COMMON) FORCE
	$(call stamp,)

$(TOP_DIR)/1_synth.v: $(TOP_DIR)/1_synth.inputs
	@mkdir -p $(TOP_LOG)
	yosys -q -l $(TOP_LOG)/1_synth.log -c flow/top/synth.tcl

$(TOP_DIR)/2_floorplan.inputs: $(TOP_DIR)/1_synth.v $(TOP_UPF) flow/top/floorplan.tcl $(TOP_COMMON) FORCE
	$(call stamp,$(call top_tile_hash,$(TOP_TILE_LEF)))

$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/2_floorplan.inputs
	@mkdir -p $(TOP_LOG)
	$(TOP_OPENROAD) flow/top/floorplan.tcl 2>&1 | tee $(TOP_LOG)/2_floorplan.log; exit $${PIPESTATUS[0]}

$(TOP_DIR)/3_pdn.inputs: $(TOP_DIR)/2_floorplan.odb flow/top/pdn.tcl $(TOP_DIR)/m9_straps.csv $(TOP_COMMON) FORCE
	$(call stamp,)

$(TOP_DIR)/3_pdn.odb: $(TOP_DIR)/3_pdn.inputs
	$(TOP_OPENROAD) flow/top/pdn.tcl 2>&1 | tee $(TOP_LOG)/3_pdn.log; exit $${PIPESTATUS[0]}

# bumps
$(TOP_DIR)/bumps.csv $(TOP_DIR)/m9_straps.csv &: flow/top/bumps.py $(TOP_DIR)/2_floorplan.odb
	python3 flow/top/bumps.py $(TOP_DIR)/outline.txt $(TOP_DIR)

# early IR drop at floorplan, with the tiles and the top's cells at their estimated power
$(TOP_DIR)/ir_floorplan.inputs: $(TOP_DIR)/3_pdn.odb flow/top/ir.tcl $(TOP_DIR)/bumps.csv $(TOP_COMMON) FORCE
	$(call stamp,)

$(TOP_DIR)/reports/ir_floorplan.txt: $(TOP_DIR)/ir_floorplan.inputs
	@mkdir -p $(@D)
	IR_DB=$(TOP_DIR)/3_pdn.odb IR_REPORT=$@ $(TOP_OPENROAD) flow/top/ir.tcl 2>&1 | tee $(TOP_LOG)/ir_floorplan.log; exit $${PIPESTATUS[0]}

$(TOP_DIR)/4_place.inputs: $(TOP_DIR)/3_pdn.odb flow/top/place.tcl $(TOP_SDC) $(TOP_COMMON) FORCE
	$(call stamp,$(call top_tile_hash,$(TOP_TILE_LIB)))

$(TOP_DIR)/4_place.odb: $(TOP_DIR)/4_place.inputs
	PLACE_STOP=detailed PLACE_DB=$@ $(TOP_OPENROAD) flow/top/place.tcl 2>&1 | tee $(TOP_LOG)/4_place.log; exit $${PIPESTATUS[0]}

# CI subset, through global placement
$(TOP_DIR)/4_global.inputs: $(TOP_DIR)/3_pdn.odb flow/top/place.tcl $(TOP_SDC) $(TOP_COMMON) FORCE
	$(call stamp,$(call top_tile_hash,$(TOP_TILE_LIB)))

$(TOP_DIR)/4_global.odb: $(TOP_DIR)/4_global.inputs
	PLACE_STOP=global PLACE_DB=$@ $(TOP_OPENROAD) flow/top/place.tcl 2>&1 | tee $(TOP_LOG)/4_global.log; exit $${PIPESTATUS[0]}

# placed timing, one session a mode
$(TOP_DIR)/reports/timing_%.txt: $(TOP_DIR)/4_place.odb flow/top/timing.tcl $(TOP_SDC)
	@mkdir -p $(@D)
	TIMING_DB=$< TIMING_MODE=$* TIMING_REPORT=$@ $(TOP_OPENROAD) flow/top/timing.tcl 2>&1 | tee $(TOP_LOG)/timing_$*.log; exit $${PIPESTATUS[0]}

# IR drop again on the placed cells
$(TOP_DIR)/reports/ir_place.txt: $(TOP_DIR)/4_place.odb flow/top/ir.tcl $(TOP_DIR)/bumps.csv
	@mkdir -p $(@D)
	IR_DB=$< IR_REPORT=$@ $(TOP_OPENROAD) flow/top/ir.tcl 2>&1 | tee $(TOP_LOG)/ir_place.log; exit $${PIPESTATUS[0]}

# scan, clock trees, routing
# Hold repair reads the tiles' SS and FF views, which are hashed with each stage.
TOP_TILE_LIBS := $(foreach corner,SS FF,$(TOP_TILE_VIEWS)/sgu_tile_$(corner).lib)

$(TOP_DIR)/5_scan.inputs: $(TOP_DIR)/4_place.odb flow/top/scan.tcl flow/top/crossings.tcl $(TOP_SDC) $(TOP_COMMON) FORCE
	$(call stamp,$(call top_tile_hash,$(TOP_TILE_LIB)))

$(TOP_DIR)/5_scan.odb: $(TOP_DIR)/5_scan.inputs
	$(TOP_OPENROAD) flow/top/scan.tcl 2>&1 | tee $(TOP_LOG)/5_scan.log; exit $${PIPESTATUS[0]}

$(TOP_DIR)/5_cts.inputs: $(TOP_DIR)/5_scan.odb flow/top/cts.tcl flow/top/clock_tree.tcl flow/top/corners.tcl flow/top/crossings.tcl $(TOP_SDC) $(TOP_COMMON) FORCE
	$(call stamp,$(call top_tile_hash,$(TOP_TILE_LIBS)))

$(TOP_DIR)/5_cts.odb: $(TOP_DIR)/5_cts.inputs
	$(TOP_OPENROAD) flow/top/cts.tcl 2>&1 | tee $(TOP_LOG)/5_cts.log; exit $${PIPESTATUS[0]}

$(TOP_DIR)/6_groute.inputs: $(TOP_DIR)/5_cts.odb flow/top/route.tcl flow/top/route_repair.tcl flow/top/clock_tree.tcl flow/top/corners.tcl flow/top/crossings.tcl $(TOP_SDC) $(TOP_COMMON) FORCE
	$(call stamp,$(call top_tile_hash,$(TOP_TILE_LIBS)))

$(TOP_DIR)/6_groute.odb: $(TOP_DIR)/6_groute.inputs
	$(TOP_OPENROAD) flow/top/route.tcl 2>&1 | tee $(TOP_LOG)/6_groute.log; exit $${PIPESTATUS[0]}
	$(TOP_OPENROAD) flow/top/route_repair.tcl 2>&1 | tee $(TOP_LOG)/6_groute_repair.log; exit $${PIPESTATUS[0]}

$(TOP_DIR)/6_route.inputs: $(TOP_DIR)/6_groute.odb flow/top/route_detail.tcl flow/top/corners.tcl $(TOP_SDC) $(TOP_COMMON) FORCE
	$(call stamp,$(call top_tile_hash,$(TOP_TILE_LIBS)))

$(TOP_DIR)/6_route.odb: $(TOP_DIR)/6_route.inputs
	$(TOP_OPENROAD) flow/top/route_detail.tcl 2>&1 | tee $(TOP_LOG)/6_route.log; exit $${PIPESTATUS[0]}

# The ECO's detailed route, in up to five sessions: one that stops on a pin
# without access (DRT-1231) clears the wires there and exits with code 3.
# $(1) is the database to route, $(2) the name of the routed files.
top_eco_route = for attempt in 1 2 3 4 5; do \
	  ECO_DB=$(1) ECO_OUT=$(2) ECO_ROUTE_LOG=$(TOP_LOG)/$(2)_$$attempt.log $(TOP_OPENROAD) flow/top/eco_route.tcl 2>&1 | tee $(TOP_LOG)/$(2)_$$attempt.log; \
	  status=$${PIPESTATUS[0]}; \
	  [ $$status -eq 3 ] || break; \
	done; \
	[ $$status -ne 3 ] || echo "the ECO's detailed route still stopped on a pin without access after 5 sessions"; \
	[ $$status -eq 0 ]

# hold repair in the shift mode, then slew, setup and hold in the functional mode,
# on the extracted wires, and the changed nets routed again
$(TOP_DIR)/6_eco_route.inputs: $(TOP_DIR)/6_route.odb flow/top/shift_hold.tcl flow/top/eco.tcl flow/top/eco_route.tcl flow/top/reroute.tcl flow/top/clock_tree.tcl flow/top/corners.tcl flow/top/crossings.tcl $(TOP_SDC) $(TOP_COMMON) FORCE
	$(call stamp,$(call top_tile_hash,$(TOP_TILE_LIBS)))

$(TOP_DIR)/6_eco_route.odb: $(TOP_DIR)/6_eco_route.inputs
	$(TOP_OPENROAD) flow/top/shift_hold.tcl 2>&1 | tee $(TOP_LOG)/6_shift.log; exit $${PIPESTATUS[0]}
	$(TOP_OPENROAD) flow/top/eco.tcl 2>&1 | tee $(TOP_LOG)/6_eco.log; exit $${PIPESTATUS[0]}
	rm -f $(TOP_DIR)/reports/6_eco_route_retries.txt
	$(call top_eco_route,6_eco.odb,6_eco_route)

# fast-corner Liberty for the shift-mode session on the final wires
# OpenSTA passes no clock edge through an ICG whose arc condition holds SE at
# 1, so in the shift modes the registers behind the clock gates go untimed and
# the port budgets' reference register is picked from the others. This copy
# drops that condition, the ICG arcs' only one, so that the gated registers
# are timed in the shift modes as in the functional mode. A SEQ file without
# the condition stops the build.
SHIFT_LIB_DIR := $(LIB_DIR)_shift
SHIFT_LIB_FILES := $(filter %_FF_nldm_211120.lib %_FF_nldm_220122.lib %_FF_nldm_220123.lib,$(LIB_FILES))
ICG_CONDITION := when : "(ENA) + (!ENA \* SE)";
$(SHIFT_LIB_DIR)/%.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(@D)
	sed '/$(ICG_CONDITION)/d' $< > $@.tmp
	if [[ $* == *SEQ* ]] && ! grep -q '$(ICG_CONDITION)' $<; then echo "$<: no ICG arc condition"; exit 1; fi
	if grep -q '$(ICG_CONDITION)' $@.tmp; then echo "$@: an ICG arc condition is left"; exit 1; fi
	mv $@.tmp $@

# slew, capacitance and setup once more on the routed ECO's extracted wires;
# when that changes nothing, the routed ECO is final. Then hold in the shift
# mode on the final wires, with the gated registers timed
TOP_ECO_FILES := odb def v spef
TOP_ECO_REPORTS := .txt .paths .hold .electrical _drc.rpt
$(TOP_DIR)/6_final.inputs: $(TOP_DIR)/6_eco_route.odb flow/top/eco_final.tcl flow/top/shift_final.tcl flow/top/eco_route.tcl flow/top/reroute.tcl flow/top/corners.tcl flow/top/crossings.tcl $(TOP_SDC) $(TOP_COMMON) $(addprefix $(SHIFT_LIB_DIR)/,$(SHIFT_LIB_FILES)) FORCE
	$(call stamp,$(call top_tile_hash,$(TOP_TILE_LIBS)))

$(TOP_DIR)/6_final.odb: $(TOP_DIR)/6_final.inputs
	$(TOP_OPENROAD) flow/top/eco_final.tcl 2>&1 | tee $(TOP_LOG)/6_eco_final.log; \
	  status=$${PIPESTATUS[0]}; [ $$status -eq 0 ] || [ $$status -eq 4 ] || exit $$status; \
	  if [ $$status -eq 0 ]; then \
	    for ext in $(TOP_ECO_FILES); do cp $(TOP_DIR)/6_eco_route.$$ext $(TOP_DIR)/6_final.$$ext.tmp || exit 1; done; \
	    for ext in $(TOP_ECO_REPORTS); do cp $(TOP_DIR)/reports/6_eco_route$$ext $(TOP_DIR)/reports/6_final$$ext || exit 1; done; \
	    for ext in $(TOP_ECO_FILES); do mv $(TOP_DIR)/6_final.$$ext.tmp $(TOP_DIR)/6_final.$$ext; done; \
	  else \
	    $(call top_eco_route,6_eco_final.odb,6_final); \
	  fi
	LIB_DIR=$(SHIFT_LIB_DIR) $(TOP_OPENROAD) flow/top/shift_final.tcl 2>&1 | tee $(TOP_LOG)/6_shift_final.log; \
	  status=$${PIPESTATUS[0]}; [ $$status -eq 0 ] || [ $$status -eq 4 ] || exit $$status; \
	  if [ $$status -eq 4 ]; then \
	    $(call top_eco_route,6_shift_final.odb,6_final); \
	  fi

# The tile's own GDS goes in by cell name, with its LEF for the DEF's reader.
$(TOP_DIR)/6_final.gds: $(TOP_DIR)/6_final.odb $(TILE_DIR)/6_final.gds
	$(call stream_gds,sgu_top,$(TOP_DIR),$(CELL_GDS) $(abspath $(TILE_DIR)/6_final.gds),$(abspath $(TOP_TILE_LEF)))

top-scan: $(TOP_DIR)/5_scan.odb
top-cts: $(TOP_DIR)/5_cts.odb
top-groute: $(TOP_DIR)/6_groute.odb
top-route: $(TOP_DIR)/6_route.odb
top-final: $(TOP_DIR)/6_final.odb
top-gds: $(TOP_DIR)/6_final.gds

top-synth: $(TOP_DIR)/1_synth.v
top-floorplan: $(TOP_DIR)/2_floorplan.odb
top-pdn: $(TOP_DIR)/3_pdn.odb
top-bumps: $(TOP_DIR)/bumps.csv
top-ir: $(TOP_DIR)/reports/ir_floorplan.txt
top-place: $(TOP_DIR)/4_place.odb
top-timing: $(foreach mode,$(TOP_MODES),$(TOP_DIR)/reports/timing_$(mode).txt) $(TOP_DIR)/reports/ir_place.txt
ci-top-place: $(TOP_DIR)/4_global.odb

top-clean:
	rm -rf $(TOP_DIR)

.PHONY: top-scan top-cts top-groute top-route top-final top-gds top-synth top-floorplan top-pdn top-bumps top-ir top-place top-timing ci-top-place top-clean

# feed points for sign-off, from the same bump list as the IR step
# Only the feed points that lie on a drawn M9 strap of their net are kept.
signoff/sgu_top.power.toml: $(TOP_DIR)/bumps.csv $(TOP_DIR)/3_pdn.odb flow/top/power_sources.py
	openroad -python flow/top/power_sources.py $(TOP_DIR)/3_pdn.odb $(TOP_DIR)/power_sources.toml $(TOP_DIR)/power_sources.kept.toml
	{ echo "# generated by flow/top/bumps.py and flow/top/power_sources.py through 'make signoff/sgu_top.power.toml'"; \
	  cat $(TOP_DIR)/power_sources.kept.toml; } > $@
