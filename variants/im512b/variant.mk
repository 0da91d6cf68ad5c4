# ==============================================================================
# variant.mk: make settings of the im512b variant
# ==============================================================================

# Release 4.1: release 4.0's function, RTL, testbench, lane, outline and pins,
# taken from the im512 variant's files unchanged, with a top layout of its
# own that aims at the derivative's power caps.
include variants/im512/variant.mk

# The constraints read im512's core period and lane port budgets, and the
# sign-off design files are im512's, copied with this variant's build paths.
CONSTRAINTS_FROM := im512
DESIGN_FROM      := variants/im512

# The stages' settings: this variant's own file, which sources im512's, and
# through it those of the power recovery and the speed bin
SETTINGS_FROM := variants/im512 variants/lp91 variants/bin91

# The top's sign-off configuration, which includes the same locked limits as
# im512's
vsu_SIGNOFF := signoff/im512b/vsu-im512b.toml
