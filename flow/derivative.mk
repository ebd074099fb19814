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

# levels of the derivative
# the release's targets run in the tree with the derivative's outlines; sign-off runs from here
DERIVATIVE_MAKE := OUTLINE_TCL=derivative/outline.tcl CLOSURE_TCL=derivative/closure.tcl $(MAKE) -C $(DERIVATIVE_TREE)
DERIVATIVE_CHECKS := CHANNEL_SIGNOFF=$(CURDIR)/build/signoff/channel8 RAINDROP_SIGNOFF=$(CURDIR)/build/signoff/raindrop8 \
	CHANNEL_SIGNOFF_DIR=$(CURDIR)/build/signoff/channel8 RAINDROP_SIGNOFF_DIR=$(CURDIR)/build/signoff/raindrop8

.PHONY: derivative derivative-channel derivative-raindrop derivative-own-checks derivative-handoff derivative-bench derivative-depth

derivative-channel: derivative-sources
	$(DERIVATIVE_MAKE) final-channel fill-channel views-channel image-channel

derivative-raindrop: derivative-channel
	$(DERIVATIVE_MAKE) final-raindrop fill-raindrop image-raindrop bonding

derivative-own-checks:
	$(DERIVATIVE_MAKE) $(DERIVATIVE_CHECKS) own-checks

derivative-handoff:
	$(DERIVATIVE_MAKE) $(DERIVATIVE_CHECKS) handoff

derivative-bench: derivative-sources
	$(SIGNOFF) run signoff/raindrop8.toml --only lock,design,bench --out build/signoff/ci-derivative-bench

# the register, contention and tracking runs with each bus one stage deeper, outside CI
derivative-depth: derivative-sources
	bash tests/derivative/depth.sh

# the derivative from a clean checkout to gds, its sign-off runs, the project's own checks and its
# hand-off views; outside make signoff, so that release 1.0's run keeps its length
derivative:
	$(MAKE) derivative-channel
	@status=0; \
	$(SIGNOFF) run signoff/channel8.toml -j 8 --record --out build/signoff/channel8 || status=1; \
	$(MAKE) derivative-raindrop || exit 1; \
	$(SIGNOFF) run signoff/raindrop8.toml -j 8 --record --out build/signoff/raindrop8 || status=1; \
	$(MAKE) derivative-own-checks || status=1; \
	$(MAKE) derivative-handoff || status=1; \
	exit $$status
