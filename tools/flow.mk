# ==============================================================================
# flow.mk  tool commands of the implementation flow
# ==============================================================================

# ------------------------------------------------------------------------------
# Tools
# ------------------------------------------------------------------------------

THREADS       ?= 4
CPUS          ?= 4-7
det_tile_CPUS ?= 8-11
det_tile_THREADS ?= 4

# Threads are pinned to a fixed set of cores, so that runs repeat exactly.
# The tile's stages take det_tile_CPUS, so that the tile and the top can run
# side by side.
PIN           = taskset -c $(CPUS)
SYNTHESIS     = $(PIN) gatesyn tools/synthesize.tcl
LAYOUT        = $(PIN) laypnr -exit -no_init -no_splash -threads $(THREADS)
PICTURE       = QT_QPA_PLATFORM=offscreen $(PIN) openroad -exit -no_init -no_splash -threads $(THREADS)
EQUIVALENCE   = tools/equivalence.sh
GDS_STREAM    = $(PIN) klayout -zz -r flow/common/merge_gds.py
SIGNOFF       = signoff

# ------------------------------------------------------------------------------
# Versions
# ------------------------------------------------------------------------------

TOOL_VERSIONS = gatesyn --version; laypnr -version; eqcheck --version; poppy --version

# ------------------------------------------------------------------------------
# Presence
# ------------------------------------------------------------------------------

.PHONY: tools-present
tools-present:
	@for tool in gatesyn laypnr eqcheck poppy; do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
