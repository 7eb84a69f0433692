# ============================================================================
# backend.mk : clock tree, routing, finishing and ECO stages
# ============================================================================

PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS   := RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

.PHONY: cts grt route finish gds eco

# ============================================================================
# Stages
# ============================================================================

cts: place
	$(call stage,4_cts,$(BUILD)/3_3_dplace.stamp flow/cts.tcl $(TREE_PLAN) $(TIMING),openroad -version,$(OPENROAD) flow/cts.tcl)

grt: cts
	$(call stage,5_1_grt,$(BUILD)/4_cts.stamp flow/global_route.tcl $(TIMING),openroad -version,$(OPENROAD) flow/global_route.tcl)

route: grt
	$(call stage,5_2_route,$(BUILD)/5_1_grt.stamp flow/detail_route.tcl,openroad -version,$(OPENROAD) flow/detail_route.tcl)

# Repairs what detailed routing left at either corner, or passes through
eco: route
	$(call stage,5_3_eco,$(BUILD)/5_2_route.stamp flow/eco_extract.tcl flow/eco.tcl flow/eco_skew.tcl $(TREE_PLAN) $(wildcard flow/eco_hold_pins.txt) $(TIMING),openroad -version,{ $(OPENROAD) flow/eco_extract.tcl && $(OPENROAD) flow/eco.tcl; })

finish: eco
	$(call stage,6_final,$(BUILD)/5_3_eco.stamp flow/finish.tcl $(TIMING),openroad -version,$(OPENROAD) flow/finish.tcl)

gds: finish
	$(call stage,6_gds,$(BUILD)/6_final.stamp flow/backend.mk flow/gds_merge.py,klayout -v; $(PYTHON_EXE) -c 'import klayout.db; print(klayout.db.__version__)',$(STREAM))

# ============================================================================
# GDS
# ============================================================================

# The technology file names its LEFs relative to the DEF's folder, so it is
# written there. Streamed from elsewhere, the GDS loses its vias.
GDS_LEFS  = $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(MACROS:%=$(SRAM)/lef/%.lef)
GDS_CELLS = $(PLATFORM)/gds/sg13g2_stdcell.gds $(BUILD)/6_sram.gds

# KLayout reads only the LEFs that the technology file lists, not every LEF
# in the DEF's folder, which after make views holds the block's own abstract
# (a second MACRO chert_roi) when the GDS is streamed again

# The SRAM libraries hold empty placeholder cells
export GDS_ALLOW_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

# The two SRAM libraries share their row cells, vias and resistor cells by
# name. Read one after the other, each shared cell would hold every shape
# twice, so they are merged first, with each shared cell checked and written
# once.
STREAM = { \
  $(PYTHON_EXE) flow/gds_merge.py --path $(SRAM)/gds --output $(BUILD)/6_sram.gds $(MACROS) && \
  python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM)/sg13g2.lyt \
    --output $(BUILD)/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(BUILD) \
    --map-files $(PLATFORM)/sg13g2.map && \
  sed -i 's|<read-lef-with-def>true</read-lef-with-def>|<read-lef-with-def>false</read-lef-with-def>|' $(BUILD)/klayout.lyt && \
  grep -q '<read-lef-with-def>false</read-lef-with-def>' $(BUILD)/klayout.lyt && \
  klayout -zz -rd design_name=chert_roi -rd in_def=$(BUILD)/6_final.def \
    -rd in_files="$(GDS_CELLS)" -rd seal_file= -rd layer_map= \
    -rd tech_file=$(BUILD)/klayout.lyt -rd out_file=$(BUILD)/6_final.gds \
    -r $(FLOW_HOME)/util/def2stream.py && \
  python3 -c "$$GDS_CHECK" $(BUILD)/6_final.gds $(PLATFORM)/sg13g2.lyp $(BUILD)/layout.png; }

# Router vias in the top cell and the layout picture. The router's vias are
# the technology LEF's (Via1_XX and so on), which a stream that misses the
# LEFs drops. The grid's vias are defined in the DEF and are not counted.
define GDS_CHECK
import sys
import klayout.db as db
import klayout.lay as lay

gds, layers, picture = sys.argv[1:4]
layout = db.Layout()
layout.read(gds)
top = layout.top_cell()

counts = dict.fromkeys(["Via1", "Via2", "Via3", "Via4"], 0)
for instance in top.each_inst():
    for name in counts:
        if instance.cell.name.startswith(f"VIA_{name}_"):
            counts[name] += instance.size()
print("router vias:", "  ".join(f"{name} {count}" for name, count in counts.items()))
if not all(counts.values()):
    sys.exit(f"{gds} lacks router vias on some layer")

view = lay.LayoutView()
view.load_layout(gds, False)
view.load_layer_props(layers)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 2000, 1300)
endef
export GDS_CHECK
