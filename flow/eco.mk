ECO_DIR := build/eco
ECO_TREE := $(ECO_DIR)/tree
ECO_LOGIC_DIR := $(ECO_DIR)/logic
TB_FILES := $(sort $(wildcard tb/*.sv tb/model/*.sv))
ECO_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch)

.PHONY: eco revision-sources revision-synth revision-channel revision-raindrop

eco: revision-channel revision-raindrop

# sources of the revision
# the frozen rtl and bench stay as they are; the revision is a patched copy in a tree of its own,
# whose build folder holds the revision's databases and whose other folders link to the project's
revision-sources: $(ECO_TREE)/sources.done

$(ECO_TREE)/sources.stamp: content-stamps $(RTL_FILES) $(TB_FILES) $(ECO_PATCHES)
	$(stamp)

$(ECO_TREE)/sources.done: $(ECO_TREE)/sources.stamp
	rm -rf $(ECO_TREE)/rtl $(ECO_TREE)/tb
	cp -r rtl tb $(ECO_TREE)/
	cd $(ECO_TREE) && for patch in $(ECO_PATCHES); do patch -s -p1 < $(CURDIR)/$$patch || exit 1; done
	cd $(ECO_TREE) && for link in Makefile flow constraints designs design.json signoff tests doc; do \
		ln -sfn $(CURDIR)/$$link $$link; done
	mkdir -p $(ECO_TREE)/build/channel $(ECO_TREE)/build/raindrop $(ECO_TREE)/build/signoff
	touch $@

# synthesis of the patched rtl, the reference for equivalence
revision-synth: $(ECO_TREE)/sources.done
	$(MAKE) -C $(ECO_TREE) synth-channel synth-raindrop

# added logic
# synthesized on its own, for area
ECO_LOGIC_NETLIST := $(ECO_LOGIC_DIR)/synth.v

$(ECO_LOGIC_DIR)/synth.stamp: content-stamps eco/e1c_added_logic.sv flow/scripts/e1c_synth.tcl
	$(stamp)

$(ECO_LOGIC_NETLIST): export ECO_LOGIC_DIR := $(ECO_LOGIC_DIR)
$(ECO_LOGIC_NETLIST): $(ECO_LOGIC_DIR)/synth.stamp
	@echo "yosys synthesis of the added logic"
	@$(YOSYS) -q -l $(ECO_LOGIC_DIR)/synth.log -c flow/scripts/e1c_synth.tcl > /dev/null
	@grep -E "cells$$|Chip area" $(ECO_LOGIC_DIR)/synth_stat.rpt

# the edit on the frozen routed channel
# the revision's routed database takes the place of the frozen flow's last repair, so that the
# frozen final, extraction, view and fill steps run on it unchanged in the revision's tree
ECO_CHANNEL_DIR := $(ECO_TREE)/build/channel
ECO_RAINDROP_DIR := $(ECO_TREE)/build/raindrop

$(ECO_CHANNEL_DIR)/edit.stamp: content-stamps $(CHANNEL_DIR)/final.odb $(ECO_LOGIC_NETLIST) constraints/channel_func.sdc $(CHANNEL_LOAD) \
		flow/scripts/eco.tcl flow/scripts/e1c_edit.tcl
	$(stamp)

$(ECO_CHANNEL_DIR)/8_edit.odb: export FROZEN_DB = $(CHANNEL_DIR)/final.odb
$(ECO_CHANNEL_DIR)/8_edit.odb: export ECO_LOGIC_JSON = $(ECO_LOGIC_DIR)/synth.json
$(ECO_CHANNEL_DIR)/8_edit.odb: export ECO_DB = $@
$(ECO_CHANNEL_DIR)/8_edit.odb: export ECO_DIR = $(ECO_CHANNEL_DIR)
$(ECO_CHANNEL_DIR)/8_edit.odb: $(ECO_CHANNEL_DIR)/edit.stamp | $(ECO_TREE)/sources.done
	$(call run_openroad,flow/scripts/e1c_edit.tcl,$(ECO_CHANNEL_DIR)/edit.log)
	@grep -E "^(worst slack|tns|e1c:)" $(ECO_CHANNEL_DIR)/edit.log

# repair with the edited channel's extracted parasitics, the frozen extraction run in the revision's tree
$(ECO_CHANNEL_DIR)/repair.stamp: content-stamps $(ECO_CHANNEL_DIR)/8_edit.odb constraints/channel_func.sdc \
		$(CHANNEL_LOAD) flow/scripts/channel_extract.tcl flow/scripts/eco.tcl flow/scripts/e1c_repair.tcl
	$(stamp)

$(ECO_CHANNEL_DIR)/8_eco.odb: export EDIT_DB = $(ECO_CHANNEL_DIR)/8_edit.odb
$(ECO_CHANNEL_DIR)/8_eco.odb: export EDIT_SPEF_PREFIX = $(ECO_CHANNEL_DIR)/8_edit
$(ECO_CHANNEL_DIR)/8_eco.odb: export ECO_DB = $@
$(ECO_CHANNEL_DIR)/8_eco.odb: export ECO_DIR = $(ECO_CHANNEL_DIR)
$(ECO_CHANNEL_DIR)/8_eco.odb: $(ECO_CHANNEL_DIR)/repair.stamp
	cd $(ECO_TREE) && STAGE=8_edit $(OPENROAD) flow/scripts/channel_extract.tcl > build/channel/extract_edit.log 2>&1 \
		|| (tail -n 30 build/channel/extract_edit.log; exit 1)
	$(call run_openroad,flow/scripts/e1c_repair.tcl,$(ECO_CHANNEL_DIR)/repair.log)
	@grep -E "^(worst slack|tns|eco:|e1c:)" $(ECO_CHANNEL_DIR)/repair.log

revision-channel: $(ECO_CHANNEL_DIR)/8_eco.odb revision-synth
	$(MAKE) -C $(ECO_TREE) $(ECO_FROZEN_STAGES) final-channel fill-channel views-channel image-channel

# databases that the revision's tree takes as they are; without them make would rebuild the
# channel from its frozen floorplan there
ECO_FROZEN_STAGES := -o build/channel/8_eco.odb -o build/channel/1_floorplan.odb \
	-o build/raindrop/7_eco.odb -o build/raindrop/1_floorplan.odb

# the chip with the revised channel
# the top's routed database is the frozen one with the revised channel abstract in place of the
# frozen one; its final step, extraction, corner reports, stream, seal ring and fill run again
# with the revised channel's views and layout
$(ECO_RAINDROP_DIR)/top.stamp: content-stamps $(RAINDROP_DIR)/7_eco.odb $(ECO_CHANNEL_DIR)/channel.lef flow/scripts/e1c_top.tcl
	$(stamp)

$(ECO_RAINDROP_DIR)/7_eco.odb: export FROZEN_TOP_DB = $(RAINDROP_DIR)/7_eco.odb
$(ECO_RAINDROP_DIR)/7_eco.odb: export REVISED_LEF = $(ECO_CHANNEL_DIR)/channel_e1c.lef
$(ECO_RAINDROP_DIR)/7_eco.odb: export REVISED_TOP_DB = $@
$(ECO_RAINDROP_DIR)/7_eco.odb: $(ECO_RAINDROP_DIR)/top.stamp | $(ECO_TREE)/sources.done
	rm -f $@
	cp $(ECO_CHANNEL_DIR)/channel.lef $(ECO_CHANNEL_DIR)/channel_e1c.lef
	$(call run_openroad,flow/scripts/e1c_top.tcl,$(ECO_RAINDROP_DIR)/top.log)
	@grep -E "^e1c:" $(ECO_RAINDROP_DIR)/top.log

$(ECO_RAINDROP_DIR)/1_floorplan.odb: $(RAINDROP_DIR)/1_floorplan.odb | $(ECO_TREE)/sources.done
	ln -sfn $(CURDIR)/$< $@

$(ECO_CHANNEL_DIR)/1_floorplan.odb: $(CHANNEL_DIR)/1_floorplan.odb | $(ECO_TREE)/sources.done
	ln -sfn $(CURDIR)/$< $@

revision-raindrop: revision-channel $(ECO_RAINDROP_DIR)/7_eco.odb $(ECO_RAINDROP_DIR)/1_floorplan.odb $(ECO_CHANNEL_DIR)/1_floorplan.odb
	$(MAKE) -C $(ECO_TREE) $(ECO_FROZEN_STAGES) final-raindrop fill-raindrop image-raindrop bonding

# the project's own checks and the hand-off views of the revision, with its sign-off runs
ECO_MAKE_OPTIONS := $(ECO_FROZEN_STAGES) CHANNEL_SIGNOFF=$(CURDIR)/build/signoff/channel_eco \
	RAINDROP_SIGNOFF=$(CURDIR)/build/signoff/raindrop_eco CHANNEL_SIGNOFF_DIR=$(CURDIR)/build/signoff/channel_eco \
	RAINDROP_SIGNOFF_DIR=$(CURDIR)/build/signoff/raindrop_eco

.PHONY: revision-own-checks revision-handoff
revision-own-checks:
	$(MAKE) -C $(ECO_TREE) $(ECO_MAKE_OPTIONS) own-checks

revision-handoff:
	$(MAKE) -C $(ECO_TREE) $(ECO_MAKE_OPTIONS) handoff
	mkdir -p $(HANDOFF_DIR) && rm -rf $(HANDOFF_DIR)/eco && cp -r $(ECO_TREE)/$(HANDOFF_DIR) $(HANDOFF_DIR)/eco
