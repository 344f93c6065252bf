# ==============================================================================
# flow.mk  tool commands of the implementation flow
# ==============================================================================

# ------------------------------------------------------------------------------
# Tools
# ------------------------------------------------------------------------------

THREADS      ?= 4

SYNTHESIS     = gatesyn tools/synthesize.tcl
LAYOUT        = laypnr -exit -no_init -no_splash -threads $(THREADS)
PICTURE       = QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash -threads $(THREADS)
EQUIVALENCE   = tools/equivalence.sh
SIGNOFF       = signoff

# ------------------------------------------------------------------------------
# Versions
# ------------------------------------------------------------------------------

TOOL_VERSIONS = gatesyn --version; laypnr -version; eqcheck --version; poppy --version
