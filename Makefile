SHELL := /bin/bash
SIGNOFF ?= signoff

include flow/flow.mk
-include flow/raindrop.mk
include flow/checks.mk
include flow/finish.mk
include flow/eco.mk
include flow/derivative.mk
include flow/spare.mk

.PHONY: test ci bench mutants revision-mutants xprop early floorplan-check place signoff-check signoff

# continuous integration
test:
	bash tests/run_ci.sh

ci: mutants revision-mutants derivative-bench metal-bench xprop masks-test ci-channel early floorplan-check bonding bonding-test

bench:
	$(SIGNOFF) run signoff/raindrop.toml --only lock,design,bench --out build/signoff/ci-bench

mutants:
	$(SIGNOFF) run signoff/raindrop.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci-mutants

# the revision's bench, coverage and mutants on its patched rtl
revision-mutants: revision-sources
	$(SIGNOFF) run signoff/raindrop_eco.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/ci-revision-mutants

xprop:
	bash tests/xprop/run.sh

early: synth-raindrop
	$(SIGNOFF) run signoff/raindrop.toml --early build/raindrop/synth.v --out build/signoff/early-raindrop

floorplan-check: place-channel place-raindrop
	LEVEL=channel DB=build/channel/4_detail_place.odb openroad -no_init -exit -threads 4 flow/checks/floorplan_targets.tcl
	LEVEL=raindrop DB=build/raindrop/3_place.odb CHANNEL_DB=build/channel/4_detail_place.odb \
		openroad -no_init -exit -threads 4 flow/checks/floorplan_targets.tcl

place: place-channel place-raindrop

# every level from a clean checkout to gds, its sign-off run, the project's own checks and
# the hand-off views, then the same for the E1C pilot revision, and the hand-off files against
# release 1.0's checksums. the channel is signed off first, since the top's levels check reads
# its run. a failing run does not stop the hand-off of the best database, but fails the target
signoff:
	$(MAKE) final-channel fill-channel views-channel image-channel
	@status=0; \
	$(SIGNOFF) run signoff/channel.toml -j 8 --record --out build/signoff/channel || status=1; \
	$(MAKE) final-raindrop fill-raindrop image-raindrop || exit 1; \
	$(SIGNOFF) run signoff/raindrop.toml -j 8 --record --out build/signoff/raindrop || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) handoff || status=1; \
	$(MAKE) eco || exit 1; \
	$(SIGNOFF) run signoff/channel_eco.toml -j 8 --record --out build/signoff/channel_eco || status=1; \
	$(SIGNOFF) run signoff/raindrop_eco.toml -j 8 --record --out build/signoff/raindrop_eco || status=1; \
	$(MAKE) revision-own-checks || status=1; \
	$(MAKE) revision-handoff || status=1; \
	$(MAKE) handoff-compare || status=1; \
	exit $$status
