# ------------------------------------------------------------------
# hdr_parser.mk  Flow settings of the header parser
# ------------------------------------------------------------------

SRAMS_full    = fakeram7_256x32
SRAMS_reduced = fakeram7_64x21
SRAMS         = $(SRAMS_$(VARIANT))

CORE_UTILIZATION_full    = 55
CORE_UTILIZATION_reduced = 45
export CORE_UTILIZATION ?= $(CORE_UTILIZATION_$(VARIANT))

# The reduced tables are small, and a 4 um halo around each of them takes
# more area than they do.
MACRO_PLACE_HALO_full    = 4 4
MACRO_PLACE_HALO_reduced = 3 3
export MACRO_PLACE_HALO = $(MACRO_PLACE_HALO_$(VARIANT))
