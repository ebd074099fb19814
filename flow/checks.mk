# the project's own checks
# they read the final views of both levels and the files of a sign-off run, and build neither
CHANNEL_SIGNOFF ?= build/signoff/channel
RAINDROP_SIGNOFF ?= build/signoff/raindrop
CHECK_THREADS ?= 3
STA ?= sta -no_init -exit
CHECK_OPENROAD ?= openroad -no_init -exit -threads $(CHECK_THREADS)
CHECK_DIR := build/checks

.PHONY: own-checks scan-shift scan-channel scan-raindrop flat-timing smp-clock utilization
.PHONY: electromigration electromigration-channel electromigration-raindrop
.PHONY: signal-layers signal-layers-channel signal-layers-raindrop

own-checks:
	@failed=; \
	for check in scan-channel scan-raindrop flat-timing smp-clock utilization electromigration-channel electromigration-raindrop \
		signal-layers-channel signal-layers-raindrop; do \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed"

# scan shift simulation
scan-shift: scan-channel scan-raindrop

scan-channel:
	SCAN_LEVEL=channel SCAN_THREADS=$(CHECK_THREADS) CHANNEL_NETLIST=$(CHANNEL_DIR)/final.v sh tests/scan/run.sh

scan-raindrop:
	SCAN_LEVEL=raindrop SCAN_THREADS=$(CHECK_THREADS) CHANNEL_NETLIST=$(CHANNEL_DIR)/final.v \
		RAINDROP_NETLIST=$(RAINDROP_DIR)/final.v sh tests/scan/run.sh

# flat timing of the chip with every channel copy, each mode and corner in a session of its own
flat-timing:
	@mkdir -p $(CHECK_DIR)
	@failed=0; \
	for mode in func shift; do \
		for corner in slow fast; do \
			MODE=$$mode CORNER=$$corner TOP_LAYOUT=$(RAINDROP_SIGNOFF) CHANNEL_LAYOUT=$(CHANNEL_SIGNOFF) \
				$(STA) flow/checks/flat_timing.tcl > $(CHECK_DIR)/flat_$${mode}_$$corner.log 2>&1 || failed=1; \
			grep -E "^(FLAT|no parasitics)" $(CHECK_DIR)/flat_$${mode}_$$corner.log \
				|| { echo "FLAT FAIL ($$mode $$corner): no verdict, see $(CHECK_DIR)/flat_$${mode}_$$corner.log"; failed=1; }; \
		done; \
	done; \
	exit $$failed

# smp_clk insertion and skew on the routed top, one corner a session
smp-clock:
	@mkdir -p $(CHECK_DIR)
	@failed=0; \
	for corner in slow typ fast; do \
		CORNER=$$corner DB=$(RAINDROP_SIGNOFF)/layout/final.odb LAYOUT=$(RAINDROP_SIGNOFF) CHANNEL_VIEWS=$(CHANNEL_DIR) \
			$(CHECK_OPENROAD) flow/checks/smp_clock.tcl > $(CHECK_DIR)/smp_clock_$$corner.log 2>&1 || failed=1; \
		grep -E "^(SMP_CLK|earliest|latest)" $(CHECK_DIR)/smp_clock_$$corner.log \
			|| { echo "SMP_CLK FAIL ($$corner): no verdict, see $(CHECK_DIR)/smp_clock_$$corner.log"; failed=1; }; \
	done; \
	exit $$failed

# starting utilization of the chip, from both floorplans
utilization:
	@mkdir -p $(CHECK_DIR)
	@DB=$(RAINDROP_DIR)/1_floorplan.odb CHANNEL_DB=$(CHANNEL_DIR)/1_floorplan.odb \
		$(CHECK_OPENROAD) flow/checks/utilization.tcl > $(CHECK_DIR)/utilization.log 2>&1; \
	status=$$?; \
	grep -E "^(top|channel|srams|core|UTILIZATION)" $(CHECK_DIR)/utilization.log \
		|| { echo "UTILIZATION FAIL: no verdict, see $(CHECK_DIR)/utilization.log"; exit 1; }; \
	exit $$status

# dc current density from the sign-off current files
electromigration: electromigration-channel electromigration-raindrop

define electromigration
	@mkdir -p $(CHECK_DIR)
	@EM_DB=$(1)/layout/final.odb EM_DIR=$(1)/ir \
		$(CHECK_OPENROAD) -python flow/checks/electromigration.py > $(CHECK_DIR)/$(2).log 2>&1; \
	status=$$?; \
	grep -E "^(EM|over limit|not found|[A-Za-z0-9_]+: |  )" $(CHECK_DIR)/$(2).log \
		|| { echo "EM FAIL: no verdict, see $(CHECK_DIR)/$(2).log"; exit 1; }; \
	exit $$status
endef

electromigration-channel:
	$(call electromigration,$(CHANNEL_SIGNOFF),electromigration_channel)

electromigration-raindrop:
	$(call electromigration,$(RAINDROP_SIGNOFF),electromigration_raindrop)

# routed signal wires by layer, up to Metal5 at both levels
signal-layers: signal-layers-channel signal-layers-raindrop

define signal_layers
	@mkdir -p $(CHECK_DIR)
	@LAYERS_DB=$(1)/layout/final.odb $(CHECK_OPENROAD) -python flow/checks/signal_layers.py > $(CHECK_DIR)/$(2).log 2>&1; \
	status=$$?; \
	grep -E "^(LAYERS|routed|signal wire|port pins|above)" $(CHECK_DIR)/$(2).log \
		|| { echo "LAYERS FAIL: no verdict, see $(CHECK_DIR)/$(2).log"; exit 1; }; \
	exit $$status
endef

signal-layers-channel:
	$(call signal_layers,$(CHANNEL_SIGNOFF),signal_layers_channel)

signal-layers-raindrop:
	$(call signal_layers,$(RAINDROP_SIGNOFF),signal_layers_raindrop)
