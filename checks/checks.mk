# ============================================================================
# checks.mk : the project's own checks, included by the Makefile
# ============================================================================

# Work folder of the checks: build/checks for chert_roi, build/checks_compact
# for chert_roi_compact
CHECK_OUT  := build/checks$(CONFIG:chert_roi%=%)
PYTHON_EXE ?= python3

PLATFORM_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SRAM_LIB     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
TYPICAL_LIBS := --liberty $(PLATFORM_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib \
                --liberty $(SRAM_LIB)/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib \
                --liberty $(SRAM_LIB)/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib

FINAL_NETLIST := $(BUILD)/6_final.v
FINAL_ODB     := $(BUILD)/6_final.odb

# Nominal extraction for the typical corner's power
FINAL_SPEF := $(BUILD)/6_final_typ.spef

.PHONY: checks check-four-state check-gated-flops check-gated-flops-synth check-floorplan \
        check-floorplan-global check-no-topmetal2 check-scan-shift idle-power-activity check-idle-power \
        power-figures power-split power-grt check-views liberty-compare check-image-ends \
        check-image-ends-fault

checks: check-image-ends check-four-state check-gated-flops check-floorplan check-no-topmetal2 check-scan-shift check-idle-power \
        check-views

# ============================================================================
# RTL
# ============================================================================

check-four-state:
	CHECK_OUT=$(CHECK_OUT) bash checks/four_state.sh

# Latency behind every way a drained image can end, at both LANES values
check-image-ends:
	CHECK_OUT=$(CHECK_OUT) bash checks/image_end_sweep.sh

# The same sweep on the RTL before the image-end mend: passes only when the
# sweep fails there with latency misses
check-image-ends-fault:
	@mkdir -p $(CHECK_OUT); status=0; \
	CHECK_OUT=$(CHECK_OUT)/fault bash checks/image_end_sweep.sh checks/faults/image_tail_foreseen_only.patch \
	  > $(CHECK_OUT)/image_ends_fault.log 2>&1 || status=$$?; \
	tail -n 3 $(CHECK_OUT)/image_ends_fault.log; \
	if [ $$status -ne 0 ] && grep -q "cycles after the last beat, limit" $(CHECK_OUT)/image_ends_fault.log; then \
	  echo "fault caught: the sweep fails with latency misses"; \
	else \
	  echo "fault not caught"; exit 1; \
	fi

# ============================================================================
# Netlists
# ============================================================================

check-gated-flops-synth: synth
	python3 checks/gated_flops.py $(BUILD)/1_synth.v $(TYPICAL_LIBS)

check-gated-flops: finish
	python3 checks/gated_flops.py $(FINAL_NETLIST) $(TYPICAL_LIBS)

check-scan-shift: finish
	NETLIST=$(FINAL_NETLIST) STITCH_REPORT=$(BUILD)/3_2_stitch.rpt CHECK_OUT=$(CHECK_OUT) bash checks/scan_shift.sh

# ============================================================================
# Placed database
# ============================================================================

# Targets of the outline checked; CHECK_OUTLINE names another outline's
# settings instead, to see the check fail against them
CHECK_OUTLINE ?= $(OUTLINE_SETTINGS)

# Detailed placement, with every item judged
check-floorplan: place
	PLACED_ODB=$(BUILD)/3_3_dplace.odb SYNTH_NETLIST=$(BUILD)/1_synth.v CHECK_OUTLINE=$(CHECK_OUTLINE) \
	CHECK_LIBERTY=$(PLATFORM_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib \
	  $(OPENROAD) checks/floorplan_check.tcl

# Global placement with stitched chains, for CI
check-floorplan-global: stitch
	PLACED_ODB=$(BUILD)/3_2_stitch.odb SYNTH_NETLIST=$(BUILD)/1_synth.v PLACEMENT=global CHECK_OUTLINE=$(CHECK_OUTLINE) \
	CHECK_LIBERTY=$(PLATFORM_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib \
	  $(OPENROAD) checks/floorplan_check.tcl

# ============================================================================
# Layout
# ============================================================================

check-no-topmetal2: gds
	$(PYTHON_EXE) checks/no_topmetal2.py $(BUILD)/6_final.gds

# ============================================================================
# Hand-off views
# ============================================================================

# Ports of every view against the layout's pins, the abstract's size and
# layers, and each view present at each corner. The abstract is also held to
# the configuration's pin tables in the integration notes. The clock latencies
# of chert_roi are held to release 1.0's reports in checks/reference, so that
# the block stays a drop-in, those of chert_roi_compact to the latency table
# in its own section of the notes.
check-views: views
	$(PYTHON_EXE) checks/views_check.py --config $(CONFIG) $(BUILD)

# The Liberty models' port arcs against release 1.0's (run RL1's models in
# checks/reference): the same pins and arcs, and the change of each arc kind
# by port group, into $(BUILD)/liberty_compare_<corner>.txt
liberty-compare: views
	for corner in slow fast; do \
	  python3 flow/liberty_compare.py checks/reference/chert_roi_rl1_$$corner.lib \
	    $(BUILD)/chert_roi_$$corner.lib > $(BUILD)/liberty_compare_$$corner.txt \
	    || { cat $(BUILD)/liberty_compare_$$corner.txt; exit 1; }; \
	  tail -1 $(BUILD)/liberty_compare_$$corner.txt; \
	done

# ============================================================================
# Power
# ============================================================================

idle-power-activity: finish
	ACTIVITY_ONLY=1 NETLIST=$(FINAL_NETLIST) POWER_ODB=$(FINAL_ODB) POWER_SPEF=$(FINAL_SPEF) \
	CHECK_OUT=$(CHECK_OUT) bash checks/idle_power.sh

check-idle-power: finish
	NETLIST=$(FINAL_NETLIST) POWER_ODB=$(FINAL_ODB) POWER_SPEF=$(FINAL_SPEF) \
	CHECK_OUT=$(CHECK_OUT) bash checks/idle_power.sh

# Idle and full-load figures for the integration notes. The file is written
# only from a sound measurement, and the target also fails with the check.
POWER_FIGURES := $(BUILD)/power_figures.txt

power-figures: finish
	rm -f $(POWER_FIGURES)
	POWER_FIGURES=$(POWER_FIGURES) NETLIST=$(FINAL_NETLIST) POWER_ODB=$(FINAL_ODB) POWER_SPEF=$(FINAL_SPEF) \
	CHECK_OUT=$(CHECK_OUT) bash checks/idle_power.sh
	cat $(POWER_FIGURES)

# Full-load power by group and the clock tree by level, into
# $(BUILD)/power_split.txt. The activity is the power check's own, reused
# while its stamps match.
power-split: finish
	ACTIVITY_ONLY=1 NETLIST=$(FINAL_NETLIST) POWER_ODB=$(FINAL_ODB) POWER_SPEF=$(FINAL_SPEF) \
	CHECK_OUT=$(CHECK_OUT) bash checks/idle_power.sh
	SPLIT_BUILD=$(BUILD) CHECK_OUT=$(CHECK_OUT) bash checks/power_split.sh

# Full-load and idle power of the globally routed database, on placement
# estimates, to judge a change before detailed routing
GRT_OUT := $(BUILD)/power_grt

power-grt: grt
	mkdir -p $(GRT_OUT)
	GRT_ODB=$(BUILD)/5_1_grt.odb GRT_OUT=$(GRT_OUT) $(OPENROAD) checks/grt_netlist.tcl > $(GRT_OUT)/netlist.log 2>&1 \
	  || { tail -5 $(GRT_OUT)/netlist.log; exit 1; }
	NETLIST=$(GRT_OUT)/5_1_grt.v POWER_ODB=$(BUILD)/5_1_grt.odb POWER_SPEF=$(GRT_OUT)/5_1_grt_typ.spef \
	CHECK_OUT=$(GRT_OUT) bash checks/idle_power.sh

# ============================================================================
# Trial report
# ============================================================================

# Table channel density at global placement and global route, and the
# congestion map and wire length of a fresh global route of the routed
# database, into $(BUILD)/trial. The databases are read as they stand and no
# stage is built, so a missing one fails.
# TRIAL_FAILED=1 reads the database of a global route that ended with
# overflow (5_1_grt_failed.odb), which holds no stored routes.
TRIAL_OUT     := $(BUILD)/trial
TRIAL_FAILED  ?= 0
TRIAL_GRT     := $(BUILD)/5_1_grt$(if $(filter 1,$(TRIAL_FAILED)),_failed).odb
TRIAL_FIGURES := density_gplace:channel_density_pct density_gplace:core_density_pct density_gplace:hpwl_um \
                 density_grt:channel_density_pct density_grt:core_density_pct density_grt:hpwl_um \
                 $(if $(filter 1,$(TRIAL_FAILED)),,grt_summary:stored_wire_um) grt_summary:route_wire_um grt_summary:router_wire_um \
                 grt_summary:router_overflow grt_summary:channel_worse_mean_max_pct grt_summary:open_worse_mean_max_pct

.PHONY: trial-report

trial-report:
	@for odb in $(BUILD)/3_2_stitch.odb $(TRIAL_GRT); do \
	  [ -f $$odb ] || { echo "trial-report: missing $$odb, build it first"; exit 1; }; \
	done
	mkdir -p $(TRIAL_OUT)
	rm -f $(TRIAL_OUT)/density_gplace.txt $(TRIAL_OUT)/density_grt.txt $(TRIAL_OUT)/congestion_grt.csv \
	  $(TRIAL_OUT)/congestion_grt.rpt $(TRIAL_OUT)/congestion_grt.png $(TRIAL_OUT)/grt_summary.txt
	TRIAL_ODB=$(BUILD)/3_2_stitch.odb TRIAL_STAGE=gplace $(OPENROAD) flow/trial_report.tcl > $(TRIAL_OUT)/gplace.log 2>&1 \
	  || { tail -5 $(TRIAL_OUT)/gplace.log; exit 1; }
	TRIAL_ODB=$(TRIAL_GRT) TRIAL_STAGE=grt TRIAL_FAILED=$(TRIAL_FAILED) $(OPENROAD) flow/trial_report.tcl > $(TRIAL_OUT)/grt.log 2>&1 \
	  || { tail -5 $(TRIAL_OUT)/grt.log; exit 1; }
	$(PYTHON_EXE) flow/congestion_picture.py $(TRIAL_OUT)/congestion_grt.csv $(TRIAL_OUT)/grt_summary.txt \
	  $(TRIAL_OUT)/congestion_grt.png "$(CONFIG), $(notdir $(TRIAL_GRT))"
	@[ -s $(TRIAL_OUT)/congestion_grt.png ] || { echo "trial-report: no picture $(TRIAL_OUT)/congestion_grt.png"; exit 1; }
	@for figure in $(TRIAL_FIGURES); do \
	  file=$(TRIAL_OUT)/$${figure%%:*}.txt; key=$${figure#*:}; \
	  grep -Eq "^$$key +[0-9][0-9.]*( [0-9][0-9.]*)*$$" $$file || { echo "trial-report: no figure $$key in $$file"; exit 1; }; \
	  echo "$${figure%%:*} $$(grep "^$$key " $$file)"; \
	done
