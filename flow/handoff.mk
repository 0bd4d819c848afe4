# Hand-off views of both levels

HANDOFF_DIR := build/handoff
BLOCK_SIGNOFF := build/signoff/tpa
TOP_SIGNOFF := build/signoff/tpa_dual
HANDOFF_MANIFEST := python3 scripts/handoff_manifest.py --block-run $(BLOCK_RUN) --top-run $(TOP_RUN) \
  --block-signoff $(BLOCK_SIGNOFF) --top-signoff $(TOP_SIGNOFF)
signoff_config_block := signoff/tpa.toml
signoff_config_top := signoff/tpa_dual.toml

.PHONY: handoff handoff-layouts handoff-top-sdc handoff-signoff-block handoff-signoff-top handoff-collect

# Build both levels, run signoff where it is stale, then collect the views
# The steps run one after the other, also under -j, since each reads what the one
# before wrote.
handoff:
	$(MAKE) --no-print-directory handoff-layouts
	$(MAKE) --no-print-directory handoff-signoff-block
	$(MAKE) --no-print-directory handoff-signoff-top
	$(MAKE) --no-print-directory handoff-collect

# Bring the block's views and the top's GDS up to date
# Each stage reruns only where the content of one of its inputs changed.
handoff-layouts:
	$(MAKE) -C flow views
	$(MAKE) -C flow/tpa_dual layout
	$(MAKE) --no-print-directory handoff-top-sdc

# Write the top's constraints of each mode with the port budgets resolved
# As for the block (flow/views.mk), on the top's final database and extraction at SS
# with the block's slow views, then read alone on the top's netlist.
TOP_SDC_DIR := $(TOP_RUN)/views
TOP_SDC_FILES := $(TOP_SDC_DIR)/tpa_dual_func.sdc $(TOP_SDC_DIR)/tpa_dual_scan_shift.sdc
TOP_SDC_INPUTS := $(TOP_RUN)/final.odb $(TOP_RUN)/final.spef $(TOP_RUN)/final.v \
  $(BLOCK_VIEWS)/tpa_slow_setup.lib $(BLOCK_VIEWS)/tpa_slow_hold.lib flow/settings.tcl \
  flow/constraints/tpa_dual_func.sdc flow/constraints/tpa_dual_scan_shift.sdc /opt/signoff/sdc.tcl \
  flow/scripts/write_handoff_sdc.tcl flow/scripts/check_handoff_sdc.tcl
TOP_SDC_VIEWS := BLOCK_LIB_SETUP=$(BLOCK_VIEWS)/tpa_slow_setup.lib BLOCK_LIB_HOLD=$(BLOCK_VIEWS)/tpa_slow_hold.lib

handoff-top-sdc: $(TOP_SDC_FILES)

# Stamp the inputs by content, as the flow's stages do
$(TOP_RUN)/handoff_sdc.sum: FORCE
	@md5sum $(TOP_SDC_INPUTS) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(TOP_SDC_FILES): $(TOP_SDC_DIR)/tpa_dual_%.sdc: $(TOP_RUN)/handoff_sdc.sum
	@mkdir -p $(TOP_SDC_DIR) $(TOP_RUN)/logs
	DESIGN=tpa_dual MODE=$* ODB=$(TOP_RUN)/final.odb SPEF=$(TOP_RUN)/final.spef SDC_OUT=$@ $(TOP_SDC_VIEWS) \
	  openroad -no_init -exit flow/scripts/write_handoff_sdc.tcl 2>&1 | tee $(TOP_RUN)/logs/handoff_sdc_$*.log
	DESIGN=tpa_dual SDC=$@ NETLIST=$(TOP_RUN)/final.v SPEF=$(TOP_RUN)/final.spef $(TOP_SDC_VIEWS) \
	  sta -no_init -no_splash -exit flow/scripts/check_handoff_sdc.tcl 2>&1 | tee $(TOP_RUN)/logs/check_sdc_$*.log \
	  || { rm -f $@; exit 1; }
	@test -s $@ -a $@ -nt $<

.PHONY: FORCE
FORCE:

# Run signoff on a level unless its last full run read the files as they are now
# The SPEFs and IR results come from that run. A run whose verdict is FAIL still
# hands off, and the manifest carries the verdict. Any other exit, such as a
# configuration error or a crash, stops the hand-off.
handoff-signoff-block handoff-signoff-top: handoff-signoff-%:
	@if $(HANDOFF_MANIFEST) current $*; then \
	  echo "handoff: keeping the $* sign-off run"; \
	else \
	  echo "handoff: signoff run $(signoff_config_$*)"; \
	  signoff run $(signoff_config_$*) || [ $$? -eq 1 ]; \
	  $(HANDOFF_MANIFEST) current $* || { echo "handoff: FAIL the new $* sign-off run does not serve"; exit 1; }; \
	fi

# Copy every view into the hand-off folder and write the manifest
# The folder is emptied first and only renamed into place once complete, so a
# failed collection leaves no folder behind.
handoff-collect:
	$(HANDOFF_MANIFEST) collect $(HANDOFF_DIR)
