# ============================================================================
# views.mk : hand-off views of the final block
# ============================================================================

.PHONY: views

# ============================================================================
# Stages
# ============================================================================

# Each corner is timed in a session of its own. The hand-off SDC of each mode
# states its clock arrivals as numbers, so it reads nothing from outside.
VIEW_SDC_INPUTS = $(BUILD)/6_final.stamp flow/views_load.tcl flow/views_sdc.tcl /opt/signoff/sdc.tcl

views: gds
	$(call stage,7_1_abstract,$(BUILD)/6_final.stamp flow/views_abstract.tcl,openroad -version,$(OPENROAD) flow/views_abstract.tcl)
	$(call stage,7_2_func_slow,$(VIEW_SDC_INPUTS) constraints/func.sdc,openroad -version,VIEW_MODE=func VIEW_CORNER=slow $(OPENROAD) flow/views_sdc.tcl)
	$(call stage,7_2_func_fast,$(VIEW_SDC_INPUTS) constraints/func.sdc,openroad -version,VIEW_MODE=func VIEW_CORNER=fast $(OPENROAD) flow/views_sdc.tcl)
	$(call stage,7_2_shift_slow,$(VIEW_SDC_INPUTS) constraints/shift.sdc,openroad -version,VIEW_MODE=shift VIEW_CORNER=slow $(OPENROAD) flow/views_sdc.tcl)
	$(call stage,7_2_shift_fast,$(VIEW_SDC_INPUTS) constraints/shift.sdc,openroad -version,VIEW_MODE=shift VIEW_CORNER=fast $(OPENROAD) flow/views_sdc.tcl)
	$(call stage,7_3_liberty_slow,$(BUILD)/7_2_func_slow.stamp flow/views_liberty.tcl,openroad -version,VIEW_CORNER=slow $(OPENROAD) flow/views_liberty.tcl)
	$(call stage,7_3_liberty_fast,$(BUILD)/7_2_func_fast.stamp flow/views_liberty.tcl,openroad -version,VIEW_CORNER=fast $(OPENROAD) flow/views_liberty.tcl)
	$(call stage,7_4_latency_slow,$(BUILD)/6_final.stamp flow/views_load.tcl flow/views_latency.tcl constraints/func.sdc,openroad -version,VIEW_CORNER=slow $(OPENROAD) flow/views_latency.tcl)
	$(call stage,7_4_latency_fast,$(BUILD)/6_final.stamp flow/views_load.tcl flow/views_latency.tcl constraints/func.sdc,openroad -version,VIEW_CORNER=fast $(OPENROAD) flow/views_latency.tcl)
	@echo "views: $(BUILD)/6_final.gds, chert_roi.lef, chert_roi_{slow,fast}.lib, 6_final.v, chert_roi_power.v,"
	@echo "       6_final_{slow,fast,typ}.spef, chert_roi_{func,shift}_{slow,fast}.sdc, chert_roi_latency_{slow,fast}.txt"
