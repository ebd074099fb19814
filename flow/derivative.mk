# eight-channel derivative
# release 1.0's rtl and bench stay as they are; the derivative is a copy patched by the E1C patches
# and its own, in a tree whose build folder holds its databases and whose other folders link to
# the project's, so that the same make targets and flow scripts build it
DERIVATIVE_DIR := build/derivative
DERIVATIVE_TREE := $(DERIVATIVE_DIR)/tree
DERIVATIVE_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch) derivative/rtl.patch $(wildcard derivative/tb.patch)

.PHONY: derivative-sources derivative-synth

derivative-sources: $(DERIVATIVE_TREE)/sources.done

$(DERIVATIVE_TREE)/sources.stamp: content-stamps $(RTL_FILES) $(TB_FILES) $(DERIVATIVE_PATCHES)
	$(stamp)

$(DERIVATIVE_TREE)/sources.done: $(DERIVATIVE_TREE)/sources.stamp
	rm -rf $(DERIVATIVE_TREE)/rtl $(DERIVATIVE_TREE)/tb
	cp -r rtl tb $(DERIVATIVE_TREE)/
	cd $(DERIVATIVE_TREE) && for patch in $(DERIVATIVE_PATCHES); do patch -s -p1 < $(CURDIR)/$$patch || exit 1; done
	cd $(DERIVATIVE_TREE) && for link in Makefile flow constraints designs design.json signoff tests derivative eco; do \
		ln -sfn $(CURDIR)/$$link $$link; done
	mkdir -p $(DERIVATIVE_TREE)/build/channel $(DERIVATIVE_TREE)/build/raindrop $(DERIVATIVE_TREE)/build/signoff
	touch $@

# first synthesis of both levels
derivative-synth: $(DERIVATIVE_TREE)/sources.done
	$(MAKE) -C $(DERIVATIVE_TREE) synth-channel synth-raindrop
