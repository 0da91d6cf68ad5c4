# ==============================================================================
# variant.mk: make settings of the base variant
# ==============================================================================

# The ECO and finish stages extract the saved database in the layout session.
EXTRACTION := database
