# Hand-off views of both levels

HANDOFF_DIR := build/handoff
BLOCK_SIGNOFF := build/signoff/tpa
TOP_SIGNOFF := build/signoff/tpa_dual
HANDOFF_MANIFEST := python3 scripts/handoff_manifest.py --block-run $(BLOCK_RUN) --top-run $(TOP_RUN) \
  --block-signoff $(BLOCK_SIGNOFF) --top-signoff $(TOP_SIGNOFF)
signoff_config_block := signoff/tpa.toml
signoff_config_top := signoff/tpa_dual.toml

.PHONY: handoff handoff-layouts handoff-signoff-block handoff-signoff-top handoff-collect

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
