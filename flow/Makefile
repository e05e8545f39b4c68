# Physical flow

.PHONY: tile-% top-%

# Run a target of one level from the project's root
# For example, make -f flow/Makefile tile-place builds the placed tile.
tile-%:
	$(MAKE) --no-print-directory -f flow/level.mk LEVEL=svu_tile $*

top-%:
	$(MAKE) --no-print-directory -f flow/level.mk LEVEL=svu_top $*
