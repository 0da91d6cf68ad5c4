# ==============================================================================
# variant.mk: make settings of the wide83 variant
# ==============================================================================

# Release 5.0: release 3.1's function, outline, pins and floorplan, laid out
# again at 12.0 ns for -40 to 100 °C. The tree, checks and sign-off prerequisites
# are release 3.1's.
include variants/lp91/variant.mk

# The stages' settings: this variant's own files, which source release 3.1's,
# and through them the speed bin's
SETTINGS_FROM := variants/lp91 variants/bin91

# Synthesis maps against the cold slow corner, where the kit's cells are
# slowest at 1.60 V. Every stage that repairs also loads the cold slow and
# the hot fast corner, and the checks and views run at all five.
COLD_CORNER   := ss_n40C_1v60
HOT_CORNER    := ff_100C_1v95
SYNTH_CORNER  := $(COLD_CORNER)

vsu_lane_SIGNOFF := signoff/wide83/vsu_lane-wide83.toml
vsu_SIGNOFF      := signoff/wide83/vsu-wide83.toml
