# ============================================================================
# views.mk   Router commands for the hand-off views and their check
# ============================================================================

VIEWS_THREADS   ?= 4

# The router writes the abstract, the parasitics and the Liberty views, and
# times the flat side of the view check. $(1) Tcl script
views_command    = $(PNR_EXE) -threads $(VIEWS_THREADS) -exit $(1)
