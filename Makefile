# ============================================================================
# Makefile : chert_roi flow, checks and sign-off entry points
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c

# Configuration to build: chert_roi, the block at the requirements' outline
# (releases 1.x), or chert_roi_compact, the compact derivative (release
# 2.0). Each has its sign-off configuration signoff/$(CONFIG).toml, its
# outline settings flow/outlines/$(CONFIG).tcl and its build folder.
CONFIG ?= chert_roi
ifeq ($(wildcard flow/outlines/$(CONFIG).tcl),)
  $(error CONFIG=$(CONFIG) has no outline settings in flow/outlines)
endif
export BUILD            := build/$(CONFIG)
export OUTLINE_SETTINGS := flow/outlines/$(CONFIG).tcl

# The floorplan reads the outline settings but their tree plan, the tree
# and ECO stages only the tree plan, so each stage hashes its own part
OUTLINE_PLAN := <(grep -v '^set tree_' $(OUTLINE_SETTINGS))
TREE_PLAN    := <(grep '^set tree_' $(OUTLINE_SETTINGS))

# Four threads in every tool, so that runs repeat exactly
YOSYS    := yosys
OPENROAD := openroad -no_init -threads 4 -exit
SIGNOFF  := signoff run signoff/$(CONFIG).toml

RTL    := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TIMING := flow/corners.tcl flow/constraints.tcl constraints/func.sdc

.PHONY: synth floorplan scan pdn gplace stitch place ci-flow early bench bench-lanes2 picture-place release-sums signoff ci-signoff ci-early clean

# ============================================================================
# Stages
# ============================================================================

# A stage runs when the hash of its inputs and tool differs from its stamp.
# The hash holds the previous stage's stamp, so a change ripples down. File
# dates say nothing here, because the checkout is laid anew each session.
#   $(call stage,NAME,INPUTS,TOOL,COMMAND)
define stage
@hash=$$( { $(3) 2>&1; cat $(2); } | sha256sum | cut -c1-16 ); \
if [ -f $(BUILD)/$(1).stamp ] && [ "$$(cat $(BUILD)/$(1).stamp)" = "$$hash" ]; then \
  echo "$(1): up to date"; \
else \
  mkdir -p $(BUILD); \
  rm -f $(BUILD)/$(1).stamp; \
  echo "$(1): running, log in $(BUILD)/$(1).log"; \
  if ! $(4) > $(BUILD)/$(1).log 2>&1; then tail -20 $(BUILD)/$(1).log; exit 1; fi; \
  echo $$hash > $(BUILD)/$(1).stamp; \
fi
endef

synth:
	$(call stage,1_synth,design.json $(RTL) flow/synth.tcl,$(YOSYS) -V,$(YOSYS) -c flow/synth.tcl)

floorplan: synth
	$(call stage,2_1_floorplan,$(BUILD)/1_synth.stamp flow/floorplan.tcl $(OUTLINE_PLAN) $(TIMING),openroad -version,$(OPENROAD) flow/floorplan.tcl)

scan: floorplan
	$(call stage,2_2_scan,$(BUILD)/2_1_floorplan.stamp flow/scan_replace.tcl $(TIMING),openroad -version,$(OPENROAD) flow/scan_replace.tcl)

pdn: scan
	$(call stage,2_3_pdn,$(BUILD)/2_2_scan.stamp flow/pdn.tcl,openroad -version,$(OPENROAD) flow/pdn.tcl)

gplace: pdn
	$(call stage,3_1_gplace,$(BUILD)/2_3_pdn.stamp flow/global_place.tcl $(TIMING),openroad -version,$(OPENROAD) flow/global_place.tcl)

stitch: gplace
	$(call stage,3_2_stitch,$(BUILD)/3_1_gplace.stamp flow/scan_stitch.tcl,openroad -version,$(OPENROAD) flow/scan_stitch.tcl)

place: stitch
	$(call stage,3_3_dplace,$(BUILD)/3_2_stitch.stamp flow/detail_place.tcl $(TIMING),openroad -version,$(OPENROAD) flow/detail_place.tcl)

# Clock tree, routing and finishing stages, then the hand-off views
-include flow/backend.mk
-include flow/views.mk
-include checks/checks.mk

# ============================================================================
# Checks
# ============================================================================

# Flow through global placement and scan stitching. It fails on a constraint
# that matches nothing, an endpoint that no mode times, an illegal macro or a
# supply pin off the grid.
ci-flow: stitch
	MODE=func  CHECK_DB=$(BUILD)/3_2_stitch.odb $(OPENROAD) flow/check_placed.tcl > $(BUILD)/check_func.log 2>&1 || { tail -5 $(BUILD)/check_func.log; exit 1; }
	MODE=shift CHECK_DB=$(BUILD)/3_2_stitch.odb $(OPENROAD) flow/check_placed.tcl > $(BUILD)/check_shift.log 2>&1 || { tail -5 $(BUILD)/check_shift.log; exit 1; }
	@untimed=$$(comm -12 <(sort $(BUILD)/check_func_endpoints.txt) <(sort $(BUILD)/check_shift_endpoints.txt)); \
	if [ -n "$$untimed" ]; then echo "endpoints timed in no mode:"; echo "$$untimed"; exit 1; fi
	@echo "ci-flow: constraints, macros and supplies clean"

early: place
	$(SIGNOFF) --early $(BUILD)/3_3_dplace.odb

bench:
	$(SIGNOFF) --only lock,design,bench

# Bench at two lanes, from a copy of the RTL with the package edited
bench-lanes2:
	bash tb/run_bench.sh 2

# Placement picture for the run records, from the placed DEF and the LEFs
PICTURE_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
               $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
               $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef \
               $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

picture-place: place
	echo "read_db $(BUILD)/3_3_dplace.odb; write_def $(BUILD)/3_3_dplace.def" > $(BUILD)/picture.tcl
	$(OPENROAD) $(BUILD)/picture.tcl > $(BUILD)/picture.log 2>&1
	$(PYTHON_EXE) flow/picture.py $(BUILD)/3_3_dplace.def $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp \
	  runs/placement.png $(PICTURE_LEFS)

# Checksums of the final DEF, netlist, GDS and SPEF files for a release
# record, as written and without their dates (flow/release_sums.py)
release-sums: gds
	python3 flow/release_sums.py $(BUILD) | tee $(BUILD)/release_sums.txt

# Full rebuild to GDS and the hand-off views, then the whole sign-off and the
# project's own checks.
# Both run to the end, and the target fails if either failed. A release run
# gives SIGNOFF_FLAGS=--record to write runs/signoff.csv.
SIGNOFF_FLAGS ?=

signoff: gds views
	@status=0; \
	$(SIGNOFF) $(SIGNOFF_FLAGS) 2>&1 | tee $(BUILD)/signoff.log || status=1; \
	$(MAKE) --no-print-directory -k checks || status=1; \
	exit $$status

# ============================================================================
# Continuous integration
# ============================================================================

# The verdict line is kept, since --only and --early end in PARTIAL with
# exit 0 when every selected check passed.
ci-signoff:
	@mkdir -p $(BUILD)
	$(SIGNOFF) --only lock,design,bench,coverage,mutants 2>&1 | tee $(BUILD)/ci_signoff.log
	@grep -q "^SIGNOFF PARTIAL" $(BUILD)/ci_signoff.log

ci-early: stitch
	$(SIGNOFF) --early $(BUILD)/3_2_stitch.odb 2>&1 | tee $(BUILD)/ci_early.log
	@grep -q "^SIGNOFF PARTIAL" $(BUILD)/ci_early.log

clean:
	rm -rf $(BUILD)
