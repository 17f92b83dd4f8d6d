# ------------------------------------------------------------------
# pkt_buffer.mk  Flow settings of the packet buffer
# ------------------------------------------------------------------

SRAMS_full    = fakeram7_256x32
SRAMS_reduced = fakeram7_64x21
SRAMS         = $(SRAMS_$(VARIANT))

CORE_UTILIZATION_full    = 55
CORE_UTILIZATION_reduced = 45
export CORE_UTILIZATION ?= $(CORE_UTILIZATION_$(VARIANT))

# The eight full banks stand in one row along the top edge, the reduced
# ones in two rows of four.
CORE_ASPECT_RATIO_full    = 0.45
CORE_ASPECT_RATIO_reduced = 0.66
export CORE_ASPECT_RATIO = $(CORE_ASPECT_RATIO_$(VARIANT))

MACRO_PLACE_HALO_full    = 4 4
MACRO_PLACE_HALO_reduced = 3 3
export MACRO_PLACE_HALO = $(MACRO_PLACE_HALO_$(VARIANT))

# Gate cloning in the repair after global routing crashed the router
# here (signal 11), so that repair keeps to sizing and buffering.
export SKIP_GATE_CLONING = 1
