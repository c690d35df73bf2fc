# static checks on the final netlists
# The netlists and SPEF files are no prerequisites, so that these targets never
# start a flow. A missing file fails the check instead.
STATIC_DIR ?= build/own/static
STATIC_TOP_NETLIST ?= $(TOP_DIR)/6_final.v
STATIC_TOP_SPEF ?= $(TOP_DIR)/6_final.spef
STATIC_TILE_NETLIST ?= $(TILE_DIR)/6_final.v
STATIC_TILE_SPEF ?= $(TILE_DIR)/6_final.spef
STATIC_JOBS ?= 4

STATIC_NETLISTS = --top-netlist $(STATIC_TOP_NETLIST) --tile-netlist $(STATIC_TILE_NETLIST)
STATIC_FAULTS = $(STATIC_DIR)/faults

# A fault target passes only when the check exits with status $(1) and its
# output holds every pattern in $(2). Status 2 is kept for a check that can't run.
define expect_failure
	@mkdir -p $(STATIC_FAULTS)
	$(3) > $(4) 2>&1; status=$$?; cat $(4); \
	if [ $$status -ne $(1) ]; then echo "expected exit status $(1), got $$status"; exit 1; fi; \
	for pattern in $(2); do \
	  grep -q -F -e "$$pattern" $(4) || { echo "expected '$$pattern' in $(4)"; exit 1; }; \
	done; \
	echo "fault detected as expected"
endef

# flat timing, four modes at SS and FF; the shift modes read Liberty without
# the ICG arcs' condition, as the top's shift-mode stage on the final wires does
STATIC_SHIFT_LIBS = $(addprefix $(SHIFT_LIB_DIR)/,$(filter %_SS_nldm_211120.lib %_SS_nldm_220122.lib %_SS_nldm_220123.lib,$(LIB_FILES)) $(SHIFT_LIB_FILES))
check-flat-timing: $(addprefix $(LIB_DIR)/,$(LIB_FILES)) $(STATIC_SHIFT_LIBS)
	python3 scripts/flat_timing.py $(STATIC_NETLISTS) --top-spef $(STATIC_TOP_SPEF) \
	  --tile-spef $(STATIC_TILE_SPEF) --lib-dir $(LIB_DIR) --shift-lib-dir $(SHIFT_LIB_DIR) \
	  --jobs $(STATIC_JOBS) --out $(STATIC_DIR)/flat_timing

# One session carries two faults: an SDC pin that matches nothing, and a tile
# SPEF without ten of its nets. A missing SPEF must stop the check before sta.
check-flat-timing-fault: $(addprefix $(LIB_DIR)/,$(LIB_FILES))
	@mkdir -p $(STATIC_FAULTS)
	python3 tests/faults/spef_drop_nets.py $(STATIC_TILE_SPEF) $(STATIC_FAULTS)/sgu_tile_dropped.spef
	$(call expect_failure,1,"SDC: Warning" "clamp_enable_q_reg/D' not found" "drivers without parasitics",\
	  python3 scripts/flat_timing.py $(STATIC_NETLISTS) --top-spef $(STATIC_TOP_SPEF) \
	  --tile-spef $(STATIC_FAULTS)/sgu_tile_dropped.spef --lib-dir $(LIB_DIR) \
	  --modes tests/faults/flat_timing_unmatched.sdc --corners FF --out $(STATIC_FAULTS)/flat_timing,\
	  $(STATIC_FAULTS)/flat_timing.out)
	$(call expect_failure,2,"still holds the ICG arc condition",\
	  python3 scripts/flat_timing.py $(STATIC_NETLISTS) --top-spef $(STATIC_TOP_SPEF) \
	  --tile-spef $(STATIC_TILE_SPEF) --lib-dir $(LIB_DIR) --shift-lib-dir $(LIB_DIR) --modes shift \
	  --corners FF --out $(STATIC_FAULTS)/flat_timing_conditioned,\
	  $(STATIC_FAULTS)/flat_timing_conditioned.out)
	$(call expect_failure,2,"missing" "no_such.spef",\
	  python3 scripts/flat_timing.py $(STATIC_NETLISTS) --top-spef $(STATIC_FAULTS)/no_such.spef \
	  --tile-spef $(STATIC_TILE_SPEF) --lib-dir $(LIB_DIR) --out $(STATIC_FAULTS)/flat_timing_missing,\
	  $(STATIC_FAULTS)/flat_timing_missing.out)

# unclamped crossings against the power intent
check-crossings:
	python3 scripts/unclamped_crossings.py $(STATIC_NETLISTS) --upf $(TOP_UPF) \
	  --report $(STATIC_DIR)/unclamped_crossings.rpt

check-crossings-fault:
	@mkdir -p $(STATIC_FAULTS)
	python3 tests/faults/clamp_buffer.py $(STATIC_TOP_NETLIST) $(STATIC_FAULTS)/sgu_top_clamp_buffer.v
	$(call expect_failure,1,"unclamped crossings: 1" "u_tile_3/snd_ready on net" "clamp_fault_buffer/A",\
	  python3 scripts/unclamped_crossings.py --top-netlist $(STATIC_FAULTS)/sgu_top_clamp_buffer.v \
	  --tile-netlist $(STATIC_TILE_NETLIST) --upf $(TOP_UPF) --report $(STATIC_FAULTS)/unclamped_crossings.rpt,\
	  $(STATIC_FAULTS)/unclamped_crossings.out)

# threshold voltage mix over both levels
check-vt-share:
	python3 scripts/vt_share.py $(STATIC_NETLISTS) --report $(STATIC_DIR)/vt_share.rpt

check-vt-share-fault:
	@mkdir -p $(STATIC_FAULTS)
	python3 tests/faults/slvt_swap.py $(STATIC_TILE_NETLIST) $(STATIC_FAULTS)/sgu_tile_slvt.v
	$(call expect_failure,1,"VT SHARE FAIL",\
	  python3 scripts/vt_share.py --top-netlist $(STATIC_TOP_NETLIST) \
	  --tile-netlist $(STATIC_FAULTS)/sgu_tile_slvt.v --report $(STATIC_FAULTS)/vt_share.rpt,\
	  $(STATIC_FAULTS)/vt_share.out)

check-static: check-flat-timing check-crossings check-vt-share
check-static-faults: check-flat-timing-fault check-crossings-fault check-vt-share-fault

.PHONY: check-flat-timing check-flat-timing-fault check-crossings check-crossings-fault \
  check-vt-share check-vt-share-fault check-static check-static-faults
