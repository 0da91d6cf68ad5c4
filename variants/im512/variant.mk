# ==============================================================================
# variant.mk: make settings of the im512 variant
# ==============================================================================

# The ECO and finish stages extract the routed DEF, as in the speed bin.
EXTRACTION := def

# Release 3.1's function, then the 512-instruction store and the testbench
# copy that checks it
TREE_PATCHES := eco/cr1/rtl.patch eco/cr1/tb.patch variants/bin91/tb.patch \
                variants/lp91/rtl.patch variants/lp91/tb.patch \
                $(wildcard variants/im512/rtl.patch variants/im512/tb.patch)

# The patched testbenches take the core period as a plusarg and print it.
CHECK_PERIOD_PRINTED := 1

# The top's signal pins are placed from release 2.0's record, as in the bin.
vsu_FLOORPLAN_FILES := variants/bin91/top_pins.txt

# The bin's checks on the placed and the final layout: the top's pins against
# release 2.0's, and change request 1's user-mode run on the netlists
VARIANT_CHECKS := check-pins bin91-user-mode

# make signoff also builds release 2.0's routed top for sign-off's [frozen],
# and runs the floorplan checks, the lane's comparison with release 3.1's
# record, the store run, the port gate hazards and the power report by part,
# whose reports the target comparison and the record read.
SIGNOFF_PREREQS := release-2-0-def
SIGNOFF_CHECKS  := lane-check top-check im512-lane im512-store gate-hazards power-sum

# The stages' settings are the power recovery's and the speed bin's, which
# the variant's own files source.
SETTINGS_FROM := variants/lp91 variants/bin91

# The top's sign-off configuration includes the locked limits of a top with
# 2 kbyte memories alone, in a file whose stem is not vsu.
vsu_SIGNOFF := signoff/im512/vsu-im512.toml
vsu_LIMITS  := signoff/vsu-im512.limits.toml

# Six 2 kbyte macros, each drawing its stated 6.0 mW in the drop analysis
MEMORY_POWER := sky130_sram_2kbyte_1rw1r_32x512_8 6.0
