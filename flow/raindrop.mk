CHANNEL_LEF ?= $(CHANNEL_DIR)/channel.lef
CHANNEL_LIB ?= $(CHANNEL_DIR)/channel_slow.lib
CHANNEL_TYP_LIB ?= $(CHANNEL_DIR)/channel_typ.lib
CHANNEL_FAST_LIB ?= $(CHANNEL_DIR)/channel_fast.lib
CHANNEL_DB ?= $(CHANNEL_DIR)/1_floorplan.odb
export CHANNEL_LEF CHANNEL_LIB CHANNEL_TYP_LIB CHANNEL_FAST_LIB CHANNEL_DB
export QT_QPA_PLATFORM := offscreen
RAINDROP_TCL := flow/scripts/raindrop_load.tcl

.PHONY: floorplan-raindrop pdn-raindrop place-raindrop cts-raindrop global-route-raindrop route-raindrop
.PHONY: eco-raindrop final-raindrop image-raindrop bonding

floorplan-raindrop: $(RAINDROP_DIR)/1_floorplan.odb
pdn-raindrop: $(RAINDROP_DIR)/2_pdn.odb
place-raindrop: $(RAINDROP_DIR)/3_place.odb
cts-raindrop: $(RAINDROP_DIR)/4_cts.odb
global-route-raindrop: $(RAINDROP_DIR)/5_global_route.odb
route-raindrop: $(RAINDROP_DIR)/6_route.odb
eco-raindrop: $(RAINDROP_DIR)/7_eco.odb
final-raindrop: $(RAINDROP_DIR)/final.odb $(RAINDROP_DIR)/final.gds
image-raindrop: $(RAINDROP_DIR)/final.png
bonding: $(RAINDROP_DIR)/bonding.csv

# floorplan
# the channel's abstract gives its outline and pins, its floorplan its cell area
$(RAINDROP_DIR)/floorplan.stamp: content-stamps $(RAINDROP_DIR)/synth.v $(CHANNEL_LEF) $(CHANNEL_LIB) $(CHANNEL_DB) \
		constraints/raindrop_func.sdc $(RAINDROP_TCL) flow/scripts/raindrop_floorplan.tcl $(OUTLINE_TCL)
	$(stamp)

$(RAINDROP_DIR)/1_floorplan.odb: $(RAINDROP_DIR)/floorplan.stamp
	$(call run_openroad,flow/scripts/raindrop_floorplan.tcl,$(RAINDROP_DIR)/floorplan.log)
	@grep -E "^(standard cells|core|channels|top logic|the channel outline) " $(RAINDROP_DIR)/floorplan.log

# power grid
$(RAINDROP_DIR)/pdn.stamp: content-stamps $(RAINDROP_DIR)/1_floorplan.odb $(RAINDROP_TCL) flow/scripts/raindrop_pdn.tcl $(GRID_TCL)
	$(stamp)

$(RAINDROP_DIR)/2_pdn.odb: $(RAINDROP_DIR)/pdn.stamp
	$(call run_openroad,flow/scripts/raindrop_pdn.tcl,$(RAINDROP_DIR)/pdn.log)

# placement
$(RAINDROP_DIR)/place.stamp: content-stamps $(RAINDROP_DIR)/2_pdn.odb $(CHANNEL_LIB) $(CHANNEL_DB) \
		constraints/raindrop_func.sdc $(RAINDROP_TCL) flow/scripts/raindrop_place.tcl flow/scripts/raindrop_scan.tcl
	$(stamp)

$(RAINDROP_DIR)/3_place.odb: $(RAINDROP_DIR)/place.stamp
	$(call run_openroad,flow/scripts/raindrop_place.tcl,$(RAINDROP_DIR)/place.log)
	@grep -E "^(scan chain|scan lockup|worst slack|tns)" $(RAINDROP_DIR)/place.log

# timing of a stage with one corner loaded at a time, as forwarded clocks need
# $(call corner_reports,stage,environment)
define corner_reports
	@for corner in slow typ fast; do \
		$(2) STAGE=$(1) CORNERS=$$corner $(OPENROAD) flow/scripts/raindrop_corner_report.tcl \
			> $(RAINDROP_DIR)/$(1)_$$corner.log 2>&1 || { tail -n 30 $(RAINDROP_DIR)/$(1)_$$corner.log; exit 1; }; \
		grep -E "^(core_clk|smp_clk|spi_sck|strobe|slow|typ|fast) " $(RAINDROP_DIR)/$(1)_$$corner.log; \
	done
endef

# the same in shift mode, at the slow and fast corners
define shift_reports
	@for corner in slow fast; do \
		$(2) MODE=shift STAGE=$(1) CORNERS=$$corner $(OPENROAD) flow/scripts/raindrop_corner_report.tcl \
			> $(RAINDROP_DIR)/$(1)_shift_$$corner.log 2>&1 || { tail -n 30 $(RAINDROP_DIR)/$(1)_shift_$$corner.log; exit 1; }; \
		grep -E "^(slow|fast) " $(RAINDROP_DIR)/$(1)_shift_$$corner.log; \
	done
endef

# clock trees
# built against the channel's slow and fast views, whose clock tree path arcs give its insertion
# forwarded clocks are balanced and reported with one corner loaded at a time
$(RAINDROP_DIR)/cts.stamp: content-stamps $(RAINDROP_DIR)/3_place.odb $(CHANNEL_LIB) $(CHANNEL_TYP_LIB) $(CHANNEL_FAST_LIB) \
		constraints/raindrop_func.sdc constraints/raindrop_shift.sdc flow/scripts/raindrop_corners.tcl \
		flow/scripts/raindrop_cts.tcl flow/scripts/raindrop_shift_hold.tcl flow/scripts/raindrop_strobe.tcl \
		flow/scripts/raindrop_corner_report.tcl
	$(stamp)

$(RAINDROP_DIR)/4_cts.odb: $(RAINDROP_DIR)/cts.stamp
	$(call run_openroad,flow/scripts/raindrop_cts.tcl,$(RAINDROP_DIR)/cts.log)
	@grep -E "^(channel insertion|channel flip-flops|balance|strobe_clk branch|tree|repaired|test mode) " $(RAINDROP_DIR)/cts.log
	$(call run_openroad,flow/scripts/raindrop_shift_hold.tcl,$(RAINDROP_DIR)/shift_hold.log)
	@grep -E "^shift " $(RAINDROP_DIR)/shift_hold.log
	@echo "openroad flow/scripts/raindrop_strobe.tcl"
	@for corner in fast slow typ; do \
		CORNERS=$$corner $(OPENROAD) flow/scripts/raindrop_strobe.tcl > $(RAINDROP_DIR)/strobe_$$corner.log 2>&1 \
			|| { tail -n 30 $(RAINDROP_DIR)/strobe_$$corner.log; exit 1; }; \
		grep -E "^strobe " $(RAINDROP_DIR)/strobe_$$corner.log; \
	done
	$(call corner_reports,4_cts)

# global route, antennas and detailed route
$(RAINDROP_DIR)/global_route.stamp: content-stamps $(RAINDROP_DIR)/4_cts.odb $(CHANNEL_LIB) $(CHANNEL_FAST_LIB) \
		constraints/raindrop_func.sdc flow/scripts/raindrop_corners.tcl flow/scripts/raindrop_global_route.tcl $(GLOBAL_ROUTE_TCL)
	$(stamp)

$(RAINDROP_DIR)/5_global_route.odb: $(RAINDROP_DIR)/global_route.stamp
	$(call run_openroad,flow/scripts/raindrop_global_route.tcl,$(RAINDROP_DIR)/global_route.log)
	@grep -E "^(channel diodes|rebuffer chains|setup after legalized|worst slack|tns)|^Total  " $(RAINDROP_DIR)/global_route.log

$(RAINDROP_DIR)/route.stamp: content-stamps $(RAINDROP_DIR)/5_global_route.odb flow/scripts/raindrop_corners.tcl \
		flow/scripts/raindrop_route.tcl $(CLOSURE_TCL)
	$(stamp)

$(RAINDROP_DIR)/6_route.odb: $(RAINDROP_DIR)/route.stamp
	$(call run_openroad,flow/scripts/raindrop_route.tcl,$(RAINDROP_DIR)/route.log)
	@grep -E "DRT-0199|DRT-0012|violations|antenna" $(RAINDROP_DIR)/route.log | tail -n 4

# last repair on the routed chip, with its extracted parasitics
$(RAINDROP_DIR)/eco.stamp: content-stamps $(RAINDROP_DIR)/6_route.odb $(CHANNEL_LIB) $(CHANNEL_FAST_LIB) \
		constraints/raindrop_func.sdc $(RAINDROP_TCL) flow/scripts/raindrop_corners.tcl \
		flow/scripts/raindrop_extract.tcl flow/scripts/eco.tcl flow/scripts/raindrop_eco.tcl $(CLOSURE_TCL) $(ECO_CLOSURE_TCL)
	$(stamp)

# a derivative may give the ECO closure parameters of its own (ECO_CLOSURE_TCL), which read the
# chip's own and are read in their place by this stage alone
$(RAINDROP_DIR)/7_eco.odb: $(RAINDROP_DIR)/eco.stamp
	$(call run_openroad,flow/scripts/raindrop_extract.tcl,$(RAINDROP_DIR)/extract.log,STAGE=6_route)
	$(call run_openroad,flow/scripts/raindrop_eco.tcl,$(RAINDROP_DIR)/eco.log,$(if $(ECO_CLOSURE_TCL),CLOSURE_TCL=$(ECO_CLOSURE_TCL)))
	@grep -E "^(worst slack|tns|eco:)" $(RAINDROP_DIR)/eco.log

# final database, netlist and placed view; the gds, seal ring and fill follow in finish.mk
$(RAINDROP_DIR)/final.stamp: content-stamps $(RAINDROP_DIR)/7_eco.odb $(CHANNEL_LIB) $(CHANNEL_TYP_LIB) $(CHANNEL_FAST_LIB) \
		constraints/raindrop_func.sdc flow/scripts/raindrop_corners.tcl flow/scripts/raindrop_final.tcl \
		constraints/raindrop_shift.sdc flow/scripts/raindrop_extract.tcl flow/scripts/raindrop_corner_report.tcl
	$(stamp)

$(RAINDROP_DIR)/final.odb: $(RAINDROP_DIR)/final.stamp
	$(call run_openroad,flow/scripts/raindrop_final.tcl,$(RAINDROP_DIR)/final.log)
	$(call run_openroad,flow/scripts/raindrop_extract.tcl,$(RAINDROP_DIR)/extract_final.log,STAGE=final)
	$(call corner_reports,final,SPEF=1)
	$(call shift_reports,final,SPEF=1)

# bonding list
$(RAINDROP_DIR)/bonding.stamp: content-stamps $(RAINDROP_DIR)/1_floorplan.odb flow/scripts/raindrop_bonding.tcl doc/specification.rst
	$(stamp)

$(RAINDROP_DIR)/bonding.csv: $(RAINDROP_DIR)/bonding.stamp
	$(call run_openroad,flow/scripts/raindrop_bonding.tcl,$(RAINDROP_DIR)/bonding.log)

# the bonding script fails on a pinout table with two pins swapped
.PHONY: bonding-test
bonding-test: $(RAINDROP_DIR)/1_floorplan.odb
	bash tests/bonding/bad.sh

# layout pictures
# the gui renders without a display only on the offscreen platform
$(RAINDROP_DIR)/image_%.stamp: content-stamps $(RAINDROP_DIR)/%.odb flow/scripts/raindrop_image.tcl
	$(stamp)

$(RAINDROP_DIR)/%.png: export IMAGE_DB = $(RAINDROP_DIR)/$*.odb
$(RAINDROP_DIR)/%.png: export IMAGE_PNG = $@
$(RAINDROP_DIR)/%.png: $(RAINDROP_DIR)/image_%.stamp
	$(call run_openroad,flow/scripts/raindrop_image.tcl,$(RAINDROP_DIR)/image_$*.log)

.PRECIOUS: $(RAINDROP_DIR)/image_%.stamp
